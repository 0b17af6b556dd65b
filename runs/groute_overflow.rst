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

4 What remains
==============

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
