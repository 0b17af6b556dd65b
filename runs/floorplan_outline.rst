..
   ---------------------------------------------------------------
   floorplan_outline.rst: outline derivation and first placement
   ---------------------------------------------------------------

=========================
Floorplan and placement
=========================

1 Run
=====

The netlist of *Synthesis of the complete RTL* was taken through the
floorplan, the scan flop swap, the power grid and global placement by
``make place``, then through a global route for congestion (``make
congestion``), the floorplan check (``make check-floorplan``) and the
equivalence check (``make equiv``). The four layout stages took about a
minute and a half on 8 threads. The picture is ``runs/cgjd_place.png``
(``make picture``).

2 Outline
=========

The outline is set from the synthesized cell area, with every flop counted
at the area of its scan twin. The core holds that area at 54% utilization,
plus the macros and the part of their keep-outs that lies inside the core.
Rows S and N stand on the core edge, so their outer keep-outs fall outside
it. The derivation is given in the following table.

===========================================  ==============
Quantity                                     Value
===========================================  ==============
Cell area with scan flops                    1,309,189 um2
  of which units of the lane strip           1,037,452 um2
  of which units of the north strip          271,737 um2
Cell area over 0.54                          2,424,425 um2
Macro area, 14 SRAMs                         1,040,437 um2
Keep-out area inside the core                243,234 um2
Core area                                    3,708,096 um2
Core width, sqrt(area x 4.5) on the site     4,085.28 um
Core height, area over width on a row        910.98 um
Aspect                                       4.48:1
Die, with the core on the site and row grid  4,094.88 x 918.54 um
===========================================  ==============

The macro rows would need a width of at least 3,317.9 um (row S, with the
gap between vec_p and vec_q at the centre and a 60 um symbol opening), so
the cell area sets the outline. The plan's 3,550 x 790 um assumed 0.78 mm2
of cells.

Row M sits where the two strips are filled alike. The height between the
rows' keep-outs, 910.98 - 3 x 118.78 - 3 x 20 - 10 = 484.64 um, is shared
in proportion to the strips' cell area: 79.2% gives the lane strip 384.05
um and the north strip 100.59 um. Row M's lower edge is then 118.78 + 20 +
384.05 + 20 = 542.83 um above the core's south edge, 544.32 um on the row
grid. The north strip is never made narrower than 40 um.

3 Macro rows
============

The rows as placed are given in the following table. Edges are in core
coordinates, and openings are listed from west to east.

===  =====================================  ======  ==========  ===============================
Row  Macros, west to east                   Orient  Lower edge  Openings (um)
===  =====================================  ======  ==========  ===============================
S    vec_x, vec_p, vec_q, vec_r             MX      0           433.0 (symbol pins), 433.8
M    resp1, resp2, chprod0, chprod1, resp3  R0      544.32      583.3, 582.3
N    rxbuf0 to rxbuf3, resp0                R0      792.22      473.4 (chip pins), 473.6
                                                                (response pins), 234.8
===  =====================================  ======  ==========  ===============================

Row S is mirrored so that its pins face north, and rows M and N face theirs
south. Row S has the gap between vec_p and vec_q at the centre. Row M is
centred as a whole, which puts the boundary between chprod0 and chprod1
219 um east of the centre. Every macro has a placement blockage of 20 um on
its pin edge and 10 um elsewhere. Beyond the pin-edge keep-out, a region
four rows deep holds the wrapper's read register (704 flops in all), as
*Read registers beside the SRAMs* explains.

The pins lie in the openings as the following table gives. North and
south pins are on Metal2, west pins on Metal3.

=========================================  ======  =====================
Ports                                      Edge    x or y (um)
=========================================  ======  =====================
s_chip_*                                   north   165.6 to 411.4
s_resp_*                                   north   2,950.6 to 2,983.2
m_sym_*, status_*                          south   372.0 to 432.5
clk_chip, rst_chip_n                       west    beside the north strip
clk_core, rst_core_n, test and scan ports  west    beside the lane strip
=========================================  ======  =====================

4 Supply grid
=============

The grid has Metal1 rails of 0.44 um, TopMetal1 straps in VDD and VSS
pairs (2.2 um wide, 2.0 um apart) and, over each SRAM, Metal5 straps of
2.0 um at a 30 um pitch that join the macros' Metal4 supply pins to
TopMetal1. The TopMetal1 pitch is W/55 = 74.28 um, so that a pair
straddles each tap position. The taps are 10 um long pin shapes on the
core's centre line. VDD lies at x = 410, 1,227, 2,044, 2,861 and 3,678 um
(die coordinates) and VSS 4.2 um east of each, against targets of 413.3,
1,230.4, 2,047.4, 2,864.5 and 3,681.6 um. Nothing is drawn on TopMetal2.

5 Placement
===========

The placed figures are given in the following table. Timing is at
placement with ideal clocks, 5% OCV and the uncertainties of the SDC, with
test_mode and scan_en left free.

===============================  ============================================
Figure                           Value
===============================  ============================================
Placed cells, no fill            84,694 (11,226 scan flops, 172 clock gates)
Block utilization                56.7%
Lane strip, north strip          57.2%, 54.8%
Setup WNS, TNS (slow)            +0.348 ns, 0
Hold WNS (slow, fast)            -0.646 ns, -0.274 ns
Hold endpoints failing           366 (slow), 427 (fast), all SRAM inputs
Slew, load and fanout misses     0
Global route overflow            97 tracks on 75 gcell edges
Equivalence with the RTL         proved, scan_en held at 0
===============================  ============================================

The worst setup paths, one for each pair of units, are listed in the
following table. None misses,
but the clock tree has yet to take its share.

=========================================  ==========================================  =====
Start                                      End                                         Slack
=========================================  ==========================================  =====
u_vector_update.vector_term[0]             u_vector_update.total_less[33]              0.348
u_sequencer.round_amount[0]                u_inner_product.rounded_real[38]            0.370
u_sequencer.bound_sigma_exponent[0]        u_sequencer.bound_total_less[34]            0.393
u_step_size.step[4]                        u_step_size.partial_low[32]                 0.42
lanes[0].u_lane.partial_low[2][0]          lanes[0].u_lane.product_real[33]            0.43
vec_q.rdata[48]                            u_vector_update.partial_low_a[1][23]        0.43
=========================================  ==========================================  =====

The hold misses are the SRAM input hold of up to 1.05 ns, which the clock
tree is to meet by tapping the SRAM clock pins early. The worst is from
``u_sequencer.chprod_wmask[84]`` into chprod1. Global routing overflows
mostly on Metal2 (72 tracks). The tightest gcell, at 99%, lies on the pin
edge of resp2.

The timer's setup check lists two endpoints as unconstrained: the first
stages of the far-side reset synchronizers, whose data input is the other
domain's reset port. Both are timed by the reset ports' set_max_delay
(path group "path delay", 6.6 ns of slack), and the early sign-off run
counts them as constrained.

6 Not checked
=============

The clock trees, scan stitching, routing, DRC, antennas and static IR drop
were not run, so no figure above includes insertion delay, skew or
extracted parasitics. Whether five taps per rail, with only the Metal5
straps over the SRAM rows to spread current east and west, meet the 1.6%
drop limit is open. The early sign-off run passed its constraint checks on
this layout (sdc, constrained and exceptions) only in a copy of the
project whose sign-off configuration had three more entries: port budgets
for status_*, port budgets for the data ports in shift mode, and a
[[timing.macro_pin]] entry for the SRAM read-data pins. Without the first
two, its sdc check fails on those ports.
