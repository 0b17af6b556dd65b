# CGJD block conjugate-gradient joint detector

CGJD solves the MMSE normal equations of one TD-SCDMA data field (16 codes
at spreading factor 16, 22 symbols each, two receive antennas, combined
responses of up to 31 chips) by conjugate gradient, and streams out the
soft symbols. It is one flat block, `cgjd`, in IHP SG13G2 at 133 MHz, with
four multiply-accumulate lanes and 14 SRAM macros. The chip carries three,
one per carrier.

![Routed layout of release 1.1: macro rows S (south), M and N, lanes between rows S and M](runs/cgjd_route.png)

**Status: release 1.1 signed off (release run of commit 8aa07ec; this
README declares it).** Release 1.1 is the power recovery of release 1.0:
the RTL narrows clock-gate enables to the cycles in which each register
group loads, holds unread values and isolates unused arithmetic, and the
layout keeps the placer's own buffering virtual. The block's ports equal
release 1.0's in every cycle of the twelve testbench runs. `make signoff
SIGNOFF_FLAGS=--release THREADS=8` from a clean clone of commit 8aa07ec,
into an empty build folder with an empty HOME, rebuilt synthesis to GDS
and the hand-off views and passed every item: the release run of the
sign-off command (SIGNOFF PASS, 30 passed), power with glitches against
both recovery targets, the static IR drop with glitches, and every other
own check with its planted fault (*Closure and release*, section 6).
One own item stays open in signoff/pending: global routing ends with 16
tracks of overflow, which detailed routing clears. Release 1.0 stays
signed off at commit e484b71, and `make signoff` at that commit rebuilds
it.

**Release 1.2 is built but not yet declared.** It corrects the E_q
choice to the signed maximum of *Arithmetic* 4.3 as a patch on a copy of
the RTL (eco/), and as a placement ECO on release 1.1's routed database
(`make eco-gds`): 58 new cells in filler sites, no start cell moved,
and buffers of their own for the clear pins of s_resp_tready and
m_sym_tvalid, whose reset assertion the power-recovery layout had
lengthened. The ECO's logic cone is synthesized again with the start's
routed arrivals and proved equal to the copied cells over every input
combination. `make signoff` rebuilds release 1.1, applies the ECO and
runs signoff/cgjd_eco.toml and every own check on the ECO layout. Its
first release run, from a clean clone of commit 4b58eed beside the lock
folder, gave SIGNOFF PASS (32 passed, the lock included, every ECO goal
met: setup +0.538 ns at the slow corner, 45.665 mW), but the own items
insertion-delay and power failed on the six open outputs that the ECO
leaves; those checks were corrected in commit 6d22696 and the release
run has to be repeated (*Closure and release*, section 7; *Functional
ECO of the E_q choice on release 1.1*). The committed views are the ECO
layout's. Release 1.0 is commit e484b71, release 1.1 commit fc98fc5.

## Targets and measured results

Release 1.1's figures come from its release run, `make signoff
SIGNOFF_FLAGS=--release` from a clean clone of commit 8aa07ec (final DEF
7f4d9d0de61ca24a, byte-identical to the working build): the sign-off
command's figures from its release run, and those of `make power-delays`,
`make ir-drop`, `make clock-tree` and `make clock-gating` from the items
of the same run; the port traces come from `make ci` (section *Building
and testing*). Release 1.0's figures, from
its own release run at commit ada6cc8, stand beside them; its figures
with glitches come from the same checks run on its layout afterwards.

| Target | Limit | Release 1.1 | Release 1.0 | Source |
|---|---|---|---|---|
| Sign-off power, full load | at most 56.0 mW (recovery goal) | 45.66 mW | 62.39 mW | sign-off power, goals |
| Full-load power with glitches | at most 85% of release 1.0's 76.756 mW (65.24 mW) | 58.09 mW (75.7%) | 76.76 mW | `make power-delays` |
| Iteration, 16 codes, 4 lanes | at most 12,000 cycles, not above release 1.0 | 11,684 | 11,684 | sign-off bench, `workload` |
| Six fields of eight iterations | at most 665,000 cycles (5 ms) | 603,633 | 603,633 | sign-off bench, `workload` |
| Turnaround | at most 36 cycles | 35 | 35 | sign-off bench, `workload` |
| Ports against release 1.0 | equal in every cycle | 12 of 12 runs equal | reference | `make port-trace` |
| Accuracy after 8 iterations | -40 dB against double-precision CG | -42.2 dB worst field | -42.2 dB | `make model` |
| Setup, every mode and corner, 5% OCV | no miss at 7.518 ns | +0.546 ns (func, slow) | +0.590 ns | sign-off slack |
| Hold, every mode and corner | no miss | +0.099 ns (fast) | +0.100 ns | sign-off slack |
| Clock insertion delay, every sink | at most 3.0 ns | 2.670 ns (sign-off mean 2.283) | 2.596 ns (2.295) | `make clock-tree`, sign-off clocks |
| Static IR drop, full load | 1.6% per rail | 1.173% | 1.223% | sign-off ir |
| Static IR drop, 1.25 times full load with glitches | 2% per rail | 1.990% VDD, 1.948% VSS | 2.031% VDD (analysed afterwards) | `make ir-drop` |
| Flops behind clock gates | at least 90% | 99.66% (256 gates) | 99.59% (173) | `make clock-gating` |
| Idle standard-cell power, without / with glitches | at most 15% of full load | 10.06% / 8.04% | 6.02% / 4.96% | `make power-delays` |
| Four active codes, without / with glitches | at most 40% of full load | 38.14% / 36.42% | 35.64% / 34.44% | `make power-delays` |
| Size | about 33,000 cells (locked limit 66,000 planned) | 74,830 synthesized, 90,578 placed | 74,557, 89,662 | sign-off size, placement |
| Outline | die at most 3,770,130 um2 | 3,770,129 um2 | same | sign-off goals |
| Router violations, DRC, LVS | none, clean | 0, 0 markers (extra rules too, run of their own), LVS pass | 0, 0 markers, LVS pass | sign-off routing, drc, lvs |
| Coverage | 90% lines and branches | 99.58% lines, 96.87% branches | 99.56%, 97.04% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | 26 of 30, 17 of 20 | sign-off mutants |
| Gate-level simulation | every run on both netlists | 24 of 24 | 24 of 24 | sign-off gatesim |
| Scan | 8 chains within 10% | every chain shifts | every chain shifts | `make scan-shift-final` |
| Four-state reset | no unknown control output | 0 unknown on RTL, synthesized and final netlists | same | `make reset-x`, `-synth`, `-final` |

Power rests on the kit's typical Liberty views. The glitch figures come
from every field of the full and quarter loads run alone with the routed
typical delays (*Load power with routed delays, release 1.0*); the
recovery and its before-and-after tables are in *Power without work in
release 1.0 and the chosen fixes* and *Power recovery of release 1.1,
results*.

## What is closed and what is open

Closed: the specification, interface, arithmetic, schedule, verification
and integration documents; the bit-accurate model and its cases; the RTL
of release 1.1 at LANES = 4, with bound checks of every narrowed clock
gate and port traces equal to release 1.0's; the twelve testbench runs,
bit-exact against the model; synthesis to GDS with the ECO stage; the
project's own checks, among them power with glitches and the static IR
drop with glitches; and the hand-off views, of which the LEF and Liberty
are rebuilt and committed; the hand-off's power report is the one with
glitches, with the reports without delays beside it.

Open:

- Global routing ends at 16 tracks of overflow on 16 gcell edges (5 in
  release 1.0), each one track over on an edge that the router reports
  free; detailed routing ends with no violation. This is the one row of
  signoff/pending, an item of the project's own.
- Six mutants survive, each traced in *Verification*, section 4; the
  bars are met. The sign-off command's bench refuses bound checks, so
  the gate checks do not count there.
- The choice of E_q compares unsigned where *Arithmetic* asks for a
  signed maximum, in releases 1.0 and 1.1. The cell_edge case, within
  *Interface*, makes release 1.1 miss 12 of 396 symbols (*Verification*,
  section 4.1). Release 1.2's ECO corrects it.
- Release 1.2's release run must be repeated with the corrected
  annotation checks. Power with glitches and the IR drop with glitches,
  where release 1.1 leaves 0.12 mV of 24 mV, have not yet run on the ECO
  layout.
- Idle power rose from 3.81 to 4.67 mW with the 83 added clock gates,
  so the quarter load stands at 38.1% of full load against its 40%
  limit, and the IR drop with glitches leaves 0.12 mV of its 24 mV.
- The core reset reaches s_resp_tready 6.366 ns after assertion at the
  slow corner in release 1.1 (5.438 ns in release 1.0), within the
  7.0 ns bound that *Interface* section 7 now states, and after the first
  clk_core edge in the runs with typical delays (*Reset assertion,
  release 1.1*). Release 1.2's ECO brings it to 3.729 ns; the runs with
  delays were not repeated on that layout.
- The testbench runs take about 60 s in sign-off, over its 40 s
  guideline for gate-level and mutant runs.
- The locked `cells = 66000` allows 99,000 where the requirement implies
  49,500; the block passes either way.

## Hand-off

`make handoff` builds, into `build/handoff/`, the routed database, DEF
and GDS, the netlist with and without physical-only cells, SPEF at the
slow, typical and fast corners, the abstract LEF, Liberty models at the
three corners, the SDC of each mode and corner that reads on its own,
the power report with glitches at full, quarter and idle load, and the
reports without delays beside it. The LEF and Liberty are committed in
`views/` and proved equal to the rebuilt ones by sign-off. *Integration*
(doc/integration.rst) gives the pin map, supply taps, clocks, resets, scan and what was not checked.

## Building and testing

The test command is

    make ci

It runs the sign-off command's function checks (lock, design, bench,
coverage, mutants), the RTL bench with the bound gate checks, the port
traces against release 1.0, the flow through global placement with its gate, the
floorplan and scan check and its planted faults, the equivalence proof of
the placed netlist, the early sign-off run on the placed DEF, and the
design and bench checks of release 1.2's patched copy with its cell_edge
case, which release 1.1's RTL must fail.
`.ci/run` installs what it needs and calls it. From a clean clone with an
empty HOME it passed in 19 minutes 56 seconds on 8 threads (commit
1353079, with the release 1.2 copy's checks), port traces 12 of 12 equal
to release 1.0's.

`make signoff` rebuilds release 1.1 from synthesis to GDS, applies
release 1.2's ECO to its final database, builds the hand-off views of
the ECO layout, runs `signoff run signoff/cgjd_eco.toml` whole and
every own check on the ECO layout, and ends with one line an item
(`SIGNOFF_FLAGS=--release` for a release).
Other targets: `make bench`, `make sim`, `make model`, `make cases`,
`make synth`, `make gds`, `make handoff`, `make power-reports`,
`make power-delays`, `make ir-drop`, `make port-trace`,
`make insertion-delay`, `make timing-record`, `make pin-map`, and each
own check (`scan-shift-final`, `reset-x-final`, `clock-tree`,
`clock-gating`, `power`, `power-delays`, `ir-drop`,
`check-floorplan-final`, `port-trace`), each with a `-bad`
target that runs it on a planted fault and must fail there. The gate
checks run in `make bench`, and `make gate-checks-bad` and
`make gate-checks-datapath-bad` show them refusing faulty RTL. Release
1.2's targets are `make eco-source`, `eco-synth`, `eco-case`,
`eco-case-release`, `eco-bench`, `eco-port-trace`, `eco-layout`,
`eco-final`, `eco-gds`, `eco-links`, `eco-compare`, `eco-equiv`,
`eco-reset-assertion` and `eco-picture`. Pass the same
`THREADS` to every layout target, since the thread count is part of each
stage's inputs.

The project needs the installed `signoff` command, which is its sign-off
and is named in `signoff/cgjd_eco.toml` (release 1.2) and
`signoff/cgjd.toml` (release 1.1); only SIGNOFF PASS signs the block
off. The synthesis, layout, simulation and equivalence tools, their
versions and the step each runs are listed in `tools/README.rst`. It
also needs Verilator, OpenROAD, KLayout, Python 3 with NumPy, and the
IHP SG13G2 PDK under `$PDK_ROOT`. `build/` holds every generated file
and is never committed.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench, unit testbenches, reset check, gate checks, port traces, cell model for simulation |
| `model/` | bit-accurate model, double-precision reference, case generator |
| `tests/cases/` | testbench cases, generated by the model, and a bad floorplan |
| `constraints/` | SDC by mode |
| `flow/` | layout scripts and their make include |
| `scripts/` | floorplan check, own checks, power with delays, IR drop, GDS merge, cell counts by unit |
| `signoff/` | sign-off configuration and locked limits |
| `views/` | abstract LEF and Liberty models of the block, generated by `make handoff views` |
| `doc/` | specification, interface, arithmetic, schedule, verification, review, integration |
| `runs/` | run table, run records, sign-off record, layout picture |
| `tools/` | tool command lines, synthesis script, tool versions |
