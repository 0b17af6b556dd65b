# CGJD block conjugate-gradient joint detector

CGJD solves the MMSE normal equations of one TD-SCDMA data field (16 codes
at spreading factor 16, 22 symbols each, two receive antennas, combined
responses of up to 31 chips) by conjugate gradient, and streams out the
soft symbols. It is one flat block, `cgjd`, in IHP SG13G2 at 133 MHz, with
four multiply-accumulate lanes and 14 SRAM macros. The chip carries three,
one per carrier.

![Routed layout: macro rows S (south), M and N, lanes between rows S and M](runs/cgjd_route.png)

**Status: not signed off.** The block is routed to GDS. The sign-off
checks have been run by groups, not yet as one whole run, and the mutant
check of DRC has not finished (see *First sign-off checks on the routed
layout* in runs/).

## Targets and measured results

Each figure names the run that made it. Testbench figures come from the
RTL of commit 4a4d026; layout figures from the routed layout of commit
0ee80cc, except where the source says otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Iteration, 16 codes, 4 lanes | at most 12,000 cycles | 11,684 | testbench `workload` |
| Six fields of eight iterations | at most 665,000 cycles | 603,633 | testbench `workload` |
| Turnaround | at most 36 cycles | 35 | testbench `workload`, *Schedule* |
| Accuracy after 8 iterations | -40 dB against double-precision CG | -42.2 dB worst field | `make model` |
| Setup, every mode and corner | no miss at 7.518 ns | +0.554 ns | sign-off slack (sdc, constrained and exceptions pass) |
| Hold, every mode and corner | no miss | +0.070 ns (fast) | sign-off slack |
| Clock insertion delay | at most 3.0 ns | 2.21 to 2.61 ns to registers, slow corner; sign-off mean latency 2.354 ns | flow report `final_insertion.rpt`, sign-off clocks |
| Static IR drop | 1.6% at full-load power | 1.04% (61.07 mW workload) | sign-off ir, before the scan chain reorder |
| Flops behind clock gates | at least 90% | 99.58% | `make clock-gating`, *Own checks* in runs/ |
| Idle power | at most 15% of full load | 6.26% (3.89 of 62.09 mW) | `make power`, routed netlist before the scan reorder |
| Quarter-load power | at most 40% of full load | 35.84% | `make power`, same netlist |
| Size | planned 33,000 cells | 74,781 synthesized, 89,108 placed (size corrected, *Specification* 3.1) | sign-off size, placement |
| Outline | 54% utilization, about 4.5:1 | 4,092 x 911 um core, 67.2% placed with tree and repair | sign-off placement |
| Router violations | none | 0 | sign-off routing |
| LVS | clean | pass | sign-off lvs, layout of aa48ff3 |
| DRC | clean | not finished | |
| Mutants | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 | sign-off mutants, commit edd8f6f |
| Coverage | 90% lines and branches | 99.3% lines, 95.9% branches | sign-off coverage |

## What is closed and what is open

Closed: the specification, interface, arithmetic and schedule documents;
the bit-accurate model and its cases; the full RTL at LANES = 4, which
passes all twelve testbench runs bit-exactly; coverage and mutants;
synthesis; the floorplan, power grid, scan, clock tree and routing; the
sign-off checks of timing, constraints, crossings, structure,
equivalence, power, IR drop, placement, grid, routing, antennas and LVS,
each in a run of its own.

Open:

- DRC and the gate-level simulation have not completed, and no whole
  sign-off run has been made.
- The size is more than twice the planned 33,000 cells, and the RTL is
  not frozen.
- Global routing leaves 18 tracks of overflow on edges that the router
  reports as having free tracks, and detailed routing then ends clean.

## Building and testing

The test command is

    make ci

It runs the sign-off command's function checks (lock, design, bench,
coverage, mutants), the flow through global placement with its gate, the floorplan
check and its planted faults, the equivalence proof of the placed
netlist, and the early sign-off run on the placed DEF. `.ci/run` installs
what it needs and calls it. From a clean checkout with an empty HOME it
passed in 11 minutes 22 seconds on 8 threads (commit 54ba9ef). Other targets: `make bench` (testbench in
Verilator), `make sim` (testbench in the four-state simulator),
`make model`, `make cases`, `make synth`, `make place`, `make picture`.

The project needs the installed `signoff` command, which is its sign-off
and is named in `signoff/cgjd.toml`; only SIGNOFF PASS signs the block
off. The synthesis, layout, simulation and equivalence tools, their
versions and the step each runs are listed in `tools/README.rst`. It also
needs Verilator, OpenROAD, KLayout, Python 3 with NumPy, and the IHP
SG13G2 PDK under `$PDK_ROOT`. `build/` holds every generated file and is
never committed.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench, unit testbenches, cell model for simulation |
| `model/` | bit-accurate model, double-precision reference, case generator |
| `tests/cases/` | testbench cases, generated by the model, and a bad floorplan |
| `constraints/` | SDC by mode |
| `flow/` | layout scripts and their make include |
| `scripts/` | floorplan check, cell counts by unit |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, arithmetic, schedule, verification, review |
| `runs/` | run table, run records, layout picture |
| `tools/` | tool command lines, synthesis script, tool versions |
