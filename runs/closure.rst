..
   ---------------------------------------------------------------
   closure.rst: make signoff from a clean clone, releases 1.0 to 1.2
   ---------------------------------------------------------------

=====================
Closure and release
=====================

1 Runs
======

Release 1.0 is the layout with 60 um channels in row M, supply stacks of
two cuts, the ECO stage's setup repair on corner wires (*Global route
overflow*, section 5, and *Setup repair on the extracted wires*) and the
ECO stage's removal of buffers without a load (section 4). It was signed
off by ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` from a clean
clone of commit ada6cc8 into an empty build folder, with an empty HOME.
The runs are given in the following table. Times are UTC on 23 December
2026.

==========================================  ==============  ===========  =================================================
Run                                         Commit          Time         Verdict
==========================================  ==============  ===========  =================================================
Flow from the ECO stage to GDS, working     29a8ef5         about 4 min  1 buffer without a load removed (rebuffer4280);
build                                                                    flow setup +0.500 ns, hold +0.100 ns
``make handoff views``, working build       29a8ef5         about 19     views rebuilt, committed (d8bb74e)
                                                            min
``signoff run --record``, every check but   d8bb74e         35 min 40 s  29 passed, record written (runs/signoff.csv),
drc and record, working build                                            committed (ada6cc8)
``signoff run --only drc``, every deck      29a8ef5, the    131 min      PASS, 0 markers
part with the extra rules                   same GDS
``make signoff`` build: synthesis to GDS    ada6cc8         12 min 44 s  built; synthesized netlist, final DEF and views
with the ECO, and the hand-off views                                     byte-identical to the working build
``make signoff`` items, side by side        ada6cc8         66 min 40 s  every item passes (section 2)
(``-j 4``)
of which the sign-off item,                 ada6cc8         43 min       SIGNOFF PASS, 30 passed
``signoff run --release``
==========================================  ==============  ===========  =================================================

``make signoff`` ran from 19:58:26 to 21:17:50, 79 min 25 s, and
exited 0. The GDS of the clean clone differs from that of the working
build only in the dates of its library and structure headers (record
types BGNLIB and BGNSTR, 2,916 bytes), so the full DRC of the working
build's GDS holds for it. A release of over 10,000 cells leaves out the
kit's extra DRC rules, so every deck part was run in a run of its own,
on the same GDS, and passed.

In the clean clone sign-off has no lock folder beside the project, and
reports the lock check as not applicable. The record run in the working
build passed it (2 of 2 items), and ``signoff lock`` passes in CI.

2 Items
=======

The summary of ``make signoff`` is given below, one line an item.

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
   PASS  handoff                hand-off views in build/handoff: 22 files
   PASS  check-floorplan-final  floorplan checks passed
   PASS  check-floorplan-bad    check_floorplan refused tests/cases/bad_floorplan.def on each planted fault
   PASS  insertion-delay        flow report, largest late arrival of clk_chip 1.064 ns, here on the sign-off parasit
   PASS  timing-record          wrote build/timing/timing_excerpts.rst
   PASS  pin-map                pass  VSS taps: 5.56 8.50 10.78 14.55 12.60 mA, 51.99 mA against 52.00 mA

The hand-off item adds the three power reports to the 20 views of the
build step. Its reports equal those of the working build line for line
(*Power reports of the routed block*, section 8). The insertion delay
tables equal the working build's, which the specification gives
(section 7.5), and the pin map equals the committed one.

3 Figures
=========

The release run's figures against the targets are given in the
following table, with those of the first release attempt (section 4) and
of the last whole run before the closure work (*Whole sign-off run*,
run 2).

=====================================  ==============================  ===========  ===========  ===========
Figure                                 Target                          Before       Attempt      Release 1.0
=====================================  ==============================  ===========  ===========  ===========
Setup, func, slow (ns)                 no miss                         +0.425       +0.590       +0.590
Hold, fast (ns)                        no miss                         +0.103       +0.100       +0.100
Clock latency, clk_core mean (ns)      at most 3.0 at every sink       2.265        2.295        2.295
Clock skew (ns)                        none                            0.312        0.277        0.277
Full-load power (mW)                   none                            61.09        62.39        62.39
Static IR drop, worst rail (%)         at most 1.6                     0.943        1.223        1.223
Global-route overflow (tracks)         none                            74           5            5
Placed cells                           none                            89,166       89,663       89,662
Excepted endpoints                     written reasons                 5,736        5,732        5,732
DRC markers                            none                            0            0            0
Mutants, all and control               26 of 30, 14 of 20              26, 17       26, 17       26, 17
Coverage, lines and branches (%)       90                              99.56/97.04  99.56/97.04  99.56/97.04
Own items failing                      none                            \-           2            0
=====================================  ==============================  ===========  ===========  ===========

Setup gained 0.165 ns from the ECO stage's repair on corner wires. The
IR drop rose from 0.943% to 1.223%, because the supply stacks now have
two cuts in place of five and the east end of the lane strip is fed
through them. It stays under the 1.6% at which the specification's 2% at
1.25 times full load is judged. Removing the buffer without a load moved
setup by less than 0.1 ps and power by 0.3 uW.

4 First release attempt
=======================

The first ``make signoff`` from a clean clone (commit cda5fe1, sign-off
item rerun with ``--release`` at 8d536cb) ended in SIGNOFF PASS with 30
checks passed, but two own items failed: the hand-off power reports and
``make insertion-delay``. Both failed on one buffer that the clock-tree
stage's repair had left without a load (rebuffer4280). Its net had no
wire, so the power analysis and sign-off's SPEF had no parasitics for
it, and both scripts refuse a driver without them.

The ECO stage now removes every buffer, inverter or delay cell whose
output reaches no pin, with its output net, and repeats until none is
left, since a driver may lose its last load that way. It then routes
the input nets of the removed cells again with the nets of the cells
that repair added or moved, and lists what it removed in
``eco_summary.rpt``. On this layout it removed rebuffer4280 alone. Both
items pass on the new layout, and their rows left signoff/pending.

In that attempt sign-off first refused ``--record --release`` together,
since a release compares its figures with the record, and the
Makefile's test of the verdict line first matched it exactly and not its
start. ``make signoff`` now runs the command plainly by default and takes
``SIGNOFF_FLAGS=--release``, the record is written by a run of its own,
and the verdict test matches the line's start.

5 Not checked, or left
======================

- The DRC reads the SRAMs as the kit's black boxes and does not check
  density.
- Power rests on the kit's typical SRAM views and on activity without
  cell delays. The glitch share was measured in one delay-annotated
  window of the final layout, 21.4% over the power without delays
  (*Power reports of the routed block*, section 8.1).
- The rtl check's proof is not complete for the lane partial-sum bits,
  which rest on random simulation.
- Equivalence is proved with scan_en and test_mode at 0, and the scan
  outputs are not compared. The scan shift simulation covers the chains.
- Global routing ends at 5 tracks of overflow on edges with free tracks;
  the item stands in signoff/pending as the project's own.
- Six mutants survive, each traced in *Mutant survivors*.
- The twelve testbench runs took 60 s in the release run, over
  sign-off's 40 s guideline for gate-level and mutant runs.
- The lock check was not applicable in the clean clone (section 1).

6 Release 1.1
=============

Release 1.1 is the power recovery (*Power recovery of release 1.1,
results*). It was signed off by ``make signoff SIGNOFF_FLAGS=--release
THREADS=8`` from a clean clone of commit 8aa07ec into an empty build
folder, with an empty HOME: every item passed and the run exited 0. Two
earlier release runs did not complete every item. The runs are given in
the following table. Times are UTC on 24 December 2026.

==========================================  ========  ===========  =================================================
Run                                         Commit    Time         Verdict
==========================================  ========  ===========  =================================================
Flow from synthesis to GDS, working build   1ee7a1a   13 min       final DEF 7f4d9d0de61ca24a; flow setup +0.469 ns,
                                                                   hold +0.098 ns
``make handoff views``, working build       1ee7a1a   about 20     views rebuilt, committed (722de78)
                                                      min
``signoff run --record``, every check but   722de78   about 55     29 passed, record written, committed (b324b10)
drc and record, working build                         min
``make signoff``, first release run         8e246e6   87 min,      build byte-identical to the working build;
                                                      stopped      SIGNOFF PASS, 30 passed; every own item passed
                                                                   but ir-drop, lost to a race (below)
``make signoff``, second release run        261f47e   86 min,      build byte-identical; SIGNOFF PASS, 30 passed;
                                                      stopped      every item that ended passed; stopped while
                                                                   power-delays ran (7 of 13 runs with delays done)
``make signoff``, release run: build        8aa07ec   7 min 31 s   synthesis to GDS with the ECO stage and the
                                                                   hand-off views; final DEF 7f4d9d0de61ca24a,
                                                                   LEF and Liberty equal to the committed ones
``make signoff``, release run: items side   8aa07ec   92 min 46 s  every item passes (below)
by side (``-j 4``)
of which the sign-off item,                 8aa07ec   26 min 15 s  SIGNOFF PASS, 30 passed
``signoff run --release``
of which ``make power-delays``              8aa07ec   56 min 47 s  pass; the same report as the working build
==========================================  ========  ===========  =================================================

The release run's ``make signoff`` ran from 05:44:14 to 07:24:33,
100 min 19 s, and exited 0. Its final DEF is byte-identical to the
working build's and to those of both earlier release runs, and its LEF
and Liberty views equal the committed ones byte for byte.

In the first release run the items ir-drop and power-delays-bad started
side by side once power-delays had passed, and both restamped the power
folder's copy of the layout at once, so the ir-drop item failed on a
moved file before any analysis. The IR items now follow the refusal of
power-delays (261f47e), and the release run was repeated from a fresh
clone. That second run was stopped at the end of a session while its
power-with-delays item ran. The third run, of commit 8aa07ec, which
changes only the records and the README against 261f47e, completed.

The summary of the release run's ``make signoff`` is given below, one
line an item.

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
   PASS  clock-gating           pass  flops behind clock gates 99.66 % against at least 90 %
   PASS  clock-gating-bad       the share check refused the netlist with ungated lanes
   PASS  power                  pass  quarter-load power 38.14 % of full load against at most 40 %
   PASS  power-bad              the power check refused limits of 1% and 5% of full load
   PASS  power-delays                 full load with glitch is 75.69 % of release 1.0's 76.756 mW
   PASS  power-delays-bad       the report refused the low target and the lost run
   PASS  ir-drop                IR DROP PASS
   PASS  ir-drop-bad            the check refused VDD fed at its centre tap alone and the power report 3% off
   PASS  handoff                hand-off views in build/handoff: 23 files
   PASS  check-floorplan-final  floorplan checks passed
   PASS  check-floorplan-bad    check_floorplan refused tests/cases/bad_floorplan.def on each planted fault
   PASS  insertion-delay        flow report, largest late arrival of clk_chip 1.144 ns, here on the sign-off parasit
   PASS  timing-record          wrote build/timing/timing_excerpts.rst
   PASS  pin-map                pass  VSS taps: 2.35 4.53 7.55 11.74 11.88 mA, 38.05 mA against 38.08 mA

The hand-off item adds the power report with glitches
(``power/cgjd_power.rpt``) and, beside it in ``power/no_delays/``, the
reports of the full load, quarter load and idle without delays to the 20
views of the build step. In the clean clone sign-off has no lock folder
beside the project and reports the lock check as not applicable; the
record run in the working build passed it, and ``signoff lock`` passes
in CI.

The figures of the release run against the targets are given in the
following table, with release 1.0's.

=====================================  ==============================  ===========  ===========
Figure                                 Target                          Release 1.0  Release 1.1
=====================================  ==============================  ===========  ===========
Setup, func, slow (ns)                 no miss                         +0.590       +0.546
Setup, shift, slow (ns)                no miss                         +1.071       +1.970
Hold, fast (ns)                        no miss                         +0.100       +0.099
Clock latency, clk_core mean (ns)      at most 3.0 at every sink       2.295        2.283
Clock skew (ns)                        none                            0.277        0.447
Full-load power (mW)                   at most 56.0 (recovery goal)    62.39        45.66
Full load with glitches (mW)           at most 65.24 (85% of 76.756)   76.756       58.094
Static IR drop, worst rail (%)         at most 1.6                     1.223        1.173
IR drop at 1.25 times full load with   at most 2 per rail              2.031 (VDD)  1.990 VDD,
glitches (%)                                                                        1.948 VSS
Global-route overflow (tracks)         none                            5            16
Placed cells                           none                            89,662       90,578
Excepted endpoints                     written reasons                 5,732        5,690
DRC markers                            none                            0            0
Mutants, all and control               26 of 30, 14 of 20              26, 17       26, 18
Coverage, lines and branches (%)       90                              99.56/97.04  99.58/96.87
=====================================  ==============================  ===========  ===========

Release 1.0's figures with glitches come from the same method run on its
layout afterwards (*Load power with routed delays, release 1.0*, and the
IR-drop check on its layout); its own release run had no such items.
The power-with-delays item gave idle at 10.06% and 8.04% and the quarter
load at 38.14% and 36.42% of full load without and with glitches, and
the same report line for line as the working build. Its full-load
groups are given below (excerpt of the hand-off's ``power/cgjd_power.rpt``
from the release run).

::

   Full load by group (mW)
   -----------------------
     group              no delays      glitch  with glitch   change
     sequential            19.756       4.474       24.230    22.6%
     combinational         14.951       7.216       22.167    48.3%
     clock network          9.187       0.008        9.194     0.1%
     SRAM macros            2.506       0.000        2.507     0.0%
     total                 46.398      11.696       58.094    25.2%

The IR-drop item analysed 58.100 mW on each rail against 58.148 mW from
the power analysis (0.08% apart) and found 23.88 mV on VDD and 23.38 mV
on VSS at 1.25 times that power, against 24.00 mV.

A release of over 10,000 cells leaves out the kit's extra DRC rules, so
``signoff run --only drc`` ran every deck part with the extra rules in a
run of its own, on the working build's GDS at commit 8aa07ec, from 07:13
to 08:14 (61 min 18 s, 8 threads): PASS, 3 of 3 items, no marker. That
GDS differs from the release run's only in the dates of its library and
structure headers (1 BGNLIB and 488 BGNSTR records; every other record
of the 12,405,259 is equal), so the result holds for the release's GDS.

Not checked, or left, in release 1.1:

- Global routing ends at 16 tracks of overflow on edges with free
  tracks; the item stands in signoff/pending as the project's own.
- Six mutants survive, each traced in *Mutant survivors* and
  *Verification*, section 4.
- The runs with delays start from an unknown state, and the testbench's
  first reset check fails in each of them before its window (13 runs at
  3.759 ns): the core reset reaches s_resp_tready more than 2.7 ns after
  its assertion with typical delays. The method lists these failures.
- The twelve testbench runs take about 60 s in sign-off, over its 40 s
  guideline for gate-level and mutant runs.

7 Release 1.2, first release run
================================

Release 1.2 is the ECO of the E_q choice on release 1.1's final layout
(*Functional ECO of the E_q choice on release 1.1*). Its first release
run, ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` from a clean
clone of commit 4b58eed placed beside the lock folder, into an empty
build folder with an empty HOME, did not complete every item. Times are
UTC on 24 and 25 December 2026.

