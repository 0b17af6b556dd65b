..
   ---------------------------------------------------------------
   rtl_repairs.rst: three RTL defects of release 1.2 mended
   ---------------------------------------------------------------

==========================
RTL repairs of release 1.3
==========================

1 Tree window at LANES 5 and 6
==============================

pass_active is the clock enable of the adder-tree nodes and of the
rounding register of the inner-product unit. It opens on an accumulation
window (accum_valid) and on the word track's lookahead (word_near). Both
were sized for three cycles ahead of a rounded sum, which fits the two
register levels and the rounding of the tree at LANES = 4. At LANES = 5
and 6 the tree has three levels (LEVELS = 3), so the first level missed
its clock and held stale sums. The window came in with the control-power
change of release 1.1 (commit 0814f2c). LANES = 4 was not affected.

Both windows are now derived from LEVELS (commit 6d4079d). The
accumulation window is accum_valid[5:4-LEVELS], and the lookahead covers
the last LEVELS cycles of a step (track_cycle + LEVELS >= track_length)
and the last LEVELS cycles of the countdown (countdown <= LEVELS - 1). At
LANES = 4 this is the old logic ([5:2], + 2 and <= 1), and synthesis at
LANES = 4 gives the same 75,155 cells as before. The other clock-gate
enables of the control-power change, in the sequencer, the response
parser, the chip packer and the chip FIFO, were read for a dependence on
LANES or on the tree depth, and none has one.

On the RTL of commit 343e58c every run but idle failed at LANES = 5 and
6 in its first field, on the bound gate check. The two own response runs
ended on the watchdog instead, as at LANES = 4 (section 2). The run of
``make bench-lanes-6`` made again for this record (section 4) printed,
for example,

::

   LANES 6  masks        FAIL    0.04 s  [9807000] %Error: gate_checks_control.sv:300: Assertion failed in cgjd_tb.dut.u_sequencer.u_gate_checks.unnamedblk5: gate check: sequencer pass_active low 4 cycles before a taken sum
   LANES 6  idle         pass    0.64 s

A build for LANES = 6 without the gate checks, outside the make targets,
ended the masks run with 528 failed checks over its 528 symbols. In
own_last_chip it gave 22 symbols of 0, the first of them 1,495 cycles
after the rise of status_busy, where 4,930 were expected.

The top level now refuses a LANES outside 4 to 6 at elaboration (commit
a05feaf). Three lanes miss the subframe (*Specification*, section 3.1),
and the 4-bit block counters are sized for 4 to 6 lanes. A build at
LANES = 3 was seen to stop at elaboration with the message
``LANES is 3, and the block is built for 4 to 6 lanes``.

2 Dropped response packet
=========================

A configuration that asks for new responses is complete only with its
response packet, and the field queue compares the oldest field only with
a complete configuration. The response parser holds the next
configuration after its header (hold_config_next) while any
configuration waits. When the response packet was dropped (a length of
186 in place of 124, or TLAST on payload word 50), the waiting
configuration was never compared and never discarded, and it held back
the only stream that could complete it. s_resp_tready stayed low, both
chip buffers filled, and only rst_core_n cleared the state.

The parser now marks the waiting configuration stale (config_stale) when
it decodes a configuration header, good or bad, while that configuration
asks for new responses and has not got them (commit c0fd102). The header
is decoded one cycle after the port, so a response packet that ended just
before it counts as got. A stale configuration takes no response packet.
The field queue discards it without a comparison once no error event is
pending, with one status_error event:

::

   config_discard = discard_room & (config_stale | (mismatch & ~number_ahead[7]))

The held header then goes on, and the field of the discarded
configuration is discarded at its next comparison with a second event.
A lone configuration header with TLAST also discards a configuration
that lacks its responses, with two events (the discard and the bad
packet). A new assertion of the parser holds a stale configuration to be
valid, to ask for new responses and to lack them. The rule is that of
*Interface*, sections 4.4 and 5. The model's stream decoder follows it,
where it stopped with a stall error before, and the ten locked cases
regenerate byte for byte.

