.. ---------------------------------------------------------------
.. spec.rst: CGJD block specification
.. ---------------------------------------------------------------

===========================================================
CGJD block conjugate-gradient joint detector: specification
===========================================================

1 Design
========

CGJD solves the MMSE normal equations (A^H A + sigma^2 I) x = A^H e of one
TD-SCDMA data field by conjugate gradient (CG). A field has K = 16 codes at
spreading factor Q = 16, N = 22 symbols a code, two receive antennas and
combined responses b(k,a) of up to W = 31 chips. The unknown vector holds
352 complex symbols, and each antenna receives 16 x 21 + 31 = 367 chips.
The chip carries three detectors, one per carrier. Each is a flat block,
one level named ``cgjd``, in IHP SG13G2 at 133 MHz.

The system matrix A is never stored. The forward product u = A p is a
convolution of each code's symbols with its responses, and the adjoint
q = A^H u is a matched filter. Each takes 16 x 22 x 31 x 2 = 21,824
complex multiply-accumulates.

One reciprocal serves both step sizes. Once the adjoint pass has given
delta = p^H q, the step-size unit forms g = 1 / (delta rho), then
alpha = rho^2 g, and keeps delta g = 1 / rho. When the residual pass has
given rho', beta = rho' (delta g) takes one multiplication.

1.1 Iteration
-------------

A field starts with an initial pass r = A^H e over the received chips,
which also writes p = r and forms rho. alpha_prev and beta are cleared at
field start. Each iteration then runs four steps.

1. Forward pass. u = A p into the chip-domain product memories. Its first
   tap block also performs the fused update p = r + beta p and
   x = x + alpha_prev p_prev, so the direction is broadcast to the lanes
   while it is rewritten.
2. Adjoint pass. q = A^H u + sigma^2 p is accumulated in the product
   memory, and its last tap block accumulates delta = p^H q.
3. Turnaround. alpha is formed from delta (section 3.2).
4. Residual pass. r = r - alpha q with rho' = r^H r, then beta. The last
   iteration skips it.

After the last iteration the output pass sends y = x + alpha p to the
symbol stream without writing it back, so an iteration cap of 1 gives
alpha p. A field whose rho or delta reaches zero ends its iterations early
and outputs its current solution. Codes that the configuration marks
inactive are skipped in every pass.

2 Units
=======

The units are listed in the following table. LANES is the sizing
parameter, 4 in this design (section 3.1).

======================  ==========================  ====================================================
Unit                    Module                      Function
======================  ==========================  ====================================================
MAC lanes               ``lane`` (x LANES)          coefficient cache of one tap for each of 16 codes,
                                                    complex multiplier of three real multipliers,
                                                    40-bit accumulator
Inner-product unit      ``inner_product``           adder tree over the lanes, chip-product and
                                                    product-vector read-modify-write, delta and rho
Step-size unit          ``step_size``               floating-point delta rho, reciprocal, alpha, beta
Vector update unit      ``vector_update``           fused direction and solution update, residual
                                                    pass, output rounding
Sequencer               ``sequencer``               pass and block schedule, address generation,
                                                    clock-gate enables
Stream ingress          ``ingress``                 chip-rate crossing, chip packing, configuration
                                                    parser, response loader, field queue
Stream egress           ``egress``                  symbol stream with the code index in TUSER
Memory wrappers         ``sram_256x48``,            macro, read-data register, BIST and delay ties
                        ``sram_256x32``,
                        ``sram_256x64``
Clock gate              ``clock_gate``              sg13g2_slgcp_1 with its test enable
Synchronizer            ``sync_cell``               two-stage synchronizer
======================  ==========================  ====================================================

2.1 Lanes
---------

Lanes are tap-parallel. A pass is cut into tap blocks of LANES slots, with
slot 31 a + t for antenna a and tap t, so a pass has ceil(62 / LANES)
blocks. Within a block the loop runs over symbols s (outer) and active
codes (inner), one complex multiply-accumulate a lane a cycle. Each lane
holds the taps of its slot for every active code. With 16 active codes an
entry is reloaded from the response banks right after its last use in the
block. With 8 or fewer, the next block's taps are prefetched into unused
entries. Reloads then cost no cycles.

