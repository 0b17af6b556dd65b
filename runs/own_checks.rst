..
   ---------------------------------------------------------------
   own_checks.rst: reset from X, gated flops and partial-load power
   ---------------------------------------------------------------

=====================================================
Reset, clock gating and partial-load power checks
=====================================================

1 Design and runs
=================

The project's own checks cover the targets that the sign-off command
does not measure: control outputs known after each reset, the share of
flops behind clock gates, idle standard-cell power and quarter-load
power. They are make targets in ``scripts/own.mk``, which reads the
command lines from ``tools/own.mk``. The runs below used the frozen RTL
and the testbench of commit 964b1df, and the netlists of the following
table, named by the first 16 digits of their SHA-256. The final layout is
the one of *Layout of the frozen RTL with field numbers*, built from
commit 6c174d8.

========================  ===============================  ================
Netlist                   File                             SHA-256
========================  ===============================  ================
Synthesized               ``build/synth/cgjd.v``           d46f277c090da86a
Final routed, netlist     ``build/flow/final.v``           8923f54e2db5f36a
Final routed, layout      ``build/flow/final.def``         f0d143e88d59f228
========================  ===============================  ================

The figures are summarized in the following table.

==========================================  ==============  ============  =======
Target                                      Limit           Measured      Result
==========================================  ==============  ============  =======
Control outputs known after each reset      no unknown      0 unknown     pass
Clock insertion delay, slow, every sink     at most 3.0 ns  2.492 ns      pass
Flops behind clock gates                    at least 90%    99.59%        pass
Idle standard-cell power                    at most 15%     5.83%         pass
Quarter-load power, SRAMs included          at most 40%     35.52%        pass
==========================================  ==============  ============  =======

The two power figures are percentages of full-load power, 61.967 mW, and
come from the final routed netlist.

2 Reset from an unknown state
=============================

``tb/reset_x_tb.sv`` holds the block with every register unknown at the
start, both clocks running and the test inputs at 0. Each reset lasts
exactly its minimum length of *Interface*, section 7: 97.656 ns for
rst_core_n and 30.072 ns for rst_chip_n, and both together are released
each after its own length. The first reset falls at 1 ns, before any
clock edge. Every later one falls 40 clk_core cycles into traffic: an
aligning chip beat and further chips, a null packet, a configuration for
code 0 and a response packet cut off after a few words. The control
outputs (s_chip_tready, s_resp_tready, m_sym_tvalid, m_sym_tlast,
m_sym_tuser, status_busy and status_error) are sampled 10 ps after
each assertion, 10 ps before each release and at every edge of either
clock from the first assertion on. ``make reset-x``, ``reset-x-synth`` and
``reset-x-final`` run two orders of resets in the four-state simulator.
The results are given in the following table.

===========  ======================  =======  =======  ======
Design       Resets in order         Samples  Unknown  Result
===========  ======================  =======  =======  ======
RTL          both, core, chip, both  557      0        pass
RTL          core, chip, both        401      0        pass
Synthesized  both, core, chip, both  557      0        pass
Synthesized  core, chip, both        401      0        pass
Final        both, core, chip, both  557      0        pass
Final        core, chip, both        401      0        pass
===========  ======================  =======  =======  ======

Each traffic phase had 12 chip beats taken, and 40 s_resp words before
the core and chip resets (6 before the last reset), so every later reset
met a partly received field and a partly loaded response packet.

``make reset-x-bad`` runs a copy of the RTL in the build folder in which
the egress skid register (skid_valid) has lost its reset. Both orders
fail, with 132 and 275 unknown samples. The first unknown output comes
after the core reset has been released at 98.656 ns:

::

    RESET X FAIL: 1 (both): clk_core edge at 124.047 ns: s_chip_tready 0 s_resp_tready 1 m_sym_tvalid x m_sym_tlast x m_sym_tuser xxxx status_busy 0 status_error 0

3 Flops behind clock gates
==========================

``scripts/clock_gating.py`` reads a flat netlist and the kit's typical
Liberty. It follows each flop's clock pin back through buffers and
inverters, and counts the flop as gated when it reaches a clock gate
cell's output. The results of ``make clock-gating``,
``clock-gating-synth`` and ``clock-gating-bad`` are given in the
following table.

