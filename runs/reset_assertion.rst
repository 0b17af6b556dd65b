..
   ---------------------------------------------------------------
   reset_assertion.rst: reset assertion time to the output ports
   ---------------------------------------------------------------

=========================================
Reset assertion, release 1.1
=========================================

1 Finding
=========

Both resets are asserted asynchronously, but an output reaches its reset
value only after the reset has passed the port's input buffer, the core
reset synchronizer's clear arc, the reset buffer tree, the clear arc of
the output register and the buffers from that register to the port. In
the runs with routed typical delays of release 1.1 (*Load power with
routed delays*), s_resp_tready was still unknown at the first clk_core
edge after power-up, 2.759 ns after the resets fall, and the testbench
failed its first reset check there. Release 1.0's runs passed it.

This record traces that path in a delay-annotated run, times the
assertion to every output port at the slow and fast corners, compares
release 1.1 with release 1.0, and sets the bound that *Interface*,
section 7, now gives.

2 Trace with typical delays
===========================

The trace used the project's delay-annotated simulation of the power
runs (the simulate_delays command line, the routed netlist and the
router's typical SDF of the same DEF). The testbench ran +test=idle from
an unknown state for 12 ns, with a monitor module beside it that printed
each change of the port and of the registers on the reset path. Release
1.1 ran on the final layout (DEF 7f4d9d0de61ca24a, SDF written again in a
build folder of its own), release 1.0 on its final layout (DEF
7e6ae87eb4c52f8f) with the SDF of its power run. Both resets fall at
1.000 ns, and the first clk_core edge comes at 3.759 ns.

The times after the falling edge of rst_core_n at which each node
settled at 0 are given in the following table, in ns. The synchronizer
is u_ingress.u_core_reset.u_sync.q, and the multiplexer is the test-mode
bypass after it (_3950_ in release 1.1, _3785_ in release 1.0).

===============================  ===========  ===========
Node                             Release 1.0  Release 1.1
===============================  ===========  ===========
synchronizer output              0.255        0.197
test-mode multiplexer output     0.370        0.617
s_chip_tready register           0.346        0.283
s_chip_tready port               0.478        0.432
status_error register            1.865        1.315
status_error port                2.063        1.492
status_busy register             1.865        1.410
status_busy port                 2.070        1.588
m_sym_tvalid register            1.800        2.039
m_sym_tvalid port                1.999        2.464
s_resp_tready register           2.031        2.396
s_resp_tready port               2.608        3.283
===============================  ===========  ===========

s_resp_tready reaches its port 3.283 ns after assertion in release 1.1,
0.524 ns after the first clk_core edge, where the testbench finds it
unknown. In release 1.0 it arrived 0.151 ns before that edge. The run of
release 1.1 printed the same two failures as the power runs:

::

   BENCH FAIL: idle: t=3.759 ns: unknown control output: s_resp_tready x m_sym_tvalid 0 status_busy 0 status_error 0
   BENCH FAIL: idle: t=3.759 ns: s_resp_tready high during a core reset

The run of release 1.0 printed no failure. s_chip_tready is cleared
through an AND of the two reset ports (ready_clear_n), with no
synchronizer, so it falls within 0.5 ns in both releases.

3 Timing at the slow and fast corners
=====================================

``make reset-assertion`` times the worst path from the falling edge of
each reset port to each output port with the clear and preset arcs of
the flops enabled, reading the final layout with the slow and fast
Liberty views and the corner parasitics of the flow (final_slow.spef,
final_fast.spef). The input ports are driven by the SDC's driver
(sg13g2_buf_2), the outputs carry its 0.020 pF load, and the SDC's 5%
derates apply. test_mode is held at 0. The hold exception on the reset
ports is lifted in the session, since it would hide every minimum path.

The run was made on a copy of release 1.1's final layout (final.odb,
final_slow.spef and final_fast.spef of the build, in a folder of their
own), with ``FLOW_DIR`` pointing there. The figures of the bounded
ports are given in the following table, in ns.

=============  ==========  ========  ========  =========  ===========  ========
Port           Reset       Slow max  Fast min  At clear   Clear to Q   After Q
=============  ==========  ========  ========  =========  ===========  ========
s_chip_tready  rst_core_n  1.128     0.399     0.488      0.378        0.262
s_resp_tready  rst_core_n  6.366     2.244     4.400      0.326        1.640
m_sym_tvalid   rst_core_n  4.886     1.751     3.785      0.366        0.735
status_busy    rst_core_n  3.548     1.276     2.667      0.564        0.317
status_error   rst_core_n  3.404     1.220     2.497      0.593        0.314
s_chip_tready  rst_chip_n  1.125     0.394     0.485      0.378        0.262
=============  ==========  ========  ========  =========  ===========  ========

The report also lists every other output that the reset reaches. At the
slow corner m_sym_tdata, m_sym_tuser and m_sym_tlast settle within
5.610 ns of rst_core_n, and scan_out within 7.036 ns. These are not
bounded, because they carry no handshake. rst_chip_n reaches no output
but s_chip_tready asynchronously.

The slow path to s_resp_tready runs through 26 cells:

::

   rst_core_n +2 > u_ingress.u_core_reset.u_sync.q$_DFF_PN0_ +19 > u_ingress.u_resp_parser.s_resp_tready$_DFF_PP0_ > +3 cells

Its time goes as follows: 0.592 ns to the synchronizer output, 0.703 ns
through four buffers and the test-mode multiplexer, 3.105 ns through 14
buffers of the reset net to the register's clear pin, 0.326 ns from
clear to Q, and 1.640 ns through two buffers and the output buffer. The
buffer after the register drives 0.276 pF with a 0.719 ns slew. Every
buffer of the reset net is a load_slew or fanout buffer of the repair
after placement, in a chain rather than a balanced tree.