Active codes are numbered by rank, in code order. Vectors, response banks
and cache entries are addressed by rank, so the active codes fill whole
vector words and spread over the banks. A rank-to-code table gives the
code index for TUSER.

In the forward pass the direction symbol p(k,s) is broadcast to every lane
each cycle, and lane l accumulates b(k,a,t) p(k,s) over the active codes
for chip 16 s + t. Once a symbol is done, that partial sum is added into
its chip-domain product word. Every chip has one or two visits (taps t and
t + 16). The visit with tap t is the first, and writes without reading,
exactly when t < 16 or the chip index is 352 or more.

In the adjoint and initial passes lane l holds chip 16 s + t of its
antenna for the code cycles of symbol s. The chip word comes from the
chip-domain product memory, or from the received-chip buffer in the
initial pass. The lanes' products conj(b) u, all for the same q(k,s), are
summed by the adder tree and accumulated into the product memory.

2.2 Number formats
------------------

The formats are given in the following table. *Arithmetic* defines every
width, shift, rounding and saturation exactly, and the reference model
follows it bit for bit.

=====================================  ====================================================
Quantity                               Format
=====================================  ====================================================
Received chip                          12-bit I and Q, two chips to a 48-bit word
Combined response tap                  16-bit I and Q
Vectors x, r, p, q                     16-bit I and Q with a 10-bit vector exponent, two
                                       symbols to a 64-bit word
Chip-domain product                    16-bit I and Q with a 10-bit pass exponent, two
                                       chips to a 64-bit word
Lane accumulator                       40 bits a component
Scalars delta, rho, alpha, beta        floating point, 24-bit mantissa, 10-bit exponent,
                                       handed to the vector update with a 16-bit mantissa
sigma^2                                24-bit mantissa, 8-bit exponent in the configuration
=====================================  ====================================================

The fixed-point solution after eight iterations lies within -40 dB (error
power over symbol power) of a double-precision CG on the same field, for
every case of the testbench (*Verification*, cases).

3 Schedule and budgets
======================

3.1 Cycles
----------

A symbol step (one symbol, all active codes) lasts at least 2 ceil(n/2)
cycles for n active codes, because each vector word is read and written
once a step. Forward blocks that add into chips already written take at
least LANES + 2 cycles a step, for the same reason on the chip-domain
product memory. *Schedule* gives the exact cycle count of every pass as
the RTL runs it. The budget is given in the following table for 16 active
codes. The subframe of 5 ms is 665,000 cycles of clk_core.

=========  ======  ==========================  ========  ==============
LANES      Pass    Iteration (limit 12,000)    Field     Six fields
=========  ======  ==========================  ========  ==============
3          7,392   15,212                      130,188   781,128, fails
4          5,632   11,692                      100,268   601,608
5          4,576   9,580                       82,316    493,896
6          3,872   8,172                       70,348    422,088
=========  ======  ==========================  ========  ==============

Three lanes miss the subframe. LANES is set from the first synthesis to
the value nearest the planned size that meets the subframe. Four lanes
already give 74,245 cells (*Synthesis of the complete RTL*), more than
twice the planned 33,000, and every added lane adds about 6,800, so LANES
is 4. The measured cycle counts are those of *Schedule*: an iteration of
11,684 cycles and six fields in 603,633 cycles.

The planned size is corrected to the measured count, about 74,000 cells
with LANES = 4. The lanes come to 27,169 cells against 13,000, and the
inner-product, vector update and sequencer units to 36,069 against 10,000,
mostly in the exponent choice and aligned-add arithmetic of *Arithmetic*
that the first estimate did not size. No function was cut or added to
reach a size.

The RTL is frozen. It synthesizes to 74,557 cells, 72,399 of them
without buffers and ties and 11,346 of them flops, and section 7.4
derives the outline from it.
A change of the RTL after the freeze needs a reason from a report, a
review or a failing test, and is recorded with that reason in *Runs*.
Release 1.1 changed clock-gate enables and held unread values for
power, for the reasons of *Power without work in release 1.0 and the
chosen fixes*, with the ports equal to release 1.0's in every cycle. Its
RTL synthesized to 74,830 cells with 11,321 flops behind 256 clock gates.
Release 1.3 repairs three defects that failing tests found (*RTL repairs
of release 1.3*). Its RTL synthesizes to 75,251 cells with 11,323 flops
behind 256 clock gates, and the outline of section 7.4 stands.