=============================================  =====  ======  =======  ======
Netlist                                        Gates  Flops   Gated    Share
=============================================  =====  ======  =======  ======
Synthesized                                    173    11,346  11,299   99.59%
Final routed                                   173    11,346  11,299   99.59%
Final, every lane flop clocked from clk_core   173    11,346  6,467    57.00%
=============================================  =====  ======  =======  ======

The 47 ungated flops are 28 in the ingress, 5 in the sequencer and one
in each of the 14 SRAM wrappers. Of these, 35 are clocked straight from
clk_core and 12 from clk_chip. The last netlist is a copy in which a
sed script has rewired every lane flop's clock pin, and the check fails
on it as it must.

4 Clock insertion delay
=======================

``scripts/clock_tree.py`` reads the arrival report of the final stage,
which gives the late arrival at the slow corner of every register and
SRAM clock pin on the routed design with its extracted wires, and fails
when any sink is later than 3.0 ns. Every line of the report must parse.
The results of ``make clock-tree`` are given in the following table. The
skew is the spread of the registers' arrivals.

========  ======  =====  ========  =========  ========  =========
Clock     Sinks   SRAMs  Min (ns)  Mean (ns)  Max (ns)  Skew (ns)
========  ======  =====  ========  =========  ========  =========
clk_core  10,824  14     1.452     2.322      2.492     0.298
clk_chip  536     0      0.993     1.023      1.042     0.049
========  ======  =====  ========  =========  ========  =========

The earliest clk_core sinks are the SRAM clock pins, tapped about 0.9 ns
ahead of the registers. ``make clock-tree-bad`` raises the first SRAM
clock pin of a copy of the report to 3.1 ns, and the check fails on it:

::

    FAIL  clk_core insertion 3.100 ns at chprod0.u_macro/A_CLK (sram) against at most 3.000 ns

5 Power
=======

5.1 Method
----------

``make power`` runs the testbench on a copy of the final netlist in the
simulator, with the kit's cell and SRAM models and no delays, once per
run (workload, quarter, idle) for its verdict and its window figures.
All three runs pass. A second run of each records the activity of the
design instance from the window's start and is ended at the window's
end. ``scripts/saif_pins.py`` puts each net's activity on every pin of
the net, since the power analysis reads activity by cell pin and the
simulator writes it by net. OpenROAD then reads the routed DEF, the
kit's typical Liberty views of the cells and SRAMs (1.20 V, 25 C), the
functional SDC and the parasitics extracted from the same DEF with the
platform's RC rules, propagates the clocks through the built trees and
reports power by group for each window. Full load for both ratios is
this workload window, analysed in the same way as the other two.
``scripts/power_check.py`` checks that each activity file spans exactly
its window and computes the figures.

The windows are given in the following table. The subframe is 665,000
clk_core cycles, 4,999,470.000 ns. Quarter-load power is the quarter
window's energy plus idle power for the rest of the subframe.

=========  ==============  ==============  ==============
Run        Start (ns)      End (ns)        Length (ns)
=========  ==============  ==============  ==============
workload   579.032         5,000,049.032   4,999,470.000
quarter    579.032         1,414,786.107   1,414,207.075
idle       1,311.891       151,671.891     150,360.000
=========  ==============  ==============  ==============

5.2 Results
-----------

The power of each window by group is given in the following table, in
mW. Every one of the 315,856 pins had its activity from the simulation.

==============  ==========  ==========  ==========
Group           Workload    Quarter     Idle
==============  ==========  ==========  ==========
Sequential          28.693      31.762       0.231
Combinational       17.840      18.818       0.009
Clock               12.295      13.178       3.372
SRAMs                3.142       4.899       0.002
Total               61.967      68.653       3.614
==============  ==========  ==========  ==========

The figures against full load are given in the following table.

=========================================  ============  ==============  =======
Figure                                     Value (mW)    Of full load    Limit
=========================================  ============  ==============  =======
Full load, workload window                 61.967        100%            \
Idle, standard cells (total less SRAMs)    3.612         5.83%           15%
Quarter load, subframe average             22.012        35.52%          40%
=========================================  ============  ==============  =======

