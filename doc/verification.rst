.. ---------------------------------------------------------------
.. verification.rst: reference model, test cases and unit checks
.. ---------------------------------------------------------------

==========================================
CGJD verification
==========================================

1 Model and cases
=================

1.1 Reference model
-------------------

The bit-accurate model in ``model/`` follows *Arithmetic* line by line in
integer arithmetic, with LANES as a parameter (4 to 6). It gives the
symbols that the testbench expects, and on request the exponents, shifts,
magnitude trackers and scalars of every pass, and the vector memories word
by word (``model/trace.py CASE --field N --vectors``).

``make model`` decodes the streams of every case as the ingress accepts
them (*Interface*, sections 3 to 5, and section 7 for the resets of a
directed case), runs the model on each field, and checks the case's
symbols, iteration counts and error count against it. The decoder pairs
the oldest complete chip field with the waiting configuration by field
number, discards the older of two with different numbers, and counts
each discard as an error. A configuration header taken while the waiting
configuration still lacks its response packet discards that
configuration, with one error. The check then compares the model's
solution x + alpha p, before output rounding, with a double-precision conjugate gradient run for the same number of
iterations on the same integer responses, chips and sigma^2. The error
power over the reference power must be at most -40 dB for every field.
``make cases`` regenerates the case folders from the generator's fixed
seed, and a second run gives identical files. The directed cases of
section 1.3 are in the case list of ``make model`` as well.

1.2 Fields
----------

Every generated field carries random QPSK symbols (components of +-1) on
the active codes. The combined response of a code is its Walsh code of
length 16, times a scrambling sequence of the cell, convolved with a
channel of 16 complex taps per antenna whose power falls by e^(-t/3), and
with a gain of up to +-3 dB for each code. Noise is 12 dB below the
received signal power at each antenna. Responses are scaled to a largest
component of 30,000 and chips to 1,900 before rounding. sigma^2 is the MMSE
value in the units of *Arithmetic* (section 8), and the output scale puts a
symbol component near 2^13.

1.3 Cases
---------

The cases are generated files, written by ``model/make_cases.py`` for
LANES = 4. A change of LANES changes the rounding of the tap blocks and
needs ``make cases LANES=n``. Each case folder holds the files of the
following table, and lines are counted from 0.

.. table:: Case files

   ===========  ===============================  ==================================================
   File         Line                             Content
   ===========  ===============================  ==================================================
   chips.hex    one chip beat, 15 hex digits     bits 47:0 s_chip_tdata, 48 s_chip_tlast, 56:49
                                                 s_chip_tuser (field number)
   resp.hex     one s_resp word, 9 hex digits    bits 31:0 s_resp_tdata, 32 s_resp_tlast
   expect.hex   one symbol, 10 hex digits        bits 31:0 m_sym_tdata, 35:32 m_sym_tuser,
                                                 36 m_sym_tlast
   fields.hex   one field of the upstream        bits 15:0 mask, 19:16 cap, 20 new responses,
                                                 21 comes out, 31:24 iterations of the model
   count.hex    four words                       chip beats, s_resp words, symbols, status_error
                                                 events
   events.txt   one event of a directed case     table below, empty in the other cases
   ===========  ===============================  ==================================================

Every field of the upstream takes the next field number, modulo 256, on
every chip beat and in its configuration header, whether the block solves
it or drops it. A rejected configuration without chips takes a number as
well, and an unknown packet takes none. Response and null headers carry 0
in bits 23:16. Numbers start at 0 in every case except pairing, which
starts at 252 so that they wrap through 255 to 0.

The directed cases shape the streams with the events of the following
table. A hold keeps the source at a line, so that the line and the ones
after it wait.

.. table:: Events of events.txt

   ===========================  ==========================================================
   Event                        Effect
   ===========================  ==========================================================
   hold S L G N C               line L of stream S (chips or resp) is offered only after
                                line N of stream G (chips or resp) has been taken, or
                                after N fields have come out (G = fields), and C clk_core
                                cycles later
   reset chip L                 rst_chip_n is asserted 1 ns after chips line L is taken
   reset core L X               rst_core_n is asserted 1 ns after resp line L is taken.
                                Chips line X is held until then, every earlier chips
                                line must have been taken, and the block must be idle
   ===========================  ==========================================================

The decoder treats a core reset as the end of one pair of streams and the
start of the next. The words after it up to the next TLAST are dropped,
and the configuration and chip fields not yet paired are discarded without
an error. A chip reset drops the partly received field, and the generator
places it at least eight beats into a field, so that no complete field is
near the crossing.

The cases are listed in the following table.