3.2 Turnaround
--------------

The turnaround runs from the last product term of the adjoint pass to the
first residual update. It is allowed at most 36 cycles and is budgeted as
follows. *Schedule* gives the cycles as built.

===============================================  ======
Step                                             Cycles
===============================================  ======
Lane output register                             1
Adder tree and its pipeline                      3
Product-memory write and last delta term         4
delta to floating point                          2
delta rho                                        3
Reciprocal                                       12
alpha = rho^2 g                                  3
alpha to the vector format                       2
First residual read and update                   3
Total                                            33
===============================================  ======

4 Memories
==========

Every memory is a single-port IHP macro behind a wrapper that registers
the read data at the macro, ties the BIST inputs off and ties A_DLY to 1.
A macro is enabled only on cycles that access it. The macros are listed in
the following table.

==========================  ========  ================  =========================================
Instances                   Words     Size (um)         Contents and word layout
==========================  ========  ================  =========================================
``rxbuf0`` .. ``rxbuf3``    256x48    596.48 x 118.78   received chips, antenna = index mod 2,
                                                        buffer = index div 2, word c div 2
``resp0`` .. ``resp3``      256x32    416.64 x 118.78   rank r in bank r mod 4,
                                                        word 62 (r div 4) + 31 a + t
``vec_x``, ``vec_r``,       256x64    784.48 x 118.78   word s ceil(n/2) + r div 2,
``vec_p``, ``vec_q``                                    rank r mod 2 = 1 in the upper half
``chprod0``, ``chprod1``    256x64    784.48 x 118.78   chip-domain product of antenna a,
                                                        word c div 2
==========================  ========  ================  =========================================

The SRAM read path is the tightest arc in the block: 5.13 to 5.40 ns from
clock to data at the slow corner against a 7.518 ns period. The read data
are therefore registered beside the macro's pins with no logic in between.
The macro inputs need up to 1.05 ns of hold at the slow corner and 0.41 ns
at the fast one, against a flop's clock-to-output of 0.25 and 0.11 ns. The
SRAM clock pins are therefore tapped from the tree about 0.9 ns ahead of
the registers that drive them (section 7.3).

5 Clocks, resets and modes
==========================

The clocks are listed in the following table.

============  ==========================  ===========  ================================================
Clock port    Frequency                   Period (ns)  Domain
============  ==========================  ===========  ================================================
clk_core      133 MHz                     7.518        everything but the chip side of the crossing
clk_chip      40.96 MHz, asynchronous     24.414       chip input register, crossing FIFO write side
============  ==========================  ===========  ================================================

Timing is judged at the slow corner (1.08 V, 125 C) with the maximum
wire capacitance, 12% over nominal extraction, and at the fast corner
(1.32 V, -40 C) with the minimum, 12% under it, each with 5% on-chip
variation. The kit's fast SRAM views are characterized at 1.32 V and -55 C,
not at -40 C as the standard cells are, so the fast corner pairs the two
temperatures. The SRAM timing at -40 C lies between the fast and typical
views and is not analysed. The layout flow reads its extracted wires in the same way
from routing on, so that its repairs see the corners that sign-off
judges (*Setup repair on the extracted wires*).

There are two modes. In ``func``, test_mode and scan_en are 0. In
``shift``, both are 1 and both clock ports carry the 25 MHz scan shift
clock (40 ns).

The chip-rate crossing is an asynchronous FIFO of 8 entries of 57 bits (a
beat with its field number and TLAST) with Gray-coded pointers and two-stage synchronizers
behind ``sync_cell``. Chips are packed into two-chip words on the core
side. The resets and their minimum lengths are given in *Interface*,
section 7. Either reset puts both sides of the FIFO in reset, and the far
side takes the other domain's reset through a synchronizer of both edges,
so no flop of the far domain is cleared between its clock edges. Only the
s_chip_tready register is cleared at once by either reset. In both modes
test_mode selects the reset port in place of every reset synchronizer's
output, so shifting never resets the chains.

Clock gating uses ``clock_gate`` around sg13g2_slgcp_1, whose test enable
is driven by scan_en or test_mode. At least 90% of the flops are behind a
gate, a clock path passes at most one gate, and each gate's enable
includes its unit's activity.

