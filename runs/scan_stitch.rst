..
   ---------------------------------------------------------------
   scan_stitch.rst: eight scan chains stitched by location
   ---------------------------------------------------------------

=============================
Scan chains and scan enable
=============================

1 Run
=====

The placed design of *Floorplan and placement*, on the RTL whose sources
hash to c16eb55d82d7 (``sha256sum`` of the files listed in design.json,
hashed again), was stitched by ``make stitch`` (``flow/scan_stitch.tcl``,
about 7 s on 8 threads). The stitched netlist, and the final one of
*Routing and hold closure*, were then shifted through by ``make
scan-shift`` and ``make scan-shift-final``, and a copy with one chain cut
by ``make scan-shift-bad``.

2 Chains
========

Row M splits the core into the lane strip and the north strip, and each
strip gets chains in proportion to its flops, so that no hop crosses the
macro row. A strip is cut by height into bands of equal count. A chain
runs east along the lower half of its band and back west along the upper
half, in columns of width sqrt(3a) for an area a a flop, so it starts and
ends at the west edge beside its ports. The clk_chip flops, all in the
north-west corner, go to the head of their chains. A chain whose last flop
would be a synchronizer's first stage ends on another flop instead.

The chains are given in the following table. Chains take the scan ports
in the order of the ports' height on the west edge.

=====  =====  =============  =======  ================================================
Chain  Flops  Strip          Lockups  Last flop
=====  =====  =============  =======  ================================================
6      1425   lane (south)   0        u_step_size.product_top[4]
7      1425   lane           0        u_step_size.product_top[15]
4      1425   lane           0        u_step_size.divisor[5]
5      1425   lane           0        u_step_size.divisor_triple[10]
0      1425   lane (north)   0        u_sequencer.bound_total_less[30]
2      1367   north          0        u_sequencer.bound_u_mantissa[7]
1      1367   north          1        u_sequencer.bound_u_mantissa[11]
3      1367   north          1        u_ingress.u_chip_fifo.write_sync[3].u_sync.q
=====  =====  =============  =======  ================================================

The longest chain is 4.2% longer than the shortest, against 10% allowed.
The 464 clk_chip flops fall into chains 1 and 3, and each of these chains
passes to clk_core once, through a sg13g2_dllrq_1 with RESET_B tied high
and GATE_N on the clock of the last clk_chip flop. The hops add up to 227
mm of wire, 20 um a hop. A first ordering by x alone gave 245 mm.

Each scan_in port drives the chain through a new buffer at its pin. The
RTL ties scan_out low through a buffer at each pin, and that buffer now
takes the chain's last flop. The tie cell is removed.

3 Scan enable
=============

Placement had buffered scan_en for fanout alone, as 2,561 repeaters up to
26 cells deep. The stitching removes them and builds a tree by location:
groups of eight sinks under one buffer, level by level, 1,404, 176, 22, 3
and 1 buffers, the last at the pin. The sinks are the SCE pins of all
11,226 scan flops and the OR gate of the clock gates' test enable. Repair
of the long upper branches brought the tree to 1,731 repeaters and up to
16 levels. The tree is then held (``set_dont_touch``), because the timing
repair after the clock tree had rebuffered it into chains 22 deep. Every
later stage reports it, and the routed design still has all 11,226 SCE
pins under the held tree, with no net driving more than eight pins.

4 Shift simulation
==================

``scripts/scan_shift.py`` instantiates the netlist with test_mode and
scan_en high, both clocks on one 40 ns clock and the resets released, and
shifts 96 bits of an LFSR stream through each chain. A chain passes when
every bit leaves scan_out exactly its length later, the length coming from
the stitching report. The simulator runs the kit's cell and SRAM models in
four states from X, with their specify blocks off.

The results are given in the following table.

=====================================  ============================================
Netlist                                Result
=====================================  ============================================
Stitched (5_stitch.v)                  8 of 8 chains pass, about 6 s
Final, routed (final.v)                8 of 8 chains pass, about 8 s
Stitched, chain 3 cut in its middle    chain 3 fails (49 of 96 bits wrong), 7 pass
=====================================  ============================================

5 Not checked
=============

The simulation has zero delays, so it proves the order and the lockup
latches' logic, not their timing. Shift timing is left to the sign-off
mode ``shift``, which was not run. Capture mode and ATPG coverage were not
run either. With ideal clocks, the stitched placement has a setup slack
of -0.158 ns (-0.085 ns before stitching, on the same RTL), which the
clock tree stage repairs.
