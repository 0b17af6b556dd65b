..
   ---------------------------------------------------------------
   groute_overflow.rst: global route overflow over row M
   ---------------------------------------------------------------

==============================
Global route overflow
==============================

1 Cause
=======

The first global route of the clock-tree database (``make groute``, with
the adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 from Metal4 to
TopMetal1) ended with 532 tracks of overflow on 440 gcell edges. The
final congestion report put 223 of them on TopMetal1, and the congested
gcells lay upright over row M, from x = 1,000 to 3,000 um:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          243278        104289           42.87%             0 /  5 / 257
   TopMetal1        75188          9916           13.19%             0 /  1 / 223
   [INFO GRT-9011] Tightest area (1656.0, 547.2) (1684.8, 576.0) um: 119% of what detailed routing can fill

Most nets in those gcells were signals between the strips, from the
sequencer and lane 3. Over the SRAMs, Metal2 and Metal4 are blocked, so
TopMetal1 carries every upright crossing of row M. A gcell of 7.2 um
holds two of its tracks at a pitch of 3.28 um, and the 0.15 reserve
rounded that down to one, which halved the layer's capacity (75,188
against 134,151 tracks).

2 Fixes
=======

TopMetal1 now keeps no reserve. Its wires are few, straight and on a
wide pitch, so detailed routing needs no room held back there. The lower
layers keep the adjustments of the closing notes.

The first route then ended at 76 tracks, after 9 rounds, because the
router stops once two rounds gain little. It was still falling at about
10 tracks a round, so it now gets its full count of rounds
(``-congestion_iterations 100``), and it settled at 14 tracks. A full
route after repair, in place of the incremental one, was tried once and
gave 52 tracks against 30, so the incremental update stays.

3 Before and after
==================

The figures of the successive runs are given in the following table.
The clock tree stage changed between some of these runs, so the
netlists differ by a few hundred repair cells.

==============================  =========  ===========  ===========  ============
Figure                          First run  TopMetal1 0  Full rounds  Final run
==============================  =========  ===========  ===========  ============
Overflow after repair (tracks)  532        30           14           35
Gcell edges over                440        30           14           34
TopMetal1 overflow              223        0            0            0
Setup WNS, slow (ns)            +0.237     +0.217       +0.113       +0.127
Hold WNS, fast (ns)             +0.100     +0.100       +0.100       +0.100
Area (um2, with SRAMs)          2,510,449  2,508,508    2,499,053    2,500,034
==============================  =========  ===========  ===========  ============

The final run is the one of *Routing and hold closure*, after the
crossing hold of the shift mode entered the flow.

4 What remained at the freeze
=============================

The remaining overflow is single tracks on Metal2 and Metal3, in the
dense middle of the lane strip (x = 1,500 to 2,300 um) and at the pin
edge of row M. Many of these gcells lie on the TopMetal1 strap columns,
whose via stacks to the Metal1 rails cut through Metal2 to Metal5 at
every row. The router reports that all of these edges still have free
tracks, that is, the overflow is against the adjusted capacity only.
Detailed routing was therefore started with it, against the rule of
starting only without overflow, and it ended without a violation. The
route gate in ``flow/flow.mk`` accepts overflow only on edges with free
tracks. Narrower via stacks at the straps, or fewer cells beside them,
were not tried.

5 Channels of row M and narrow supply stacks
============================================

The layout of the frozen RTL with field numbers ended its global route
at 74 tracks of overflow on 55 gcell edges. Read against the SRAM
positions and the strap columns, the congestion map showed two groups.
Twenty-seven edges lay in the two channels beside chprod1 (x = 2,261 to
2,281 um and 3,065 to 3,085 um), upright along the whole height of row M
and at its two mouths. The other edges lay in the lane strip, 35 of the
62 listed gcells on the 15% of gcell columns that hold a TopMetal1 strap
pair.

::

   Vertical   capacity:19 usage:22   bbox = (2260.8, 540.0) - (2268.0, 547.2)
   Vertical   capacity:22 usage:23   bbox = (3067.2, 648.0) - (3074.4, 655.2)
   Horizontal capacity:19 usage:20   bbox = (1742.4, 230.4) - (1749.6, 237.6)

Every upright wire between the lane strip and the north strip crosses
row M in a channel between two SRAMs, on TopMetal1 over a macro, or at
the row's ends. The channels were only the two 10 um keep-outs wide, so
the router packed the crossings of the middle of the block into three
gcell columns. The strap stacks took up to 2.2 um of Metal2 and Metal4
at every rail, because each via of the stack spread five cuts across the
strap's width.

The fixes were tried one at a time at global route, each from the
floorplan or grid stage, with the thread count held at 8. The figures
are the overflow after the repair's incremental route and the slow
corner's setup slack at that point.

=====  ===============================================================  ========  ==========  ============
Run    Change                                                           Overflow  Edges over  Setup (ns)
=====  ===============================================================  ========  ==========  ============
base   layout of the frozen RTL with field numbers                      74        55          +0.086
1      stack vias of two cuts (``-max_columns 2``)                      55        48          +0.301
2      one cut, and the Metal2 and Metal3 reserve over cell rows alone  64        59          +0.265
3      as 2, with the reserve regions laid on whole gcells               136       134         +0.146
3b     one cut alone                                                    76        68          +0.131
4      two cuts, and row M's channels 40 um wide without rows            10        10          +0.142
5      two cuts, and row M's channels 60 um wide without rows            5         5           +0.117
6      as 5, with cells beside each strap pair held to half density     18        18          +0.177
=====  ===============================================================  ========  ==========  ============

Two-cut stacks raised the Metal2 capacity by 3% (245,489 to 253,221
tracks). One cut gave no more capacity than two. The region reserve of
runs 2 and 3 cut Metal3 to a third of its capacity instead of keeping
the reserve of the cell rows, because regions that touch one gcell cut
it again each time, and it was dropped. Half density beside the straps
(run 6) crowded the cells between the pairs and doubled the overflow.

Run 5 is the layout now. Row M's channels are three keep-outs (60 um)
wide and hold no rows, so they carry no rails and no supply vias, and
the row's end openings shrink by 60 um each. The supply stacks have two
cuts, which carry a rail's few microamperes many times over.

6 What remains
==============

The global route of run 5 ends at 5 tracks on 5 gcell edges (3 tracks at
the end of the first route), one track over on each. All lie in the lane
strip just north of row S's pin edge, beside the strap pairs at x =
1,751 um and 2,347 um, on Metal3 and Metal2. The router reports free
tracks on each, and detailed routing ends with no violation. Zero was
not reached, so the route gate in ``flow/flow.mk`` still lets overflow
through where every edge over its adjusted capacity has free tracks,
and this is listed as open.

========================  ==========  ==========
Figure                    Before      Run 5
========================  ==========  ==========
Overflow (tracks)         74          5
Gcell edges over          55          5
Setup WNS, slow (ns)      +0.086      +0.117
Hold WNS, fast (ns)       +0.100      +0.100
Area (um2, with SRAMs)    2,501,678   2,507,129
========================  ==========  ==========
