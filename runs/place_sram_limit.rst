..
   ---------------------------------------------------------------
   place_sram_limit.rst: load limit of the SRAM read-data pins
   ---------------------------------------------------------------

============================
SRAM read-data load limit
============================

1 Cause
=======

With the read registers beside the SRAMs, the placed design still showed
576 load-limit misses, every one on an A_DOUT pin of a 256x48 or 256x64
macro (4 x 48 + 6 x 64 pins). The report gives them a limit of zero:

::

   Pin                                    Limit     Cap   Slack
   vec_r.u_macro/A_DOUT[37]                0.00    0.07   -0.07 (VIOLATED)
   vec_r.u_macro/A_DOUT[36]                0.00    0.06   -0.06 (VIOLATED)

The platform's Liberty views of these two macros, which sign-off also
reads, state ``max_capacitance : "6.4e-14"`` in a library whose unit is
the picofarad. The kit's own view of the 256x32 macro states 0.064, and
the delay tables of all three end at 0.064 pF, so the value is a unit slip
for 0.064 pF. Repair cannot meet a limit of 6.4e-14 pF and left every such
net as it was, the one at 0.07 pF included.

2 Fix
=====

The flow reads copies of the six macro Liberty files (slow and fast) in
which that limit reads 0.064 pF, made by ``flow/flow.mk`` in the build
folder. Synthesis, placement and the equivalence check all take the
copies. Sign-off reads the original views, so the SDC holds the A_DOUT
pins to 0.064 pF with ``set_max_capacitance``, and the sign-off
configuration must list them under [[timing.macro_pin]] with this reason.

3 Before and after
==================

The figures before and after the fix are given in the following table.
Synthesis reran on the copied views, so the two placements differ in more
than the load limit.

============================  ==============  ==============
Figure                        Before          After
============================  ==============  ==============
Load-limit misses             576             0
Setup WNS (slow)              +0.129 ns       -0.746 ns
Setup TNS (slow)              0               -0.746 ns
Hold WNS (both corners)       -0.642 ns       -0.652 ns
Global route overflow         not run         466 tracks
============================  ==============  ==============

The one setup miss after the fix ran inside the sequencer, from
``bound_total_less[6]`` to ``round_amount[0]``, through 33 cells whose
last two drove loads of 0.160 and 0.089 pF. The RTL changed after this run,
and *Floorplan and placement* gives the present figures, where that path
no longer appears.

4 Not checked
=============

Whether sign-off accepts the SDC's limit on pins with a
[[timing.macro_pin]] entry was tried only in an early run, which does not
judge electrical limits.
