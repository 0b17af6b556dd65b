.. ---------------------------------------------------------------
.. integration.rst: placing the detector block on the chip
.. ---------------------------------------------------------------

=====================================
CGJD integration
=====================================

1 Block
=======

The chip carries three instances of ``cgjd``, one per carrier, each
between the channel estimator to the north and the symbol decoder to the
south. Every instance is the same hard block, routed to GDS on a fixed
outline with its own supply grid, clock trees and scan chains. The chip
meets it at the signal pins of three edges and at ten supply taps on
TopMetal1, and nowhere else.

The layout figures below come from the final routed layout of release
1.3, and the sign-off figures from its release run (*Closure and
release*, section 9). The tables of pins and taps are
generated from the routed DEF and the IR analysis of that run, and
``make pin-map`` writes them again after either changes.

1.1 Outline
-----------

The outline is the one fixed at RTL freeze (*Specification*, section
7.4), and the routed DEF has exactly that core and die.

.. include:: integration_pins.rst
   :start-after: .. part outline
   :end-before: .. part pins

The layers at the block's boundary are given in the following table.

.. table:: Layers

   ===========================  ====================================================
   Use                          Layers
   ===========================  ====================================================
   Signal pins                  Metal2 on the north and south edges, Metal3 on the
                                west edge
   Supply taps                  TopMetal1
   Routing inside the block     Metal1 to TopMetal1
   Left to the chip             TopMetal2, over the whole block
   ===========================  ====================================================

1.2 Pins
--------

The ports, their clocks and the rules seen at them are given in
*Interface*, section 2. The placement of the port groups on the edges is
given in *Specification*, section 6.

.. include:: integration_pins.rst
   :start-after: .. part pins
   :end-before: .. part taps

2 Supply
========

2.1 Taps
--------

Supply enters the block at exactly five taps for each of VDD and VSS, on
TopMetal1 at the core's centre line (*Specification*, section 7.2). Each
tap is a block pin on the TopMetal1 strap nearest to x = W/10, 3W/10,
5W/10, 7W/10 or 9W/10 from the core's west edge, for a core width W, and
the VDD tap of each pair lies west of the VSS tap. The chip's TopMetal2
grid must meet every tap.

.. include:: integration_pins.rst
   :start-after: .. part taps
   :end-before: .. part end

The two taps of a pair stand 2.0 um apart on one centre line. A TopMetal2
strap in that layer's preferred horizontal direction would therefore
cross both rails. The chip grid must meet each tap with a shape of its
own, for example a vertical TopMetal2 strap of at most the tap's 3.0 um
width, which keeps the 2.0 um spacing between the two straps of a pair.

2.2 Current
-----------

The tap currents come from the static IR analysis of the whole sign-off
run. That analysis holds the ten taps at ideal supply, draws the
workload power of every instance from the grid at its place and solves
the grid. Each tap's current is the sum of the currents in the grid
segments that leave it, and the five currents of a rail add up to the
full-load power over the 1.2 V supply. ``make pin-map`` fails when they
do not, within 1%.

The currents follow the load along the block, which is lightest at the
west end and heaviest in the fourth fifth of the core width. At 1.25
times full-load power every current scales by 1.25.

2.3 IR drop
-----------

The block's own share of static IR drop is 2% per rail at 1.25 times
full-load power, judged as 1.6% at full-load power itself
(*Specification*, section 7.2). It is counted from the taps, so the drop
of the chip grid up to the taps adds to it. A cell of the block sees both.

The figures of release 1.3 are given in the following table, from its
release run. The static drop without glitches comes from the sign-off
command's analysis of its own full-load run. The drop with glitches
comes from ``make ir-drop``, which analyses the full-load activity with
the routed delays' glitches added, each rail from its five taps, and
scales the drop by 1.25 (a static analysis is linear in the current).
Both will change with the layout and the workload.

