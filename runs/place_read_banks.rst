..
   ---------------------------------------------------------------
   place_read_banks.rst: read registers placed beside the SRAMs
   ---------------------------------------------------------------

=================================
Read registers beside the SRAMs
=================================

1 Cause
=======

The first placement of the complete RTL (the 81,451-cell netlist of an
earlier RTL state) left each SRAM wrapper's read register wherever its
readers pulled it. The read path is the tightest arc of the block, yet
vec_r's A_DOUT[19] drove a buffer about 900 um west of the macro. The
placed report shows the pin loaded with 0.226 pF, far past the 0.064 pF at
which the macro's delay tables end:

::

   Fanout      Cap     Slew    Delay     Time   Description
        1    0.226    0.559    5.736    5.736 ^ vec_r.u_macro/A_DOUT[19] (RM_IHPSG13_1P_256x64_c2_bm_bist)
        1    0.005    0.070    0.581    6.317 ^ rebuffer5348/X (sg13g2_buf_1)

That path still met setup with ideal clocks, but 5.74 ns of clock to data
leaves no room for the insertion delay and skew that follow, and other
read-data nets loaded their pins the same way.

2 Fix
=====

The floorplan now gives each macro a placement region of the macro's
width and four rows (15.12 um) deep, just beyond the 20 um keep-out of its
pin edge. The flops that the macro's A_DOUT pins drive, found by their
connections, are put in that region's group, and other cells may share
it. The scan swap rebuilds every flop and keeps its group. The 14 regions
hold 704 flops.

3 Before and after
==================

The figures of the placement before and after the fix, on the same
netlist, are given in the following table.

============================  ==============  ==============
Figure                        Before          After
============================  ==============  ==============
Setup WNS (slow)              -0.435 ns       +0.129 ns
Setup TNS (slow)              -0.825 ns       0
Hold WNS (both corners)       -0.664 ns       -0.642 ns
Largest A_DOUT load           0.226 pF        0.07 pF
Median A_DOUT load            not taken       0.01 pF
Cells and macros              2,578,155 um2   2,578,861 um2
============================  ==============  ==============

4 Not checked
=============

Both runs had ideal clocks. The 576 load-limit misses on the A_DOUT pins
remained after the fix, for the reason given in *SRAM read-data load
limit*.