==========================================  ========  ===========  =================================================
Run                                         Commit    Time         Verdict
==========================================  ========  ===========  =================================================
``signoff run --record``, the checks that   a884054   about 40     29 figures written, committed (4b58eed)
give figures, working build                           min
``make signoff``, build: release 1.1 to     4b58eed   20 min 4 s   release 1.1's final DEF 7f4d9d0de61ca24a and the
GDS, the ECO, the hand-off views                                   ECO's 3556aef95350a4a1, both byte-identical to
                                                                   the working build; LEF and Liberty equal to the
                                                                   committed ones
``make signoff``, the sign-off item         4b58eed   about 52     SIGNOFF PASS cgjd_eco, 32 passed; not
(``signoff run --release``)                           min          applicable: levels, faults
``make signoff``, the other items           4b58eed   stopped      insertion-delay failed; power failed; stopped
                                                      after 85     at 00:53 with the power items unfinished
                                                      min
==========================================  ========  ===========  =================================================

With the lock folder beside the clone, the lock check applied and
passed (2 of 2 items). The sign-off item's figures were 0.538 ns of
setup and 0.099 ns of hold, 45.665 mW, 75,155 synthesized cells, and
11,684 / 603,633 / 35 cycles, and every goal of the ECO configuration
passed (21 of 21), the record too (31 of 31). The release's DRC left out
the kit's extra rules, as for every release of over 10,000 cells.