.. table:: Test cases

   =========  ======  =======  ==============================================================
   Case       Fields  Errors   Content
   =========  ======  =======  ==============================================================
   workload   6       0        16 codes, cap 8, new responses for each field
   quarter    6       0        codes 0, 5, 10 and 15, cap 8, new responses for each field
   masks      4       0        codes {0,2,4,6}, {0,4,8,12} and {5} at cap 8, fifteen codes
                               (all but 10) at cap 2
   corners    6       0        in order: cap 15 and then cap 1 on codes 3 and 12, back to back;
                               sigma^2 = 0 on codes 0 to 3; the largest sigma^2; all-zero
                               chips; a field whose residual becomes exactly zero
   errors     4       7        truncated response packet then the good one; reused responses;
                               null packet; cap 0; empty mask; unknown type; configuration of
                               length 3; early chip TLAST; late chip TLAST
   repeat     4       0        four identical fields (codes 0, 1, 8, 9, cap 4), each with its
                               configuration and responses
   early      2       0        delta exactly 0 and delta negative after one iteration
                               (section 3.7)
   responses  5       2        codes 0 to 7. Set B offered while field 0 solves, set C late
                               for a buffered field, reuse under mask 0x00F0, all-zero chips
                               after a nonzero field (section 3.8)
   pairing    3       6        field numbers 252 to 1, early chip TLAST, chip reset inside a
                               field, configuration with cap 0 (section 3.8)
   resync     3       0        core reset inside a response packet whose last three words
                               form a legal configuration (section 3.8)
   =========  ======  =======  ==============================================================

The corner fields have these properties:

- The cap-1 field follows a cap-15 field, so alpha_prev and beta that were
  not cleared at field start would change its symbols (alpha p).
- The largest sigma^2 (mantissa 0xFFFFFF, exponent 127) makes q equal
  sigma^2 p in the fixed-point format. The residual becomes exactly zero
  after one iteration, and every symbol is 0. It exercises the largest
  exponents, up to 250 in magnitude inside the step-size unit.
- The all-zero field ends after its initial pass with rho = 0, runs 0
  iterations and gives symbols of 0.
- The exact field has one code (code 7) with a single real tap of 16384 at
  tap 0 of antenna 0 and at tap 5 of antenna 1, noiseless chips of +-1024
  and sigma^2 = 0. A^H A is then 2^29 times the identity, the arithmetic is
  exact, and the residual pass of iteration 1 gives rho = 0.

In the errors case, the rejected configurations and the unknown packet
carry no chips. The chip field with the early TLAST ends at beat 200, and
the one with the late TLAST at beat 380. In ``fields.hex`` a dropped chip
field has a line of its own with every bit clear. The second and fourth
fields reuse the responses of the field before them under the same mask.
In the directed cases, a field that does not come out keeps its mask, cap
and new-responses bit, with bit 21 clear.

1.4 Accuracy
------------

The figures below come from ``make cases`` followed by ``make model`` at
LANES = 4. They give the error power of the model's solution over the power
of the double-precision solution, for each field that comes out.

.. table:: Model against double-precision CG (dB)

   =========  =======  =======  =======  =======  =======  =======
   Case       Field 0  Field 1  Field 2  Field 3  Field 4  Field 5
   =========  =======  =======  =======  =======  =======  =======
   workload   -42.2    -45.7    -46.9    -44.3    -43.9    -43.6
   quarter    -56.8    -55.1    -61.0    -58.5    -58.2    -57.8
   masks      -57.6    -55.9    -68.0    -52.6
   corners    -63.8    -70.9    -62.2    -66.1    exact    exact
   errors     -58.0    -59.2    -59.3    -58.7
   repeat     -59.7    -59.7    -59.7    -59.7
   early      exact    exact
   responses  -54.5    -56.2    -60.2    -56.8    exact
   pairing    -69.3    -63.3    -68.3
   resync     -65.1    -66.8    -68.7
   =========  =======  =======  =======  =======  =======  =======

Every field meets the -40 dB limit. The margin is smallest at 16 codes,
where the matrix is worst conditioned.

1.5 Own cases
-------------

The folder ``tests/own`` holds the project's own cases, next to the
locked cases of section 1.3 and in their formats. ``make own-cases``
writes them from fixed seeds with ``model/own_cases.py`` and, for
cell_edge, ``model/eco_cases.py``. Each generator decodes the streams
of every case that it writes, checks the symbols, iteration counts and
error count against the model, holds the fields to the ranges of
*Interface*, and exits with an error on any miss. The expected symbols
are those of LANES = 4, and ``make bench-lanes`` generates copies for
LANES = 5 and 6 in the build folder. The cases are listed in the
following table.

.. table:: Own cases

   ===============  ======  ======  ==============================================================
   Case             Fields  Errors  Content
   ===============  ======  ======  ==============================================================
   response_length  1 of 2  3       fields 11 (cap 1) and 12, mask 0x0003. The response packet of
                                    field 11 states a length of 186 (62 n + 62) and carries 124
                                    words. Configuration 12 is held until the chips of both fields
                                    have been taken
   response_tlast   1 of 2  3       as response_length, with a response packet of length 124 that
                                    ends with TLAST on payload word 50
   last_chip        1       0       code 6, cap 1, sigma^2 = 0, output scale 17. Tap 30 of antenna 1
                                    is 10,000, chip 16 s + 30 of antenna 1 is 100 + j((s mod 3) - 1)
                                    for s = 0 to 20 and chip 366 of antenna 1 is 1,000
   late_echo        1       0       random field of section 1.2 (cap 4) with tap 30 of antenna 1 at
                                    +-30,000 for every code and chip 366 of antenna 1 at full scale
   cell_edge        3       0       E_q choices whose two candidates differ in sign (section 1.6)
   ===============  ======  ======  ==============================================================

