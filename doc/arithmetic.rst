.. ---------------------------------------------------------------
.. arithmetic.rst: bit-exact definition of the CGJD datapath
.. ---------------------------------------------------------------

==========================================
CGJD arithmetic
==========================================

This document defines the datapath of the detector bit for bit. The RTL
must give exactly the symbols of the model in ``model/`` for every field,
and the model follows this text line by line. All quantities are integers
unless a scalar is named as floating point.

1 Design
========

Vectors are kept in block floating point. Every element of x, r, p and q
is a 16-bit I and a 16-bit Q mantissa, and each vector has one exponent
register, so that the value of an element is its mantissa times
2^E. The chip-domain product u has one exponent for the pass that wrote
it. Received chips and combined responses are plain integers (exponent 0).

The exponent of every vector that a pass writes is chosen before the pass
writes its first word, from bounds on the magnitudes of its operands. The
bounds come from magnitude trackers that record the largest magnitude
written into each vector, and from three per-field statistics of the
ingress. No pass can therefore overflow its 16-bit result, and no
exponent depends on data that the pass has not yet produced. Saturation is
still applied where stated, so that the result is defined for every
input.

Products and their sums inside a pass are exact. Rounding happens only
where a sum is written to a 16-bit memory word, and each such rounding is
add half, then arithmetic shift right. Scalars (rho, delta, alpha, beta)
are exact wide integer sums converted to floating point with a 24-bit
mantissa. The step-size unit works in that format and hands alpha and beta
to the vector update unit with a 16-bit mantissa.

The iteration is the one of the specification (section 1.1): an
initial pass, then per iteration a forward pass, an adjoint pass, the
turnaround and a residual pass, and finally the output pass.

2 Number formats
================

The formats are listed in the following table. Exponents are 10-bit two's
complement everywhere inside the block.

.. table:: Number formats

   ========================  ==============================================  ================================
   Quantity                  Format                                          Value
   ========================  ==============================================  ================================
   Received chip e           12-bit I, 12-bit Q, two's complement            e
   Response tap b            16-bit I, 16-bit Q, two's complement            b
   x, r, p, q element        16-bit I, 16-bit Q mantissa, exponent E_v       m 2^E_v
   u element (chprod)        16-bit I, 16-bit Q mantissa, exponent E_u       m 2^E_u
   Lane accumulator          40 bits a component                             exact sum
   Adder tree sum            40 bits a component                             exact sum
   rho sum                   40-bit unsigned                                 exact, exponent 2 E_r
   delta sum                 41-bit two's complement                         exact, exponent E_p + E_q
   Scalar (step-size unit)   24-bit mantissa m, 10-bit exponent e            m 2^(e - 23)
   alpha, beta, sigma^2      16-bit unsigned mantissa s, 10-bit exponent f   s 2^f
   (vector format)
   Exponent registers        10-bit two's complement                         E_x, E_r, E_p, E_q, E_u
   ========================  ==============================================  ================================

A scalar mantissa has bit 23 set, or is zero for the value zero, in which
case its exponent is 0. The vector format of a scalar is its mantissa
truncated to 16 bits, s = m >> 8 and f = e - 15, so that s is zero or has
bit 15 set.

Every exponent that the rules below produce must stay within -512 to 511.
The model stops with an error if one does not. The fields of the test cases
use at most 250 in magnitude, the largest sigma^2 included.

3 Primitives
============

3.1 Rounding, shifting and saturation
-------------------------------------

The following operations are used throughout. Shifts of negative numbers
are arithmetic.

.. table:: Primitive operations

   ==================  ===================================================================
   Operation           Definition
   ==================  ===================================================================
   rnd(v, s)           v for s = 0, else (v + 2^(s-1)) >> s
   fsh(v, d)           v << d for d >= 0, else v >> -d (floor)
   sat16(v)            v limited to -32768 .. 32767
   mag1(v)             v for v >= 0, else ~v (that is -v - 1)
   bitlen(v)           number of bits of a nonnegative v (bitlen(0) = 0)
   ==================  ===================================================================