The own items insertion-delay and power failed on the same cause. The
ECO leaves the old drivers of its six replaced nets in place with open
outputs, and the parasitic and activity annotation checks of those
items counted the open pins as unannotated (``Found 6 unannotated
drivers``, ``unannotated 6``). Commit 6d22696 passes over an output pin
without a net and stops on any other, a port included. Each change was
seen to refuse a bad input: a SPEF without the clk_chip net (insertion
delay) and a SAIF without one pin's activity (power). The items that
ended passed: scan-shift-final and -bad, reset-x, -synth, -final and
-bad, clock-tree and -bad, clock-gating and -bad,
check-floorplan-final and -bad, timing-record and pin-map.

The run was stopped once the failures were known. Afterwards, a mistyped
item run in the working build started a sign-off run into the clean
clone's output folder, which emptied it; the sign-off log of the release
run survives and is quoted above. The release run was repeated on a
commit with the fixed checks (section 8).

With the fixed checks, the quarter-load power analysis of the ECO layout
passed its annotation check (``drivers without parasitics on a net 0``,
``pins without activity on a net 0``, beside the raw counts of 6), and
``make insertion-delay`` passed on the release run's parasitics. The
power item was started again in the working build and stopped at the
end of the session, its workload simulation unfinished after 52 min, so
power, power-delays, ir-drop and the hand-off with power have not yet
passed on the ECO layout.

