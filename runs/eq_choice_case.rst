..
   ---------------------------------------------------------------
   eq_choice_case.rst: failing case of the E_q choice
   ---------------------------------------------------------------

===================================
Failing case of the E_q choice
===================================

1 Cause
=======

The sequencer chooses the exponent of q with

::

   if (bound_any && bound_base + 12'(length) - 12'sd15 > 12'(exponent_u))

where *Arithmetic*, section 4.3, defines the signed maximum
E_q = max(E_u, E_out). ``12'(length)`` is unsigned, so the whole compare is
unsigned and a negative exponent counts as larger than any positive one.
Whenever E_u and E_out have different signs, the release 1.1 RTL takes the
negative one. The fix is the signed compare

::

   if (bound_any && bound_base + signed'(12'(length)) - 12'sd15 > 12'(exponent_u))

in which every operand is signed (``bound_base``, the cast length,
``12'sd15`` and ``12'(exponent_u)``, which keeps the sign of
``exponent_u``). It was tried in a copy of the RTL only. The RTL under
``rtl/`` is unchanged.

The case ``cell_edge`` reaches both sign orders with inputs within
*Interface*, fails on the release 1.1 RTL, and passes on the copy with the
signed compare and on the model.

2 Case
======

2.1 Fields
----------

The case is written by ``model/eco_cases.py`` from a fixed seed (7) and
holds the fields of the following table.

.. table:: Fields of the cell_edge case

   =====  ======  ===  ==========  ===================================================
   Field  Mask    Cap  Iterations  Content
   =====  ======  ===  ==========  ===================================================
   0      0x0100  15   15          one code at the cell edge, chips peak 60, 3 dB SNR
   1      0x0008  15   15          one code at the cell edge, chips peak 60, 3 dB SNR
   2      0xFFFF  4    1           directed: one tap of 1 LSB on code 0, one chip of 128
   =====  ======  ===  ==========  ===================================================

Fields 0 and 1 model a lone user at the cell edge on one code. The channel,
the noise and the response scaling (peak 30,000) are those of the other
cases (*Verification*, section 1.2), and sigma^2 and the output scale are
set the same way. The chips arrive about 30 dB below the level of the other
cases (peak 60 in place of 1,900), as they do from a distant user whose
receive gain is set for the whole carrier. With one code the iteration
converges by about 4 bits an iteration, so that E_u falls below zero at
iteration 8 or 9 while E_out stays positive, and the residual passes of
iterations 9 to 12 use those q. The cap of 15 is what a base station can
give a field with a single code, which leaves time for it.

Field 2 is directed and is not a channel that a base station sees. With
resp_or = 1 and 16 active codes the forward shift is 7. The chip of 128 at
symbol 5 gives r = 128 and p = 2^14 at E_p = -7, so E_u = 0 and
u = 128. The adjoint bound ub(125) ub(129) = 16,125 lies below 2^14, which
gives E_out = -1. The residual is exactly zero after iteration 1.

The seed was taken from the first 24 as the one at which both cell-edge
fields change symbols and no more than 12 symbols of the whole case
differ, because the testbench prints its first 12 misses only. Every seed
but five of the 24 changed symbols in at least one field, by 1 to 5 LSB
(unsigned-compare twin of the model, section 3).

2.2 Rules of Interface
----------------------

The inputs were checked against every rule of *Interface* that applies to
a source, as the following table lists. The decoder is the model's
``decode_case`` (in ``model/streams.py``), which ``model/compare.py`` runs.
Its error count must equal the case's count of 0. The generator's checks
are ``check_field`` and ``check_streams`` in ``model/eco_cases.py``, and
the generator stops with an error if one of them, the decoder or
``compare.py`` finds a miss.

.. table:: Rules and their checks

   ================================  ==========================================================
   Rule (*Interface* section)        Checked by
   ================================  ==========================================================
   chip format (3.1)                 generator: I and Q within 12-bit two's complement
   chip framing (3.1, 3.2)           decoder: error count 0. Generator: TLAST on the 367th
                                     beat of every field and on no other
   chip field number (3.1)           generator: every beat (the decoder reads the TLAST beat)
   packet header (4.1)               decoder: unknown type is an error. Generator: bits 15:12
                                     clear, response headers carry 0
   configuration (4.2, 4.5)          decoder: length 2, cap 1 to 15, mask nonzero (error
                                     count 0). Generator: cap, mask, output scale 0 to 63,
                                     sigma^2 exponent 8-bit, mantissa 24-bit and normalized,
                                     ignored bits of word 1 clear
   response packet (4.3, 4.5)        decoder: length 62 n, TLAST (error count 0). Generator:
                                     TLAST on the last word, taps within 16 bits
   waiting configuration (4.4)       decoder: stops on a second configuration while one waits
   field sequencing (5)              generator: numbers rise by one on both streams. Decoder:
                                     a mismatch is a discard error
   stream handshake (1)              testbench stream-rule checkers (``tb/axis_rules.sv``)
   resets (7)                        no reset events. The testbench's own start-up applies
   test_mode, scan_en (2)            testbench
   exponent range (*Arithmetic* 2)   model: stops beyond -512 to 511. Generator: at most 250
                                     in magnitude, as for the test cases (largest 139)
   ================================  ==========================================================