In both response cases, configuration 11 still lacks its responses when
the header of configuration 12 is taken, so it is discarded with one
status_error event. The chips of field 11 are then discarded at the next
comparison with a second event, and the dropped packet gives the third.
Field 12 must come out.

The forward pass writes the chip product of antenna 1, tap 30, symbol 21
(chip 366 of antenna 1) last. In last_chip that write is the largest
magnitude of u in the pass by a factor of ten. The generator draws
late_echo fields until one has symbols that change when the u tracker
misses that write, and it holds last_chip to the same test. The tracker
that misses the write is a copy of the model's forward pass inside the
generator.

1.6 E_q candidates of different signs
-------------------------------------

*Arithmetic*, section 4.3, takes E_q as the signed maximum of E_u and
E_out, and the sequencer compares the two as signed numbers. The locked
cases rarely reach candidates of different signs. In the twelve runs on
release 1.1's RTL, 2 of the 382 choices had them, both in a capped last
iteration whose q enters no residual pass, and every symbol was exact
whichever candidate was taken (*Failing case of the E_q choice*,
section 5). That RTL compares the two unsigned and passes every locked
run.

The own case cell_edge reaches both orders with inputs that *Interface*
allows. Fields 0 and 1 carry one code each, with chips about 30 dB
weaker than those of the masks case, and give E_u < 0 <= E_out in
iterations whose q is used. The directed field 2 gives E_out < 0 <= E_u.
Release 1.1's RTL misses 12 of the case's 396 symbols at LANES = 4
(*Failing case of the E_q choice*, section 4). The case runs as
own_cell_edge in ``make bench-own`` and ``make bench-lanes`` (section
3.5).

2 Unit checks
=============

2.1 Step-size unit
------------------

The step-size unit is checked alone against the model by
``make step_size_unit``, which writes the vectors and runs the unit
testbench under Verilator with a behavioural clock gate. The vectors are
every rho and delta request of the fields of all cases, 300 random request
sequences, and corners: a mantissa product of exactly 2^46 (exact
reciprocal), the largest and smallest sums, products on both sides of 2^47,
delta of zero, -1 and -2^40, and rho of zero. The testbench checks each
answer's latency (7 or 22 cycles), value and zero flag, and that alpha and
beta are cleared by a field start.

The run passed 3,008 requests. The earlier set of 2,949 requests, before
the cases of the field-number and review runs were added, also passed in
the project's four-state simulator with no unknown output. Run with
``+corrupt=5``, which inverts one expected mantissa bit, it reported the
mismatch and exited with status 1.

2.2 Configurations without responses
------------------------------------

``make unit-config-stale`` runs the ingress alone, with a stand-in for
the sequencer, through eight cases of *Interface*, sections 4.4 and 5: a
response packet too long or cut short before the next configuration, a
configuration header alone with TLAST, a configuration cut after its
first payload word, the configuration sent again with its responses, two
configurations in a row without responses, bad one-word packets before
the next header, and three complete configurations back to back, which
must be held and not discarded. Each case must drain both streams within
100,000 cycles and start the expected fields with the expected count of
status_error events. The testbench exits with status 0 either way, so
the target judges its last line. It passed on the RTL of commit f495692
and failed with 26 failures on release 1.2's ingress, and CI runs it.

The older unit testbench of ingress and egress (``make unit-stream``)
predates the field number on s_chip_tuser and does not build.

3 Testbench
===========

3.1 Structure
-------------

The testbench ``cgjd_tb`` holds the detector once, as ``dut``, and drives
its three streams from a case folder. It checks every output at the ports
and reaches nothing inside the design. The SRAM macros run on the PDK's
functional Verilog models and the clock gate on its model in
``tb/models``. The module ``axis_rules`` checks the source rules of one
stream and is placed once for each stream.

The testbench's parameter LANES (default 4) must equal the design's
LANES, and the cases must be generated for it. A run is selected by
plusargs, listed in the following table. The testbench reads its case
files and writes none.

.. table:: Plusargs

   ==============  ===============  ==================================================
   Plusarg         Default          Meaning
   ==============  ===============  ==================================================
   +test=NAME      workload         run of section 3.5
   +seed=N         1                seed of the stream gaps and the random resets
   +period_ns=P    7.518            clk_core period in ns
   +case=NAME      set by the run   case folder
   +case_folder=D  tests/cases      folder that holds the case folders
   +sweep_points   13               points of each reset sweep
   +sweep_step_ns  5.1              step of the reset sweeps in ns
   ==============  ===============  ==================================================

``make bench`` builds the testbench with Verilator and runs every run,
printing each run's result and wall time. ``make bench-one TEST=NAME``
runs one, and ``ARGS`` adds plusargs. ``make sim`` and ``make sim-one``
give the same runs in the four-state simulator (see ``tools/``), where the
checks for unknown values of section 3.4 take effect.

3.2 Clocks and resets
---------------------

The clocks and reset pulses are given in the following table. The two
clocks start at unrelated phases, so that clk_chip edges drift across the
clk_core period during a run.

.. table:: Clocks and reset pulses

   ==========  ======================================  ==========================
   Signal      Setting                                 Value at 7.518 ns
   ==========  ======================================  ==========================
   clk_core    period from +period_ns                  7.518 ns
   clk_chip    24.414 ns, first rising edge 17.510 ns  24.414 ns
   rst_core_n  4 clk_chip periods                      97.656 ns
   rst_chip_n  4 clk_core periods                      30.072 ns
   ==========  ======================================  ==========================