The quarter window draws more than the workload's average, because with
four codes the block is busy for the whole window (188,109 cycles), its
SRAMs draw 4.899 mW against 3.142 mW, and the workload's subframe holds
61,367 idle cycles after its six fields. In idle the clock network takes
93.3% of the power: the trunk and local trees up to the clock gates run
in every cycle, and the gated clocks stop. The SRAMs draw no internal power in idle because no macro is
enabled.

``make power-bad`` holds the same figures to limits of 1% and 5% and
fails on both, as it must:

::

    FAIL  idle standard-cell power 5.83 % of full load against at most 1 %
    FAIL  quarter-load power 35.52 % of full load against at most 5 %

5.3 Findings
------------

Three problems were found while the power flow was brought up. The
first two were seen on the final netlist of an earlier layout (SHA-256
c290c604c24790e1), and their figures before and after the fix are given
in the following table.

=====================================  ==========================  ==========================
Item                                   Before                      After
=====================================  ==========================  ==========================
Pins with activity from the simulator  149 (top ports only)        315,961 of 315,961
Drivers with partial parasitics        25 (clock trunk and taps)   0
=====================================  ==========================  ==========================

The simulator writes activity by net, and the power analysis looks up
each entry as a pin of the named instance, so only the top ports
matched. Every other pin fell back on default activity, and the idle
power came out at 16.5 mW instead of 3.96 mW. ``scripts/saif_pins.py``
now rewrites the file by cell pin from the netlist's connections, and
fails on any net of the netlist without activity.

The clock trunk buffers carry the names of the nets that they drive
(clock_tap_3 is an instance and a net). In a SPEF written from the
extraction, a node of net clock_tap_3 such as clock_tap_3:20 was read as
a pin of the buffer, and 25 drivers of the trunk lost part of their
wires. The power script renames those buffers while the SPEF is written
and read, and restores their names before the activity is read. The
same clash gives a warning on every netlist run in the simulator. The
router's own SPEF (``build/flow/final.spef``) has no such loss.

A run that the simulator ends at its time limit exits with status 1, as
a failed run does, and the first make run refused the quarter window's
activity for that reason. The activity run now asks for a status file
and passes when the run ended with no error and no BENCH FAIL line. The
workload run then stopped at its last event, 5,000,048.886 ns, 0.146 ns
before the window's end, and was refused again. The check now allows an
end up to half a clk_core period early, since no signal changes in that
gap. The workload's activity covers 4,999,469.854 ns with all 1,330,000
clk_core edges of the window. The figures above come from a clean
``make power`` run after these fixes.

5.4 Speed
---------

The simulation speeds of the first clean run, on the final netlist of an
earlier layout, one thread a job and three jobs at once, are given in
the following table. The whole 665,000-cycle window was
simulated for full load, so no window was shortened.

=============================  =========  ===========  =================
Run                            Simulated  Wall time    clk_core cycles/s
=============================  =========  ===========  =================
workload, verdict and figures  5,144 us   4 min 39 s   2,450
quarter, activity              1,414 us   23 min 1 s   136
workload, activity             5,000 us   58 min 19 s  190
=============================  =========  ===========  =================

Recording activity slows the simulator about thirteen times. With three
jobs, ``make power`` took 64 minutes, set by the workload's activity
run. The run of this record took 75 minutes beside the sign-off run.

6 Not checked
=============

- The reset check starts only from the all-unknown state and from the
  states reached by its own traffic, not from a random start state. It
  checks that the control outputs are known, not their values, which
  the testbench's reset runs check. It holds test_mode and scan_en at 0.
  A chip reset alone never meets the unknown start state, because it
  leaves the core's state as it is by design.
- The gated-flop count is structural. A gate whose enable is always
  high still counts as gating, and the enables are not judged. The three
  lockup latches and the SRAM clock pins are not flops and are not
  counted.
- Power is at the typical corner only, which is the sign-off's default.
  The SRAM figures rest on the kit's typical Liberty, which gives one
  scalar energy for each state of the macro, so the macro power is an
  estimate.
  Glitches are not counted, since the activity comes from a simulation
  without delays.
- The quarter load is one run of six fields of four codes with the
  window ending at the sixth field's last symbol. The rest of the
  subframe is taken from the idle run's 20,000 cycles.
- The insertion check reads the final stage's arrivals, which rest on
  one nominal extraction at the slow corner's cells. Sign-off's clocks
  check measures latency and skew with its own extraction.
