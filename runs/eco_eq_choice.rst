..
   ---------------------------------------------------------------
   eco_eq_choice.rst: functional ECO of the E_q choice, release 1.2
   ---------------------------------------------------------------

==================================================
Functional ECO of the E_q choice on release 1.1
==================================================

1 Change
========

Release 1.2 corrects the E_q choice of the sequencer to the signed
maximum of *Arithmetic*, section 4.3 (eco/sequencer_signed.patch, on a
copy of the RTL), and shortens the reset assertion path of two output
registers that the power-recovery layout of release 1.1 had lengthened
(*Reset assertion, release 1.1*). Both changes are made by the scripted
stage flow/eco_eq_choice.tcl on release 1.1's final database
(``make eco-layout``), followed by the flow's final stage in a folder of
its own (``make eco-final eco-gds``). Release 1.1's sources, constraints
and layout scripts are unchanged, and ``make gds`` still gives its final
DEF (7f4d9d0de61ca24a, rebuilt on this machine before the ECO).

The stage finds what it edits by function, not by instance name.
scripts/eq_choice_nets.py simulates the start netlist with the Liberty
functions of its cells over 4,096 random register states and lists the
nets that carry the unsigned choice, the sign of the sum and the sign of
E_u.

2 Metal-only attempt
====================