8 Release 1.2
=============

Release 1.2 was signed off by ``make signoff SIGNOFF_FLAGS=--release
THREADS=8`` from a clean clone of commit f537066 placed beside the lock
folder, into an empty build folder, with an empty HOME. Commit f537066
differs from 4b58eed of section 7 by the corrected annotation checks
and records only. Every item passed. The runs are given in the
following table. Times are UTC on 25 December 2026.

==========================================  ========  ===========  =================================================
Run                                         Commit    Time         Verdict
==========================================  ========  ===========  =================================================
``make signoff``, build: release 1.1 to     f537066   12 min 46 s  release 1.1's final DEF 7f4d9d0de61ca24a and the
GDS, the ECO, the hand-off views                                   ECO's 3556aef95350a4a1, both byte-identical to
                                                                   the working build; LEF and Liberty equal to the
                                                                   committed ones
``make signoff``, items side by side        f537066   167 min 41   every item passes (below)
(``-j 4``)                                            s
of which the sign-off item,                 f537066   35 min 16 s  SIGNOFF PASS cgjd_eco, 32 passed; not
``signoff run --release``                                          applicable: levels, faults
of which ``make power-delays``              f537066   96 min 20 s  pass; 13 of 13 runs with delays pass every
                                                                   testbench check
==========================================  ========  ===========  =================================================

