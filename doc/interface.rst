.. ---------------------------------------------------------------
.. interface.rst: what the detector shows at its ports
.. ---------------------------------------------------------------

=====================================
CGJD interface
=====================================

1 Overview
==========

The detector takes the received chips of one TD-SCDMA data field on a
chip-rate stream, the combined responses and a configuration on a second
stream, and returns the soft symbols of the field's active codes on a third.
Every stream is AXI4-Stream. A transfer happens on a rising clock edge at
which TVALID and TREADY are both high, and a source holds TDATA, TUSER and
TLAST stable while TVALID is high and TREADY low. The block never waits for
TVALID before raising TREADY, and never waits for TREADY before raising
m_sym_tvalid. When idle and out of reset, s_chip_tready and s_resp_tready
are high.

All rules below are given at the ports. A number that the testbench needs
is given once, here, and the arithmetic of the symbols is given in
*Arithmetic*.

2 Ports
=======

The ports are listed in the following table. Input and output delays are
the customer's budgets, counted from the mean clock arrival at the
registers.

================  =====  =====  ============  =====  =========================================
Port              Dir    Width  Clock         Edge   Function
================  =====  =====  ============  =====  =========================================
clk_core          in     1      \             west   core clock, 133 MHz (7.518 ns)
clk_chip          in     1      \             west   chip-rate clock, 40.96 MHz (24.414 ns)
rst_core_n        in     1      async         west   core reset, active low
rst_chip_n        in     1      async         west   chip-rate reset, active low
s_chip_tdata      in     48     clk_chip      north  one chip of each antenna
s_chip_tvalid     in     1      clk_chip      north
s_chip_tready     out    1      clk_chip      north
s_chip_tlast      in     1      clk_chip      north  last beat of a field
s_chip_tuser      in     8      clk_chip      north  field number (section 5)
s_resp_tdata      in     32     clk_core      north  packet words
s_resp_tvalid     in     1      clk_core      north
s_resp_tready     out    1      clk_core      north
s_resp_tlast      in     1      clk_core      north  last word of a packet
m_sym_tdata       out    32     clk_core      south  soft symbol
m_sym_tuser       out    4      clk_core      south  code index of the symbol
m_sym_tvalid      out    1      clk_core      south
m_sym_tready      in     1      clk_core      south
m_sym_tlast       out    1      clk_core      south  last symbol of a field
status_busy       out    1      clk_core      south  a field is being solved or output
status_error      out    1      clk_core      south  one-cycle pulse for each stream error
test_mode         in     1      static        west   0 in operation
scan_en           in     1      static        west   0 in operation
scan_in           in     8      shift         west   scan chain inputs
scan_out          out    8      shift         west   scan chain outputs
================  =====  =====  ============  =====  =========================================

The external delays are 9.8 ns on the chip stream, 3.0 ns on s_resp and
3.4 ns on m_sym and the status outputs. In operation test_mode and scan_en
are 0. Until the scan chains are stitched, scan_out is driven low.

3 Received chips
================

3.1 Beat format
---------------

A beat carries chip c of both antennas. The layout of s_chip_tdata is given
in the following table. Every field is two's complement.

===========  =========================
Bits         Content
===========  =========================
11:0         antenna 0, I
23:12        antenna 0, Q
35:24        antenna 1, I
47:36        antenna 1, Q
===========  =========================

A field is exactly 367 beats (chips 0 to 366), and s_chip_tlast is high on
the 367th beat and on no other. s_chip_tuser carries the field's number
(section 5) on every beat, and the block takes it from the beat with
s_chip_tlast high.

3.2 Framing errors
------------------

A field whose s_chip_tlast comes before its 367th beat is dropped at that
beat. A field whose 367th beat has s_chip_tlast low is dropped, together
with every following beat up to and including the next beat with
s_chip_tlast high. Each case gives one status_error event. A dropped field
takes no chip buffer and is never solved.

3.3 Back-pressure
-----------------

The chips of a field are written into one of two chip buffers. A buffer is
busy from the first beat of its field until the initial pass of that field
has read it, which is early in the field's solution. While both buffers are
busy, the crossing FIFO (8 beats) fills and s_chip_tready falls. Chips of a
third field are therefore held upstream, never dropped. Fields take the two
buffers in turn, so after a discard the next field can be held until the
buffer in turn is free. s_chip_tready is also low while either reset is
asserted and until both domains have left reset (section 7).
s_chip_tready can also fall for a few cycles while status_error events
wait to be signalled.

4 Responses and configuration
=============================

4.1 Packets
-----------

s_resp carries packets of 32-bit words. Every packet starts with a header
word and ends with TLAST on its last word. The header is given in the
following table.

