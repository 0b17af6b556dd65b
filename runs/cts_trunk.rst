..
   ---------------------------------------------------------------
   cts_trunk.rst: clk_core trunk, local trees and SRAM clocks
   ---------------------------------------------------------------

=============================
Clock trunk and local trees
=============================

1 Structure
===========

``flow/cts.tcl`` builds the clk_core trunk by hand. Three feed buffers
carry the clock from the pin at the west end to the middle of the lane
strip, where it splits three times along the strip, so that each of eight
taps lies the same length of wire from the pin. The trunk cells are
sg13g2_buf_16 on the strip's centre line, and the trunk nets take a
non-default rule of double width and spacing. Every clock gate and every
ungated register on clk_core goes to the tap of its eighth of the core
width, in either strip. The tree builder then builds the local trees
below the taps, behind all 172 clock gates and on clk_chip, with leaves
of at most eight sinks and ``-max_skew 0.15``. Clock nets above the leaves
may use Metal4 to TopMetal1, since TopMetal1 is the only upright layer over
the SRAM rows.

2 First run
===========

The first run gave the builder the tap nets, clk_chip and the 172 gated
nets as ``-clk_nets``. It built each net on its own and balanced none
against another, so the gated branches spread widely. Its report before
any repair:

::

   clk_core  min 0.812 (vec_r.u_macro/A_CLK)   max 3.478 (lanes[0]...coef_control_stage[17]/CLK)
   [WARNING CTS-0928] By the timer the registers of clk_core lie 1619.3 ps apart

The latest register was 0.48 ns over the 3.0 ns limit, and the trunk
alone took 1.89 ns to the taps by that run's estimate.

3 Fix
=====

The trunk cells and nets are now held with ``set_dont_touch``, and the
builder runs from the clk_core pin over the whole clock. It keeps the
held trunk, builds below the taps, and balances the gated branches
against each other. A run without the hand-built trunk, for comparison
only, gave register latencies of 1.90 to 2.08 ns from the builder's own
tree.

The SRAM clock pins leave the tree before it is built. Afterwards each
tap with SRAMs in its reach gets a twin buffer on the same branch net,
which drives only the SRAM clocks, through a held sg13g2_buf_8 at each
clock pin. A first version hung the SRAM buffers on the tap nets
themselves, which put nine loads on clock_tap_1 against the limit of
eight.

4 Before and after
==================

The figures before and after the fix are given in the following table.
Latencies are late arrivals at the slow corner on placement estimates,
before timing repair for the first run and after it for the second.

=================================  ==============  ==============
Figure                             First run       Held trunk
=================================  ==============  ==============
Register latency, clk_core         1.89 to 3.48    2.21 to 2.43
Register latency, clk_chip         not taken       1.02 to 1.07
SRAM clock latency                 0.81 (min)      1.44 to 1.65
SRAM lead on its registers         not taken       0.66 to 0.92
Setup WNS, slow                    not run         +0.331 ns
Hold WNS, slow and fast            not run         +0.280, +0.100
Hold cells added                   not run         557
=================================  ==============  ==============

The lead of each SRAM is the mean clock arrival of the registers that
drive its inputs less that of its own clock pin. It comes close to the
0.9 ns of the plan, and 0.86 to 1.07 ns once routed. Before repair the
worst hold slack was -0.41 ns at the fast corner and -0.90 ns at the slow
one, on the chip-to-core crossings that the shift mode times (see
*Routing and hold closure*). Without those, an earlier run on the same
trunk stood at +0.004 ns at the fast corner before repair, so most of
the 557 hold cells serve the crossings and the 0.1 ns margin.

5 Not checked
=============

The builder's balance rests on placement estimates, which the routed
figures of *Routing and hold closure* revise. Skew between a clock gate
and the registers behind it (1.37 ns in the timer's setup skew report)
is inherent to gating and is not a register-to-register skew. The
trunk's own wire was not compared against a plain tree for power.
