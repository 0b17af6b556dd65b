# ---------------------------------------------------------------
# datapath.py: bit-accurate model of the CGJD datapath
# ---------------------------------------------------------------

from dataclasses import dataclass

import numpy as np

from arith import (StepSize, Tracker, aligned_add, aligned_exponent, bit_length,
                   bound_exponent, bound_product, check_exponent, coarse,
                   output_scale, round_shift, sat16)

SYMBOLS = 22
CHIPS = 367
TAPS = 31
ANTENNAS = 2
SLOTS = ANTENNAS * TAPS


@dataclass
class Field:
    """One data field as the datapath sees it (active codes by rank)."""
    mask: int
    cap: int
    sigma_mantissa: int
    sigma_exponent: int
    scale: int
    response_i: np.ndarray      # (n, 2, 31)
    response_q: np.ndarray
    chip_i: np.ndarray          # (2, 367)
    chip_q: np.ndarray
    new_responses: bool = True

    @property
    def codes(self):
        return [code for code in range(16) if self.mask >> code & 1]

    @property
    def sigma(self):
        return self.sigma_mantissa * 2.0 ** (self.sigma_exponent - 23)


def magnitude_or(*arrays):
    # OR of the ones-complement magnitudes of the components.
    total = 0
    for part in arrays:
        part = np.asarray(part, dtype=np.int64).ravel()
        if part.size:
            total |= int(np.bitwise_or.reduce(np.where(part < 0, ~part, part)))
    return total


def tap_weights(bi, bq):
    # mag1(I) + mag1(Q) + 2 for every tap, an upper bound of |I| + |Q|.
    return (np.where(bi < 0, ~bi, bi) + np.where(bq < 0, ~bq, bq) + 2).astype(np.int64)


def response_sum(bi, bq):
    # Largest over the ranks of the tap weights summed over 62 taps.
    weights = tap_weights(bi, bq)
    return int(weights.reshape(weights.shape[0], -1).sum(axis=1).max())


@dataclass
class Result:
    symbol_i: np.ndarray
    symbol_q: np.ndarray
    solution: np.ndarray        # x + alpha p before output rounding, complex
    iterations: int
    end: str