Both resets fall at 1 ns, so that every asynchronous reset sees an edge
before the first clock edge, and checks start 1 ns later. rst_chip_n is
released eight clk_chip periods later and rst_core_n 3.3 clk_core periods
after that. A reset during a run lasts exactly its minimum length, and when
both are asserted together each is released after its own length.

After any reset, including the first, the chip source drops the beat it
offered and sends one beat with s_chip_tlast high, and the response source
sends one null packet. After a core reset the response source drops its
packet at once. After a chip reset alone it sends the null packet at the
next packet boundary. Both sources offer these transfers from within the
reset, so that each is offered in the first cycle after the reset ends.
In the directed runs the chip source goes on with the case after its
aligning beat, and after a core reset the response source sends neither
a null packet nor drops anything, so it goes on with the rest of the
packet that the reset cut.

3.3 Sources and sink
--------------------

The chip source offers the case's beats and the response source its words,
each in order. Each can leave random gaps between transfers, and the sink
can drive m_sym_tready low at random or hold it low. The three generators
are xorshift generators of the testbench, seeded from +seed, so that a run
repeats in either simulator. Inputs change at the falling edge of their
clock and outputs are sampled at the rising edge, to avoid races with the
design's gated clocks.

3.4 Checks
----------

The checks of the following table run in every run. A failed check prints
a line starting with BENCH FAIL, with the run, the simulation time and the
expected and actual values. The last line of a run is BENCH PASS only when
no check failed.

.. table:: Checks of every run

   ===============================================================  ==========================================
   Check                                                            When
   ===============================================================  ==========================================
   symbol data, TUSER and TLAST equal to the case, in order         every accepted symbol
   m_sym_tvalid held, and m_sym_tdata, TUSER and TLAST unchanged,   every clk_core edge outside a core reset
   until the symbol is accepted
   status_busy high from its rise to the last symbol of the field   every clk_core edge
   status_busy low in the cycle after the last symbol is accepted   every field
   m_sym_tvalid high only while status_busy is high                 every clk_core edge
   status_busy rises only after the field's last chip beat, its     workload, quarter, masks, corners, stalls
   configuration and its response packet have been taken
   no response payload word taken while status_busy has been high   workload, quarter, masks, corners, stalls,
   for two cycles                                                   responses, pairing, resync
   no configuration completed while another waits for its field     workload, quarter, masks, corners, stalls
   no status_error pulse, or exactly the number of the case, and    every clk_core edge, and at the end
   one in the lost-field episode of the resets run (section 3.6)
   s_chip_tready low while either reset is asserted                 every clk_chip edge, and 10 ps after
                                                                    each assertion
   s_resp_tready, m_sym_tvalid, status_busy and status_error low    every clk_core edge, and 10 ps after
   while rst_core_n is asserted                                     each assertion
   s_chip_tready low at the first two clk_chip edges after a        every release
   release, s_resp_tready at the first two clk_core edges
   no unknown value on TREADY, TVALID or status outputs after       every clock edge
   reset, nor on m_sym_tdata, TUSER and TLAST while m_sym_tvalid
   m_sym_tdata, TUSER and TLAST equal to the last accepted symbol   every clk_core edge outside a core reset
   while m_sym_tvalid is low, and zero from a core reset until the
   first symbol after it
   first symbol of a field at the cycle that *Schedule*, section    every field
   4.2, gives for its iterations, counted from the rise of
   status_busy
   every expected field out, none partly out, and status_busy and   end of the run
   m_sym_tvalid low
   ===============================================================  ==========================================

The first-symbol check takes the iteration count from the case. A field
that runs to its cap must match the schedule's formula exactly. A field
that ends early must come out at or after the time for its iterations and
before the time for one iteration more, because a field that ends on
rho = 0 takes part of a residual pass more, which the schedule does not
give. The check therefore catches a field that runs more or fewer
iterations than the model.

The testbench also checks the source rules on its own two input streams.
Each run has a watchdog on simulation time, which fails the run with the
step it was in and the state of the ports.

3.5 Runs
--------

The runs are listed in the following table.

.. table:: Runs

   ===========  ==========  ========================================================================
   Run          Case        Content
   ===========  ==========  ========================================================================
   workload     workload    six fields offered at once and checked, then the 665,000-cycle
                            subframe window is waited out, then any further fields of the case
   quarter      quarter     the same with four active codes, ending after the sixth field
                            instead of waiting out the window, to keep the runs short
   idle         none        20,000 cycles after reset and alignment without traffic. Every
                            cycle, m_sym_tvalid, status_busy and status_error are low and both
                            TREADY are high, since nothing is held
   masks        masks       every field streamed and checked, busy cycles printed per field
   corners      corners     every field streamed and checked, fields back to back
   early        early       both fields streamed and checked (section 3.7)
   errors       errors      every field streamed, good fields checked, status_error pulses
                            counted against the case
   stalls       repeat      30% TVALID gaps on both inputs and m_sym_tready high 60% of cycles
                            (+seed=7). Fields 1 to 3 reuse the responses of field 0 (new
                            responses cleared, response packet left out), so that only the
                            egress holds the next field back. m_sym_tready is held low for
                            40,000 cycles from symbol 5 of field 1, more than a field's solution
                            time, and again from before the first symbol of field 2 until
                            m_sym_tvalid has risen. The configuration of field 3 is sent 2,000
                            cycles after its chips are complete
   resets       repeat      rst_core_n alone, rst_chip_n alone and both together in mid-traffic,
                            a chip reset that loses a field followed by fields with new
                            numbers, four resets of random kind at random times, then each
                            kind swept over a crossing transfer (section 3.6)
   responses    responses   both streams at once, shaped by the case's holds (section 3.8)
   pairing      pairing     both streams at once, shaped by the case's holds and chip reset
   resync       resync      both streams at once, with the case's core reset
   ===========  ==========  ========================================================================

