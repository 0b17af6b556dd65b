..
   ---------------------------------------------------------------
   eco_setup.rst: setup repair on extracted wires at corner extremes
   ---------------------------------------------------------------

====================================
Setup repair on the extracted wires
====================================

1 Cause
=======

With the wider channels of row M (*Global route overflow*, run 5), the
layout was routed to GDS and sign-off's slack check was run on it alone
(``signoff run --only slack,electrical``). Setup at the slow corner fell
from +0.425 ns to +0.237 ns, while the flow's own final report gave
+0.467 ns. The worst path runs from the sequencer in the north strip to
a data pin of vec_r in row S, through a weak gate and two small
inverters on long wires:

::

   2 132.1541 1.2488 1.3507 6.1619 v _3598_/Y (sg13g2_nand2_1)
   1 108.3513 0.5614 0.5774 7.0846 v rebuffer9092/Y (sg13g2_inv_1)
   1 129.7354 0.8463 0.9619 8.0465 ^ rebuffer9093/Y (sg13g2_inv_1)
                                    9.2676 data arrival time
                                    0.2370 slack (MET)

The flow read the same path at +0.797 ns. Both extract with the same
rules, and a net's capacitance agrees within 1%, but sign-off reads the
slow corner at the maximum wire capacitance and the fast corner at the
minimum, 12% above and below nominal (its SPEF files carry a
capacitance unit of 1.12 pF and 0.88 pF). The flow read the nominal
extraction at both corners, so it saw long nets as faster than
sign-off does, and left them alone.

2 Fix
=====

The routed, ECO and final stages now read their extracted SPEF at each
corner with its capacitance unit scaled to that corner's extreme. The
ECO stage repairs setup on those wires before hold, keeping 0.5 ns in
hand, and reroutes the nets of every added, moved or resized cell.

3 Before and after
==================

The figures of both layouts are given in the following table. Both are
the slack check of sign-off, run alone on the routed layout.

=================================  ===========  ===========
Figure                             Before       After
=================================  ===========  ===========
Setup, func, slow (ns)             +0.237       +0.590
Hold, every mode, fast (ns)        +0.100       +0.100
Flow's final setup, slow (ns)      +0.467       +0.500
Cells resized for setup            none         11
Hold cells added in the ECO        378          267
=================================  ===========  ===========

The flow's figure now lies 0.09 ns below sign-off's, on the safe side.
Slew and capacitance (sign-off electrical) pass on both.