The release run's ``make signoff`` ran from 02:25:56 to 05:26:23,
180 min 27 s. Its summary, one line an item, is given below.

::

   PASS  build                  hand-off views in build/handoff: 20 files
   PASS  signoff-run            SIGNOFF PASS cgjd_eco: 32 passed; not applicable: levels, faults
   PASS  scan-shift-final       scan shift passed on every chain
   PASS  scan-shift-bad         the shift refused chain 3, cut in its middle, and passed the other seven
   PASS  reset-x                pass   rtl      core,chip,both         run core,chip,both: 401 samples of the con
   PASS  reset-x-synth          pass   synth    core,chip,both         run core,chip,both: 401 samples of the con
   PASS  reset-x-final          pass   final    core,chip,both         run core,chip,both: 401 samples of the con
   PASS  reset-x-bad            the reset check refused the copy without the skid reset in every order
   PASS  clock-tree             skew is the spread of the registers' slow arrivals
   PASS  clock-tree-bad         the insertion check refused the report with a late SRAM clock pin
   PASS  clock-gating           pass  flops behind clock gates 99.66 % against at least 90 %
   PASS  clock-gating-bad       the share check refused the netlist with ungated lanes
   PASS  power                  pass  quarter-load power 38.15 % of full load against at most 40 %
   PASS  power-bad              the power check refused limits of 1% and 5% of full load
   PASS  power-delays                 full load with glitch is 75.69 % of release 1.0's 76.756 mW
   PASS  power-delays-bad       the report refused the low target and the lost run
   PASS  ir-drop                IR DROP PASS
   PASS  ir-drop-bad            the check refused VDD fed at its centre tap alone and the power report 3% off
   PASS  handoff                hand-off views in build/handoff: 23 files
   PASS  check-floorplan-final  floorplan checks passed
   PASS  check-floorplan-bad    check_floorplan refused tests/cases/bad_floorplan.def on each planted fault
   PASS  insertion-delay        flow report, largest late arrival of clk_chip 1.144 ns, here on the sign-off parasit
   PASS  timing-record          wrote build/timing/timing_excerpts.rst
   PASS  pin-map                pass  VSS taps: 2.35 4.53 7.55 11.74 11.88 mA, 38.05 mA against 38.08 mA

The sign-off item's check lines, from its log:

::

   PASS  lock         2 of 2 items passed, 2 s
   PASS  bench        16 of 16 items passed, 83 s
           note: the runs took 69 s in all; over 40 s makes gatesim and mutants slow
   PASS  equiv        6 of 6 items passed, 320 s
   PASS  slack        39 of 39 items passed, 479 s
   PASS  frozen       6 of 6 items passed, 671 s
   PASS  routing      6 of 6 items passed, 1290 s
   PASS  gatesim      24 of 24 items passed, 1299 s
   PASS  power        4 of 4 items passed, 1371 s
   PASS  lvs          12 of 12 items passed, 1470 s
   PASS  drc          3 of 3 items passed, 1559 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  ir           2 of 2 items passed, 1570 s
   PASS  mutants      2 of 2 items passed, 2026 s
   PASS  rtl          7 of 7 items passed, 2116 s
   PASS  goals        21 of 21 items passed, 0 s
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS cgjd_eco: 32 passed; not applicable: levels, faults

The pin-map item wrote *Integration pins* again from the ECO layout.
Its tables equal the committed ones, and only its source line changed
(the ECO's final DEF and sign-off folder in place of release 1.1's), so
the regenerated file was committed with the release. The exit status of
the run's ``make`` was not captured, and the summary above, which the
run ends with, holds no failed item.

The figures of the release run against the targets are given in the
following table, with release 1.1's from section 6.