.. table:: Power and static IR drop

   ==========================================  ====================  =========
   Figure                                      Value                 Limit
   ==========================================  ====================  =========
   Full-load power, sign-off run               45.70 mW              \
   Full-load power with glitches               57.89 mW              \
   Current per rail at 1.2 V, with glitches    48.24 mA              \
   Static drop, sign-off, VDD (worst rail)     1.040% (12.5 mV)      1.6%
   Static drop at 1.25 x with glitches, VDD    1.708% (20.5 mV)      2%
   Static drop at 1.25 x with glitches, VSS    1.671% (20.1 mV)      2%
   ==========================================  ====================  =========

The tap currents of the pin table come from the sign-off run's power
without glitches (38.08 mA a rail). With glitches each rail carries
48.24 mA, 27% more; scaled by that ratio alone, the two eastern taps of
each rail would carry about 15.5 mA each. The worst drop lies at the
east end of the core, beyond the easternmost taps.

3 Clocks and timing
===================

3.1 Clock ports
---------------

Both clocks enter at the west edge. The clock ports are given in the
following table (*Specification*, section 5).

.. table:: Clock ports

   ========  =========================  ===========  ====================  ==================================
   Port      Frequency, func mode       Period (ns)  Shift mode            Domain
   ========  =========================  ===========  ====================  ==================================
   clk_core  133 MHz                    7.518        25 MHz (40 ns)        everything but the chip side of
                                                                           the crossing
   clk_chip  40.96 MHz, asynchronous    24.414       25 MHz (40 ns)        chip input register, write side
                                                                           of the crossing FIFO
   ========  =========================  ===========  ====================  ==================================

clk_core runs on a buffered trunk along the lane strip to local trees, and
clk_chip serves only the north-west corner (*Specification*, section
7.3). The crossing between the two is inside the block, so the chip
needs no phase relation between them in func mode.

3.2 Insertion delay
-------------------

The budgets of the clocked ports count from the mean arrival of their
clock at the block's registers, not from the clock port. The chip's clock tree must
therefore clock the registers of the channel estimator and the symbol
decoder that face the block at that mean arrival, which lies one
insertion delay of the block after its clock port. The smallest and
largest insertion delay of each clock at the slow and fast corners are
given in the *Specification*, section 7.5 (Clock insertion delay). The registers on port paths lie within 0.186 ns of the mean arrival at
the slow corner (port skew of the release run).

3.3 Port budgets
----------------

The port budgets are given in the following table. An input budget is
the external delay that the block allows after the mean clock arrival,
as a least and a largest figure, and an output budget is the external
setup (largest) and hold (least) time that the receiving side may
claim. Every port, the clock ports included, was timed with the given
cell driving it and the given load on it.

.. table:: Port budgets

   ==============================  =========  ================  ===========  ============  =========  ===========
   Ports                           Clock      Input (ns)        Output (ns)  Driver        Load (fF)  Modes
   ==============================  =========  ================  ===========  ============  =========  ===========
   s_chip_tdata, s_chip_tuser,     clk_chip   0.0 to 9.8        0.0 to 9.8   sg13g2_buf_2  20         func, shift
   s_chip_tvalid, s_chip_tlast,
   s_chip_tready
   s_resp_tdata, s_resp_tvalid,    clk_core   0.0 to 3.0        0.0 to 3.0   sg13g2_buf_2  20         func, shift
   s_resp_tlast, s_resp_tready
   m_sym_tdata, m_sym_tuser,       clk_core   0.0 to 3.4        0.0 to 3.4   sg13g2_buf_2  20         func, shift
   m_sym_tvalid, m_sym_tlast,
   m_sym_tready
   status_busy, status_error       clk_core   \                 0.0 to 3.4   sg13g2_buf_2  20         func, shift
   scan_in, scan_out               clk_core   0.0 to 3.0        0.0 to 3.0   sg13g2_buf_2  20         func, shift
   test_mode, scan_en              clk_core   0.0, static       \            sg13g2_buf_2  \          func, shift
   rst_core_n, rst_chip_n          none       port to register  \            sg13g2_buf_2  \          func, shift
                                              at most 7.518
   clk_core, clk_chip              \          \                 \            sg13g2_buf_2  \          func, shift
   ==============================  =========  ================  ===========  ============  =========  ===========