Full scan uses 8 chains balanced within 10%. A chain that passes from one
clock to the other does so through a lockup latch, and no chain ends on a
synchronizer's first stage.

5.1 Timing exceptions
---------------------

The constraints hold ten exceptions. Each path exception either joins
the two asynchronous clocks or starts at an unclocked reset port, so none
lies inside one clock and none cuts a path between two registers of one
clock. The setup side of every crossing
stays timed, bounded to one core period. In shift mode both clock ports
carry the one tester clock, the crossing exceptions are not applied, and
the paths between the clocks are timed for setup and hold.

The endpoint counts are sign-off's own, from its exception audit of
the final layout in the record run of release 1.0 (*Closure and
release*), 5,732 endpoints in all (5,690 on release 1.1's layout, whose
counts by exception are in *Timing record of the frozen layout*, section 7), each path exception counted once for
setup and once for hold. The layout before the closure work had three
lockup latches in place of two, and 64 and 7 endpoints under E3 and E4
(5,736 in all); a router session on that layout listed the endpoints of
paths from and to the objects of each exception and found the same
counts (*Timing record of the frozen layout*, section 3). The scan
groups below were read from the final layout's scan order report, in
which chains 0 and 2 start with crossing FIFO entry flops of clk_chip
and pass to clk_core once through a lockup latch; the other groups were
read on the earlier layout, where nothing that they name had changed.
The exceptions are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 26

   * - No.
     - Exception as written
     - Modes
     - Endpoints
     - Reason
   * - E1
     - ``set_case_analysis 0 [get_ports test_mode]``
     - func
     - none
     - The chip holds test_mode low outside test, so every reset
       synchronizer's output stands in place of its reset port.
   * - E2
     - ``set_case_analysis 0 [get_ports scan_en]``
     - func
     - none
     - The chip holds scan_en low outside test, so the clock gates follow
       their units' enables alone.
   * - E3
     - ``set_max_delay 7.518 -ignore_clock_latency -from [get_clocks
       clk_chip] -to [get_clocks clk_core]``
     - func
     - 63: the crossing FIFO's read word register (beat_data, beat_user,
       beat_last, 57 bits), the first stages of the four write pointer
       synchronizers (write_sync), and the scan inputs of the two
       clk_core flops behind the lockup latches.
     - A FIFO word is read only after its Gray write pointer has passed
       a synchronizer. The bound of one core period at zero clock latency
       keeps each crossing shorter than that wait.
   * - E4
     - ``set_max_delay 7.518 -ignore_clock_latency -from [get_clocks
       clk_core] -to [get_clocks clk_chip]``
     - func
     - 6: the first stages of the four read pointer synchronizers
       (read_sync), and the scan inputs of the two FIFO entry flops that
       scan_in[0] and scan_in[2] feed.
     - As E3, for the Gray read pointer.
   * - E5
     - ``set_false_path -hold -from [get_clocks clk_chip] -to [get_clocks
       clk_core]``
     - func
     - The 63 of E3.
     - Hold between asynchronous clocks has no meaning.
   * - E6
     - ``set_false_path -hold -from [get_clocks clk_core] -to [get_clocks
       clk_chip]``
     - func
     - The 6 of E4.
     - As E5.
   * - E7
     - ``set_max_delay 7.518 -ignore_clock_latency -from $resets``
     - func, shift
     - func 11: the reset pins of both stages of the two reset
       synchronizers, the first stages of the two far-side synchronizers,
       the s_chip_tready register, and the reset inputs of the four
       test-mode reset multiplexers. shift 2,786: the reset pins of the
       2,784 registers with a reset, which test_mode joins to the reset
       ports, and the two far-side first stages.
     - rst_core_n and rst_chip_n are asserted asynchronously and released
       through a synchronizer in their own domain. The bound of one core
       period holds the spread of a release across the block.
   * - E8
     - ``set_false_path -hold -from $resets``
     - func, shift
     - The endpoints of E7 in each mode.
     - No clock launches the reset ports, so hold has no reference edge.
   * - E9
     - ``set_case_analysis 1 [get_ports test_mode]``
     - shift
     - none
     - Shift mode holds test_mode high, which bypasses the reset
       synchronizers so that shifting never resets the chains.
   * - E10
     - ``set_case_analysis 1 [get_ports scan_en]``
     - shift
     - none
     - Shift mode holds scan_en high, which selects the chains.