=====================================  ==============================  ===========  ===========
Figure                                 Target                          Release 1.1  Release 1.2
=====================================  ==============================  ===========  ===========
Setup, func, slow (ns)                 at most 20 ps below 1.1         +0.546       +0.538
Setup, shift, slow (ns)                at most 20 ps below 1.1         +1.970       +1.983
Hold, fast (ns)                        at most 20 ps below 1.1         +0.099       +0.099
Clock latency, clk_core mean (ns)      at most 3.0 at every sink       2.283        2.283
Clock insertion, clk_core max (ns)     at most 3.0                     2.670        2.672
Full-load power (mW)                   at most 46.1 (ECO goal)         45.66        45.665
Full load with glitches (mW)           at most 65.24 (85% of 76.756)   58.094       58.095
Idle, without / with glitches (%)      at most 15                      10.06/8.04   10.06/8.04
Quarter load, without / with (%)       at most 40                      38.14/36.42  38.15/36.43
Static IR drop, worst rail (%)         at most 1.6                     1.173        1.173
IR drop at 1.25 times full load with   at most 2 per rail              1.990 VDD,   1.990 VDD,
glitches (%)                                                           1.948 VSS    1.948 VSS
Cells moved, added, nets rerouted      0, at most 60, at most 150      \            0, 58, 121
Placed cells                           none                            90,578       90,636
Synthesized cells                      none                            74,830       75,155
DRC markers                            none                            0            0
Mutants, all and control               26 of 30, 14 of 20              26, 18       26, 18
Coverage, lines and branches (%)       90                              99.58/96.87  99.58/96.87
=====================================  ==============================  ===========  ===========

Each of the 13 runs of ``make power-delays`` with routed typical delays
starts from power-up and passed every testbench check, the reset checks
included. On release 1.1's layout each of them failed the first reset
check at 3.759 ns, since the core reset reached s_resp_tready after the
first clk_core edge. The full-load groups with glitches equal release
1.1's to within 1 uW (excerpt of the hand-off's ``power/cgjd_power.rpt`` from
the release run):

::

   Full load by group (mW)
   -----------------------
     group              no delays      glitch  with glitch   change
     sequential            19.756       4.474       24.230    22.6%
     combinational         14.951       7.216       22.167    48.3%
     clock network          9.188       0.008        9.195     0.1%
     SRAM macros            2.506       0.000        2.507     0.0%
     total                 46.399      11.696       58.095    25.2%

The IR-drop item analysed 58.100 mW on each rail against 58.149 mW from
the power analysis (0.08% apart) and found 23.88 mV on VDD and 23.38 mV
on VSS at 1.25 times that power, against 24.00 mV. The DRC with the
kit's extra rules passed on the working build's GDS of the same layout
(*Functional ECO of the E_q choice on release 1.1*, section 7).

Not checked, or left, in release 1.2:

- Global routing of release 1.1's layout ends at 16 tracks of overflow
  on edges with free tracks; the item stands in signoff/pending as the
  project's own. The ECO layout's detailed routing, like release
  1.1's, ends with no violation.
- Six mutants survive, each traced in *Mutant survivors* and
  *Verification*, section 4.
- The IR drop with glitches leaves 0.12 mV of its limit on VDD.
- The twelve testbench runs took 69 s in sign-off, over its 40 s
  guideline for gate-level and mutant runs.

9 Release 1.3
=============

Release 1.3 is a new layout of the repaired RTL (*RTL repairs of release
1.3*), built from synthesis by the layout scripts of release 1.1. Only
the width of the TopMetal1 straps changed, from 2.2 to 3.0 um.

9.1 Supply straps
-----------------

A first layout of release 1.2's RTL by the same scripts gave a sign-off
static drop of 1.331% at full load, against 1.173% on release 1.1's own
layout, with the worst pins at the east end of the core, beyond the
easternmost taps. The repaired RTL's first layout gave 1.189%. On
release 1.1's layout, ``make ir-drop`` found 23.88 mV at 1.25 times
full load with glitches where sign-off found 14.08 mV at full load.
Scaled by that ratio, 1.189% comes to about 24.2 mV, over the limit of
24.0 mV, so the grid had to change before the release run.

Each tap feeds the grid through its own TopMetal1 strap, which carries
the tap's current north and south to the rows before the Metal1 rails
spread it between the straps. Two changes were laid out from the same
netlist, one at a time: three cuts in place of two in each Metal1 to
TopMetal1 stack, and straps of 3.0 um in place of 2.2 um. Their figures
are given in the following table, each from the flow's final report
and from ``signoff run --only power,ir`` on the routed layout.

===========================  ============  ===========  ==========  ================  =========
Layout                       Setup, slow   Hold, fast   Overflow    Sign-off drop     Power
===========================  ============  ===========  ==========  ================  =========
release 1.2's RTL, 2.2 um    +0.506 ns     +0.103 ns    10 tracks   1.331%            46.32 mW
repaired RTL, 2.2 um         +0.499 ns     +0.096 ns    10 tracks   1.189%            45.96 mW
repaired RTL, three cuts     +0.500 ns     +0.098 ns    11 tracks   1.092%            45.85 mW
repaired RTL, 3.0 um         +0.504 ns     +0.103 ns    15 tracks   1.040%            45.70 mW
===========================  ============  ===========  ==========  ================  =========

