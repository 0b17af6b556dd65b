..
   ---------------------------------------------------------------
   signoff_whole.rst: whole sign-off runs on the frozen layout
   ---------------------------------------------------------------

====================
Whole sign-off run
====================

1 Runs
======

Two whole runs of ``signoff run signoff/cgjd.toml --record`` were made on
the routed layout of *Layout of the frozen RTL with field numbers*
(commit 6c174d8), in both modes (func and shift) at the slow, typical and
fast corners, with the power workload ``+test=workload`` on the final
netlist and the five TopMetal1 taps of each rail as the supply sources.

=====  =======  ========================================  ==============
Run    Commit   Testbench                                 Verdict
=====  =======  ========================================  ==============
1      645c0ce  twelve runs, before the pairing change    FAIL (mutants)
2      225eb97  pairing case with a 0x01 payload word     PASS
=====  =======  ========================================  ==============

Run 1 took 2 hours 6 minutes on 8 jobs, and DRC set its length: one
deck part ran for 2 hours on one thread. Run 2, on 10 jobs, took 1 hour
51 minutes and ended in SIGNOFF PASS, with 29 checks passed and frozen,
rebuilt, levels, faults and record not applicable. It wrote
``runs/signoff.csv``.

2 Failure and fix
=================

Run 1 failed one check:

::

   FAIL  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
         note: survivor 28 (all): rtl/resp_parser.sv:277: 'state == HEADER' stuck at 1,
               in the logic of u_ingress.u_resp_parser.config_header

The mutants are drawn from the RTL, so the field-number logic brought new
ones. Survivor 28 takes the field number from any s_resp word whose top
byte is 0x01, not only from a header. No case had such a payload word
while a configuration was being parsed. The field numbered 0 in the
pairing case now has sigma^2 = 3 (exponent 1), so the first payload word
of its configuration starts with 0x01. The pairing run fails on a copy
of the RTL with that mutation (status_error pulse 7 of 6) and passes on
the RTL. The RTL was not changed. The clean CI run of commit 964b1df then
passed the mutants check, and run 2 repeats every check.

The other survivors of run 1 are listed in section 4.

3 Figures
=========

The main figures are given in the following table. Runs 1 and 2 read the
same layout and netlists and gave the same figures, except for the
mutant share and the branch coverage, which follow the testbench, and
the table gives run 2's.

===================================  ===================  ===============
Figure                               Value                Limit
===================================  ===================  ===============
Setup slack, worst (func, slow)      +0.425 ns            0
Setup slack, shift mode, slow        +1.914 ns            0
Hold slack, worst (fast, both)       +0.103 ns            0
Hold slack, slow                     +0.300 ns            0
Clock latency, clk_core, slow        2.265 ns             3.0 ns
Clock latency, clk_chip, slow        0.989 ns             3.0 ns
Clock skew                           0.312 ns
Port skew                            0.126 ns
Clock slew                           64.1 ps
Power, workload window               61.09 mW
Static IR drop                       0.943% (11.3 mV)     1.6%
Placed cells, utilization            89,199, 67.1%
Wire length, vias                    5.98 m, 675,415
Router violations                    0                    0
DRC violations                       0                    0
Lines, branches covered              99.56%, 97.04%       90%
Mutants caught, all, control         86.7%, 85.0%         85%, 70%
Synthesized cells, flops             74,557, 11,346       99,000
===================================  ===================  ===============

LVS matched every pin and port, gatesim passed all twelve runs on both
netlists from four starts (24 items), and the crossings check found 472
crossings, all listed.

4 Not checked, or left
======================

- The DRC reads the SRAMs as the kit's black boxes, and does not check
  density. Run 1's DRC covered every deck part on the GDS of commit
  6c174d8.
- The power figure has no glitch power, since the activity comes from a
  run without cell delays, and rests on the kit's typical SRAM views.
- The rtl check's proof is not complete: 1,204 of 37,303 compare points
  (lane partial-sum bits) rest on 20,000 random cycles.
- Equivalence is proved with scan_en and test_mode at 0, and the scan
  outputs are not compared. The scan path is covered by the scan shift
  simulation (*Layout of the frozen RTL with field numbers*).
- Mutant survivors of run 2, all of run 1's but number 28: a stuck bit in the
  sequencer's sigma command decode, the field-register clock gate's
  enable stuck at 1 (the registers' own enables make it redundant), a
  synchronizer stage and a vector-update stage register without reset,
  and three in the control draw. They are listed, not killed.
- Global routing reports 74 tracks of overflow on 55 gcell edges with
  no edge short of tracks, and detailed routing ends with no violation.