Other ways for the stream to stop were reasoned through and need no
further change:

- A configuration cut short, too long or of the wrong length is held
  only while a configuration waits. One that lacks its responses is now
  discarded, and one that has them leaves as soon as any field arrives.
- A response packet with no configuration waiting is rejected, and its
  hold waits only for idle.
- With both chip buffers full of fields that never match, a ready
  configuration and a field of different numbers always lose one.
- A waiting discard can be starved by the error queue only while bad
  packets keep coming.

On the RTL of commit 343e58c both own response runs ended on the
testbench's watchdog with no field out and s_resp_tready low. The run
made again for this record printed

::

   own_response_length FAIL    6.08 s  BENCH FAIL: responses: t=3000000.000 ns: watchdog after 3000000 ns in step 'responses': 0 fields and 0 symbols out, 735 chip beats and 130 s_resp words taken, status_busy 0, s_chip_tready 1, s_resp_tready 0, m_sym_tvalid 0

and own_response_tlast the same with 57 s_resp words taken.

The unit testbench tb/unit/config_stale_tb.sv drives the ingress through
eight cases of configurations left without responses, from its ports. It
gave 26 failures on the RTL of commit 343e58c and passes on the mended
RTL. It refused two changed copies of the mended RTL, one in which a
stale configuration still takes its packet and one in which the stale
discard gives no status_error event.

3 Last chip-product write and E_q
=================================

The sequencer raises exponent_start when the timer that forward_done
loads with 7 + LANES + LEVELS reaches 1. The inner-product unit records
a chip-product word in the cycle after its write (word_recorded) and
takes it into u_max at the next edge, and the sequencer's held bound
follows u_max one cycle later. The forward pass's last word reached
u_max as exponent_start rose, so the u_bound taken with exponent_start
was one cycle stale and left that word out. A field whose largest
magnitude of u is that write (chip 366 of antenna 1) got too small an
E_q, and wrong or saturated symbols.

u_bound is now taken one cycle after exponent_start, when the held bound
has the last word, and the exponent pipeline has one more stage
(exponent_stage is 4 bits wide, commit 6671b11). round_amount,
sigma_amount and E_q are loaded at exponent_stage[3], one cycle later
than before. The first rounding of the adjoint pass comes at
forward_done + LANES + LEVELS + 13 at every LANES and mask, and E_q
stood one cycle before it. The mend uses that cycle, so the schedule is
unchanged. Traces at LANES = 4 and 6 show round_amount loaded in exactly
the cycle of the first rounding. The cost is one register.

A development checker bound into the sequencer compared every bound that
the sequencer takes (initial, r, p, x, q and u) with its tracker at that
moment, and flagged any chip-product word recorded after the u bound was
taken. Before the mend it flagged the u bound of the last_chip field.
After it, it flagged nothing in workload, quarter, masks, corners,
early, errors, responses, pairing and resync at LANES = 4, 5 and 6.

On the RTL of commit 343e58c own_last_chip failed every one of its 22
symbols. The run made again for this record printed

::

   BENCH FAIL: masks: t=47344.605 ns: output field 0 (case field 0) symbol 0: expected data fff3051f code 6 last 0, got data ffd211aa code 6 last 0
   BENCH FAIL: masks: 22 failed checks

that is 4522 - 46j against the model's 1311 - 13j. own_late_echo failed
41 of its 44 symbols, the first being symbol 0 (eafe1618 against
eafb161a). The twelve symbols that each run printed are those of the
model with a u tracker that misses the last write. The same last_chip field on
antenna 0, where tap 30 is written in mid-pass, passed before the mend.

late_echo is a random field of the channel model with an echo of
+-30,000 on tap 30 of antenna 1. Of 200 channel-model fields with a
strong chip 366, none changed a symbol with the last write missed, so
the generator adds the echo and draws until a field changes. It took 383
draws, and the changed symbols come from iteration 2 at LANES = 4.