A right shift by at least the operand's width gives 0 or -1, so shift
amounts can be clamped at the operand width without changing a result.
rnd() by more than the width of its operand plus one gives 0.

3.2 Bound mantissas
-------------------

Magnitude bounds are kept as an 8-bit mantissa rounded up and a power of
two. For a positive integer v, ub(v) = (c, k) with k = max(0, bitlen(v) - 8)
and c = ceil(v / 2^k), so v <= c 2^k and c <= 256. A bound term is a
product of such mantissas with a power of two, c_1 c_2 2^(k_1 + k_2 + E).

The output exponent for a set of bound terms is the smallest exponent at
which their exact sum T is at most 2^15 output LSB. With T = t 2^b, t an
integer,

    E_out = b + bitlen(t - 1) - 15.

A result written at E_out therefore has a mantissa of at most 2^15 in
magnitude, and 2^15 itself can occur only when a bound is met with
equality. It is then saturated to 32767. A term mantissa is at most
2^16, so the difference of two term exponents can be clamped at 18 before
the terms are aligned and added, without changing E_out.

3.3 Magnitude trackers
----------------------

A tracker holds the largest mag1 of every I and Q component written into a
vector during one pass, and a flag that is set when any written component is
nonzero. Both are cleared when the pass that rewrites the vector starts.
The bound of a tracked vector is ub(M + 1) 2^E_v, where M is the tracker's
maximum, because abs(v) <= mag1(v) + 1.

A vector whose nonzero flag is clear is taken as zero. Its term is left out
of the exponent choice, and its memory is not read. This is how the stale
x of the previous field is ignored: the x tracker is cleared at field start.

The trackers and the units that keep them are listed in the following
table. The unit that writes a vector keeps its tracker.

.. table:: Magnitude trackers

   ========  =====================  ===================================================  =============================
   Tracker   Width                  Records                                              Used for
   ========  =====================  ===================================================  =============================
   r         15 bits and flag       final r of the initial pass, r of the residual pass  fused update, residual pass
   p         15 bits and flag       copy of r after the initial pass, p of the fused     adjoint (sigma^2 term),
                                    update                                               fused update, output
   x         15 bits and flag       x of the fused update, cleared at field start        fused update, output
   q         15 bits and flag       final q of the adjoint pass (last tap block)         residual pass
   u         15 bits and flag       every chprod write of the forward pass, both         adjoint pass
                                    antennas, first and second visits
   ========  =====================  ===================================================  =============================

3.4 Field statistics
--------------------

The ingress records three statistics while it writes the chips and the
responses of a field, and keeps the response statistics with the responses
when a field reuses them. They are listed in the following table. The tap
weight of a response tap is w = mag1(I) + mag1(Q) + 2, an upper bound of
abs(I) + abs(Q).

.. table:: Field statistics from the ingress

   ===================  =======  ======================================================================
   Name                 Width    Definition
   ===================  =======  ======================================================================
   field_chip_or        12       OR of mag1 over the I and Q of every chip of both antennas
   resp_or              16       OR of mag1 over the I and Q of every tap of the active ranks
   resp_sum             22       for each active rank the sum of w over its 62 taps, largest over ranks
   ===================  =======  ======================================================================

The top bit of field_chip_or and of resp_or is always zero. resp_sum is at
most 62 (2 x 32767 + 2) = 4,063,232.

4 Passes
========

A pass is cut into tap blocks as in the specification (section 2.1):
slot 31 a + t, block = slot div LANES, lane = slot mod LANES. Rounding is
applied once per tap block, so the results depend on LANES, and the test
cases are generated for LANES = 4.

4.1 Initial pass
----------------

The initial pass forms r = A^H e. Its shift and the exponent of r are

    s_0 = max(0, E_out of ub(resp_sum) ub(field_chip_or + 1)),   E_r = s_0.

For each tap block, each active rank k and symbol s, the adder tree forms
the exact block sum over the used lanes,

    T_I = sum(b_I e_I + b_Q e_Q),   T_Q = sum(b_I e_Q - b_Q e_I),

