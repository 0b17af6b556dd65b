..
   ---------------------------------------------------------------
   route_final.rst: detailed routing, hold closure and sign-off
   ---------------------------------------------------------------

=============================
Routing and hold closure
=============================

1 Run
=====

The design of *Clock trunk and local trees* and *Global route overflow*
was routed by ``make final gds``: detailed routing on Metal1 to TopMetal1
(``flow/route.tcl``), hold repair on the extracted wires with a routing
update (``flow/eco.tcl``), plain fill cells, the final views
(``flow/final.tcl``) and the GDS (``scripts/def_to_gds.py``). The whole
flow, from synthesis to GDS, took about five minutes on 8 threads.
``signoff run signoff/cgjd.toml --only slack,electrical,clocks -j 8``
then judged the routed DEF, in about seven minutes a run.

The router started from 40,766 violations and ended without any after
three rounds (31 s). After the hold repair it rerouted 1,300 nets, also
without a violation. The final check (``drt::check_drc``) and the
antenna check find nothing. The GDS holds 83 cell kinds and 728,246 via
instances, with the LEF files given by full path.

2 Extraction
============

The first routed run seemed to miss hold by 0.24 ns at the SRAM inputs,
with register latencies of 1.3 to 1.6 ns. Those figures had no wires in
them: the router's extraction does not annotate its own timer, which
then timed every net as bare pins. The SRAM clocks were moved one trunk
level earlier on that reading and moved back once it was found. The
flow now writes the extraction to SPEF and reads it back, and the
figures below come from that.

3 Hold closure
==============

Routed, the design still met hold, by 0.020 ns at the fast corner, with
nominal extracted wires. Sign-off extracts the fast corner with 11% less
resistance and capacitance, so hold is repaired once more with 0.05 ns
in hand on the extracted wires, and the nets of new or moved cells are
routed again.

The first sign-off run failed hold in mode ``shift`` on 52 endpoints,
worst -0.425 ns at the slow corner:

::

   fail hold/shift/slow_1p08V_125C: -0.42532 ns (at least 0),
        u_ingress.u_chip_fifo.write_gray[1]$_DFF_PN0_/Q to
        u_ingress.u_chip_fifo.write_sync[1].u_sync.first_stage$_DFF_PN0_/D

In shift mode both clock ports carry one clock, so the chip-to-core
crossings are timed for hold, against a clk_core tree about 1.3 ns later
than clk_chip's. The layout flow had taken the functional SDC's false
hold paths between the clocks. These now apply in sign-off only, and the
flow repairs those paths at their coincident edges. The same run found
scan_in[3] without a port buffer, which repair had taken out; the next
run found rst_core_n so. The scan_in buffers and all port buffers are now
held.

4 Figures
=========

The figures of the flow's own reports on the final run are given in the
following table. Timing is on nominal extracted wires at both corners,
with 5% OCV and the SDC's uncertainty.

=======================================  ==================================
Figure                                   Value
=======================================  ==================================
Setup WNS, TNS (slow)                    +0.719 ns, 0
Setup WNS (fast)                         +2.861 ns
Hold WNS (slow, fast)                    +0.293 ns, +0.096 ns
Insertion delay, clk_core registers      2.21 to 2.61 ns (slow), mean 2.42
Insertion delay, clk_core SRAMs          1.44 to 1.64 ns (slow)
Insertion delay, clk_chip registers      0.98 to 1.05 ns (slow)
SRAM lead on its registers               0.86 to 1.06 ns (slow)
Hold cells (tree, global route, ECO)     597, 139, 761; 1,501 in final.v
Global route overflow                    18 tracks on 18 edges, free tracks
Router violations, antenna faults        0, 0
Cells without fill                       89,122 (14 SRAMs, 172 clock gates)
Area, cells and SRAMs                    2,505,109 um2 (67% of the core)
Signal wire                              5.84 m
=======================================  ==================================

The sign-off runs are compared in the following table. Sign-off times
each corner with its own extraction. The third run judged the final
layout before its trunk and SRAM clock nets took a ``_net`` suffix, which
keeps them apart from the names of their buffers. The layout rebuilt with
those names has the same cells, places and figures in the flow's reports.

=====================================  ==============  ==============  ==============
Figure                                 First run       Second run      Third run
=====================================  ==============  ==============  ==============
slack                                  fail            pass            pass
electrical                             fail            fail            pass
clocks                                 pass            pass            pass
Setup slack, func slow                 +0.448 ns       +0.299 ns       +0.566 ns
Setup slack, func fast                 +3.009 ns       +3.002 ns       +3.016 ns
Hold slack, func slow                  +0.283 ns       +0.288 ns       +0.238 ns
Hold slack, func fast                  +0.087 ns       +0.087 ns       +0.080 ns
Hold slack, shift slow                 -0.425 ns       met             +0.238 ns
Port without buffer                    scan_in[3]      rst_core_n      none
Clock latency (mean, slow)             1.802 ns        1.804 ns        1.799 ns
Clock skew                             0.350 ns        0.345 ns        0.331 ns
Port skew                              0.123 ns        0.116 ns        0.118 ns
Clock slew (typical)                   54.4 ps         54.5 ps         54.6 ps
=====================================  ==============  ==============  ==============

5 Not checked
=============

Sign-off's mean clock latency at the slow corner (1.80 ns) lies well
below the flow's own figure (2.42 ns), though their data slacks agree
within 0.2 ns. The flow's insertion delays are therefore an upper bound,
and the cause of the gap was not traced. The other sign-off checks (DRC,
LVS, IR drop, equivalence of the final netlist, crossings, placement,
routing) were not run on this layout. The stricter antenna deck of the
closing notes, and a timing run with the shift SDC inside the flow, were
not run either.