6 Interfaces
============

*Interface* gives every port and every rule seen at them. The port groups
are placed as in the following table.

==========================================  ===========  =====
Interface                                   Clock        Edge
==========================================  ===========  =====
Received chips (``s_chip_*``)               clk_chip     north
Responses and configuration (``s_resp_*``)  clk_core     north
Soft symbols (``m_sym_*``)                  clk_core     south
Status (``status_*``)                       clk_core     south
Clocks, resets and test                     \            west
==========================================  ===========  =====

7 Floorplan, supply and clock
=============================

7.1 Outline and macro rows
--------------------------

The outline is long and narrow, about 4.5:1, between the channel
estimator to the north and the symbol decoder to the south, with a
standard-cell utilization of 54% at RTL freeze. It is derived in section
7.4, fixed at 4,094.88 x 910.98 um (core) and never grows. The macros stand in three rows along the long axis,
each with a keep-out of 20 um on its pin edge and 10 um elsewhere.

- Row S, on the south edge, mirrored so that the pins face north. From
  west to east it holds vec_x, vec_p, vec_q and vec_r, so that p and q
  span the centre, with an opening of at least 60 um beside vec_x under
  the symbol and status pins.
- Row M, with its pins facing south. It holds resp1, resp2, chprod0,
  chprod1 and resp3, the chip-domain products at the centre, with openings
  at both ends. Its height is set from the areas of the two strips,
  because most cells are in the lane strip.
- Row N, on the north edge, with its pins facing south. It holds rxbuf0 to
  rxbuf3 and resp0, with openings of at least 60 um under the chip pins
  (west end) and under the response pins.

The lane strip between rows S and M holds the lanes, two on each side of
the centre, with the inner-product, step-size and vector update units at
the centre and the egress at the vec_x opening. The north strip between
rows M and N holds the ingress, with the crossing at its west end, and the
sequencer. Buses between the strips pass through the row M openings, through
the channels between row M's SRAMs, or over the macros on Metal5 and
TopMetal1, since the SRAMs block Metal1 to Metal4 only. The channels of
row M are 60 um wide, three keep-outs, and hold no rows, so that they
carry no rails and leave Metal2 and Metal4 to the wires that cross the
row (*Global route overflow*, section 5). Every bus longer than about 800 um carries a register stage.

7.2 Supply
----------

Routing uses Metal1 to Metal5 and TopMetal1. TopMetal2 belongs to the chip
grid. The grid has Metal1 rails, Metal5 straps across the SRAM rows (the
SRAM supply pins run upright on Metal4) and TopMetal1 straps, which meet
the rails through stacked vias of two cuts to keep Metal2 and Metal4
tracks free beside them. Supply
enters at exactly five taps for each of VDD and VSS, on TopMetal1 at the
core's centre line, at x = W/10, 3W/10, 5W/10, 7W/10 and 9W/10. These are
the block's supply pins and the sign-off sources. The static drop limit is
2% at 1.25 times full-load power, judged as 1.6% at the full-load
workload's own power. The drop is the block's share only, since a chip
level adds its own.

7.3 Clock
---------

Both clocks enter at the west end. clk_core runs on a buffered trunk along
the lane strip on Metal5 with a double-width, double-space rule, tapped to
local trees. The insertion delay at the slow corner is budgeted as 1.4 ns
for the trunk, 0.7 ns for the local tree, 0.35 ns for the clock gate and
0.25 ns for the leaves, 2.7 ns in all against the 3.0 ns limit. The SRAM
clock pins are tapped about 0.9 ns earlier. clk_chip serves only the
north-west corner.

7.4 Derivation
--------------

The outline is set from the synthesized cell area with every flop counted
at its scan twin's area, held at 54% utilization, plus the macros and the
part of their keep-outs inside the core, at an aspect of about 4.5:1. It
was derived from the netlist of the frozen RTL (74,557 cells, 11,346
flops) and is fixed. The floorplan script uses the fixed figures and
reports the derived ones beside them for comparison.

The derivation is given in the following table.

