# CGJD block conjugate-gradient joint detector

CGJD solves the MMSE normal equations of one TD-SCDMA data field (16 codes
at spreading factor 16, 22 symbols each, two receive antennas, combined
responses of up to 31 chips) by conjugate gradient, and streams out the
soft symbols. It is one flat block, `cgjd`, in IHP SG13G2 at 133 MHz, with
four multiply-accumulate lanes and 14 SRAM macros. The chip carries three,
one per carrier.

![Routed layout of release 1.1, which release 1.2 keeps but for 58 cells: macro rows S (south), M and N, lanes between rows S and M](runs/cgjd_route.png)

**Status: release 1.2 signed off (release run of commit f537066; this
README declares it).** Release 1.2 corrects the choice of E_q to the
signed maximum of *Arithmetic*, section 4.3, which releases 1.0 and 1.1
took unsigned. The fix is a patch on a copy of the RTL (eco/) and a
placement ECO on release 1.1's routed database (`make eco-gds`): 58 new
cells in filler sites, no start cell moved, resized or removed, and 121
nets routed again. The same ECO gives the clear pins of s_resp_tready
and m_sym_tvalid buffers of their own, which shortens their reset
assertion to 3.729 and 2.955 ns. On the twelve testbench runs the ports
equal release 1.1's; inputs whose E_q candidates differ in sign, such
as the cell_edge case, now give the model's symbols.

`make signoff SIGNOFF_FLAGS=--release THREADS=8` from a clean clone of
commit f537066 placed beside the lock folder, into an empty build folder
with an empty HOME, rebuilt release 1.1 from synthesis to GDS (final DEF
7f4d9d0de61ca24a), applied the ECO (final DEF 3556aef95350a4a1, both
byte-identical to the working build), built the hand-off views and
passed every item: the sign-off command's release run of the ECO
configuration (SIGNOFF PASS, 32 passed, the lock check included,
every ECO goal met) and all 22 own items, the planted faults
included (*Closure and release*, section 8). Release 1.0 is commit e484b71,
release 1.1 commit fc98fc5; `make signoff` at either rebuilds it.

## Targets and measured results

Release 1.2's figures come from its release run: the sign-off command's
from its item, and those of `make power-delays`, `make ir-drop`,
`make clock-tree` and `make clock-gating` from the items of the same
run. The cell_edge case and the reset assertion come from `make
eco-case` and `make eco-reset-assertion` on the working build of the
same layout (*Failing case of the E_q choice*, section 7, and
*Functional ECO of the E_q choice on release 1.1*, section 4). Release
1.1's figures come from its own release run (commit 8aa07ec), and
release 1.0's are in *Closure and release*, section 6.

