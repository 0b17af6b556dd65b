# CGJD block conjugate-gradient joint detector

CGJD solves the MMSE normal equations of one TD-SCDMA data field (16 codes
at spreading factor 16, 22 symbols each, two receive antennas, combined
responses of up to 31 chips) by conjugate gradient, and streams out the
soft symbols. It is one flat block, `cgjd`, in IHP SG13G2 at 133 MHz, with
four multiply-accumulate lanes and 14 SRAM macros. The chip carries three,
one per carrier.

![Routed layout of release 1.3: macro rows S (south), M and N, lanes between rows S and M](runs/cgjd_route.png)

**Status: release 1.3 signed off (release run of commit 34f906a; this
README declares it).** Release 1.3 repairs three defects of release
1.2's RTL and is a new layout of the repaired RTL. The adder tree's
clock window now follows the tree depth, so LANES = 5 and 6 give the
model's symbols. A configuration header that arrives while the waiting
configuration still lacks its responses discards that configuration, so
a dropped response packet no longer stops the block (*Interface*,
sections 4.4 and 5). E_q now takes the forward pass's last chip-product
write into its bound, with no cycle added. The layout is built from
synthesis by the layout scripts of release 1.1 with TopMetal1 straps of
3.0 um in place of 2.2 um, which keeps the static IR drop with glitches
under its limit on the new placement (*Closure and release*, section 9).

`make signoff SIGNOFF_FLAGS=--release THREADS=8` from a clean clone of
commit 34f906a placed beside the lock folder, into an empty build folder
with an empty HOME, rebuilt the block from synthesis to GDS (final DEF
a4887b9f7f453227, byte-identical to the working build), built the hand-off views
and passed every item: the sign-off command's release run (SIGNOFF
PASS, 31 passed, the lock check included) and all 24 own items,
the planted faults included (*Closure and release*, section 9). Release
1.2 is the release run of commit f537066, an ECO on release 1.1's
layout. Its patches (`eco/`), ECO stage (`flow/eco_eq_choice.tcl`) and
sign-off configuration (`signoff/cgjd_eco.toml`) stay in the tree
outside the build and CI, and run at commit 60b0d1f. The commits after
34f906a change documents, run records, CI and a unit-test target only.

## Targets and measured results

Release 1.3's figures come from its release run: the sign-off command's
from its item, and those of `make power-delays`, `make ir-drop`,
`make clock-tree`, `make clock-gating` and `make reset-assertion` from
the items of the same run. The LANES 5 and 6 runs and the own cases come
from `make bench-lanes` and `make bench-own` on the working tree of
commit a05feaf, whose RTL the release keeps but for one comment. Release 1.2's figures come
from its own release run (commit f537066), with its reset assertion from
its ECO record.