``make bench-own`` runs the own cases of section 1.5 on the testbench of
``make bench``, once ``make own-cases-check`` has found the committed
folders equal to a fresh run of their generators. ``make bench-lanes``
builds the testbench twice more, for LANES = 5 and for LANES = 6. Each
build takes a copy of the top level in which the default of LANES is the
only changed line, sets the testbench's LANES to the same value
(``-GLANES``) and includes the gate checks of section 3.11. It then runs
the twelve runs above and the own runs on cases that the model generated
for that lane count. Both targets print one line a run and fail when a
run fails or leaves no result. The own runs are listed in the following
table.

.. table:: Own runs

   ===================  ===============  =========  ===================================================
   Run                  Case             Test       Checks
   ===================  ===============  =========  ===================================================
   own_response_length  response_length  responses  a dropped response packet whose configuration still
                                                    waits: field 12 comes out exact, with three
                                                    status_error pulses, before the 3 ms watchdog
   own_response_tlast   response_tlast   responses  the same for a packet cut by an early TLAST
   own_last_chip        last_chip        masks      E_q includes the last chip-product write of the
                                                    forward pass
   own_late_echo        late_echo        masks      the same in a random field of four iterations
   own_cell_edge        cell_edge        masks      the signed E_q choice (section 1.6)
   ===================  ===============  =========  ===================================================

The sign-off configuration lists the five own runs as extra benches,
which count for its coverage and mutants beside the twelve locked runs
but not in a release run, and which its bench check does not run. At
commit a05feaf every own run passed in
``make bench-own``, and every run of both builds passed in ``make
bench-lanes`` (*RTL repairs of release 1.3*, section 4).

3.6 Reset runs
--------------

The fields of the repeat case are identical, so every field that leaves
the detector must equal the first field of the case, whichever fields a
reset has discarded. The resets run starts and ends with one field
without a reset, and between them runs episodes of one reset each, in
the order of the runs table. An
episode offers one or two fields, asserts the reset after a chosen
transfer, lets the sources restart, and sends again what the reset lost:

- 1 ns after beats 0, 1, 200 and 366 of the second field are taken, while
  the first is being solved, and 1 ns after word 100 of the first field's
  response packet;
- after a core reset, one complete field, which must come out;
- after a chip reset alone, once the detector has been quiet for 2,000
  cycles, the chips of every field of the episode that has not come out,
  in order and with the field numbers of their configurations. A chip
  reset loses the end of the chip stream (the field that it cuts, the
  fields after it, and a field whose last beat crossed too late), so these
  are the fields whose configurations still wait. Sending the chips of a
  later field first would have the waiting configuration discarded as the
  older one. Every configuration must end with exactly one field out.

The lost-field episode follows the chip reset episodes and models an
upstream that gives new numbers. It sends the first field of the case
twice, as fields 64 and 65, with the number written into s_chip_tuser
and into the configuration header. The chips of field 64 are cut by a
chip reset 1 ns after beat 200. The configurations of fields 64 and 65 then
follow with their response packets, and then the chips of field 65. The
configuration of field 64 must be discarded as the older one
(*Interface*, section 5) with exactly one status_error pulse, which must
come after the last beat of field 65 is taken and before status_busy
rises for it. Field 65 must then come out equal to the case. It is the
only episode that allows a status_error pulse.

The sweep asserts the reset 0.1 ns to 61.3 ns after the clk_chip edge
that takes a field's TLAST beat, in 13 steps of 5.1 ns, shorter than a
clk_core period. The window spans the whole crossing of that beat. A chip
reset loses the field up to about 45 ns after the edge and keeps it from
then on, and the run fails if every point gives the same outcome, since
the window would then have missed the crossing. Core and double resets
discard every field, so their sweep points follow each other on chips
alone and one checked field ends each sweep. Each chip reset point ends
with its field checked. The plusargs +sweep_points and +sweep_step_ns
change the sweep.

A field made of two transfers would show as a framing error, which fails
the run because no other episode allows a status_error pulse, or as
symbols that differ from the case.

3.7 Early-end case
------------------

The case ``early`` holds two fields that end on delta <= 0 after one
iteration while rho is nonzero, which random fields never do, because the
exact delta is positive whenever rho is. Both are built from rounding
ties, so that A^H e is exactly zero and the model's solution and the
double-precision one are both zero. In the first field (codes 4 and 5,
responses of opposite sign) every tap-block sum of the initial pass is
exactly half an LSB of its shift, r rounds to 1 in both codes, their p
cancel in every lane, and delta is exactly 0. In the second field (codes
0 to 2) the same ties give r = 2 and 1, one lane sum is exactly half an
LSB of the forward shift, and the rounding of q gives delta = -8192.