with b = b(k, a, t) and e = e(a, 16 s + t). The first block writes
sat16(rnd(T, s_0)) to vec_r without reading it, and every later block
writes sat16(r + rnd(T, s_0)). I and Q are treated alike.

The last tap block also writes p = r to vec_p (E_p = E_r), records the r
tracker and copies it to the p tracker, and accumulates

    rho = sum over all symbols of (r_I^2 + r_Q^2)

over the final r. rho is handed to the step-size unit with exponent 2 E_r.

4.2 Forward pass
----------------

The first tap block of the forward pass of iteration i rewrites p and x in
place, from the old p (the p of iteration i - 1):

    p' = r + beta p,   x' = x + alpha_prev p,

where alpha_prev and beta are the step-size unit's alpha and beta outputs
at the start of the pass. Both are cleared at field start, so iteration 1
writes p' = r (renormalized) and x' = 0. Each update is an aligned add
(section 5) with the following terms.

.. table:: Fused update terms

   ======  =====================  =====================================  ============
   Result  Vector term            Product term                           Sign
   ======  =====================  =====================================  ============
   p'      r, E_r, r tracker      beta, p, E_p, p tracker                add
   x'      x, E_x, x tracker      alpha_prev, p, E_p, p tracker          add
   ======  =====================  =====================================  ============

The trackers of p and x are cleared and record p' and x'. The lanes
receive p' as it is written.

The product u = A p' uses the shift

    s_f = bitlen(resp_or) + ceil(log2 n) + 2,   E_u = E_p' + s_f,

for n active codes. It covers two visits of n codes with p' up to its full
2^15. For slot (a, t) in a tap block, the lane sums over the active ranks,
for symbol s,

    P_I = sum(b_I p_I - b_Q p_Q),   P_Q = sum(b_I p_Q + b_Q p_I),

with b = b(k, a, t) and p = p'(k, s). The visit adds the sum into chip
c = 16 s + t of chprod_a. It is the first visit exactly when t < 16 or
c >= 352, and then writes sat16(rnd(P, s_f)) without reading. Otherwise it
writes sat16(u + rnd(P, s_f)). Every value written is recorded by the u
tracker, which is cleared at the start of the pass.

4.3 Adjoint pass
----------------

The adjoint pass forms q = A^H u + sigma^2 p. sigma^2 enters in vector
format, s_sigma = m_sigma >> 8 and f_sigma = e_sigma - 15, from the
configuration's mantissa m_sigma and exponent e_sigma. The exponent of q is

    E_q = max(E_u, E_out of the terms below),   s_a = E_q - E_u,
    s_s = E_q - f_sigma - E_p.