4 Before and after
==================

The runs of the following table were made on the RTL of commit 343e58c
(before) and on commit a05feaf (after), with ``make bench``, ``make
bench-own`` and ``make bench-lanes``. Every run of the table but those
at LANES = 5 before was made again for this record, on exports of commit
a05feaf, one of them with the RTL of commit 343e58c in place of its own,
and gave the same results. The unit testbench has no make target and was
built and run by hand.

.. table:: Runs before and after the repairs

   ===================  ==================================  ==============================  ==============
   Run                  Before, LANES = 4                   Before, LANES = 5 and 6         After, 4 to 6
   ===================  ==================================  ==============================  ==============
   twelve locked runs   12 pass                             every run but idle fails on     12 pass
                                                            the gate check
   own_response_length  watchdog, 0 fields out              watchdog                        pass
   own_response_tlast   watchdog, 0 fields out              watchdog                        pass
   own_last_chip        22 of 22 symbols wrong              gate check                      pass
   own_late_echo        41 of 44 symbols wrong              gate check                      pass
   own_cell_edge        pass                                gate check                      pass
   config_stale_tb      26 failures                         (no LANES)                      pass
   ===================  ==================================  ==============================  ==============

At LANES = 4, ``make bench`` passed the twelve runs with the same figure
lines before and after, and ``make port-trace`` found all twelve traces
of commit a05feaf equal to those of release 1.0's RTL. The figures of the bench after the repairs are
given in the following table, in clk_core cycles. LANES = 5 and 6 gave
no figures before.

.. table:: Bench figures after the repairs

   ========================  =========  =========  =========
   Figure                    LANES = 4  LANES = 5  LANES = 6
   ========================  =========  =========  =========
   iteration_cycles          11,684     9,573      8,165
   subframe_cycles           603,633    495,981    424,185
   quarter_subframe_cycles   188,109    185,685    181,899
   turnaround_cycles         35         36         36
   ========================  =========  =========  =========

Every lane count keeps the iteration within 12,000 cycles, the
turnaround within 36 cycles and six fields within 665,000 cycles
(*Specification*, section 8).

Synthesis of the RTL with the tree window and the E_q mend (commit
6671b11) gave 75,388 cells and 11,322 registers, against 75,155 and
11,321 before. The sequencer itself lost 45 cells, and the rest is the
synthesis spreading differently over the vector update (+288), the
step-size unit (+70), the lanes and the inner product. With the stale
configuration (commit c0fd102) the ingress synthesized to 2,930 cells
against 2,920, with one register more. The merged RTL of commit a05feaf
has no synthesis figure in this record.

5 Not checked
=============

- The own response cases cover one order of the streams only, in which
  configuration 12 is held until the chips of both fields are in. Other
  orders, and a rejected configuration header as the trigger, are not
  run at the top level. The unit testbench runs the lone header with
  TLAST.
- The unit testbench config_stale_tb had no make target and was built
  and run by hand. It exits with status 0 even when it reports failures
  (``BENCH FAIL: 26 failures`` on the RTL of commit 343e58c), so
  ``make unit-config-stale``, added afterwards and run in CI, judges its
  last line (*Verification*, section 2.2).
- The unit testbench of the chip stream (``make unit-stream``) does not
  build, because it lacks s_chip_tuser. This was so before these
  repairs.
- The other ways for the stream to stop (section 2) were reasoned
  through, not run.
- LANES = 3, which the requirement accepts, is refused at elaboration,
  as are 7 and above.
- round_amount is loaded in exactly the cycle of the first adjoint
  rounding, with no cycle to spare. This was traced at LANES = 4 and 6,
  not at 5.
- The development checker of section 3 is not committed, and it ran on
  nine of the twelve runs (not idle, stalls or resets).
- Realistic fields rarely meet the E_q defect. late_echo needs an echo
  forced onto tap 30 of antenna 1.
- The netlist runs, the layout and sign-off of the mended RTL are not
  part of this record.