The stream budgets of func mode, the clock periods and the default
driver and load are the specification's locked limits
(``signoff/cgjd.limits.toml``). The status, scan and shift-mode entries
are set in ``signoff/cgjd.toml``, and ``constraints/cgjd_interface.sdc``
holds every one of them. In shift mode the same budgets count against
the 40 ns shift clock. Sign-off holds test_mode and scan_en by case
analysis in each mode, so no path from them is signed off. The resets
have no hold check, because no clock launches them.

The budgets are met with an uncertainty of 250 ps for setup and 50 ps
for hold, and 5% early and late derates on cells and nets, at the slow
(1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C) corners.
The kit's fast SRAM views, which the fast corner and its timing view use,
are characterized at -55 C rather than -40 C.

4 Resets
========

The effect of each reset and its minimum length are given in
*Interface*, section 7. The chip must do the following:

- Drive rst_core_n and rst_chip_n each from the reset of its own domain.
  Either can be asserted asynchronously. The block releases each through
  a two-stage synchronizer in its own domain, so the chip needs no
  synchronizer ahead of the ports.
- Hold each reset low for at least its minimum length, with both clocks
  running.
- Treat a transfer at a clock edge shortly after a reset is asserted as
  possibly taken. The handshake and status outputs reach their reset
  values only within the bound of *Interface*, section 7, and after
  power-up they may be unknown until then.
- Have the upstream send one beat with s_chip_tlast high on the chip
  stream and one null packet on s_resp after every reset of its own and
  after power-up (*Interface*, section 7).
- Hold both resets high while shifting. In test_mode every reset
  synchronizer passes its port straight through, so a low reset port
  clears the chains.

5 Scan
======

The block has full scan in 8 chains, all on the west edge. Chain N runs
from scan_in[N] to scan_out[N]. The chains of the routed layout are given
in the following table, from its stitching report.

.. table:: Scan chains

   =====  ======  ==============  ==============
   Chain  Flops   clk_chip flops  Lockup latches
   =====  ======  ==============  ==============
   0      1,416   374             1
   1      1,413   100             1
   2      1,418   58              1
   3      1,416   0               0
   4      1,415   4               1
   5      1,415   0               0
   6      1,415   0               0
   7      1,415   0               0
   Total  11,323  536             4
   =====  ======  ==============  ==============

Chains 0, 1, 2 and 4 start with their clk_chip flops, those of the crossing
FIFO's chip side, and pass to clk_core once, each through a lockup latch
(sg13g2_dllrq_1). A bit entered at scan_in[N] leaves scan_out[N] exactly
as many shift cycles later as the chain has flops, because the lockup
latches add no cycle. The scan shift simulation of the final netlist
showed this on every chain (``make scan-shift-final`` in *Closure and
release*). A whole load therefore takes 1,418
cycles, 56.72 us at 25 MHz.

For shifting, test_mode and scan_en are 1, both clock ports carry the one
25 MHz shift clock (40 ns) in phase, and both resets are high. In func
mode test_mode and scan_en are 0. scan_en reaches all 11,323 scan flops
and the clock gates' test enable through a buffer tree of its own, 16
levels deep on the routed layout. Sign-off treats both inputs as static
within a mode and times no change of them, so the tester must change
them only while the clocks are stopped. The release run of release 1.3
gives a shift-mode setup slack of +7.020 ns at the slow corner and a
hold slack of +0.096 ns at the fast one.

6 Hand-off views
================

``make handoff`` builds the views of the routed block into
``build/handoff/``, with the same THREADS as the layout. The views are
given in the following table. The abstract and the Liberty views are
also committed in ``views/``.