.. table:: Adjoint bound terms

   ========================================  ========================================
   Term                                      Taken when
   ========================================  ========================================
   ub(resp_sum) ub(U + 1) 2^E_u              u tracker nonzero (U is its maximum
                                             after the forward pass's last write)
   ub(s_sigma) ub(P + 1) 2^(f_sigma + E_p)   s_sigma nonzero and p tracker nonzero
   ========================================  ========================================

If neither term is taken, E_q = E_u.

The block sums are formed as in the initial pass with e replaced by u.
The first block writes sat16(rnd(T, s_a)) to vec_q without reading, and
the blocks after it write sat16(q + rnd(T, s_a)). The last tap block reads
p as well and writes

    q = sat16(q + rnd(T, s_a) + rnd(s_sigma p, s_s)),

where the three terms are added exactly before the saturation, and
rnd(s_sigma p, s_s) is 0 when s_sigma is 0. s_s is never negative. The
last block records the q tracker (cleared at the start of the pass) and
accumulates

    delta = sum over all symbols of (p_I q_I + p_Q q_Q),

which is handed to the step-size unit with exponent E_p + E_q.

4.4 Turnaround
--------------

The step-size unit turns delta into alpha within 22 cycles (section 6).
If delta <= 0 the field ends (section 7).

4.5 Residual pass
-----------------

The residual pass is run after every iteration but the last. It writes

    r' = r - alpha q

as an aligned add with the vector term (r, E_r, r tracker), the product
term (alpha, q, E_q, q tracker) and the sign subtract. The r tracker is
cleared and records r', and

    rho' = sum over all symbols of (r'_I^2 + r'_Q^2)

is handed to the step-size unit with exponent 2 E_r'. The unit returns
beta within 7 cycles. If rho' is zero the field ends.

4.6 Output pass
---------------

After the last iteration the output pass forms x_out = x + alpha p as an
aligned add with the vector term (x, E_x, x tracker) and the product term
(alpha, p, E_p, p tracker), without writing it back. E_o is its output
exponent. Each symbol component is then

    y = sat16(x_out << d)     for d = E_o + S >= 0,
    y = rnd(x_out, -d)        for d < 0,

where S is the configuration's 6-bit output scale (section 8). A left
shift by 17 or more saturates every nonzero value and can be clamped there.

5 Aligned add
=============

The vector update unit writes p', x', r' and the output x_out by one
operation. It combines a vector term a (exponent E_a) with a product term
of a scalar in vector format (s, f) and a vector v (exponent E_v).

The output exponent E_out is the E_out of section 3.2 over these terms:

.. table:: Aligned add bound terms

   ==============================  ==========================================
   Term                            Taken when
   ==============================  ==========================================
   ub(M_a + 1) 2^E_a               a's tracker nonzero
   ub(s) ub(M_v + 1) 2^(f + E_v)   s nonzero and v's tracker nonzero
   ==============================  ==========================================

If neither term is taken, the result is zero with E_out = 0. A term that is
not taken counts as zero and its memory is not read.

Each element is formed on a grid of 2^(E_out - 4), that is with four guard
bits. Each term is floored to the grid, the two are added or subtracted,
and the sum is rounded:

    G = fsh(a, E_a - E_out + 4) +/- fsh(s v, f + E_v - E_out + 4)
    result = sat16((G + 8) >> 4)

s v is the exact 32-bit product. By construction the vector term is shifted
left by at most 19 and the product term by at most 4, and G lies within
+/- 2^19, so a 22-bit sum suffices. The product term's right shift can be
clamped at 31.

6 Step-size unit
================

6.1 Operations
--------------

The unit keeps the scalars rho, rho^2 and delta g in the 24-bit format of
section 2 and produces alpha and beta in vector format. It uses the
following operations.

.. table:: Scalar operations

   ==================  ===========================================================================
   Operation           Definition
   ==================  ===========================================================================
   float(n, E)         zero for n <= 0. Else L = bitlen(n) - 1, m = n >> (L - 23) for L >= 23 or
                       n << (23 - L) otherwise (truncation), e = L + E
   mul(a, b)           zero if a or b is zero. Else P = m_a m_b (48 bits). If P[47] is set,
                       m = P[47:24] and e = e_a + e_b + 1, else m = P[46:23] and e = e_a + e_b
   recip(a)            zero if a is zero. Else Q = floor(2^47 / m_a). If Q = 2^24 (only for
                       m_a = 2^23), m = 2^23 and e = -e_a, else m = Q and e = -e_a - 1
   vec(a)              s = m_a >> 8, f = e_a - 15, zero for a zero a
   ==================  ===========================================================================

The quotient of recip is exact and is conveniently formed by a radix-4
restoring division of 2^47 by m_a, two quotient bits a cycle.

6.2 Sequence
------------

A field start clears rho, rho^2, delta g, alpha and beta. A rho request,
at the end of the initial pass and of each residual pass, performs

    rho    = float(rho_sum, rho_exponent)
    beta   = vec(mul(rho, delta g))
    rho^2  = mul(rho, rho)

After the initial pass delta g is still zero, so beta stays zero. A delta
request, at the end of each adjoint pass, performs

    delta    = float(delta_sum, delta_exponent)
    g        = recip(mul(delta, rho))
    alpha    = vec(mul(rho^2, g))
    delta g  = mul(delta, g)

so that alpha = rho / delta and delta g = 1 / rho. A delta that is zero or
negative gives alpha = 0 and delta g = 0.

6.3 Ports and latency
---------------------

The unit is the module ``step_size``. Its ports are listed in the following
table.

.. table:: step_size ports

   ================  =====  =====  =====================================================================
   Port              Dir    Width  Function
   ================  =====  =====  =====================================================================
   clk               in     1      clk_core
   rst_n             in     1      asynchronous reset, active low
   test_enable       in     1      test enable of the unit's clock gates
   field_start       in     1      clears rho, rho^2, delta g, alpha and beta
   rho_valid         in     1      rho request, one cycle
   rho_sum           in     40     exact rho sum, unsigned
   rho_exponent      in     10     2 E_r, two's complement
   delta_valid       in     1      delta request, one cycle
   delta_sum         in     41     exact delta sum, two's complement
   delta_exponent    in     10     E_p + E_q, two's complement
   alpha_mantissa    out    16     alpha in vector format
   alpha_exponent    out    10
   alpha_valid       out    1      one cycle, 22 cycles after delta_valid
   delta_zero        out    1      delta <= 0, valid with alpha_valid
   beta_mantissa     out    16     beta in vector format
   beta_exponent     out    10
   beta_valid        out    1      one cycle, 7 cycles after rho_valid
   rho_zero          out    1      rho = 0, valid with beta_valid
   busy              out    1      high from the cycle after a request to its valid cycle
   ================  =====  =====  =====================================================================

A request in cycle n gives its valid pulse in cycle n + 22 (delta) or
n + 7 (rho), and the outputs alpha or beta change in that cycle and hold
until the next result or field start. rho_zero and delta_zero hold until
the next request of their kind. A request or field start is allowed only
while busy is low. The 22 cycles of a delta request are spent as in the
following table.

.. table:: step_size latency of a delta request

   ======================  ======
   Step                    Cycles
   ======================  ======
   delta to float          2
   delta rho               3
   reciprocal              12
   alpha = rho^2 g         3
   alpha to vector format  2
   Total                   22
   ======================  ======

A rho request takes 2 cycles to float, 3 for rho (delta g) and 2 to vector
format. rho^2 and delta g are formed in the following cycles of the same
multiplier and are done before the valid pulse.

7 Early end
===========

A field ends its iterations early in two cases:

- rho = 0 after the initial or a residual pass. The residual is exactly
  zero, and the output pass follows with the current alpha (zero after the
  initial pass).
- delta <= 0 after an adjoint pass. The step-size unit sets alpha = 0, the
  residual pass is skipped, and the output pass gives x.

The output pass runs in both cases as in section 4.6. A field that ends
after its initial pass has its x tracker clear and alpha zero, so every
symbol is 0. The number of iterations of a field is the number of adjoint
passes that it ran: the cap, or fewer after an early end, and 0 for a field
that ends after its initial pass.

8 Configuration values
======================

sigma^2 is given in units of (response LSB)^2. For MMSE detection it is the
complex noise variance per chip, in chip LSB^2, divided by the mean symbol
power of the solution, whose unit is chip LSB per response LSB. For QPSK of
unit components (power 2) and responses and chips scaled by gains g_b and
g_e from the physical channel, this is sigma^2 = g_b^2 N_0 / 2. The
datapath uses the 16 leading bits of the mantissa.

The output scale S (0 to 63) sets the symbol's LSB to 2^-S chip LSB per
response LSB, that is y = x 2^S, rounded and saturated to 16 bits. A field
whose solution has unit QPSK components of x_0 chip LSB per response LSB
gives symbols of about x_0 2^S, and S is chosen so that this is near 2^13.

9 Accuracy
==========

After its iterations the fixed-point solution x_out of every field of the
test cases must be within -40 dB of a double-precision conjugate gradient
with the same number of iterations on the same integer responses, chips
and sigma^2, measured as error power over the reference solution's power.
``make model`` reports the figure for every case, and *Verification*
(model and cases) lists the figures of the run that generated the cases.