| Target | Limit | Release 1.3 | Release 1.2 | Source |
|---|---|---|---|---|
| Sign-off power, full load | at most 56.0 mW | 45.70 mW | 45.665 mW | sign-off power, goals |
| Full-load power with glitches | at most 65.24 mW (85% of release 1.0's 76.756) | 57.887 mW (75.4%) | 58.095 mW (75.7%) | `make power-delays` |
| Iteration, 16 codes, 4 lanes | at most 12,000 cycles | 11,684 | 11,684 | sign-off bench, `workload` |
| Six fields of eight iterations | at most 665,000 cycles (5 ms) | 603,633 | 603,633 | sign-off bench, `workload` |
| Turnaround | at most 36 cycles | 35 | 35 | sign-off bench, `workload` |
| Symbols | bit-exact with the model | 12 of 12 runs and 5 of 5 own cases | 12 of 12 runs; own cases last_chip and late_echo fail | sign-off bench, `make bench-own` |
| LANES 5 and 6 | every run passes (*Schedule*, section 4.3) | 17 of 17 runs at each, iteration 9,573 and 8,165 cycles | every run but idle fails | `make bench-lanes` |
| Dropped response packet | the block goes on without a reset | response_length and response_tlast pass | both stop the block | `make bench-own` |
| Setup, every mode and corner, 5% OCV | no miss at 7.518 ns | +0.569 ns (func, slow) | +0.538 ns (func, slow) | sign-off slack |
| Hold, every mode and corner | no miss | +0.096 ns (fast) | +0.099 ns (fast) | sign-off slack |
| Clock insertion delay, every sink | at most 3.0 ns | 2.645 ns | 2.672 ns | `make clock-tree` |
| Static IR drop, full load | 1.6% per rail | 1.040% | 1.173% | sign-off ir |
| Static IR drop, 1.25 times full load with glitches | 2% per rail | 1.708% VDD, 1.671% VSS | 1.990% VDD, 1.948% VSS | `make ir-drop` |
| Flops behind clock gates | at least 90% | 99.66% | 99.66% | `make clock-gating` |
| Idle power, without / with glitches | at most 15% of full load | 9.65% / 7.74% | 10.06% / 8.04% | `make power-delays` |
| Four active codes, without / with glitches | at most 40% of full load | 37.87% / 36.25% | 38.15% / 36.43% | `make power-delays` |
| Reset assertion at the ports, slow corner | within 7.0 ns (*Interface*, section 7) | 6.321 ns | 3.729 ns | `make reset-assertion` |
| Size | about 33,000 cells (locked limit 66,000) | 75,251 synthesized, 88,258 placed without fill | 75,155 synthesized, 90,636 placed | sign-off size |
| Router violations, DRC, LVS | none, clean | 0, 0 markers, LVS pass | 0, 0 markers, LVS pass | sign-off routing, drc, lvs |
| Coverage | 90% lines and branches | 99.58% lines, 96.87% branches | 99.58% lines, 96.87% branches | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 | sign-off mutants |
| Gate-level simulation | every run on both netlists | 24 of 24 | 24 of 24 | sign-off gatesim |
| Scan | 8 chains within 10% | every chain shifts | every chain shifts | `make scan-shift-final` |
| Four-state reset | no unknown control output | 0 unknown on RTL, synthesized and final netlists | 0 unknown on RTL, synthesized and final netlists | `make reset-x`, `-synth`, `-final` |

Power rests on the kit's typical Liberty views. The release run's DRC
leaves out the kit's extra rules, as for every release of over 10,000
cells, and no DRC run with them was made on release 1.3's layout.

## Open

- Global routing ends at 15 tracks of overflow on 15 gcell edges (16 in
  release 1.2, 5 in release 1.0), each one track over on an edge that the
  router reports free; detailed routing ends with no violation. This is
  the one row of signoff/pending, an item of the project's own.
- The DRC with the kit's extra rules was not run on release 1.3's
  layout (section above).
- Six mutants survive, each traced in *Verification*, section 4; the
  bars are met. Their hand-made copies were traced on release 1.1's RTL
  and not repeated on release 1.3's. The sign-off command's bench
  refuses bound checks, so the gate checks do not count there.
- The runs with routed delays, which start from power-up, were
  simulated with typical delays only. In each of the 13 the testbench
  finds s_resp_tready, m_sym_tvalid and status_error unknown at the
  first clk_core edge, 2.759 ns after the resets fall, because release
  1.3 has no reset buffers of their own for them (*Interface*, section
  7, allows 7.0 ns). The power item lets failures before its window
  through.
- The testbench runs take 44 s in sign-off, over its 40 s guideline
  for gate-level and mutant runs.
- The model and the RTL accept LANES = 4 to 6 only. The requirement's 3
  lanes miss the subframe (*Specification*, section 3.1), and the RTL
  refuses them at elaboration.
- The response cases of the top-level testbench run one order of
  streams. Other orders and a one-word configuration packet as the
  trigger of the discard run only in the ingress unit testbench (`make
  unit-config-stale`). The older unit testbench of ingress and egress
  (`make unit-stream`) predates the field number and does not build.
- The locked `cells = 66000` allows 99,000 where the requirement implies
  49,500. The block passes only the locked ceiling of 99,000 cells. It has
  75,251 synthesized and 88,258 placed cells, 2.3 and 2.7 times the
  requirement's estimate of 33,000.

## Hand-off

`make handoff` builds, into `build/handoff/`, the routed database, DEF
and GDS, the netlist with and without physical-only cells, SPEF and
Liberty models at the slow, typical and fast corners, the abstract LEF,
the SDC of each mode and corner, and the power report with glitches at
full, quarter and idle load with the reports without delays beside it.
The LEF and Liberty are committed in `views/`, and sign-off proves them
equal to the rebuilt ones. *Integration* (doc/integration.rst) gives the
pin map, supply taps, clocks, resets, scan, what changed in release 1.3
and what was not checked.

## Building and testing

The test command is

    make ci

It runs the sign-off command's function checks (lock, design, bench,
and coverage and mutants with the own cases), the RTL testbench with the bound gate
checks, the port traces, the own cases (`make bench-own`), the testbench
and RTL at LANES = 5 and 6 on cases that the model generates for them
(`make bench-lanes`), the flow through global placement with its gate,
the floorplan and scan check with its planted faults, the equivalence
proof of the placed netlist and the early sign-off run on the placed
DEF, and the ingress unit testbench. `.ci/run` installs what it needs
and calls it. From a clean clone with an empty HOME it passed in 21
minutes 39 seconds on 8 threads (commit 1f9a646).

`make signoff` builds the block from synthesis to GDS and its hand-off
views, runs `signoff run signoff/cgjd.toml` whole and every own check on
the routed layout, and ends with one line an item
(`SIGNOFF_FLAGS=--release` for a release). Each own check has a `-bad`
target that runs it on a planted fault and must fail there. Pass the
same `THREADS` to every layout target, since the thread count is part of
each stage's inputs.

The project needs the installed `signoff` command, which is its sign-off
and is named in `signoff/cgjd.toml`; only SIGNOFF PASS signs the block
off. The synthesis, layout, simulation and equivalence tools, their
versions and the step each runs are listed in `tools/README.rst`. It
also needs Verilator, OpenROAD, KLayout, Python 3 with NumPy, and the
IHP SG13G2 PDK under `$PDK_ROOT`. `build/` holds every generated file
and is never committed.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `eco/` | release 1.2's patches and make include, outside the build (run at commit 60b0d1f) |
| `tb/` | top-level testbench, unit testbenches, reset check, gate checks, port traces |
| `model/` | bit-accurate model, double-precision reference, case generator |
| `tests/cases/` | testbench cases, generated by the model, and a bad floorplan |
| `tests/own/` | the project's own cases, generated by the model |
| `constraints/` | SDC by mode |
| `flow/` | layout scripts, the ECO stages and their make include |
| `scripts/` | own checks, power with delays, IR drop, GDS merge, ECO cone and net queries |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `views/` | abstract LEF and Liberty models of the layout, generated by `make handoff` |
| `doc/` | specification, interface, arithmetic, schedule, verification, review, integration |
| `runs/` | run table, run records, sign-off record, layout pictures |
| `tools/` | tool command lines, synthesis script, tool versions |
