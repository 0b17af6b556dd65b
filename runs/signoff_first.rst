..
   ---------------------------------------------------------------
   signoff_first.rst: first sign-off checks on the routed layout
   ---------------------------------------------------------------

==========================================
First sign-off checks on the routed layout
==========================================

1 Runs
======

No whole sign-off run has been made. The checks were run by groups, each
with ``--only`` and a folder of its own, on the routed layouts of the
flow between commits aa48ff3 and 0ee80cc. The layouts differ only in
the scan chain order and in net names of the clock trunk. Which layout
each group read is given in the table of section 2.

2 Results
=========

The results are given in the following table.

==========================================  ========  ===========================================
Checks                                      Verdict   Layout and notes
==========================================  ========  ===========================================
slack, electrical, clocks, corners,         pass      after the chain reorder (0ee80cc)
parasitics, constrained, exceptions
sdc                                         pass      after scan port budgets were added to the
                                                      configuration (the first run failed them)
structure, crossings                        pass      after the chain reorder
size                                        pass      74,781 cells, 72,549 logic cells
power, ir                                   pass      before the chain reorder
placement, macros, grid, routing, antenna   pass      aa48ff3 layout, rebuilt by the flow while
                                                      the run was reading it
lvs                                         pass      aa48ff3 layout, SRAMs as the kit's black
                                                      boxes
drc                                         not done  still running when this record was written
equiv                                       pass      before the chain reorder
rtl                                         pass      after the chain reorder
mutants                                     pass      26 of 30 and 17 of 20, commit edd8f6f
gatesim, bench, coverage                    see 3
==========================================  ========  ===========================================

The main figures of these runs are given in the following table.

==============================  ================  =====================
Figure                          Value             Limit
==============================  ================  =====================
Setup slack, worst mode/corner  +0.554 ns         0
Hold slack, worst (fast)        +0.070 ns         0
Mean clock latency              2.354 ns          3.0 ns insertion
Clock skew                      0.409 ns
Port skew                       0.144 ns
Clock slew (typical)            71.7 ps           150 ps
Power, workload                 61.07 mW          none
Static IR drop                  1.04%             1.6%
Placed cells, utilization       89,108, 67.2%
Router violations               0                 0
==============================  ================  =====================

3 Other checks
==============

Before this record, the early run passed on the placement, coverage
passed (99.3% of lines, 95.9% of branches) and the bench passed all
eleven runs. The mutant check first caught 22 of 30 in the draw over all
modules and 16 of 20 in control logic, on the RTL of commit 4a4d026.
The testbench then gained checks of the held symbol outputs, the first
symbol's time, a field with delta zero or negative, and s_chip_tready
after a release, and the check passed with 26 of 30 and 17 of 20. The
remaining survivors (0, 7, 14, 24) change no output: an unused read, a
clock-gate enable whose extra loads reload the same values, and two
resets that are redundant because the next clock edge in reset clears
the same state.
The gate-level simulation (gatesim) was not run, because each of its
eight passes repeats the eleven bench runs on a netlist of about 89,000
cells. The rtl, equiv, structure and crossings checks failed to run on the
aa48ff3 layout, because a clock trunk net had the name of its buffer,
which a netlist reader refuses. The trunk nets now carry a suffix, and
equiv then passed. The rtl check then passed on the layout after the
chain reorder, compared with scan_en and test_mode at 0.