=========================================  ===========================
Quantity                                   Value at RTL freeze
=========================================  ===========================
Cell area with scan flops                  1,318,802 um2
Cell area over 0.54                        2,442,226 um2
Macro area, 14 SRAMs                       1,040,437 um2
Keep-out area inside the core              243,234 um2
Core area needed                           3,725,897 um2
Width, sqrt(4.5 x area), to 0.48 um sites  4,094.88 um
Height, area over width, to 3.78 um rows   910.98 um (241 rows)
Core                                       4,094.88 x 910.98 um, 3,730,354 um2
Die, 4.80 um and 3.78 um margins           4,104.48 x 918.54 um, 3,770,129 um2
Aspect of the core                         4.50
Row M lower edge above the core's south    540.54 um
Lane strip, north strip heights            381.39 um, 103.25 um
=========================================  ===========================

Row M's height shares the space between the rows in proportion to the two
strips' cell areas (78.7% in the lane strip). The free core area outside
macros and keep-outs is 2,446,683 um2, so the frozen netlist fills 53.9%
of it before scan stitching, the clock tree and repair.

7.5 Clock insertion delay
-------------------------

The chip integration balances the block's clocks with both neighbours
from the insertion delays in the following table. Each figure is the
propagated arrival of the rising clock edge at a clock pin, with no
source latency, taken midway between the pin's early and late arrival
under the derates of the constraints. Latest is the largest late
arrival. Register pins are those of the flops and the lockup latches,
and clock gates count as part of the tree. The figures come from
``make insertion-delay`` on the final layout of release 1.1, one router
session a corner with that corner's views and the parasitics of the
record run of sign-off on that layout (*Closure and release*).

========  ========  ======  ======  =============  =========  ============  ===========
Clock     Sinks     Count   Corner  Smallest (ns)  Mean (ns)  Largest (ns)  Latest (ns)
========  ========  ======  ======  =============  =========  ============  ===========
clk_core  register  10,785  slow    2.066          2.283      2.513         2.639
clk_core  register  10,785  fast    0.900          0.995      1.102         1.158
clk_core  SRAM      14      slow    1.419          1.514      1.598         1.677
clk_core  SRAM      14      fast    0.637          0.674      0.706         0.742
clk_chip  register  540     slow    1.006          1.065      1.089         1.143
clk_chip  register  540     fast    0.419          0.443      0.450         0.472
========  ========  ======  ======  =============  =========  ============  ===========

Sign-off's clock latency (2.283 ns for clk_core at the slow corner) is
the register mean of this table, while ``make clock-tree`` reports the
largest late arrival over register and SRAM pins on the flow's own
extraction at the slow corner's capacitance extreme (2.670 ns), which
lies 0.031 ns above the same figure on sign-off's parasitics (2.639 ns).
Release 1.0 gave a register mean of 2.295 ns and a latest arrival of
2.552 ns at slow. The 83 clock gates added in release 1.1 widen the
spread of the register arrivals from 0.276 to 0.447 ns.

8 Sign-off names and targets
============================

The names used by the sign-off configuration and the project's own scripts
are given in the following table.

==============================  ===================================================
Item                            Name
==============================  ===================================================
Level, top module, limits       ``cgjd``, signoff/cgjd.limits.toml
Modes                           ``func``, ``shift``
Power runs of the testbench     ``+test=workload``, ``+test=quarter``, ``+test=idle``
Testbench figures               ``FIGURE iteration_cycles``, ``FIGURE subframe_cycles``,
                                ``FIGURE turnaround_cycles``
==============================  ===================================================

The targets are those of the customer's requirements, given in the
following table.

=============================================  ================================================
Target                                         Limit
=============================================  ================================================
Core clock                                     133 MHz (7.518 ns)
Chip-rate clock                                40.96 MHz, asynchronous
Scan shift                                     25 MHz, full scan
Corners                                        slow 1.08 V 125 C with OCV, hold also at fast
Uncertainty                                    setup 250 ps, hold 50 ps
Input delays                                   s_resp 3.0 ns, s_chip 9.8 ns
Output delay                                   m_sym and status 3.4 ns
Clock insertion delay                          at most 3.0 ns
Idle standard-cell power                       at most 15% of full load
Four active codes, SRAMs included              at most 40% of full load
Flops behind clock gates                       at least 90%
Static IR drop                                 2% per rail at 1.25 x full load
Turnaround                                     at most 36 cycles
Iteration, four lanes                          at most 12,000 cycles
Six fields of eight iterations                 at most 665,000 cycles (5 ms)
=============================================  ================================================
