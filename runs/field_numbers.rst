..
   ---------------------------------------------------------------
   field_numbers.rst: layout of the frozen RTL with field numbers
   ---------------------------------------------------------------

===========================================
Layout of the frozen RTL with field numbers
===========================================

1 Run
=====

The RTL of commit f3c6a82 adds the field number (s_chip_tuser and bits
23:16 of the configuration header) and the discard of an unmatched field
or configuration (*Interface*, section 5). It was synthesized and laid
out by ``make gds THREADS=8``, floorplan to GDS in about 9 minutes. Two
faults stopped or failed the first pass, and the layout of commit
6c174d8, with both mended and the outline fixed, is the one signed off.

2 Failures and fixes
====================

Scan stitching stopped on its balance check, because the chains were cut
strip by strip in proportion to each strip's flops:

::

   Error: scan_stitch.tcl, 202 chains out of balance: 1514 1514 1515 1514 1515 1258 1258 1258

The lane strip holds 7,572 flops and the north strip 3,774, which is 5.34
chains' worth, so five and three whole chains differ by 20%. The chains
are now cut in equal parts from one list, the lane strip from south to
north and then the north strip. One chain holds flops of both strips. It
runs east through its lane part and back west through its north part,
and crosses row M once.

Sign-off groups (logic, timing, layout) on that first layout then failed
two checks on the new port, which the interface SDC did not list:

::

   FAIL  constrained  15 of 19 items passed
         fail input_delay/func: 8 inputs have no set_input_delay: s_chip_tuser[0], ...
   FAIL  crossings    6 of 7 items passed
         fail unlisted/func: 72 crossings with no [[crossing]] entry: s_chip_tuser[7]
         (asynchronous) to u_ingress.u_chip_fifo.input_user[7] (clk_chip), ...

s_chip_tuser now has the chip stream's budget (9.8 ns against clk_chip),
and the FIFO words' qualified crossing names beat_user beside beat_data
and beat_last. Synthesis and every stage after it were run again.

3 Figures
=========

The flow's figures of the final layout, with the nominal extraction of
the final stage, are given in the following table against the layout of
*Routing and hold closure*.

===============================  ================  ================
Figure                           Before (0ee80cc)  After (6c174d8)
===============================  ================  ================
Synthesized cells                74,781            74,557
Flops                            11,226            11,346
Setup slack, slow                +0.719 ns         +0.562 ns
Hold slack, fast                 +0.096 ns         +0.099 ns
Scan chains, flops               1,367 to 1,425    1,417 to 1,419
Lockup latches                   2                 3
Hold cells (named by repair)     1,501             1,255
Global route overflow            18 tracks         74 tracks
Router violations                0                 0
Standard cells placed            89,108            89,166
===============================  ================  ================

The overflow is reported on 55 gcell edges with "0 edges short of
tracks", as before, and detailed routing ends with no violation. The
clk_chip flops now fall into three chains, each with one lockup latch. ``make scan-shift-final`` passes all eight chains
of the final netlist, and ``make review-paths`` gives +0.261 ns (slow)
and +0.131 ns (fast) of hold at the 3,152 SRAM signal inputs and at least
+2.126 ns of setup on the paths from and into vec_p and vec_q.

4 Rebuild
=========

A clean clone of commit ce3a911 was built again by ``make gds THREADS=8``
into an empty build folder. Its synthesized netlist, final netlist and
final DEF are byte for byte those of this record (SHA-256 d46f277c090da86a,
8923f54e2db5f36a and f0d143e88d59f228), and its GDS differs only in the
date fields of the library and structure headers. The first attempt
stopped at the GDS merge because the clone's environment had no
PYTHON_EXE. The make include now stops with a message that names it.