===========  ===============================================
Bits         Content
===========  ===============================================
31:24        type: 0x00 null, 0x01 configuration, 0x02 responses
23:16        field number (configuration), ignored in other types
15:12        ignored
11:0         payload length in words, header not counted
===========  ===============================================

A null packet has length 0 and is the header alone, with TLAST. It is
accepted and ignored, and serves to align the stream after a reset.

4.2 Configuration packet
------------------------

A configuration packet has a payload of two words, given in the following
table. It applies to the field of the chip stream that carries the same
field number (section 5).

======  ======  =================================================
Word    Bits    Content
======  ======  =================================================
0       31:24   sigma^2 exponent e, two's complement
0       23:0    sigma^2 mantissa m (value m 2^(e-23), see *Arithmetic*)
1       15:0    active-code mask, bit k for code k
1       19:16   iteration cap, 1 to 15
1       20      new responses: 1 when a response packet follows
1       29:24   output scale (see *Arithmetic*)
1       others  ignored
======  ======  =================================================

m has bit 23 set, or m and e are both 0. Other values are not allowed.

4.3 Response packet
-------------------

A response packet carries the combined responses of the active codes of
the configuration that asked for it (new responses set). Its length is 62 n
words for n active codes. For each active code in ascending code order
(rank r from 0 to n - 1), it gives the 31 taps of antenna 0 and then the 31
taps of antenna 1. Payload word 62 r + 31 a + t holds tap t of antenna a,
with I in bits 15:0 and Q in bits 31:16, both two's complement.

A response header is accepted when the waiting configuration asks for
new responses, has not got them, and the length is 62 n. Each accepted
response header clears the responses-valid flag, and the flag is set only
when the packet ends with TLAST on its last word. A rejected header leaves
the flag and the banks unchanged. The
banks are written as words arrive, so a bad packet leaves no usable set. A
later good packet for the same configuration is still taken while that
configuration waits.

4.4 Acceptance and waiting
--------------------------

One configuration can wait for its field. The block holds s_resp_tready
low after a configuration header without TLAST while another
configuration waits, until that one's field starts or the configuration
is discarded (section 5).

A configuration header that arrives while the waiting configuration asks
for new responses and has not got them discards the waiting configuration
(section 5), whatever the length, TLAST and payload of the new packet. The
new packet is then taken as if no configuration waited.

A response packet is accepted only while the waiting configuration asks for
new responses and has not got them. s_resp_tready is held low after every
response header without TLAST while a field is being solved or output,
because the banks are in use, and the words are taken once the block is
idle. This holds for a header that is then rejected as well. The hold is
decided at the header, so a packet whose header was taken while the block
was idle is taken to its end. A field that asks for new responses can
start only after its response packet has ended well.

A configuration with new responses clear reuses the response set in the
banks. It is rejected when no valid set is held at its last word, or when
its mask differs from the mask under which the set was loaded.

4.5 Errors
----------

Each of the following drops the packet up to and including the word with
TLAST, and gives one status_error event:

- an unknown type;
- a configuration whose length is not 2, whose cap is 0 or whose mask is 0;
- a configuration with new responses clear that section 4.4 rejects;
- a response packet that no waiting configuration asks for, or whose
  length is not 62 n;
- a null packet whose length is not 0;
- TLAST before the last word of the stated length, or not on it.

In the last case the packet ends at the word with TLAST. A packet gives
one status_error event, whatever number of faults it has. A dropped
configuration leaves the waiting one unchanged, unless section 4.4
discards it. A dropped response packet
whose header was accepted leaves the responses-valid flag clear.

5 Field sequencing
==================

Fields are taken in the order of the chip stream, and configurations in
the order of s_resp. A field and its configuration carry the same field
number, which the upstream increases by one, modulo 256, from each field
to the next. Numbers are never reused for a field that is sent again.

The oldest complete field is compared with the waiting configuration once
the configuration is complete, that is once its response packet has ended
well or it reuses the held set. With equal numbers the two are paired.
With different numbers the older of the two is discarded and gives one
status_error event. The configuration is the older when the field's
number minus the configuration's, modulo 256, is 1 to 127, and the field
is the older otherwise. A discarded field frees its chip buffer. A
discarded configuration leaves the response set and its valid flag as
they are, so that a later configuration can reuse the set under the same
mask.

A configuration that a later configuration header discards (section 4.4)
is not compared, and gives one status_error event. Its field, now
unmatched, is discarded at its next comparison.

In this way, a field or a configuration that is dropped (sections 3.2,
4.5 and 7) leaves its partner unmatched, and the partner is discarded at
its next comparison, so a field is never solved with another field's
configuration. The order holds while fewer than 128 fields in a row are
dropped.

