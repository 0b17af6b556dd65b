..
   ---------------------------------------------------------------
   mutant_survivors.rst: mutant survivors and the lost-field episode
   ---------------------------------------------------------------

=================================================
Mutant survivors and the lost-field reset episode
=================================================

1 Run
=====

The whole sign-off run (*Whole sign-off run*, section 4) left seven
mutants of the mutants check alive. Each of them but mutant 8 was made by
hand in a copy of the frozen RTL, and the twelve runs were repeated on
every copy. The copies were built as the check builds its testbench, by
Verilator with ``--x-initial unique --x-assign unique`` and without the
RTL's assertions, which the mutated netlists of the check do not hold.
Every run was made from a start of zeros and again from a start of ones
(``+verilator+rand+reset+0`` and ``+1``), as the check makes them. The
resets run also gained the lost-field episode (section 3). The partial
sign-off run

::

   signoff run signoff/cgjd.toml --only bench,coverage,mutants -j 3 --out build/tb-dev/so-mut

was then made on the changed testbench (section 4). The RTL was not
changed.

2 Survivors
===========

2.1 Copies with the mutants
---------------------------

The hand edits are given in the following table. Where the check's
change reaches one signal of a larger statement, the copy keeps the rest
of the statement as it was.

.. table:: Mutant copies

   ======  =========================================================================
   Number  Edit in the copy
   ======  =========================================================================
   0       vec_read[P] of the sigma^2 p term decoded without !sigma_command[3],
           its address and request under the original condition
   14      bit 3 of write_sync built from a cell whose second stage has no reset
   25      stage_code moved to an always_ff block of control_clock without reset
   101     chip_load moved to an always_ff block of out_clock without reset
   106     load_outputs = field_valid_next
   110     use_product_b also loaded from product_taken_held in the lane A branch
   ======  =========================================================================

All twelve runs passed on every copy from both starts, 24 of 24 runs a
copy, with the resets run already holding the lost-field episode. No
run fails on any of them, so no test change can be shown to kill them.

2.2 Reasons
-----------

Each mutant was then traced through the RTL. None of them can change an
output under the stimulus that *Interface* allows, and *Verification*,
section 4, gives the reason for each. In short, mutants 14, 25 and 101
lose resets of registers that are always written after a reset before
their value is read, and mutants 0, 106 and 110 change internal values
that no later cycle uses. The resets run already gives the lost resets
their chance, since it resets in mid-traffic with each reset alone and
both together, and both sources offer a transfer in the first cycle after
the release. The start of ones does not change this, because each
register is also written after the power-up reset before it is read.

The traces were checked with counters in a further copy of the RTL,
which count over the twelve runs the cycles where a mutant's change takes
effect and the cycles where it would reach the next stage. The counts
are given in the following table. The copy passed all twelve runs.

.. table:: Counters over the twelve runs (start of zeros)

   ======  ===========================================================  =======
   Number  Count                                                        Value
   ======  ===========================================================  =======
   0       cycles with the extra vec_p read                             4,818
   0       of these, cycles with another vec_p read                     0
   14      core-side FIFO resets with the second stage of bit 3 high    26
   101     core resets with chip_load high                              5
   101     lane captures before the first chip load after a core reset  0
   106     reloads of the field registers while a field waits           145,650
   106     of these, reloads with another value                         0
   110     lane A preparations that change use_product_b                90
   110     fused words                                                  45,980
   110     fused words with another use_product_b than the mutant's     0
   ======  ===========================================================  =======

Mutant 25 was not counted, since its register shifts beside its own
valid bit. The counters show that mutants 0, 14, 101, 106 and 110 take
effect in these runs and are lost as traced. They are not a proof over
every input.

3 Lost-field episode
====================

The resets run sent the fields of the repeat case again with the case's
numbers, so the discard of a configuration whose field a chip reset
lost was checked only in the pairing run. The run now has the episode of
*Verification*, section 3.6, after the chip reset episodes. The chips of
field 64 are cut 1 ns after beat 200, the configurations of fields 64
and 65 follow, and then the chips of field 65. The episode must see
exactly one status_error pulse, after the last beat of field 65 and
before status_busy rises for it, and field 65 must come out equal to the
case. The bench queues a case field under a given number by writing the
number into TUSER of every beat and into bits 23:16 of the configuration
header.

On the RTL the episode passed in ``make bench`` and in the partial
sign-off run:

