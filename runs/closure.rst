..
   ---------------------------------------------------------------
   closure.rst: make signoff from a clean clone, and release 1.0
   ---------------------------------------------------------------

=====================
Closure and release
=====================

1 Runs
======

The layout with 60 um channels in row M, supply stacks of two cuts and
the ECO stage's setup repair (*Global route overflow*, section 5, and
*Setup repair on the extracted wires*) was signed off from a clean clone
of commit cda5fe1 into an empty build folder, with an empty HOME and
8 threads. The runs are given in the following table. Times are UTC on
23 December 2026.

==========================================  ==============  ===========  =================================================
Run                                         Commit          Time         Verdict
==========================================  ==============  ===========  =================================================
``make signoff`` build: synthesis to GDS    cda5fe1         13 min 20 s  built; synthesized netlist and final DEF
with the ECO, and the hand-off views                                     byte-identical to the working build
``make signoff`` own checks, side by side   cda5fe1         80 min       own checks pass; handoff and insertion-delay
                                                                         fail (section 2)
``make signoff`` sign-off item              cda5fe1         0 s          SIGNOFF ERROR: ``--record --release`` together
``signoff run --record``, every check but   cda5fe1         36 min 27 s  28 passed, record written (runs/signoff.csv)
drc
``signoff run --release`` (item rerun)      8d536cb         39 min 4 s   SIGNOFF PASS, 30 passed
``signoff run --only drc``, every deck      the same GDS    102 min      PASS, 0 markers
part with the extra rules
==========================================  ==============  ===========  =================================================

The first ``make signoff`` was given ``--record --release`` at once, and
sign-off refused the pair, since a release compares its figures with the
record. The record was therefore written by a run of its own, on the
same build, and committed (4609b59, which changes runs/signoff.csv
only). The clone then took that commit, and the sign-off item and the
three items that read its output were run again with ``--release``.
``make signoff`` now runs the command plainly by default, takes
``SIGNOFF_FLAGS=--release`` for a release, and prints its summary from
a target of its own (1eb2056). The first rerun ended in SIGNOFF PASS,
but the item failed on the Makefile's own test, which matched the
verdict line exactly and not its start; the test was mended (8d536cb)
and the item run once more, with the same verdict and figures. A release over 10,000 cells leaves out
the extra DRC rules, so every deck part was run once more on the GDS of
the same final DEF, in a run of its own, and passed.

2 Items
=======

The summary of ``make signoff`` (``make signoff-summary`` after the last
rerun) is given below, one line an item.

::

   PASS  build                  hand-off views in build/handoff: 20 files
   PASS  signoff-run            SIGNOFF PASS cgjd: 30 passed; not applicable: lock, frozen, levels, faults
   PASS  scan-shift-final       scan shift passed on every chain
   PASS  scan-shift-bad         the shift refused chain 3, cut in its middle, and passed the other seven
   PASS  reset-x                pass   rtl      core,chip,both         run core,chip,both: 401 samples of the con
   PASS  reset-x-synth          pass   synth    core,chip,both         run core,chip,both: 401 samples of the con
   PASS  reset-x-final          pass   final    core,chip,both         run core,chip,both: 401 samples of the con
   PASS  reset-x-bad            the reset check refused the copy without the skid reset in every order
   PASS  clock-tree             skew is the spread of the registers' slow arrivals
   PASS  clock-tree-bad         the insertion check refused the report with a late SRAM clock pin
   PASS  clock-gating           pass  flops behind clock gates 99.59 % against at least 90 %
   PASS  clock-gating-bad       the share check refused the netlist with ungated lanes
   PASS  power                  pass  quarter-load power 35.64 % of full load against at most 40 %
   PASS  power-bad              the power check refused limits of 1% and 5% of full load
   FAIL  handoff                2: FAIL  build/own/power/final/idle.power.log: pins without activity or drivers w
   PASS  check-floorplan-final  floorplan checks passed
   PASS  check-floorplan-bad    check_floorplan refused tests/cases/bad_floorplan.def on each planted fault
   FAIL  insertion-delay        2:
   PASS  timing-record          wrote build/timing/timing_excerpts.rst
   PASS  pin-map                pass  VSS taps: 5.56 8.50 10.78 14.55 12.60 mA, 51.99 mA against 52.00 mA

3 Figures
=========

The release run's figures against the targets are given in the
following table, with the figures of the last whole run on the earlier
layout (*Whole sign-off run*, run 2).

=====================================  ==============================  ===========  ===========
Figure                                 Target                          Before       Release
=====================================  ==============================  ===========  ===========
Setup, func, slow (ns)                 no miss                         +0.425       +0.590
Hold, fast (ns)                        no miss                         +0.103       +0.100
Clock latency, clk_core mean (ns)      at most 3.0 at every sink       2.265        2.295
Clock skew (ns)                        none                            0.312        0.277
Full-load power (mW)                   none                            61.09        62.39
Static IR drop, worst rail (%)         at most 1.6                     0.943        1.223
Global-route overflow (tracks)         none                            74           5
Placed cells                           none                            89,166       89,663
Excepted endpoints                     written reasons                 5,736        5,732
DRC markers                            none                            0            0
Mutants, all and control               26 of 30, 14 of 20              26, 17       26, 17
Coverage, lines and branches (%)       90                              99.56/97.04  99.56/97.04
=====================================  ==============================  ===========  ===========

Setup gained 0.165 ns from the ECO stage's repair on corner wires. The
IR drop rose from 0.943% to 1.223%, because the supply stacks now have
two cuts in place of five and the east end of the lane strip is fed
through them. It stays under the 1.6% at which the specification's 2% at
1.25 times full load is judged.

Two items fail, both on one buffer that the clock-tree stage's repair
left without a load (rebuffer4280). Its net has no wire, so the power
analysis and sign-off's SPEF have no parasitics for it, and the hand-off
power reports and ``make insertion-delay`` refuse a driver without them.
Both stand in signoff/pending. ``make power`` and ``make clock-tree``
pass on the same layout. Removing buffers without loads in the ECO
stage is the fix; it changes the layout, so it was left to the next
layout run.

4 Not checked, or left
======================

- The DRC reads the SRAMs as the kit's black boxes and does not check
  density.
- Power rests on the kit's typical SRAM views and on activity without
  cell delays. The glitch share was measured once, on the earlier
  layout (21.8% of one window of the full load), and not on this one.
- The rtl check's proof is not complete for the lane partial-sum bits,
  which rest on random simulation.
- Equivalence is proved with scan_en and test_mode at 0, and the scan
  outputs are not compared. The scan shift simulation covers the chains.
- Global routing ends at 5 tracks of overflow on edges with free tracks.
- Six mutants survive, each traced in *Mutant survivors*.
- The hand-off power reports and the insertion delay table of the final
  layout (section 2).