The wider straps gave the lower drop for the same timing, and release
1.3 takes them. On that layout ``make ir-drop`` in the working build
(commit c4e9caf) found the following, 3.50 mV under the limit on VDD:

::

   pass  VDD drop 20.50 mV = 1.708 % of 1.20 V at 1.25 times the analysed power (16.40 mV at 1x), limit 24.00 mV = 2 %
   pass  VSS drop 20.05 mV = 1.671 % of 1.20 V at 1.25 times the analysed power (16.04 mV at 1x), limit 24.00 mV = 2 %
   pass  VDD analysed power 57.900 mW against 57.949 mW from the power analysis, 0.08 % apart, limit 1 %

The global-route overflow rose from 10 to 15 tracks, each one track over
on an edge that the router reports free, and detailed routing ended
with no violation on every layout of the table.

9.2 Release run
---------------

Release 1.3 was signed off by ``make signoff SIGNOFF_FLAGS=--release
THREADS=8`` from a clean clone of commit 34f906a placed beside the lock
folder, into an empty build folder, with an empty HOME. The record that
the release compares with was written before it by ``signoff run
--record`` over the checks that give the recorded figures (commit
c4e9caf). A first release run from commit c4e9caf was stopped after 9
minutes, 2 of them items, because the reset assertion's planted fault had run
side by side with the check and failed on the report file that both
write. Commit 34f906a runs the two one after the other. The runs are
given in the following table. Times are UTC on 25 December 2026.

==========================================  ========  ===========  =================================================
Run                                         Commit    Time         Verdict
==========================================  ========  ===========  =================================================
``signoff run --record --only`` the         4ccd1fe   9 min 53 s   13 passed, 29 figures written, committed
checks that give the recorded figures,                             (c4e9caf)
working build
``make signoff``, first release run         c4e9caf   stopped      reset-assertion-bad failed on the shared report;
                                                      after 9 min  final DEF a4887b9f7f453227
``make signoff``, build: synthesis to GDS   34f906a   6 min 19 s   final DEF a4887b9f7f453227, byte-identical to the
and the hand-off views                                             working build; LEF and Liberty equal to the
                                                                   committed ones
``make signoff``, items side by side        34f906a   101 min 27   every item passes (below)
(``-j 4``)                                            s
of which the sign-off item,                 34f906a   about 24     SIGNOFF PASS cgjd, 31 passed; not applicable:
``signoff run --release``                             min          frozen, levels, faults
==========================================  ========  ===========  =================================================

The release run's ``make signoff`` ran from 15:01:55 to 16:49:41,
107 min 46 s, and exited 0. Its summary, one line an item, is given
below.

::

   PASS  build                  hand-off views in build/handoff: 20 files
   PASS  signoff-run            SIGNOFF PASS cgjd: 31 passed; not applicable: frozen, levels, faults
   PASS  scan-shift-final       scan shift passed on every chain
   PASS  scan-shift-bad         the shift refused chain 3, cut in its middle, and passed the other seven
   PASS  reset-x                pass   rtl      core,chip,both         run core,chip,both: 401 samples of the con
   PASS  reset-x-synth          pass   synth    core,chip,both         run core,chip,both: 401 samples of the con
   PASS  reset-x-final          pass   final    core,chip,both         run core,chip,both: 401 samples of the con
   PASS  reset-x-bad            the reset check refused the copy without the skid reset in every order
   PASS  clock-tree             skew is the spread of the registers' slow arrivals
   PASS  clock-tree-bad         the insertion check refused the report with a late SRAM clock pin
   PASS  clock-gating           pass  flops behind clock gates 99.66 % against at least 90 %
   PASS  clock-gating-bad       the share check refused the netlist with ungated lanes
   PASS  power                  pass  quarter-load power 37.87 % of full load against at most 40 %
   PASS  power-bad              the power check refused limits of 1% and 5% of full load
   PASS  power-delays                 full load with glitch is 75.42 % of release 1.0's 76.756 mW
   PASS  power-delays-bad       the report refused the low target and the lost run
   PASS  ir-drop                IR DROP PASS
   PASS  ir-drop-bad            the check refused VDD fed at its centre tap alone and the power report 3% off
   PASS  handoff                hand-off views in build/handoff: 23 files
   PASS  check-floorplan-final  floorplan checks passed
   PASS  check-floorplan-bad    check_floorplan refused tests/cases/bad_floorplan.def on each planted fault
   PASS  reset-assertion        PASS  s_chip_tready  from rst_chip_n: slow max 1.391 ns, fast min 0.497 ns, bound
   PASS  reset-assertion-bad    the check refused the bound of 1.0 ns and the report without s_resp_tready
   PASS  insertion-delay        flow report, largest late arrival of clk_chip 1.098 ns, here on the sign-off para
   PASS  timing-record          wrote build/timing/timing_excerpts.rst
   PASS  pin-map                pass  VSS taps: 2.14 4.47 7.38 12.19 11.90 mA, 38.08 mA against 38.08 mA