class Datapath:
    def __init__(self, lanes=4, trace=False, vectors=False, printer=print):
        assert 4 <= lanes <= 6
        self.lanes = lanes
        self.tracing = trace
        self.vectors = vectors
        self.printer = printer
        self.blocks = [list(range(start, min(start + lanes, SLOTS)))
                       for start in range(0, SLOTS, lanes)]

    # -----------------------------------------------------------
    # Trace output
    # -----------------------------------------------------------

    def report(self, name, **values):
        if not self.tracing:
            return
        items = " ".join(f"{key}={text}" for key, text in values.items())
        self.printer(f"{name:<10} {items}")

    def vector_words(self, name, vector_i, vector_q):
        if not self.vectors:
            return
        count = vector_i.shape[0]
        per_step = (count + 1) // 2
        for step in range(SYMBOLS):
            for pair in range(per_step):
                word = 0
                for half in range(2):
                    rank = 2 * pair + half
                    if rank < count:
                        element = ((int(vector_q[rank, step]) & 0xFFFF) << 16
                                   | (int(vector_i[rank, step]) & 0xFFFF))
                        word |= element << (32 * half)
                self.printer(f"  {name} {step * per_step + pair:3d} {word:016x}")

    def chip_words(self, product_i, product_q):
        if not self.vectors:
            return
        for antenna in range(ANTENNAS):
            for index in range((CHIPS + 1) // 2):
                word = 0
                for half in range(2):
                    chip = 2 * index + half
                    if chip < CHIPS:
                        element = ((int(product_q[antenna, chip]) & 0xFFFF) << 16
                                   | (int(product_i[antenna, chip]) & 0xFFFF))
                        word |= element << (32 * half)
                self.printer(f"  chprod{antenna} {index:3d} {word:016x}")

    @staticmethod
    def tracker_text(tracker):
        return f"{tracker.maximum:04x}/{int(tracker.nonzero)}"

    # -----------------------------------------------------------
    # Field
    # -----------------------------------------------------------

    def run(self, data):
        bi = np.asarray(data.response_i, dtype=np.int64)
        bq = np.asarray(data.response_q, dtype=np.int64)
        ei = np.asarray(data.chip_i, dtype=np.int64)
        eq = np.asarray(data.chip_q, dtype=np.int64)
        count = bi.shape[0]
        resp_sum = response_sum(bi, bq)
        resp_or = magnitude_or(bi, bq)
        chip_or = magnitude_or(ei, eq)
        code_bits = (count - 1).bit_length()
        sigma16 = data.sigma_mantissa >> 8
        sigma_exponent = data.sigma_exponent - 15

        step = StepSize()
        track_x = Tracker()
        track_r = Tracker()
        track_p = Tracker()
        track_q = Tracker()
        track_u = Tracker()
        shape = (count, SYMBOLS)
        x_i = np.zeros(shape, np.int64)
        x_q = np.zeros(shape, np.int64)
        exp_x = 0
        self.report("field", mask=f"{data.mask:04x}", cap=data.cap,
                    sigma=f"{data.sigma_mantissa:06x}/{data.sigma_exponent}",
                    scale=data.scale, resp_sum=f"{resp_sum:06x}", resp_or=f"{resp_or:04x}",
                    chip_or=f"{chip_or:03x}")

        # initial pass r = A^H e, p = r
        bound = bound_product(coarse(resp_sum), coarse(chip_or + 1))
        shift = max(0, bound_exponent([bound]))
        r_i, r_q = self.adjoint_sums(bi, bq, ei, eq, shift)
        exp_r = shift
        track_r.record(r_i, r_q)
        p_i, p_q = r_i.copy(), r_q.copy()
        exp_p = exp_r
        track_p.copy_from(track_r)
        rho_sum = int(np.sum(r_i * r_i + r_q * r_q))
        rho_zero = step.load_rho(rho_sum, check_exponent(2 * exp_r, "rho exponent"))
        self.report("initial", shift=shift, E_r=exp_r, r_max=self.tracker_text(track_r),
                    rho=f"{rho_sum:010x}", rho_f=self.float_text(step.rho))
        self.vector_words("vec_r", r_i, r_q)

        iterations = 0
        end = "cap"
        if rho_zero:
            end = "rho"
        while not rho_zero:
            iterations += 1

            # fused update p = r + beta p, x = x + alpha_prev p
            alpha = step.alpha
            beta = step.beta
            exp_new_p, use_r, use_bp = aligned_exponent(
                (exp_r, track_r), (beta[0], beta[1], exp_p, track_p))
            exp_new_x, use_x, use_ap = aligned_exponent(
                (exp_x, track_x), (alpha[0], alpha[1], exp_p, track_p))
            new_p_i = aligned_add(r_i, exp_r, use_r, beta[0], beta[1], p_i, exp_p,
                                  use_bp, False, exp_new_p)
            new_p_q = aligned_add(r_q, exp_r, use_r, beta[0], beta[1], p_q, exp_p,
                                  use_bp, False, exp_new_p)
            x_i = aligned_add(x_i, exp_x, use_x, alpha[0], alpha[1], p_i, exp_p,
                              use_ap, False, exp_new_x)
            x_q = aligned_add(x_q, exp_x, use_x, alpha[0], alpha[1], p_q, exp_p,
                              use_ap, False, exp_new_x)
            p_i, p_q = new_p_i, new_p_q
            exp_p = check_exponent(exp_new_p, "E_p")
            exp_x = check_exponent(exp_new_x, "E_x")
            track_p.clear()
            track_p.record(p_i, p_q)
            track_x.clear()
            track_x.record(x_i, x_q)
            self.report("update", iteration=iterations,
                        alpha=self.vector_scalar_text(alpha),
                        beta=self.vector_scalar_text(beta),
                        E_p=exp_p, p_max=self.tracker_text(track_p),
                        E_x=exp_x, x_max=self.tracker_text(track_x))
            self.vector_words("vec_p", p_i, p_q)
            self.vector_words("vec_x", x_i, x_q)

            # forward pass u = A p
            shift_forward = bit_length(resp_or) + code_bits + 2
            exp_u = check_exponent(exp_p + shift_forward, "E_u")
            u_i, u_q = self.forward(bi, bq, p_i, p_q, shift_forward, track_u)
            self.report("forward", iteration=iterations, shift=shift_forward, E_u=exp_u,
                        u_max=self.tracker_text(track_u))
            self.chip_words(u_i, u_q)

            # adjoint pass q = A^H u + sigma^2 p
            terms = []
            if track_u.nonzero:
                terms.append(bound_product(coarse(resp_sum), track_u.bound(), exp_u))
            if sigma16 != 0 and track_p.nonzero:
                terms.append(bound_product(coarse(sigma16), track_p.bound(),
                                           sigma_exponent + exp_p))
            exp_q = max(exp_u, bound_exponent(terms)) if terms else exp_u
            exp_q = check_exponent(exp_q, "E_q")
            shift_adjoint = exp_q - exp_u
            shift_sigma = exp_q - sigma_exponent - exp_p
            q_i, q_q = self.adjoint_sums(bi, bq, u_i, u_q, shift_adjoint,
                                         sigma16, shift_sigma, p_i, p_q)
            track_q.clear()
            track_q.record(q_i, q_q)
            delta_sum = int(np.sum(p_i * q_i + p_q * q_q))
            delta_zero = step.load_delta(
                delta_sum, check_exponent(exp_p + exp_q, "delta exponent"))
            self.report("adjoint", iteration=iterations, shift=shift_adjoint,
                        sigma_shift=shift_sigma, E_q=exp_q,
                        q_max=self.tracker_text(track_q), delta=f"{delta_sum & (2**41 - 1):011x}")
            self.report("step", iteration=iterations,
                        delta_f=self.float_text(step.delta),
                        delta_rho=self.float_text(step.delta_rho),
                        g=self.float_text(step.reciprocal),
                        alpha_f=self.float_text(step.alpha_float),
                        alpha=self.vector_scalar_text(step.alpha),
                        delta_g=self.float_text(step.delta_g))
            self.vector_words("vec_q", q_i, q_q)
            if delta_zero:
                end = "delta"
                break
            if iterations == data.cap:
                break

            # residual pass r = r - alpha q
            alpha = step.alpha
            exp_new_r, use_r, use_aq = aligned_exponent(
                (exp_r, track_r), (alpha[0], alpha[1], exp_q, track_q))
            r_i = aligned_add(r_i, exp_r, use_r, alpha[0], alpha[1], q_i, exp_q,
                              use_aq, True, exp_new_r)
            r_q = aligned_add(r_q, exp_r, use_r, alpha[0], alpha[1], q_q, exp_q,
                              use_aq, True, exp_new_r)
            exp_r = check_exponent(exp_new_r, "E_r")
            track_r.clear()
            track_r.record(r_i, r_q)
            rho_sum = int(np.sum(r_i * r_i + r_q * r_q))
            rho_zero = step.load_rho(rho_sum, check_exponent(2 * exp_r, "rho exponent"))
            self.report("residual", iteration=iterations, E_r=exp_r,
                        r_max=self.tracker_text(track_r), rho=f"{rho_sum:010x}",
                        rho_f=self.float_text(step.rho),
                        beta_f=self.float_text(step.beta_float),
                        beta=self.vector_scalar_text(step.beta))
            self.vector_words("vec_r", r_i, r_q)
            if rho_zero:
                end = "rho"

        # output pass y = x + alpha p
        alpha = step.alpha
        exp_out, use_x, use_ap = aligned_exponent(
            (exp_x, track_x), (alpha[0], alpha[1], exp_p, track_p))
        out_i = aligned_add(x_i, exp_x, use_x, alpha[0], alpha[1], p_i, exp_p,
                            use_ap, False, exp_out)
        out_q = aligned_add(x_q, exp_x, use_x, alpha[0], alpha[1], p_q, exp_p,
                            use_ap, False, exp_out)
        symbol_i = output_scale(out_i, exp_out + data.scale)
        symbol_q = output_scale(out_q, exp_out + data.scale)
        solution = (out_i + 1j * out_q) * 2.0 ** exp_out
        self.report("output", iterations=iterations, end=end, E_out=exp_out,
                    shift=exp_out + data.scale)
        self.vector_words("symbols", symbol_i, symbol_q)
        return Result(symbol_i, symbol_q, solution, iterations, end)

    # -----------------------------------------------------------
    # Passes
    # -----------------------------------------------------------

    def adjoint_sums(self, bi, bq, chip_i, chip_q, shift,
                     sigma16=0, sigma_shift=0, p_i=None, p_q=None):
        """Initial and adjoint passes: per tap block conj(b) u into vec_r or vec_q."""
        count = bi.shape[0]
        symbols = np.arange(SYMBOLS)
        acc_i = np.zeros((count, SYMBOLS), np.int64)
        acc_q = np.zeros((count, SYMBOLS), np.int64)
        last = len(self.blocks) - 1
        for index, block in enumerate(self.blocks):
            tree_i = np.zeros((count, SYMBOLS), np.int64)
            tree_q = np.zeros((count, SYMBOLS), np.int64)
            for slot in block:
                antenna, tap = divmod(slot, TAPS)
                ui = chip_i[antenna, 16 * symbols + tap][None, :]
                uq = chip_q[antenna, 16 * symbols + tap][None, :]
                ci = bi[:, antenna, tap][:, None]
                cq = bq[:, antenna, tap][:, None]
                tree_i += ci * ui + cq * uq
                tree_q += ci * uq - cq * ui
            part_i = round_shift(tree_i, shift)
            part_q = round_shift(tree_q, shift)
            if index == last and sigma16 != 0:
                part_i = part_i + round_shift(sigma16 * p_i, sigma_shift)
                part_q = part_q + round_shift(sigma16 * p_q, sigma_shift)
            if index == 0:
                acc_i = sat16(part_i)
                acc_q = sat16(part_q)
            else:
                acc_i = sat16(acc_i + part_i)
                acc_q = sat16(acc_q + part_q)
        return acc_i, acc_q

    def forward(self, bi, bq, p_i, p_q, shift, tracker):
        """Forward pass: per lane sum over codes, added into chprod."""
        symbols = np.arange(SYMBOLS)
        u_i = np.zeros((ANTENNAS, CHIPS), np.int64)
        u_q = np.zeros((ANTENNAS, CHIPS), np.int64)
        tracker.clear()
        for block in self.blocks:
            for slot in block:
                antenna, tap = divmod(slot, TAPS)
                ci = bi[:, antenna, tap][:, None]
                cq = bq[:, antenna, tap][:, None]
                lane_i = np.sum(ci * p_i - cq * p_q, axis=0)
                lane_q = np.sum(ci * p_q + cq * p_i, axis=0)
                chips = 16 * symbols + tap
                first = (tap < 16) | (chips >= 352)
                value_i = round_shift(lane_i, shift)
                value_q = round_shift(lane_q, shift)
                new_i = np.where(first, sat16(value_i), sat16(u_i[antenna, chips] + value_i))
                new_q = np.where(first, sat16(value_q), sat16(u_q[antenna, chips] + value_q))
                u_i[antenna, chips] = new_i
                u_q[antenna, chips] = new_q
                tracker.record(new_i, new_q)
        return u_i, u_q

    # -----------------------------------------------------------
    # Formatting
    # -----------------------------------------------------------

    @staticmethod
    def float_text(value):
        return f"{value[0]:06x}/{value[1]}"

    @staticmethod
    def vector_scalar_text(value):
        return f"{value[0]:04x}/{value[1]}"