| Target | Limit | Release 1.2 | Release 1.1 | Source |
|---|---|---|---|---|
| Sign-off power, full load | at most 56.0 mW; ECO at most 46.1 mW | 45.665 mW | 45.66 mW | sign-off power, goals |
| Full-load power with glitches | at most 65.24 mW (85% of release 1.0's 76.756) | 58.095 mW (75.7%) | 58.094 mW (75.7%) | `make power-delays` |
| Iteration, 16 codes, 4 lanes | at most 12,000 cycles | 11,684 | 11,684 | sign-off bench, `workload` |
| Six fields of eight iterations | at most 665,000 cycles (5 ms) | 603,633 | 603,633 | sign-off bench, `workload` |
| Turnaround | at most 36 cycles | 35 | 35 | sign-off bench, `workload` |
| Symbols | bit-exact with the model | 12 of 12 runs and cell_edge | 12 of 12 runs; cell_edge misses 12 of 396 | sign-off bench, `make eco-case` |
| Setup, every mode and corner, 5% OCV | no miss at 7.518 ns; ECO at most 20 ps below release 1.1 | +0.538 ns (func, slow) | +0.546 ns | sign-off slack, goals |
| Hold, every mode and corner | no miss; ECO as setup | +0.099 ns (fast) | +0.099 ns | sign-off slack, goals |
| ECO size | 0 cells moved, at most 60 added, at most 150 nets rerouted | 0, 58, 121 | not applicable | sign-off frozen, goals |
| Clock insertion delay, every sink | at most 3.0 ns | 2.672 ns | 2.670 ns | `make clock-tree` |
| Static IR drop, full load | 1.6% per rail | 1.173% | 1.173% | sign-off ir |
| Static IR drop, 1.25 times full load with glitches | 2% per rail | 1.990% VDD, 1.948% VSS | 1.990% VDD, 1.948% VSS | `make ir-drop` |
| Flops behind clock gates | at least 90% | 99.66% | 99.66% | `make clock-gating` |
| Idle power, without / with glitches | at most 15% of full load | 10.06% / 8.04% | 10.06% / 8.04% | `make power-delays` |
| Four active codes, without / with glitches | at most 40% of full load | 38.15% / 36.43% | 38.14% / 36.42% | `make power-delays` |
| Reset assertion at the ports, slow corner | within 7.0 ns (*Interface*, section 7) | 3.729 ns | 6.366 ns | `make eco-reset-assertion` |
| Size | about 33,000 cells (locked limit 66,000) | 75,155 synthesized, 90,636 placed | 74,830 synthesized | sign-off size |
| Router violations, DRC, LVS | none, clean | 0, 0 markers, LVS pass | same | sign-off routing, drc, lvs |
| Coverage | 90% lines and branches | 99.58% lines, 96.87% branches | 99.58%, 96.87% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 | sign-off mutants |
| Gate-level simulation | every run on both netlists | 24 of 24 | 24 of 24 | sign-off gatesim |
| Scan | 8 chains within 10% | every chain shifts | every chain shifts | `make scan-shift-final` |
| Four-state reset | no unknown control output | 0 unknown on RTL, synthesized and final netlists | same | `make reset-x`, `-synth`, `-final` |

Power rests on the kit's typical Liberty views. The release run's DRC
leaves out the kit's extra rules, as for every release of over 10,000
cells; a sign-off DRC run with them passed on the same layout (*Functional
ECO of the E_q choice on release 1.1*, section 7).

## Open

- Global routing ends at 16 tracks of overflow on 16 gcell edges (5 in
  release 1.0), each one track over on an edge that the router reports
  free; detailed routing ends with no violation. This is the one row of
  signoff/pending, an item of the project's own.
- Six mutants survive, each traced in *Verification*, section 4; the
  bars are met. The sign-off command's bench refuses bound checks, so
  the gate checks do not count there.
- The quarter load stands at 38.15% of full load against its 40%
  limit, and the IR drop with glitches leaves 0.12 mV of its 24 mV on VDD.
- The runs with routed delays, which start from power-up, were
  simulated with typical delays only.
- The testbench runs take about 70 s in sign-off, over its 40 s
  guideline for gate-level and mutant runs.
- The locked `cells = 66000` allows 99,000 where the requirement implies
  49,500. The block passes only the locked ceiling of 99,000 cells. It has
  75,155 synthesized and 90,636 placed cells, 2.3 and 2.7 times the
  requirement's estimate of 33,000.

## Hand-off

`make handoff` builds, into `build/handoff/`, the routed database, DEF
and GDS of the ECO layout, the netlist with and without physical-only
cells, SPEF and Liberty models at the slow, typical and fast corners,
the abstract LEF, the SDC of each mode and corner, and the power report
with glitches at full, quarter and idle load with the reports without
delays beside it. The LEF and Liberty are committed in `views/`, and
sign-off proves them equal to the rebuilt ones. *Integration*
(doc/integration.rst) gives the pin map, supply taps, clocks, resets,
scan, what changed in release 1.2 and what was not checked.

## Building and testing

The test command is

    make ci

It runs the sign-off command's function checks (lock, design, bench,
coverage, mutants), the RTL bench with the bound gate checks, the port
traces, the flow through global placement with its gate, the floorplan
and scan check with its planted faults, the equivalence proof of the
placed netlist, the early sign-off run on the placed DEF, and the design
and bench checks of release 1.2's patched copy with its cell_edge case,
which release 1.1's RTL must fail. `.ci/run` installs what it needs and
calls it. From a clean clone with an empty HOME it passed in 19 minutes
56 seconds on 8 threads (commit 1353079, with the release 1.2 copy's
checks).

`make signoff` rebuilds release 1.1 from synthesis to GDS, applies
release 1.2's ECO to its final database, builds the hand-off views of
the ECO layout, runs `signoff run signoff/cgjd_eco.toml` whole and every
own check on the ECO layout, and ends with one line an item
(`SIGNOFF_FLAGS=--release` for a release). Each own check has a `-bad`
target that runs it on a planted fault and must fail there. Pass the
same `THREADS` to every layout target, since the thread count is part of
each stage's inputs.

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
| `rtl/` | SystemVerilog RTL of release 1.1, one module per file |
| `eco/` | release 1.2's patches to the RTL and testbench, and their make include |
| `tb/` | top-level testbench, unit testbenches, reset check, gate checks, port traces |
| `model/` | bit-accurate model, double-precision reference, case generator |
| `tests/cases/` | testbench cases, generated by the model, and a bad floorplan |
| `constraints/` | SDC by mode |
| `flow/` | layout scripts, the ECO stage and their make include |
| `scripts/` | own checks, power with delays, IR drop, GDS merge, ECO cone and net queries |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `views/` | abstract LEF and Liberty models of the ECO layout, generated by `make handoff` |
| `doc/` | specification, interface, arithmetic, schedule, verification, review, integration |
| `runs/` | run table, run records, sign-off record, layout pictures |
| `tools/` | tool command lines, synthesis script, tool versions |