.. table:: Hand-off views

   ==========================================  ===========================  ======================  =====================
   View                                        Files                        Make target             Committed copy
   ==========================================  ===========================  ======================  =====================
   Routed database, DEF and GDS                cgjd.odb, cgjd.def,          make handoff            \
                                               cgjd.gds
   Netlist with physical-only cells            Verilog                      make handoff            \
   Netlist without physical-only cells         Verilog                      make handoff            \
   Parasitics, slow, typical and fast          SPEF, one a corner           make handoff            \
   Abstract                                    cgjd.lef                     make handoff            views/cgjd.lef
   Timing, slow, typical and fast              Liberty, one a corner        make handoff            views/cgjd_slow.lib,
                                                                                                    views/cgjd_typ.lib,
                                                                                                    views/cgjd_fast.lib
   Constraints of func and shift mode          SDC, one a mode, each        make handoff            \
                                               read on its own
   Power with glitches, all three loads        report                       make power-delays       \
   Power without delays, each load             reports, for comparison      make power-reports      \
   ==========================================  ===========================  ======================  =====================

6.1 Release 1.3
---------------

Release 1.3 is a new layout of the repaired RTL, built from synthesis by
the same scripts as release 1.1 with TopMetal1 straps of 3.0 um in place
of 2.2 um. The committed views are its own. Its changes at the ports,
against release 1.2, are the following.

- Symbols. The twelve runs of the testbench give the same port traces.
  Fields whose largest u is the last chip-product write of the forward
  pass give corrected symbols.
- Streams. A configuration header that arrives while the waiting
  configuration still lacks its responses discards that configuration
  with one status_error event (*Interface*, sections 4.4 and 5). A
  dropped response packet therefore no longer stops the block.
- Reset assertion. Without release 1.2's reset buffers, s_resp_tready
  and m_sym_tvalid reach their reset values 6.321 and 5.513 ns after the
  falling edge of rst_core_n at the slow corner (``make
  reset-assertion``), within the 7.0 ns of *Interface*, section 7.
- Layout. Cell placement, clock trees and routing are new, and so are
  the pin positions within each edge's group of ports, which the
  placement sets. The outline, the pin edges and layers and the VSS
  taps are unchanged. The taps and the TopMetal1 straps under them are
  3.0 um wide, so each VDD tap's centre lies 0.80 um further west, with
  the 2.0 um gap of each pair kept. The pin map gives the pins and taps
  of this layout.

7 Not checked
=============

The following items are not checked by the block's sign-off, or rest on
estimates. The chip's own checks must cover those that concern it.

- The DRC reads the SRAMs as the kit's black boxes and checks no density.
- The SRAM power views are typical only, so the power figures and the
  tap currents are estimates.
- Glitch power is measured on each field run alone from reset with the
  typical routed delays, and added to the full-load run without delays
  (*Load power with routed delays, release 1.0*, section 2). Only the
  typical corner is analysed. From an unknown start, the core reset
  reaches s_resp_tready only after the first clk_core edge of a reset
  from power-up, 2.759 ns after assertion, so the testbench finds that
  output unknown there in every run with typical routed delays of
  release 1.3 (*Interface*, section 7, allows 7.0 ns).
- The IR analysis is static. Dynamic drop and the current density of the
  taps and of the chip's vias onto them were not analysed.
- The sign-off record lists more items (*Closure and release*,
  section 4). The rtl check's proof is not complete. Equivalence is
  proved with scan_en and test_mode at 0 and without the scan outputs.
  Six mutants survive. Global routing reports 15 tracks of overflow,
  which detailed routing clears.
- Capture mode and ATPG coverage were not run. Shift was simulated
  without delays, and its timing rests on sign-off's shift mode, which
  has both clock ports in phase. Skew between the two clock ports at
  the chip is not covered beyond the clock uncertainty.
- The block's extraction has nothing above TopMetal1, so coupling from
  the chip's TopMetal2 to the block's buses on Metal5 and TopMetal1 was
  not analysed.
- The pin and tap tables are read from the routed DEF. They were not
  compared with the abstract or the Liberty views of the hand-off.