Each check of the generator was seen to fail once on a bad input, in a
scratch script: a chip beyond 12 bits, cap 0, output scale 64, sigma^2
exponent 128, an unnormalized sigma^2 mantissa, an extra chip TLAST, a
wrong field number on one beat, an ignored bit of configuration word 1
set, and cells with cap 4 and a chip of 64 in field 2, which reach neither
sign order and make the generator exit 1.

3 Search
========

The search ran the model with a spy on its bound exponent and an
unsigned-compare twin (the model with max replaced by the RTL's compare),
in a scratch folder. Fields came from the channel model of the cases at
cap 15. The results are given in the following table.

.. table:: Sign orders over the searched fields

   ======  ======  ===============  ==============  ==============  =============
   Set     Fields  Response peaks   Chip peaks      E_u<0<=E_out,   E_out<0<=E_u
                                                    used iteration
   ======  ======  ===============  ==============  ==============  =============
   grid    180     30,000 to 64     1,900 to 7      107             0
   twin    60      30,000           1,900 to 16     42              0
   ======  ======  ===============  ==============  ==============  =============

The grid set took six response peaks (30,000, 4,096, 1,024, 256, 117 and
64), five chip peaks (1,900, 256, 64, 16 and 7), SNR of 12 and 0 dB and
masks 0x0001, 0x0055 and 0xFFFF. The twin set took masks 0x0001, 0x0100,
0x0003, 0x0011 and 0x0055, chip peaks 1,900, 256, 64 and 16 and SNR of 12,
3 and 0 dB, and compared the model's symbols with the twin's. 20 of its 60
fields changed symbols.

The first order needs few codes, so that the iteration converges quickly,
and a high cap. It was found in no 16-code field with full-scale responses.
At full-scale chips (peak 1,900) it still occurs, but no symbol changes,
because the late q only moves x below an output LSB. Symbols changed in 12
of the 15 fields with chips of peak 16, 6 of 15 at peak 64, 2 of 15 at
peak 256 and none at 1,900, by 1 to 6 LSB.

The second order needs an adjoint bound below 2^15 at E_u, that is
resp_sum (U + 1) below about 2^14. resp_sum is at least 124 and U follows
p, which the exponent choice keeps near full scale, so it was reached only
by the directed field 2. In it the unsigned and the signed compare
disagree: the RTL takes E_out = -1 in place of E_u = 0. q keeps its
mantissas (s_a is clamped to 0 in both), but its exponent is one too low,
so delta halves and alpha doubles, and the symbol doubles.

Both orders therefore change symbols. The first moves symbols of the
cell-edge fields by 1 LSB, the second doubles a symbol.

4 Comparison
============

The bench was built twice, from ``rtl/`` and from a copy with the signed
compare, and run on the case. The model check is ``model/compare.py``.
The results are given in the following table.

.. table:: cell_edge on the RTL and the model

   ==================================  ==================  ============================
   Run                                 Symbols differing   Result
   ==================================  ==================  ============================
   release 1.1 RTL (``rtl/``)          12 of 396           BENCH FAIL, 12 failed checks
   copy with the signed compare        0 of 396            BENCH PASS
   model (``compare.py``)              0 of 396            pass, -69.5, -70.2 dB, exact
   ==================================  ==================  ============================

The misses of the release RTL, as the testbench reports them, are listed in
the following table (field, code, symbol, expected and actual component).

.. table:: Symbols of the release 1.1 RTL against the expected

   =====  ====  ======  ===========================  ==========
   Field  Code  Symbol  Component, expected, actual   Difference
   =====  ====  ======  ===========================  ==========
   0      8     0       Q 6352, 6353                 +1
   0      8     8       Q -6316, -6317               -1
   0      8     10      Q 6273, 6272                 -1
   0      8     11      Q -5846, -5847               -1
   0      8     13      I -5882, -5883               -1
   0      8     15      I 5783, 5782 and Q -6922,    -1, -1
                        -6923
   0      8     18      Q -5879, -5878               +1
   1      3     0       I -5268, -5269               -1
   1      3     8       I -7023, -7024 and Q -7664,  -1, +1
                        -7663
   1      3     17      I -5810, -5809               +1
   1      3     21      I 5774, 5773                 -1
   2      0     5       I 8192, 16384                +8192
   =====  ====  ======  ===========================  ==========

These are the lines of the release run, for example

::

   BENCH FAIL: masks: t=428672.601 ns: output field 0 (case field 0) symbol 0: expected data 18d02027 code 8 last 0, got data 18d12027 code 8 last 0
   BENCH FAIL: masks: t=987057.015 ns: output field 2 (case field 2) symbol 5: expected data 00002000 code 0 last 0, got data 00004000 code 0 last 0
   BENCH FAIL: masks: 12 failed checks

The iteration counts, and so the first-symbol times, agree in both builds.
A checker bound into the sequencer (section 5) logged every choice. In the
signed copy the 31 choices of the case equal the model's (E_u, E_out and
E_q). In the release RTL the first wrong choice comes at iteration 9 of
fields 0 and 1 (E_u = -3 and -4, E_out = 15 and 14), q is formed without
its shift of 18 and saturates, and the RTL's E_u then stays at -3 or -4,
so that every later choice of both fields is wrong as well. Each run of
the case takes about 2.1 s (1.008 ms of simulated time).

