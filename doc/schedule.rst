.. ---------------------------------------------------------------
.. schedule.rst: pass and cycle schedule of the solver core
.. ---------------------------------------------------------------

=====================================
CGJD schedule
=====================================

1 Design
========

The solver core runs each pass as a regular grid of tap blocks, symbol
steps and cycles. A pass has NB = ceil(62 / LANES) tap blocks of 22 symbol
steps each, and every step of a pass lasts the same S cycles. In step s of
block b, rank k (k = 0 .. n - 1 for n active codes) is multiplied in cycle
k of the step, so the multiply-accumulates of a step are packed at its
start and the cycles after them are idle. Steps and blocks follow each
other without gaps, and a pass takes 22 NB S cycles from its first to its
last step.

All cycle counts below are counted at the lane bus register, the operand
register at the centre of the lane strip from which the lanes take their
operands and control. A multiply-accumulate "stands" in the cycle in which
its operand and control are in that register. Far lanes (lanes 0 and 3 at
LANES = 4) take one bus stage more than near lanes. In the adjoint and
initial passes the near lanes run their control two cycles late, so that
every lane's product of one rank reaches the adder tree in the same cycle.

The sequencer drives the schedule from one pass start. Six counters, each
replaying the block, step and cycle of the pass at its own fixed offset
from the bus, issue the chip reads, the vector reads and cache reloads,
the lane control, the forward presentations, the chip-product words and the
product-vector words. Every memory is enabled only in the cycles in which
it is read or written, and the sequencer asserts that no macro ever gets
two requests in one cycle.

2 Step length
=============

A step must leave room for every vector word to be read and written once,
for the chip-product traffic of the forward pass and for the reload of the
coefficient cache. The step lengths are given in the following table, with
H = ceil(n / 2).

=============  ==================================================================
Pass           Step length S
=============  ==================================================================
Forward        S_f = max(2 H, 2 floor(LANES / 2) + 2, S_r)
Adjoint        S_a = max(2 H, 2 ceil(LANES / 2), S_r)
Initial        S_a
=============  ==================================================================

S_r is 0 for 8 or fewer active codes. For more than 8 it is
(ceil(n / 4) - 1) (LANES - 4) + LANES + 2, rounded up to an even number,
which lets every cache entry be reloaded between its last use in a block
and its first use in the next (section 3.6). S_r never exceeds 2 H at
LANES = 4.

Every forward step, not only those that add into chips, takes at least
2 floor(LANES / 2) + 2 cycles. The lanes' step sums leave through the adder
tree one lane a cycle into a buffer of one entry a lane, and a far lane's
sum reaches the tree two cycles after a near lane's, so a shorter step
would let a near lane's next sum overwrite its last one before the buffer
takes it. The chip-product words of a step also take two cycles each
(section 3.2), and a step holds at most floor(LANES / 2) + 1 of them.

3 Passes
========

3.1 Initial pass
----------------

The initial pass forms r = A^H e from the received chips, writes p = r in
its last block and sums rho. Lane l takes the chip 16 s + t of its slot for
the whole step. The chips of a step are delivered over the lane bus in the
LANES cycles before it, far lanes first, one chip a cycle, each by its own
read of the chip buffer four cycles earlier. A step's adder-tree sums are
rounded and added into vec_r one word (two ranks) at a time: the old word
is read three cycles before the low rank's rounded sum, the low half is
formed in that cycle and the high half in the next, and the word is written
two cycles after the low half. The first block writes without reading.

3.2 Forward pass
----------------

The first block of the forward pass rewrites p and x (the fused update)
while it broadcasts the new p to the lanes. The p, r and x words of a step
are read seven cycles before the first of their two ranks stands at the
bus, and the new p and x words are written in the cycle in which their low
rank stands. Later blocks read p only, and pass it unchanged through the
same pipeline. The p word of iteration 1 is not read, because beta and
alpha_prev are zero then, nor is x while its tracker is clear.

Lane l sums its step over the ranks, and its sum is presented to the adder
tree delta_l cycles after the step's last multiply-accumulate, with
delta_l = 1, 4, 5 and 4 for lanes 0 to 3 at LANES = 4. The rounded sum of
lane l stands in the inner-product unit X + l cycles after the step's last
multiply-accumulate (X = 10 at LANES = 4). The chip-product words of the
step are handled in lane order, word j in the cycles X + 2 j (read, only
when a half of it is a second visit), X + 2 j + 2 (sum) and X + 2 j + 3
(write, with the write mask of the halves that the block owns).

3.3 Adjoint pass
----------------

The adjoint pass reads the chips from chprod0 and chprod1 as the initial
pass reads them from the chip buffers, and accumulates q in vec_q in the
same way. Its last block also reads each p word twice, five cycles before
the low rank's rounded sum for the sigma^2 term and in the cycle of that
sum for delta.

3.4 Turnaround
--------------

The turnaround runs from the cycle in which the last product of the
adjoint pass stands in the lanes' product registers to the cycle in which
the first word of the residual pass is written. It takes 33 + TL cycles,
where TL, the depth of the adder tree, is 2 at LANES = 4 and 3 at 5 and 6.
Its cycles at LANES = 4 are given in the following table.

=========  ====================================================================
Cycle      Step
=========  ====================================================================
0          last product in the near lanes' product registers and in the far
           lanes' return registers
1, 2       adder tree, two register levels
3          rounding rnd(T, s_a), and the sum and saturation of the last q half
4          last q word written; delta products of its low symbol begin
4 to 8     delta: partial products, products, accumulation of both symbols
8          delta sum and its done flag stand; request to the step-size unit
29         q word of the first residual step read
30         alpha in the step-size unit's register (22 cycles after the
           request); r word read; exponent of r' begins