Each field has cap 4 and output scale 63, so that any nonzero alpha would
show in saturated symbols, and the extra iterations of a missed early end
would show in the first-symbol check. The fields are written by
``model/make_cases.py`` and checked by ``make model`` with the other
cases.

The new checks were run against mutated netlists of the sign-off's
mutant check (RTL of commit 4a4d026). The run ``early`` failed when the
step-size unit took a negative delta for a nonzero one (saturated symbols
in the second field) and when the sequencer missed the early end (first
symbol 15,901 cycles after the rise of status_busy instead of at most
8,648). The held-symbol check failed in every run when m_sym_tdata lost
its reset, and in the core reset episodes also from a start of zeros.

3.8 Directed runs
-----------------

The runs responses, pairing and resync send both streams of their case at
once, with no gaps and m_sym_tready always high, and the events of the
case hold a stream or assert a reset. Every field that comes out is
checked symbol by symbol against the model, and the status_error pulses
must equal the case's count. Each event is logged with the lines taken
and the fields out when it took place. The review cases are given in the
following table.

.. table:: Directed review cases

   =====  =========  ===============================================================================
   Case   Run        Stimulus and expected result
   =====  =========  ===============================================================================
   1      responses  Field 1's configuration and set B follow field 0 (set A, cap 3) at once, so
                     the set B header reaches the block while field 0 solves. Field 0 must come out
                     on set A, and no payload word may be taken while status_busy is high
   2a     pairing    Field 252's configuration and responses are sent, then its chips end at beat
                     200. Field 252's configuration is discarded when field 253 is complete (two
                     errors), and field 253 reuses the set that the discarded configuration loaded
   2b     pairing    Field 255's configuration has cap 0 and is rejected, and its response packet
                     is not asked for (two errors). Its complete chips are discarded when the
                     configuration of field 0 is compared, across the wrap of the numbers (one error)
   2c     pairing    Field 254's chips are cut by rst_chip_n after beat 149, its configuration and
                     responses having been taken. The configuration is discarded when field 255 is
                     complete (one error)
   3      responses  Field 2's chips are buffered, its configuration is sent 200 cycles after field 1
                     has come out, and set C 5,000 cycles after that. Field 2 must come out on set C
   4      responses  Set C is loaded under mask 0x00FF, and field 3's configuration asks to reuse it
                     under mask 0x00F0. It is rejected, field 3's chips are discarded when field 4's
                     configuration is compared (two errors), and field 4 reuses set C
   5      resync     Field 1's chips are buffered and its response packet is cut by rst_core_n three
                     words before its end. Those words are a legal configuration for field 2, with
                     TLAST on the last. The source goes on with them after the release, and they
                     must be dropped. Fields 2 and 3 then come out with no error
   6      responses  Field 5 has all-zero chips and follows field 4 (cap 2, nonzero x). Every symbol
                     of field 5 must be 0, after 0 iterations
   =====  =========  ===============================================================================

The masks differ from field to field in the pairing case (0x0180, 0x2004,
0x0003 and 0x0440) and the caps differ where a mask repeats, so that a
field paired with another field's configuration gives other symbols.
The field numbered 0 in the pairing case has sigma^2 = 3 (mantissa 0xC00000, exponent
1), so the first payload word of its configuration has 0x01 in bits 31:24
and would be taken for a header by a parser that decoded every word. The
logs of the runs show the preconditions. In responses, 1,477 chip beats
(four fields and the FIFO) had been taken when field 2's configuration was
released, and field 2's busy time began after set C. In resync, the
chip source was at field 2 and the block idle at the core reset.

Each run was seen to fail on a copy of the RTL of commit f3c6a82 with one
mutation made by hand. The mutated copies are not kept. The mutations and first failures are given in the following
table.

.. table:: Directed runs against mutated RTL

   ===================================================  =========================================
   Mutation                                             Failing runs, first failure
   ===================================================  =========================================
   response payload never held while a field solves     all three, payload word taken while busy
   configuration ready on any valid set, not its own    responses, field 2 symbol 0
   reuse accepted under any mask                        responses, first symbol of field 4 at
                                                        8,703 cycles, not 14,427
   parser leaves reset at a header instead of dropping  resync, a status_error pulse
   field numbers compared without wrap                  pairing, status_error pulse 7 of 6
   x read in the output pass whatever the iterations    all three, at fields with iterations
   x term of the previous field kept at field start     all three, at fields with iterations
   ===================================================  =========================================

The last two mutations also change fields that run iterations, and no
mutation was found that changes the all-zero field alone. Case 6 is
checked, but its failure on a narrow fault was not seen.

3.9 Figures
-----------

The runs print the figures of the following table. Cycles are clk_core
edges. The busy time of a field runs from the rise of status_busy, or from
the previous field's last symbol if that is later, to the acceptance of
the field's last symbol.