5 Twelve locked runs
====================

The count was made by a checker bound into the sequencer of a scratch
build of the release RTL. At each choice (``exponent_stage[2]``) it prints
E_u, E_out (``bound_base`` plus the bit length of ``bound_total_less``
minus 15), ``bound_any`` and the chosen E_q. A choice counts as used when
the residual pass is the next sequencer state of interest after it, that
is before the next choice or the output pass. The twelve runs of the bench
plusargs were made with it, and every one passed. The counts are given in
the following table.

.. table:: E_q choices of the twelve runs, release 1.1 RTL

   ============  =======  ================  ================
   Run           Choices  E_u<0<=E_out      E_out<0<=E_u
                          (used)            (used)
   ============  =======  ================  ================
   workload      49       0                 0
   quarter       48       0                 0
   idle          0        0                 0
   masks         26       1 (0)             0
   corners       26       1 (0)             0
   early         2        0                 0
   errors        9        0                 0
   stalls        16       0                 0
   resets        187      0                 0
   responses     8        0                 0
   pairing       5        0                 0
   resync        6        0                 0
   Total         382      2 (0)             0
   ============  =======  ================  ================

Of 382 choices (381 with a bound term), 2 have candidates of different
signs, both in the capped last iteration (masks field 2, E_u = -5 and
E_out = 13, corners field 0, E_u = -3 and E_out = 14), and none in an
iteration whose q enters a residual pass. Note that the q of a last
iteration still sets delta and so the alpha of the output pass. In both
runs every symbol is exact, because alpha p is then below an output LSB.

6 Commands
==========

The case and the model check::

   OPENBLAS_NUM_THREADS=1 OMP_NUM_THREADS=1 MKL_NUM_THREADS=1 PYTHONDONTWRITEBYTECODE=1 PYTHONPATH=model \
       python3 model/eco_cases.py --out /var/cache/cgjd-case/cases
   OPENBLAS_NUM_THREADS=1 OMP_NUM_THREADS=1 MKL_NUM_THREADS=1 PYTHONDONTWRITEBYTECODE=1 PYTHONPATH=model \
       python3 model/compare.py --lanes 4 /var/cache/cgjd-case/cases/cell_edge

A second generation into another folder gave identical files.

The benches and the runs::

   make BUILD=/var/cache/cgjd-case/build_release bench-build
   make BUILD=/var/cache/cgjd-case/build_signed RTL_SOURCES="$(ls /var/cache/cgjd-case/rtl_signed/*.sv | tr '\n' ' ')" bench-build
   /var/cache/cgjd-case/build_release/bench/obj/Vcgjd_tb +test=masks +case=cell_edge \
       +case_folder=/var/cache/cgjd-case/cases +period_ns=7.518
   /var/cache/cgjd-case/build_signed/bench/obj/Vcgjd_tb +test=masks +case=cell_edge \
       +case_folder=/var/cache/cgjd-case/cases +period_ns=7.518

The count of section 5 used the same build with the checker
(``/var/cache/cgjd-case/scratch/eq_choice_monitor.sv``) added to
RTL_SOURCES, and the twelve plusargs of the bench with ``+period_ns=7.518``.

7 Case in the copy
==================

The case enters release 1.2's copy by ``eco/tests_cell_edge.patch``, which
``make eco-source`` applies after ``eco/sequencer_signed.patch``. It adds
the folder ``tests/cases/cell_edge`` with the generator's seven files and
a paragraph on the folder to ``tests/cases/README.rst``. The copy's
testbench and the twelve locked cases stay those of release 1.1. Both
patches applied to an empty copy, and every file of the folder was
byte-identical to a fresh run of the generator.