The sign-off item's check lines, from its log:

::

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 17 s
   PASS  grid         7 of 7 items passed, 82 s
   PASS  placement    3 of 3 items passed, 84 s
   PASS  structure    7 of 7 items passed, 85 s
   PASS  bench        16 of 16 items passed, 89 s
   PASS  antenna      1 of 1 items passed, 130 s
   PASS  crossings    7 of 7 items passed, 143 s
   PASS  coverage     3 of 3 items passed, 163 s
   PASS  equiv        6 of 6 items passed, 190 s
   PASS  parasitics   3 of 3 items passed, 212 s
   PASS  electrical   19 of 19 items passed, 224 s
   PASS  corners      12 of 12 items passed, 229 s
   PASS  slack        39 of 39 items passed, 229 s
   PASS  exceptions   3 of 3 items passed, 422 s
   PASS  constrained  19 of 19 items passed, 424 s
   PASS  clocks       16 of 16 items passed, 424 s
   PASS  sdc          21 of 21 items passed, 428 s
   PASS  macros       15 of 15 items passed, 461 s
   PASS  routing      6 of 6 items passed, 814 s
   PASS  lvs          12 of 12 items passed, 865 s
   PASS  gatesim      24 of 24 items passed, 947 s
   PASS  power        4 of 4 items passed, 984 s
   PASS  drc          3 of 3 items passed, 1087 s
   PASS  ir           2 of 2 items passed, 1114 s
   PASS  mutants      2 of 2 items passed, 1323 s
   PASS  rtl          7 of 7 items passed, 1413 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS cgjd: 31 passed; not applicable: frozen, levels, faults

The figures of the release run against the targets are given in the
following table, with release 1.2's from section 8.

=====================================  ==============================  ===========  ===========
Figure                                 Target                          Release 1.2  Release 1.3
=====================================  ==============================  ===========  ===========
Setup, func, slow (ns)                 no miss                         +0.538       +0.569
Setup, shift, slow (ns)                no miss                         +1.983       +7.020
Hold, fast (ns)                        no miss                         +0.099       +0.096
Clock insertion, clk_core max (ns)     at most 3.0                     2.672        2.645
Full-load power (mW)                   at most 56.0                    45.665       45.70
Full load with glitches (mW)           at most 65.24 (85% of 76.756)   58.095       57.887
Idle, without / with glitches (%)      at most 15                      10.06/8.04   9.65/7.74
Quarter load, without / with (%)       at most 40                      38.15/36.43  37.87/36.25
Static IR drop, worst rail (%)         at most 1.6                     1.173        1.040
IR drop at 1.25 times full load with   at most 2 per rail              1.990 VDD,   1.708 VDD,
glitches (%)                                                           1.948 VSS    1.671 VSS
Reset assertion, slow (ns)             at most 7.0                     3.729        6.321
Synthesized cells                      none                            75,155       75,251
DRC markers                            none                            0            0
Mutants, all and control               26 of 30, 14 of 20              26, 18       26, 18
Coverage, lines and branches (%)       90                              99.58/96.87  99.58/96.87
=====================================  ==============================  ===========  ===========

The power-delays item's full load by group is given below.

::

   Full load by group (mW)
   -----------------------
     group              no delays      glitch  with glitch   change
     sequential            19.969       4.416       24.384    22.1%
     combinational         14.789       7.034       21.823    47.6%
     clock network          9.161       0.008        9.169     0.1%
     SRAM macros            2.506       0.007        2.514     0.3%
     total                 46.423      11.464       57.887    24.7%

Each of the 13 runs with routed typical delays ended with the same four
failures at 3.759 ns, the first clk_core edge after power-up, where
s_resp_tready, m_sym_tvalid and status_error are still unknown; the item
lets failures before its window through, as in release 1.1.

Not checked, or left, in release 1.3:

- The DRC with the kit's extra rules was not run on release 1.3's
  layout. The whole record run was stopped in it after 46 minutes.
- Global routing ends at 15 tracks of overflow on edges with free
  tracks; the item stands in signoff/pending as the project's own.
  Detailed routing ends with no violation.
- Six mutants survive (*Verification*, section 4).
- The testbench runs took 44 s in sign-off, over its 40 s guideline.