.. table:: Figures

   =========================  ========  ===========================================================
   Figure                     Run       Measurement
   =========================  ========  ===========================================================
   subframe_cycles            workload  first chip beat of field 0 to the last symbol of field 5
   iteration_cycles           workload  busy-time difference of two fields with equal masks over
                                        their difference in iterations run, the largest over all
                                        such pairs
   turnaround_cycles          workload  iteration_cycles less the forward, adjoint and residual
                                        pass lengths for 16 codes
   workload_start_ns          workload  time of the first chip beat, the start of the power window
   workload_end_ns            workload  start plus 665,000 clk_core periods, the end of the window
   workload_symbols_end_ns    workload  time of the last symbol of field 5
   quarter_subframe_cycles,   quarter   as for the workload, except that quarter_end_ns is the
   quarter_start_ns,                    time of the last symbol of field 5. Quarter-load power is
   quarter_end_ns,                      this window's energy plus idle power for the rest of the
   quarter_symbols_end_ns               665,000-cycle subframe
   idle_start_ns,             idle      the idle window, 100 cycles after alignment
   idle_end_ns
   masks_fieldN_cycles        masks     busy time of field N
   =========================  ========  ===========================================================

The iteration figure is an average over the iterations of a field, and
assumes that the fields compared differ in nothing but their iterations.
The pass lengths are the formulas of *Schedule*, section 4.1, for 16
codes at the testbench's LANES. The turnaround figure is therefore exact
only while the RTL keeps those pass lengths, which the schedule document
states as measured.

3.10 Limits
-----------

The following are not checked:

- the edge at which a TREADY rises after a release, beyond the lower
  bound of *Interface*, section 7. In the reset runs s_chip_tready rises
  at the fourth clk_chip edge after a release of rst_core_n and at the
  sixth after a release of rst_chip_n, and a rise at the second edge
  would pass;
- the time to the first symbol of a field that ends on rho = 0, beyond
  its iteration count;
- scan_out, and operation with test_mode or scan_en high;
- the latency of a status_error pulse after its cause, and two errors
  falling in the same cycle, which the cases do not force;
- the time from a field's last input to the rise of status_busy, beyond
  its order;
- that TREADY never waits for TVALID, except in the idle run;
- which fields a reset discards, beyond every field out being exact and
  every configuration getting one field. The reset runs rely on the
  identical fields of the repeat case for this;
- the stall run with seeds other than 7, which are left to ``ARGS``;
- the field numbers in the reset episodes other than the lost-field
  episode. They send the fields of the repeat case again with the numbers
  of the case, whereas an upstream gives a field that it sends again a new
  number;
- in the directed runs, the order of a field's inputs before the rise of
  status_busy, beyond what the symbols show;
- in the own response cases, any other order of configuration 12 and the
  chips of fields 11 and 12 than the one of the case, and a rejected
  configuration in place of configuration 12;
- a LANES outside 4 to 6, which the RTL refuses at elaboration and the
  model does not accept.

3.11 Port traces and gate checks
--------------------------------

The RTL of release 1.1 changes clock-gate enables and holds unread
values, and its ports must equal release 1.0's in every cycle. ``make
port-trace`` builds the testbench with a module bound to the block's
ports (``tb/port_trace.sv``), which writes every port at each clk_core
and clk_chip edge, runs the twelve runs and compares each trace's
SHA-256 and line count with ``tb/port_trace.sha256``. ``make
port-trace-reference`` writes that file from release 1.0's RTL, taken
from the repository at commit e484b71. A run that differs is traced
again on that RTL and the first differing line of both is printed. A
copy of the RTL whose s_resp_tready falls for one cycle after each
packet, which the testbench accepts, is refused in every run (``make
port-trace-bad``). The traces see the ports only, once an edge, in two
states.

Checkers bound into the changed units (``tb/gate_checks_control.sv``,
``tb/gate_checks_datapath.sv``) hold each narrowed enable to its use,
since a held qualifier must equal its next value wherever a unit reads
it, and to its load, since a gate must be closed while its group has
nothing to load. They also hold each isolated operand at zero outside
its use. A functional run cannot see an enable that is too broad, and
sees one that is too narrow only where it reaches a port. The checkers
join the RTL runs through ``BENCH_CHECKS`` in both simulators and stay
out of the netlist runs. The sign-off command's bench refuses a bench
that binds into the design, so its mutants check runs without them.
``make gate-checks-bad`` and ``make gate-checks-datapath-bad`` run the
checkers on five faulty copies of the RTL, each with one changed line,
and each is refused with a checker's message. Three of them, the
sequencer's term gate held open, a tree node gate opened on every pass
cycle and a bypassed multiplier isolation, pass the testbench alone.

Some gates have no checker: the sequencer's state, counter, line,
reload, coefficient and field gates, the vector update's chip, output,
prepare, queue, control and bus gates, and the inner product's sigma
and tracker flag gates. The sequencer's track, timer, term, exponent and
bound gates are checked only while idle.

4 Mutant survivors
==================

The mutants check of the sign-off command repeats the twelve runs on
mutated copies of the RTL, from a start of zeros and again from a start
of ones. On the RTL of release 1.3, six mutants of its draw survive
them, four of the 30 drawn over all modules and two of the 20 drawn in
control logic (sign-off run of commit fe4001f in the working build). They
are listed in the following table.