The copy's compare is that of the patch, which casts the whole left
operand to signed, where the copy of section 4 cast only the length. Both
are 12-bit signed compares of the same bits. Only the patch's form was run
by the targets below.

The targets of the following table are in ``eco/eco.mk``. They reuse the
rules of the bench and of the port trace, and each builds its bench under
``build/eco/bench``.

.. table:: Targets of the case and the locked runs

   ====================  =============================================  ==============================================
   Target                Runs                                           Passes when
   ====================  =============================================  ==============================================
   ``eco-case``          cell_edge on the copy's RTL and testbench      BENCH PASS
   ``eco-case-release``  cell_edge on ``rtl/`` and the release bench    BENCH FAIL on exactly 12 symbols and no other
                                                                        check
   ``eco-bench``         the twelve locked runs on the copy, with the   all twelve pass, and the iteration, six-field
                         copy's cases                                   and turnaround cycles equal the bench figures
                                                                        of the sign-off record (``runs/signoff.csv``)
   ``eco-port-trace``    port traces of the twelve runs on the copy     every run equals the reference of
                                                                        ``make port-trace``
   ====================  =============================================  ==============================================

The targets were run one after another on the working tree on top of
70b0a73, with the results of the following table. Times are wall-clock on
a machine shared with other work, and the first target includes the
copy's bench build. ``eco-bench`` and ``eco-port-trace`` ran on a copy
whose added README paragraph had an earlier wording, with the same RTL,
testbench and cases. ``eco-case`` and ``eco-case-release`` were run again
on the final patches with the same results (7 s and 6 s).

.. table:: Results of the targets

   ====================  ====  ======  ====================================================
   Target                Exit  Time    Result
   ====================  ====  ======  ====================================================
   ``eco-case``          0     45 s    pass, run 4.13 s
   ``eco-case-release``  0     38 s    12 symbols differ, the 12 of section 4
   ``eco-bench``         0     100 s   12 of 12 pass, 11,684 / 603,633 / 35 cycles
   ``eco-port-trace``    0     93 s    12 of 12 equal to the reference
   ====================  ====  ======  ====================================================

These are the key lines of the four runs.

::

   cell_edge    pass    4.13 s
   BENCH FAIL: masks: 12 failed checks
   eco-case-release: pass, release 1.1 misses 12 symbols of cell_edge
   total         98.38 s
   iteration_cycles      11684  equal to release 1.1
   subframe_cycles      603633  equal to release 1.1
   turnaround_cycles        35  equal to release 1.1
   port-trace: 12 passed, 0 failed

Each check was seen to fail on a bad input made in a scratch folder, with
the copy left as the patches make it.

- With the expected symbol 55 of field 2 changed by 1 LSB, ``eco-case``
  exited 2 (BENCH FAIL at that symbol) and ``eco-case-release`` exited 2
  (13 failed checks).
- ``eco-case-release`` on the locked masks case, which release 1.1 passes,
  exited 2 with no miss. With no case folder it exited 2 with one failed
  check and no symbol miss.
- ``eco-bench`` with the recorded turnaround changed to 34 exited 2
  (``turnaround_cycles 35 FAIL, release 1.1 34``).
- ``eco-port-trace`` with the reference digest of idle changed exited 2
  (11 passed, 1 failed). The idle trace of release 1.0's RTL, made again,
  was identical to the copy's.

8 Not checked
=============

- The case was run at LANES = 4 only, on the RTL only. No netlist run was
  made, and the case is not in ``make model``, ``make bench`` or
  sign-off, whose case lists were not changed. Only the targets of
  section 7 run it.
- The signed copy was run on this case and on the twelve runs with the
  checker. All twelve passed with the same 382 choices and the same two
  sign-differing choices as the release RTL, because both lie in a last
  iteration. Sign-off, the netlist runs and the equivalence check were
  not run on the copy.
- Field 2 is legal at the ports but not a realistic channel. No realistic
  field of the search reached the second sign order, so its effect on a
  base station's traffic is not known beyond this field.
- ``eco-case-release`` checks the count of symbol misses and that no other
  check fails, not which symbols differ. Another set of 12 misses would
  pass it.
- The reference of ``eco-port-trace`` is the file of ``make port-trace``,
  written from release 1.0's RTL, which release 1.1's RTL matched in the
  continuous-integration run of release 1.1. ``make port-trace`` on
  release 1.1 was not run again here.
- The cell-edge level (chips peak 60) is a modelling choice. *Interface*
  states no amplitude rule, and none was taken from a measured receiver.
- Rules that only the block can break (TREADY, the symbol stream, the
  status outputs) are the testbench's checks and were not part of the
  input check.