4 Release 1.0 against release 1.1
=================================

The RTL cone of every bounded port is the same in both releases:
rst_core_n clears the synchronizer, whose output passes the test-mode
multiplexer and clears the output register, which drives the port with
no logic after it (s_chip_tready: the AND of both ports clears its
register). ``git diff ada6cc8 HEAD -- rtl/`` changes none of these
registers or their resets. In resp_parser.sv only the enable of the
control clock gate changed, which s_resp_tready feeds in both releases.

Release 1.0's RTL was synthesized in a scratch worktree of ada6cc8
(``make synth``, THREADS=4) and timed by the same script without
parasitics, beside the synthesized netlist of release 1.1. Both paths to
s_resp_tready have the same cells: input, synchronizer, multiplexer,
register, port. The unbuffered reset net after the multiplexer has
2,727 pins in release 1.0 and 2,702 in release 1.1, so the slow figures
(65.255 and 64.673 ns, dominated by that single unbuffered net) show no
lengthening by the RTL.

The two final layouts were then timed alike: each DEF read with the
flow's views and extracted by the router with the flow's rules, the SPEF
scaled to the slow and fast corners as the flow does. Release 1.1 timed
so gave exactly the figures of section 3. The following table gives the
slow figures of s_resp_tready, in ns.

====================================  ===========  ===========
Segment                               Release 1.0  Release 1.1
====================================  ===========  ===========
port to synchronizer output           0.646        0.592
to multiplexer output                 0.194        0.703
to the register's clear pin           2.870        3.105
clear to Q                            0.716        0.326
Q to port                             1.012        1.640
total                                 5.438        6.366
====================================  ===========  ===========

The other bounded ports at the slow corner, release 1.0 then 1.1:
m_sym_tvalid 4.072 and 4.886 ns, status_busy 4.279 and 3.548 ns,
status_error 4.252 and 3.404 ns, s_chip_tready 1.270 and 1.128 ns from
rst_core_n, 1.133 and 1.125 ns from rst_chip_n.

The power recovery lengthened the path to s_resp_tready by 0.928 ns at
the slow corner (17%) and by 0.675 ns in the typical trace, and the path
to m_sym_tvalid by 0.814 ns. The cause lies in the layout, not the RTL:
four more buffers ahead of the multiplexer, a longer chain after it, and
a weaker driver on a long wire after the register. Release 1.0's reset
net was buffered by the placer's own timing-driven buffering (rebuffer
cells), which release 1.1 keeps virtual (global placement with
-keep_resize_below_overflow 0), so the repair after placement built the
chain instead. This is consistent with the cell names of both layouts.
It was not shown by rebuilding one layout with the placement setting
changed.

Release 1.0 met the testbench's first check by 0.151 ns with typical
delays, and its slow figure (5.438 ns) would have missed that edge too,
so neither release meets 2.759 ns at every corner. Both meet the bound
of section 5. No RTL change is needed for that bound. A layout that must
also meet the testbench's first edge can give the core reset a buffer
tree of its own. The least RTL change that would do it is to gate the
port with the reset port itself (s_resp_tready = register & rst_core_n,
and the same for m_sym_tvalid), which puts the path at about one input
buffer, one gate and the output buffer. It adds a gate after the
register on the port budget's path, and was neither synthesized nor
timed.

5 Bound
=======

The bound is 7.0 ns at the slow corner, the largest figure of section 3
(6.366 ns) with 0.634 ns of margin, and below one clk_core period
(7.518 ns). ``scripts/reset_assertion.mk`` holds it as
RESET_ASSERTION_NS. ``make reset-assertion`` fails when a bounded port's
slow figure exceeds it, and when a bounded port has no path or no
figure. The run of section 3 passed:

::

   PASS  s_chip_tready  from rst_core_n: slow max 1.128 ns, fast min 0.399 ns, bound 7.0 ns
   PASS  s_resp_tready  from rst_core_n: slow max 6.366 ns, fast min 2.244 ns, bound 7.0 ns
   PASS  m_sym_tvalid   from rst_core_n: slow max 4.886 ns, fast min 1.751 ns, bound 7.0 ns
   PASS  status_busy    from rst_core_n: slow max 3.548 ns, fast min 1.276 ns, bound 7.0 ns
   PASS  status_error   from rst_core_n: slow max 3.404 ns, fast min 1.220 ns, bound 7.0 ns
   PASS  s_chip_tready  from rst_chip_n: slow max 1.125 ns, fast min 0.394 ns, bound 7.0 ns

``make reset-assertion-bad`` checks the same report against a bound of
1.0 ns, and a copy without the row of s_resp_tready against 7.0 ns. Both
were refused (six FAIL lines, then the one below):

::

   FAIL  s_resp_tready  from rst_core_n: no path found
   the check refused the bound of 1.0 ns and the report without s_resp_tready

A run without the parasitics of a corner stopped before the timer
started (``no .../none_slow.spef``) and exited 1.

6 Not checked
=============

- The typical trace ran release 1.1's SDF written again in a build folder
  of its own and release 1.0's SDF from its power run. Neither corner of
  section 3 was simulated.
- The comparison of the layouts reads release 1.0's DEF, not its
  database, and the router's extraction of each DEF. For release 1.1 this
  gave the figures of the flow's own parasitics to the picosecond.
- The placement setting was not shown to be the cause by a rebuild.
- The bound covers the handshake and status outputs. The data outputs
  and scan_out are listed, not bounded, and no path was timed from
  test_mode, which sign-off holds at 0.
- The testbench's checks 10 ps after an assertion and at the first
  clk_core edge after power-up assume a reset that acts at once. They
  are left as they are, so the runs with delays still list the two
  failures at 3.759 ns.