::

   reset 11 (chip reset at beat 200 of field number 64): rst_chip_n at 2401770.174 ns
   chip reset at beat 200 of field number 64: configuration discarded 11 cycles after
   the last beat of field number 65, which started 255 cycles later
   chip reset at beat 200 of field number 64: done at 2550079.287 ns, 17 fields out so far

The check was seen to fail on two faulty copies of the RTL. In the first,
a discard gives no status_error event (pair_error left out of the
ingress event count):

::

   BENCH FAIL: resets: t=2535043.287 ns: chip reset at beat 200 of field number 64:
   0 status_error pulses for the configuration of the lost field, 1 expected

In the second, the newer partner is discarded instead of the older one
(the two discard outputs of the field queue exchanged). Field 65 is then
discarded, the configuration of field 64 waits for good, and the run
ends on its watchdog:

::

   BENCH FAIL: resets: t=60000000.000 ns: watchdog after 60000000 ns in step 'chip reset
   at beat 200 of field number 64': 16 fields and 1408 symbols out, 9858 chip beats and
   5416 s_resp words taken, status_busy 0, s_chip_tready 1, s_resp_tready 0, m_sym_tvalid 0

4 Sign-off run
==============

The partial sign-off run of section 1 is compared in the following table
with the whole sign-off run of commit 225eb97, which ran the same RTL.

.. table:: Before and after

   ===================================  ===================  ===================
   Figure                               Before               After
   ===================================  ===================  ===================
   bench                                PASS, 12 runs        PASS, 12 runs
   Runs under sign-off, together        45.6 s               45.3 s
   resets run, simulated time           7.21 ms              7.36 ms
   resets run, resets and fields out    58 and 44            59 and 45
   Lines covered                        99.56%               99.56% (2,048 of 2,057)
   Branches covered                     97.04%               97.04% (722 of 744)
   Mutants caught, all                  26 of 30             26 of 30
   Mutants caught, control              17 of 20             17 of 20
   Survivors, all                       0, 8, 14, 25         0, 8, 14, 25
   Survivors, control                   101, 106, 110        101, 106, 110
   ===================================  ===================  ===================

The run ended in SIGNOFF PARTIAL with bench, coverage and mutants
passed, and its mutants check took 987 s on three jobs. The draw comes
from the RTL text and did not move, and the uncovered lines and branches
are those of the whole sign-off run. The check's own notes list the same
seven survivors:

::

   PASS  mutants      2 of 2 items passed, 987 s
         note: survivor 0 (all): rtl/sequencer.sv:1593: u_sequencer.accum_now[3] stuck at 0
               in '!sigma_command[3]', in the logic of u_sequencer.vec_read
         note: survivor 8 (all): rtl/clock_gate.sv:12: u_sequencer.u_field_gate.enable stuck
               at 1 at pin GATE of u_sequencer.u_field_gate.u_cell
         note: survivor 14 (all): rtl/sync_cell.sv:14:
               u_ingress.u_chip_fifo.write_sync[3].u_sync.q is never reset
         note: survivor 25 (all): rtl/vector_update.sv:365: u_vector_update.stage_code is
               never reset
         note: survivor 101 (control): rtl/sequencer.sv:1686: u_sequencer.chip_load is never
               reset
         note: survivor 106 (control): rtl/field_queue.sv:69: '~field_valid' stuck at 1, in
               the logic of u_ingress.u_field_queue.load_outputs
         note: survivor 110 (control): rtl/vector_update.sv:236: u_vector_update.stage_lane_b[1]
               stuck at 1 as the condition of 'if (stage_lane_b[1]) begin', in the logic of
               u_vector_update.use_product_b

5 Run time
==========

The twelve runs took 45.3 s together under sign-off, over its 40 s
guideline, and they were not shortened. The workload run (12.5 s) must
simulate the whole subframe window of 665,000 cycles for the power
figures. The resets run (17.8 s) spends about 80% of its 979,000 cycles
in its 45 fields of 17,447 cycles each, and the rest in the quiet waits
and reset sweeps between them. An idle cycle costs about 60% of a busy
one here (the idle run against the workload run), so shorter quiet waits
would save little. Only fewer or cheaper fields would shorten the run
much, and the note stays open.

6 Not checked
=============

- The reasons of section 2.2 were read from the RTL. They were not
  proved, and the counters cover the twelve runs only.
- The hand copies follow the check's description of each mutant, not its
  mutated netlist, whose names are not those of the RTL.
- The copies with the mutants were run on the final testbench only. The
  earlier testbench was not run on them, and its result is that of the
  whole sign-off run.
- Mutant 8 was not copied or traced again.
- The second faulty copy fails only on the watchdog, after 60 ms of
  simulated time.