A change of wires alone needs either a net that already carries the
signed choice (or its correction term), or spare cells that can be wired
to form it. The plan found neither: of the 15 nets that carry the
choice, none carries the signed one, and the start layout holds no logic
cell whose output reaches no pin. The fix is therefore a placement ECO:
new cells go into the sites of fillers, and only those fillers are
removed. The reset change alone could have been made with wires only
(the clear pins moved onto the multiplexer's net), but that would load
the root of the core reset tree with about 2.4 mm of wire, and the
placement ECO was needed anyway.

3 Logic
=======

The choice is corrected where it is formed. Where the signs of the sum
and of E_u differ, the signed choice is bound_any and the sign of E_u,
and elsewhere it equals the unsigned one. Each load of the two nets that
form the choice gets a 2:1 multiplexer of its own on the sign
difference, four in all. The sign difference is an XNOR of the earliest
copies of the two signs and an inv_4 that drives the selects, and two
gates form bound_any and the sign of E_u in either polarity (8 cells).

This alone was not enough. Comparing every flop input of the edited
netlist with the resynthesized patched RTL from shared random states
(``make eco-compare``) left 12 flops different: q_term[9],
round_amount[1:5] and sigma_amount[0:5]. Synthesis of release 1.1 had
used implications of the unsigned compare in the logic after the
choice. With an unsigned choice, E_u negative implies the sum's upper
bits set, and bits 9 and 10 of q_exponent were formed from that, not
from a multiplexer. The stage therefore mends the rest from the
resynthesized netlist (files.synth of the ECO configuration):

- It searches for nets of the edited netlist whose function differs
  from a net of the resynthesized netlist only in states where the
  choice changed, and whose replacement removes flops from the differing
  set. Six such nets were found. The first, q_exponent bit 9, removed
  seven flops at once.
- Each replacement net is a copy of the resynthesized cells that form
  it, cut at every net of the edited netlist with the same function
  (the earliest such net, and never one at the fanout limit of 8). The
  logic ahead of the new multiplexers is not edited.
- A net that lies after a replaced net no longer carries its start
  function, so no copy starts from one.
- Before the plan is written, the patch is simulated as cells on 16,384
  states that the search did not use, a third of them uniform, a third
  with mostly 0 and a third with mostly 1 register bits, and the plan is
  refused if any flop differs.

The copied cells keep the resynthesized netlist's structure, which puts
the late nets of the sum up to seven gates ahead of round_amount. The
copied cone (24 inputs, 6 outputs, 33 cells) is therefore synthesized
again on its own (scripts/eco_cone.py). Each input arrives when its net
arrives in the start's routed timing, 0.25 ns later where the net lies
after the choice's multiplexers, and each output is due 0.5 ns before
the net it replaces was due, with its pins and the wire from the cone
to them as load. Synthesis for speed gives a cone in which the latest
inputs pass two or three gates. Before its cells replace the
copies, the synthesized cone is compared with the copies over all
2^24 input combinations, and the stage stops on any difference. The
comparison was seen to fail on a copy of the cone netlist with one NAND2
changed to a NOR2 (``CONE FAIL: 5 outputs differ from the copies``).

Placement and loading follow from the timing:

- The cone goes beside the driver of its latest input, so that its
  outputs, and not the late nets inside it, drive the wires to the
  loads.
- A start net that the new cells load twice or more, on a path with
  less than 1 ns of slack and at least 0.6 ns ahead of the cone's latest
  input, feeds them through an sg13g2_buf_2 beside its driver, or an
  sg13g2_inv_2 on the input of the start inverter that drives it.
  Without it, the sum's sign bit (an xnor2_1) drove four new pins over
  long wires, with a slew of 0.55 ns.
- The sign difference and the choice multiplexers stay on the nets
  they read, and every other new cell on those nets goes behind such a
  buffer, since they form the select of every path after the choice.
- The cone's cells take the next drive strength where the library has
  one.

The old drivers of the six replaced nets stay in place with their
outputs open. The search and the transplant's own check are sampling,
not proof, and the cone's comparison covers the cone alone. An
earlier version that allowed copies to start after a replaced net and
sampled uniform states only passed its own simulation, and was then
refused by sign-off's equivalence check on round_amount[1:5] and by the
gate-level runs of the bench (section 6). The equivalence proof of
section 7 is the check that counts.

4 Reset of the handshake outputs
================================

The stage traces s_resp_tready and m_sym_tvalid back through buffers to
their registers, and those registers' clear pins back through the reset
buffer chain to the first net after the test-mode multiplexer. Each
clear pin then gets its own sg13g2_buf_8, and both buffers hang on one
sg13g2_buf_2 on the net after the first buffer of the reset tree. The
first version put the two sg13g2_buf_8 on the multiplexer's own net,
whose load rose from 8.4 to 29.9 fF, and every recovery path of the core
reset lost 0.094 ns. That was the worst setup path of the shift mode
(1.877 ns against release 1.1's 1.970 ns). ``make eco-reset-assertion``
times the result:

::

   PASS  s_resp_tready  from rst_core_n: slow max 3.729 ns, fast min 1.328 ns, bound 4.0 ns
   PASS  m_sym_tvalid   from rst_core_n: slow max 2.955 ns, fast min 1.115 ns, bound 4.0 ns
   PASS  status_busy    from rst_core_n: slow max 3.538 ns, fast min 1.273 ns, bound 4.0 ns
   FAIL  s_resp_tready  from rst_core_n: slow max 6.366 ns, fast min 2.244 ns, bound 4.0 ns
   FAIL  m_sym_tvalid   from rst_core_n: slow max 4.886 ns, fast min 1.751 ns, bound 4.0 ns
   release 1.1's layout misses 4.0 ns, the ECO's layout meets it

The first three lines are the ECO layout, the two FAIL lines release
1.1's. s_resp_tready falls 2.637 ns sooner and m_sym_tvalid 1.931 ns
sooner than in release 1.1, and both sooner than in release 1.0 (5.438
and 4.072 ns). The other bounded outputs keep their release 1.1 times
within 10 ps. In the release run of release 1.2 (*Closure and release*,
section 8), every testbench run with routed typical delays from power-up
passed on the ECO layout, the first reset check included (13 of 13 runs
of ``make power-delays``), where each run on release 1.1's layout failed
it at 3.759 ns.

5 Before and after
==================

The ECO stage reports the following (``make eco-gds`` on 8 threads,
working tree of commit a884054):

======================================  =========
Figure                                  ECO
======================================  =========
logic cells added                       58
start cells moved, resized or removed   0
fillers removed                         71
fillers added                           33
nets routed again                       88
detailed-route violations               0
======================================  =========

The 58 logic cells are 8 for the choice (XNOR, inverter, four
multiplexers and the two term gates), 3 reset buffers, 6 buffers and
inverters between start nets and the cone, and the 41 cells of the
synthesized cone. Sign-off counts 121 nets routed again, since it also
counts the nets whose routes the incremental router moved. The routed
timing of the flow's final stage, in ns, before and after:

=====================  ===========  =====
Flow report            Release 1.1  ECO
=====================  ===========  =====
setup, slow            +0.469       +0.449
hold, slow             +0.309       +0.309
setup, fast            +2.627       +2.628
hold, fast             +0.098       +0.098
=====================  ===========  =====

Sign-off's own timing of both layouts (``signoff run`` of release 1.1's
configuration with ``--only slack``, and of the ECO configuration with
``--only slack,frozen,electrical``, both on this machine) gives the
following worst slacks, in ns, with the ECO's goal of release 1.1 less
20 ps.

=======  ===========  ======  ========  ========  ======  ========
Mode     Corner       Setup             Goal      Hold
-------  -----------  ----------------  --------  ----------------
\        \            1.1     ECO       \         1.1     ECO
=======  ===========  ======  ========  ========  ======  ========
func     slow         0.546   0.538     0.526     0.304   0.304
func     typical      1.895   1.892     1.875     0.182   0.182
func     fast         2.635   2.635     2.615     0.099   0.099
shift    slow         1.970   1.983     1.950     0.304   0.304
shift    typical      4.089   4.096     4.069     0.182   0.182
shift    fast         5.302   5.306     5.282     0.099   0.099
=======  ===========  ======  ========  ========  ======  ========

Every goal is met. Hold is unchanged in every mode and corner. The shift
mode's worst path is the recovery of the core reset, which gains 13 ps
over release 1.1, since the test-mode multiplexer's net lost two loads
of the repair to the reset tap.

The worst path of the func mode runs from bound_total_less through the
sum and a choice multiplexer to sigma_amount[2], whose data arc is most
of what the ECO adds:

::

   1  0.006  0.047  0.066  6.162 ^ u_sequencer._14469_/Y (sg13g2_nand2b_2)
   3  0.015  0.096  0.107  6.268 v u_sequencer._14498_/Y (sg13g2_nand2_2)
   2  0.018  0.093  0.277  6.546 v eco_eq_choice_1_2/X (sg13g2_mux2_2)
   1  0.007  0.066  0.091  6.637 ^ remap81833/Y (sg13g2_inv_1)
   ...
                                     0.449   slack (MET)

The picture (``make eco-picture``) shows the placement around the change
with the wires hidden: the new logic cells in green, the three reset
buffers in yellow at the lower left beside the first buffers of the
reset tree.

.. image:: eco_eq_choice.png

6 Attempts on timing
====================

Release 1.1 left the paths through the choice with 0.70 to 0.74 ns of
slack at the slow corner. The signed compare's logic after the choice is
deeper, and the ECO's targets ask for no more than 20 ps below release
1.1's worst slack. The attempts, each a full run of the stage, gave the
following flow figures at the slow corner:

1. An XOR of each choice net with bound_any and the sign difference:
   -0.089 ns, but 12 flops still differed from the patched RTL (section
   3), so it was not a fix.
2. Multiplexers on the choice and copies of the resynthesized cells,
   where one replacement moved the loads of E_u's sign onto q_exponent
   bit 11 and ran the choice back into the compare: -4.266 ns. The logic
   ahead of the multiplexers is now kept out of the search.
3. The same with copies one drive strength up and placed at the mean of
   their neighbours: -0.275 to -0.382 ns.
4. Complemented matches taken from nets that already carry them instead
   of new inverters, copies held near the driver they replace, and the
   NAND3B split: +0.013 ns, but with a fanout of 9 on one net. With the
   fanout limit kept and the earliest matching net taken: -0.081 ns
   (+0.004 ns in sign-off's own timing), but this netlist was wrong
   (section 3).
5. The late copy split on its latest input into two cofactors and a
   multiplexer: -0.341 ns and 64 cells, since the late input reaches the
   cone through several nets. Dropped.
6. The router's setup repair of the new cells and nets only, with every
   start cell and net held: it saw -0.488 ns on estimated wires, and its
   resized cells failed the site check when placed again. Dropped.

7. The netlist corrected as in section 3, with the copies as cells:
   -0.137 ns. A stronger pull of the copies towards the nets they
   replace gave -0.131 ns and was not kept.
8. The copied cone synthesized again with the start's arrivals and
   required times (section 3), placed as the copies were: +0.000 ns
   with the copies one size up, +0.135 ns at the sizes of synthesis.
   The late net of the sum now passed two gates, but the first of them
   drove a wire of 90 um from the middle of the path.
9. The cone beside the driver of its latest input, with each output's
   wire given to synthesis as load: round_amount[5] rose to +0.443 ns,
   but sigma_amount fell to +0.038 ns. The cone's far cells loaded the
   sum's sign bit and four other start nets over long wires.
10. Buffers between those start nets and the new cells: +0.251 ns. The
    sign bit's buffer now delayed the select of both multiplexers.
11. The sign difference and the multiplexers kept on the nets they read,
    and the cone's loads on those nets behind a buffer: +0.426 ns, and
    +0.514 ns in sign-off's timing, 12 ps short of the goal.
12. Each multiplexer as two levels of NAND, with the buffer threshold
    raised to three loads to stay within 60 cells: +0.349 ns, since the
    sign difference (an xor2_1, the library's only size) then drove five
    pins. Dropped.
13. The multiplexers placed at the centroid of their driver and loads:
    +0.328 ns. Dropped.
14. The root's least-slack load on a multiplexer of its own, beside that
    load or beside the driver: +0.294 and +0.366 ns. The select, from
    the xor2_1, had become the late input. Dropped.
15. The sign difference as an XNOR beside the sum's sign bit and an
    inv_4 that drives the selects, the cone's inputs after the choice
    given 0.25 ns more arrival, and buffers only on start nets with less
    than 1 ns of slack: +0.430 ns.
16. One multiplexer a load of each root: +0.436 ns, and +0.525 ns in
    sign-off's timing, 1.4 ps short of the goal. The data arc of the
    multiplexer (0.25 ns) is most of what the ECO adds to the worst path.
17. The choice folded into one a22oi a load, on the root's NAND2 inputs
    (the later one direct): +0.290 ns, since the XNOR then drove four
    pins. Dropped.
18. The buffer between a start net and the cone's loads taken, where an
    inverter drives that net, as an inverter on the inverter's input.
    The start's inv_1 on the worst path then keeps its own load: +0.449
    ns. This is the stage as it stands.

Attempts 8 to 14 and 17 ran in folders of their own on 4 threads
(make's ECO stage and final stage, copied into a scratch makefile), the
others through make on 8 threads. Two router sessions started within
three seconds of each other twice ended in a bus error while reading the
constraints; they were started again apart.

The setup goals and the slack limit at the slow corner are not met by
the ECO. The cause is the depth of the resynthesized logic from the sum
to round_amount[5], about seven gates after a net that arrives 7.1 ns
into the 7.518 ns cycle, and the library's single size of o21ai and
xor2.

7 Checks
========

On the layout of section 5:

- ``make eco-compare``: COMPARE PASS, 11,321 flop inputs of the ECO
  netlist equal to those of the resynthesized patched RTL over 16,384
  states.
- ``make eco-equiv``: the project's equivalence proof of the ECO netlist
  against the patched RTL, EQUIVALENT (exit 0).
- The stage's own comparison of the synthesized cone with the copies
  over all 2^24 input combinations (section 3).
- ``make eco-reset-assertion``: section 4.
- ``signoff run signoff/cgjd_eco.toml --release`` in the first release
  run of release 1.2 (*Closure and release*, section 7), on a layout
  byte-identical to this one: SIGNOFF PASS, 32 passed, among them equiv,
  rtl, frozen (0 cells moved, 58 added, 121 nets rerouted), gatesim 24
  of 24, mutants, power, ir, drc without the extra rules, lvs, goals 21
  of 21 and record. The project's own items of that run passed but for
  insertion-delay and power, which counted the ECO's six open outputs as
  unannotated; the checks were corrected (commit 6d22696).
- ``signoff run --only drc`` with every deck part and the kit's extra
  rules, on the working build's GDS of this layout (final DEF
  3556aef95350a4a1, the release run's too), from 22:45 to 01:19 UTC
  beside other runs: PASS, 3 of 3 items, in 156 min.
- The release run of release 1.2, from a clean clone of commit f537066
  (*Closure and release*, section 8), on a layout byte-identical to this
  one: SIGNOFF PASS with 32 passed, and every own item passed, among
  them power with glitches (58.095 mW, 75.69% of release 1.0's 76.756
  mW), the static IR drop at 1.25 times full load with glitches (23.88
  mV on VDD and 23.38 mV on VSS, against 24.00 mV), scan shift, the
  four-state reset, clock insertion (2.672 ns) and clock gating
  (99.66%).

8 Open points
=============

- The IR drop with glitches leaves 0.12 mV of its 24 mV on VDD, as in
  release 1.1. The ECO's 58 cells did not change it by 0.01 mV.
- The runs with delays from power-up were simulated with typical delays
  only. The slow and fast corners were not simulated with delays.
