# CGJD block conjugate-gradient joint detector

CGJD solves the MMSE normal equations of one TD-SCDMA data field (16 codes
at spreading factor 16, 22 symbols each, two receive antennas, combined
responses of up to 31 chips) by conjugate gradient, and streams out the
soft symbols. It is one flat block, `cgjd`, in IHP SG13G2 at 133 MHz, with
four multiply-accumulate lanes and 14 SRAM macros. The chip carries three,
one per carrier.

![Routed layout: macro rows S (south), M and N, lanes between rows S and M](runs/cgjd_route.png)

**Status: signed off.** The RTL is frozen (*Specification*, sections 3.1 and
7.4), and its layout is routed to GDS on a fixed outline of 4,094.88 x
910.98 um (core). The whole sign-off run on that layout ends in SIGNOFF PASS.

## Targets and measured results

Each figure names the run that made it. Testbench figures come from the
frozen RTL and testbench of commit 964b1df; layout figures from the
routed layout of commit 6c174d8 (*Layout of the frozen RTL with field
numbers* in runs/), and sign-off figures from the whole sign-off run of
commit 225eb97 (*Whole sign-off run* in runs/, table
`runs/signoff.csv`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Iteration, 16 codes, 4 lanes | at most 12,000 cycles | 11,684 | testbench `workload` |
| Six fields of eight iterations | at most 665,000 cycles | 603,633 | testbench `workload` |
| Turnaround | at most 36 cycles | 35 | testbench `workload`, *Schedule* |
| Accuracy after 8 iterations | -40 dB against double-precision CG | -42.2 dB worst field | `make model` |
| Setup, every mode and corner | no miss at 7.518 ns | +0.425 ns (func, slow); shift +1.914 ns | sign-off slack |
| Hold, every mode and corner | no miss | +0.103 ns (fast) | sign-off slack |
| Clock insertion delay, every sink | at most 3.0 ns | 2.492 ns clk_core, 1.042 ns clk_chip (slow) | `make clock-tree` |
| Static IR drop | 1.6% at full-load power | 0.943% (61.09 mW workload) | sign-off ir |
| Flops behind clock gates | at least 90% | 99.59% | `make clock-gating` |
| Idle power | at most 15% of full load | 5.83% (3.61 of 61.97 mW) | `make power` |
| Quarter-load power | at most 40% of full load | 35.52% | `make power` |
| Size | planned 33,000 cells | 74,557 synthesized, 89,166 placed (size corrected, *Specification* 3.1) | sign-off size, flow |
| Outline | 54% utilization, about 4.5:1 | 4,094.88 x 910.98 um core, 53.9% at freeze | *Specification* 7.4 |
| Router violations | none | 0 | sign-off routing |
| DRC, LVS | clean | DRC 0 violations, LVS pass | sign-off drc, lvs |
| Mutants | 85% of 30, 70% of 20 | 26 of 30, 17 of 20 | sign-off mutants |
| Coverage | 90% lines and branches | 99.56% lines, 97.04% branches | sign-off coverage |
| Gate-level simulation | every run on both netlists | 24 of 24 | sign-off gatesim |

## What is closed and what is open

Closed: the specification, interface, arithmetic and schedule documents;
the bit-accurate model and its cases; the frozen RTL at LANES = 4, with
field numbers that pair each chip field with its configuration; the
twelve testbench runs, bit-exact against the model; synthesis, floorplan,
power grid, scan, clock tree, routing and GDS; the project's own checks
(scan shift through every chain, four-state reset, clock insertion,
gated-flop share, idle and quarter-load power, floorplan and utilization).
Every check of the whole sign-off run passes, in both modes at the slow,
typical and fast corners, and no item stands on a pending list.

Open:

- Global routing reports 74 tracks of overflow on edges that the router
  itself calls free, and detailed routing then ends with no violation.
- The twelve testbench runs take about 55 s under sign-off, over its 40 s
  guideline for gate-level and mutant runs.
- Four of the 30 general mutants and three of the 20 control mutants
  survive (*Whole sign-off run*, section 4). One of the four is
  redundant by construction.
- The planned size of 33,000 cells is corrected to the measured 74,557
  in the specification; the block is more than twice the plan.

## Building and testing

The test command is

    make ci

It runs the sign-off command's function checks (lock, design, bench,
coverage, mutants), the flow through global placement with its gate, the
floorplan check and its planted faults, the equivalence proof of the
placed netlist, and the early sign-off run on the placed DEF. `.ci/run`
installs what it needs and calls it. From a clean checkout with an empty
HOME it passed in 14 minutes 57 seconds on 6 threads (commit 964b1df).
Other targets: `make bench` (testbench in Verilator), `make sim`
(testbench in the four-state simulator), `make model`, `make cases`,
`make synth`, `make gds` (the whole flow), `make scan-shift-final`,
`make reset-x-final`, `make clock-tree`, `make clock-gating`,
`make power`, `make review-paths`, `make picture`. Each own check has a
`-bad` target that runs it on a planted fault and must fail there. Pass
the same `THREADS` to every layout target, since the thread count is part
of each stage's inputs.

The project needs the installed `signoff` command, which is its sign-off
and is named in `signoff/cgjd.toml`; only SIGNOFF PASS signs the block
off. `signoff run signoff/cgjd.toml` runs it whole. The synthesis, layout,
simulation and equivalence tools, their versions and the step each runs
are listed in `tools/README.rst`. It also needs Verilator, OpenROAD,
KLayout, Python 3 with NumPy, and the IHP SG13G2 PDK under `$PDK_ROOT`.
`build/` holds every generated file and is never committed.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench, unit testbenches, reset check, cell model for simulation |
| `model/` | bit-accurate model, double-precision reference, case generator |
| `tests/cases/` | testbench cases, generated by the model, and a bad floorplan |
| `constraints/` | SDC by mode |
| `flow/` | layout scripts and their make include |
| `scripts/` | floorplan check, own checks, GDS merge, cell counts by unit |
| `signoff/` | sign-off configuration and locked limits |
| `doc/` | specification, interface, arithmetic, schedule, verification, review |
| `runs/` | run table, run records, sign-off record, layout picture |
| `tools/` | tool command lines, synthesis script, tool versions |