30 to 32   exponent of r': bound product, aligned bound sum, bit length
31 to 34   residual engine: partial products, products, aligned sum,
           saturation
35         first r' word written
=========  ====================================================================

3.5 Residual pass
-----------------

The residual pass reads the q word of step word w in one cycle and the r
word in the next, one word every two cycles, and writes r' six cycles after
its q word is read. Both symbols of a word are updated in the same cycle,
one in each lane of the vector update unit. The new rho is summed one
symbol a cycle behind them and handed to the step-size unit, which returns
beta 7 cycles later. The next forward pass starts so that its first product
meets beta in the unit's register.

3.6 Coefficient cache
---------------------

Each lane's cache holds one tap of every active rank. Bank j of the
response memories serves the entries of the ranks j, j + 4, j + 8 and
j + 12, so the four banks load four entries a cycle. With 8 or fewer
active codes the cache is used in two halves, and the taps of block b + 1
are loaded into the half that block b does not use, starting in the first
cycle of step 1 of block b. With more codes, bank j starts in the last
step of block b, at the lane bus cycle j - 1 of that step counted from its
first multiply-accumulate, and loads one entry a cycle in the order of its
ranks and lanes. Each entry is written after its last use in block b and
before its first use in block b + 1. Before the initial pass the first
block's taps are preloaded in the same way.

3.7 Memory traffic
------------------

The memory accesses of one symbol step are given in the following table.
An access is one cycle of one macro. H words make up one step of a vector.

==========  =================================================  ====================================
Pass        Vector memories                                    Chip memories
==========  =================================================  ====================================
Initial     vec_r: H reads (none in block 0) and H writes;     rxbuf: one read (both antennas) for
            vec_p: H writes in the last block                  each used lane
Forward     vec_p: H reads; in block 0 also H writes, and      chprod: for each word of the step a
            vec_r H reads, vec_x H reads and H writes          read if a half is a second visit,
                                                               and a write
Adjoint     vec_q: H reads (none in block 0) and H writes;     chprod: one read for each used lane
            vec_p: 2 H reads in the last block (H without
            sigma^2)
Residual    vec_q: 1 read, vec_r: 1 read and 1 write per        none
            word, one word every 2 cycles
Output      vec_x and vec_p: one read each per symbol          none
==========  =================================================  ====================================

4 Cycle counts
==============

4.1 Iteration
-------------

An iteration is counted from the first multiply-accumulate of its forward
pass to that of the next iteration, and is the sum of the four parts of
the following table. G = 14 for LANES = 4 to 6.

===============  =========================================================  ============================================
Part             Counted from, to                                           Cycles
===============  =========================================================  ============================================
Forward (F)      first forward MAC, first adjoint MAC                       22 NB S_f - S_f + n - 1 + G
Adjoint (A)      first adjoint MAC, last product term                       22 NB S_a - S_a + n + 4
Turnaround (T)   last product term, first residual write                    33 + TL
Residual (R)     first residual write, next first forward MAC               44 H + 16 for even n, 44 H + 15 for odd n
===============  =========================================================  ============================================

The last iteration of a field has no residual pass. The first symbol of
the field leaves the core 42 + TL cycles after the last product term of
its last adjoint pass.

4.2 Field
---------

A field is counted from the cycle in which the core takes it (the ingress's
field_valid and the previous field's last symbol accepted) to the cycle
after its last symbol is accepted, and status_busy is high for one cycle
less. For a field of c iterations it is

    10 + LANES + W + I + (c - 1) (F + A + T + R) + F + A + 42 + TL + O + 1

where W = max(3, (ceil(n / 4) - 1) (LANES - 4) - 2) is the wait for the
preload of the first block's taps, I = 22 NB S_a - S_a + n + 24 + TL is the
initial pass, counted from its first multiply-accumulate to the first one
of the forward pass, and O is the output pass from the first symbol to the
last accepted one. The
output pass keeps at most four symbols in flight, so with m_sym_tready held
high it gives four symbols every nine cycles. A field that ends early
(rho or delta zero) runs the turnaround to alpha and then the output pass.

4.3 Figures
-----------

The figures at LANES = 4 are given in the following table. They come from
the core's own measurement of the bus and memory events in the top-level
testbench runs workload (16 codes) and quarter (4 codes), and every one of
them equals its formula above.

======================================  ==============  ==============
Figure                                  n = 16          n = 4
======================================  ==============  ==============
S_f, S_a                                16, 16          6, 4
Forward F                               5,645           2,123
Adjoint A                               5,636           1,412
Turnaround T                            35              35
Residual R                              368             104
Iteration                               11,684          3,674
Initial pass I                          5,658           1,434
Field of 8 iterations (busy)            99,575          30,941
Six fields, first beat to last symbol   603,633         188,109
======================================  ==============  ==============

The field and six-field figures include the output pass as the testbench
paced it.

The same formulas hold at LANES = 5 and 6, where the turnaround is 36
cycles. ``make bench-lanes`` builds the top-level testbench and the RTL
with LANES set to 5 and to 6, with the bound gate checks, and runs every
testbench run and own case on cases that the model generates for that
lane count. It passed every run at both lane counts and gave the figures
of the following table.

======================================  ==============  ==============
Figure, 16 codes                        LANES = 5       LANES = 6
======================================  ==============  ==============
Iteration                               9,573           8,165
Six fields, first beat to last symbol   495,981         424,185
======================================  ==============  ==============