A field starts when all of the following hold:

- its chips are complete in a buffer, and no older field is held;
- the waiting configuration has the same field number;
- its responses are valid (new responses), or the held set is reused;
- the previous field's last symbol has been accepted on m_sym.

The outcome where requests meet on one resource is given in the following
table.

====================================================  ===================================================
Case                                                  Outcome
====================================================  ===================================================
Response packet while a field is solved or output     held at its header until the block is idle
Configuration while another waits                     held at its header until the waiting one leaves
Chips of a third field while two buffers are busy     held upstream by s_chip_tready
Chip error and response error in the same cycle       two status_error pulses, on consecutive cycles
Field complete before its configuration               waits; the field numbers pair them
Oldest field and waiting configuration differ         the older is discarded, one status_error event
====================================================  ===================================================

6 Soft symbols
==============

A field's symbols leave code-major: for each active code in ascending
order, symbols 0 to 21. m_sym_tdata holds I in bits 15:0 and Q in bits
31:16, two's complement, m_sym_tuser the code index, and m_sym_tlast is
high on the field's last symbol (the 22 n-th). m_sym_tready may be held low
for any time. The next field waits for the last symbol to be accepted, so
a stall never mixes two fields. While m_sym_tvalid is low, m_sym_tdata,
m_sym_tuser and m_sym_tlast hold the last symbol sent, and they are zero
after a core reset.

status_busy rises in the cycle after a field starts and falls in the cycle
after its last symbol is accepted, so it is low for at least one cycle
between two fields. status_error is high for one clk_core cycle for each
event of sections 3.2, 4.5 and 5. Both are low while the core is in reset.
The time from a field's start to its first response-bank access, and the
delay of a status_error pulse after its cause, are free within a few
cycles, and no check depends on them.

7 Resets
========

Each clock domain has its own active-low reset. A reset is asserted
asynchronously and released through a two-stage synchronizer in its own
domain. The effect of each reset alone is given in the following table.

==============  ==============================================================  ================
Reset           Effect                                                          Minimum length
==============  ==============================================================  ================
rst_core_n      discards the field in progress, the chips held in both          4 clk_chip
                buffers, the waiting configuration and the responses-valid      periods (97.7 ns)
                flag, and both sides of the crossing FIFO
rst_chip_n      discards the partly received field and both sides of            4 clk_core
                the crossing FIFO. A field in progress and full buffers are     periods (30.1 ns)
                kept
==============  ==============================================================  ================

The minimum length lets the far side's synchronizer (two stages) see the
reset on a clock edge and clear the far side of the FIFO. Both clocks must
run during a reset.

While a reset is asserted, and until both domains have left reset,
s_chip_tready is low. s_resp_tready and m_sym_tvalid are low while the
core is in reset, and s_resp_tready rises no earlier than the second
clk_core edge after rst_core_n is released. s_chip_tready rises no earlier than the fourth
clk_chip edge after the later of the two releases, because the chip side
of the FIFO leaves either reset through a two-stage synchronizer of its
own. A transfer in the first cycle in which TREADY is
high is taken normally.

Assertion takes effect through the reset buffering and the output
registers, not at once. s_chip_tready (either reset) and s_resp_tready,
m_sym_tvalid, status_busy and status_error (rst_core_n) are 0 within
7.0 ns of the falling edge at the reset port, at the slow corner
(*Reset assertion, release 1.1*, section 5). No transfer is accepted from
7.0 ns after assertion on. A transfer at an earlier clock edge may be
taken or discarded, and after power-up these outputs may be unknown
until then.

After either reset the chip stream is dropped up to and including the next
beat with s_chip_tlast high. After a core reset s_resp is dropped up to and
including the next word with TLAST, whatever the source was doing when the
reset came, because the rest of a packet cannot be told from a new header.
Neither drop is an error. A configuration whose field was lost in a chip
reset is discarded at its next comparison (section 5). An upstream
that restarts with its reset sends one beat with s_chip_tlast high, and one
null packet, to align the streams, and so does an upstream after the
power-up reset. If only the upstream restarts, its
aligning beat is an early TLAST and gives one status_error event, and its
null packet gives none.

Beats transferred before a reset and not yet stored in a chip buffer are
discarded with the FIFO, and the drop that follows a reset counts only
beats transferred after it. A field whose last beat is transferred less
than 160 ns before rst_chip_n is asserted may be solved or discarded (about
2 clk_chip and 14 clk_core periods of crossing and packing). An earlier
field is solved. A core reset also discards status_error events not yet
signalled.

In test_mode, every reset synchronizer, of its own domain or of the far
side, passes its reset port straight through, so that shifting never resets
the scan chains.