.. table:: Mutant survivors

   ======  =======  ====================  ===================================================
   Number  Draw     Line                  Change
   ======  =======  ====================  ===================================================
   0       all      sequencer.sv:1916     vec_p read of the sigma^2 p term also in the
                                          initial pass
   9       all      clock_gate.sv:12      enable of the field-register clock gate held at 1
   14      all      sync_cell.sv:14       second stage of bit 3 of the write pointer
                                          synchronizer without reset
   27      all      sequencer.sv:691      bound_any without reset
   110     control  field_queue.sv:73     field registers loaded in every cycle in which a
                                          field waits, not only as field_valid rises
   113     control  sequencer.sv:1316     end-of-issue term of output_end held at 0
   ======  =======  ====================  ===================================================

The same six changes survived on the RTL of release 1.1, where mutant 27
was number 26. Mutants 0, 9, 14 and 110 are release 1.0's survivors 0,
8, 14 and 106, whose reasons below were traced on release 1.0's RTL
(*Mutant survivors and the lost-field reset episode*). The reasons of
mutants 27 and 113 were traced on release 1.1's RTL. There, each was
made by hand in a copy of the RTL, and all twelve runs passed on it from
zeros and from ones, with the gate checks bound in. Counters in a further
copy showed each change take effect and then be lost in the way
described. These hand-made copies were not repeated on the RTL of
release 1.3, whose repairs leave the logic of the six lines as it was,
except that the E_q pipeline of mutant 27 is one stage longer. No
stimulus that *Interface* allows makes any of the six change an output,
so they are listed and not killed.

- Mutant 0 reads vec_p in the last tap block of the initial pass, where
  no other unit reads it. The word that the read register then holds is
  taken by nothing, because the inner-product unit squares the written r
  word for rho in that pass, and the vector update unit takes a p word
  only at a fixed cycle after one of its own reads. The address of the
  p = r write is not changed.
- Mutant 9 holds open the gate of the field registers. These load the
  field's parameters only with field_start, and the registers derived
  from the mask take the same values again in every gated cycle, so the
  gate saves power and changes no value. The proof of the sign-off
  command has not replaced it.
- Mutant 14 leaves a second synchronizer stage without reset. Its first
  stage is cleared by the same reset, so the second stage takes 0 at the
  first clk_core edge of the reset. Its only load, write_gray_held, is
  held in reset over that edge, because either reset keeps the core side
  of the FIFO in reset for several clk_core edges (*Interface*, section
  7). The value that the stage held before the reset therefore reaches no
  other flop.
- Mutant 110 loads the field registers again in every cycle in which a
  field waits for the previous field's last symbol. The sequencer takes
  them only at field_start, and their inputs do not change while a field
  waits. The next configuration is held at its header, a response packet
  is not taken while the waiting configuration has its set, the buffer
  being read is full and is never the one written, and the read buffer
  changes only at field_start or at a discard, which needs unequal
  numbers.
- Mutant 27 leaves bound_any without reset. bound_any is read only
  through q_exponent, and the term registers take q_exponent only in
  cycles with exponent_stage[3] set. exponent_stage is reset and shifts
  in exponent_start, so each such cycle comes right after the
  exponent_stage[2] edge that writes bound_any. On release 1.1's RTL,
  with one stage less, bound_any differed from a reset copy in 106,325
  cycles from zeros and 191,068 from ones over the twelve runs, and in
  none of the 382 reads.
- Mutant 113 holds at 0 the term of output_end that ends the output
  pass after its last issue. output_end only opens the clock gate of the
  state register, so the sequencer stays in OUTPUT_PASS until the gate
  opens for another reason. busy_held stays set until the TLAST transfer
  of the last symbol, and at that edge the gate opens and the state
  moves to DRAIN, then to IDLE at the same edge as without the mutant.
  Nothing reads the difference between OUTPUT_PASS and DRAIN in the
  715 cycles between. The gate checks do not see it either.

5 Floorplan and scan check
==========================

``make check-floorplan`` holds the placed layout and the layout scripts
to the floorplan and scan targets of *Specification*, sections 5 and 7.
Besides the macro rows, keep-outs, utilization, pin sides, supply taps
and routing layers, it holds the scan settings of the layout scripts to
8 chains balanced within 10%, and the scan ports to the west edge. On a
stitched layout it also traces every chain from its scan_in port to its
scan_out port, through buffers, inverters, scan flops and lockup
latches. It checks the number of chains, the ratio of the longest chain
to the shortest (at most 1.10), that every scan flop lies on exactly one
chain, and that no chain ends on a synchronizer's first stage. The
placed layout in CI is not yet stitched, so only the settings and ports
are checked there. ``make check-floorplan-final`` runs it on the routed
layout, where the clock trees and repair have added cells, and holds the
block's utilization to 50 to 65% in place of the starting band.

``make check-floorplan-bad`` runs the check on a planted floorplan, which
must be refused on each of its faults: five floorplan faults, six scan
faults (three chains, a cut chain, unbalanced chains, a chain ending on a
first stage, a flop on no chain and a scan port off the west edge), a
copy of the layout scripts with 7 chains and a balance limit of 0.5,
and the utilization of a routed layout.

The check does not verify that a chain changes clock only through a
lockup latch, nor the polarity of a chain through inverters.
