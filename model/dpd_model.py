#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# dpd_model.py  Bit-exact reference model of the DPD datapath
# ---------------------------------------------------------------------------

import argparse
import math
import random
import sys
import time
from collections import namedtuple
from dataclasses import dataclass, field

# ---------------------------------------------------------------------------
# Constants
# ---------------------------------------------------------------------------

N_CANDIDATES    = 20
B_ENTRY_BASE    = 210
N_COV_ENTRIES   = 230
CAPTURE_LENGTH  = 256
FIRST_SAMPLE    = 2
LAST_SAMPLE     = 253
LAGS            = (-2, -1, 0, 1, 2)
LAG_PRIORITY    = (0, -1, 1, -2, 2)
MAX_ITERATIONS  = 20
PAIR_WINDOW     = 4
IDENTITY_COEF   = 16384
MATRIX_SHIFT    = 6
ENERGY_SHIFT    = 14

OK          = 0
DENOM       = 1
ALPHA_RANGE = 2
BETA_RANGE  = 3
COEF_RANGE  = 4
ORX_RESET   = 5
TAG_CHANGE  = 6
CAP_TIMEOUT = 7

STATUS_NAMES = ("OK", "DENOM", "ALPHA_RANGE", "BETA_RANGE", "COEF_RANGE",
                "ORX_RESET", "TAG_CHANGE", "CAP_TIMEOUT")

Slot      = namedtuple("Slot", "term c_re c_im")
Pair      = namedtuple("Pair", "open_cycle issue_cycle a b")
TraceStep = namedtuple("TraceStep", "s sigma alpha beta rho")

# ---------------------------------------------------------------------------
# Integer helpers
# ---------------------------------------------------------------------------


def wrap(value, bits):
    modulus = 1 << bits
    value &= modulus - 1
    return value - modulus if value >> (bits - 1) else value


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if value > high else low if value < low else value


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def msb(value):
    return value.bit_length() - 1


def mag(value):
    return value if value >= 0 else ~value


# ---------------------------------------------------------------------------
# Sample words
# ---------------------------------------------------------------------------


def unpack(word):
    """Split a 32-bit sample word into signed (I, Q)."""
    word &= 0xFFFFFFFF
    return wrap(word & 0xFFFF, 16), wrap(word >> 16, 16)


def pack(i, q):
    """Join signed 16-bit I and Q into a sample word (I in bits 15:0)."""
    if sat(i, 16) != i or sat(q, 16) != q:
        raise ValueError(f"sample part out of 16-bit range: ({i}, {q})")
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


# ---------------------------------------------------------------------------
# Envelope and polynomials
# ---------------------------------------------------------------------------


def envelope(x_re, x_im):
    return math.isqrt(x_re * x_re + x_im * x_im)


def polys(e):
    """Return (P0, P1, P2, P3) for a 16-bit unsigned envelope."""
    e2 = (e * e) >> 15
    e3 = (e2 * e) >> 15
    p1 = e - 16384
    p2 = e2 - e + 5461
    p3 = e3 - ((49152 * e2) >> 15) + ((19661 * e) >> 15) - 1638
    return 32768, p1, p2, p3


# ---------------------------------------------------------------------------
# Candidate terms
# ---------------------------------------------------------------------------

OWN     = 0
PARTNER = 1

# (tap m, envelope source, envelope delay, order k)
TERM_TABLE = (
    tuple((t // 4, OWN, t // 4, t % 4) for t in range(12))
    + ((0, OWN, 1, 1), (0, OWN, 1, 2))
    + ((1, OWN, 0, 1), (1, OWN, 0, 2))
    + ((0, PARTNER, 0, 1), (0, PARTNER, 0, 2))
    + ((1, PARTNER, 1, 1), (1, PARTNER, 1, 2))
)


def term_operands(term, samples, own_polys, partner_polys):
    """Sample x(n-m) and polynomial value of a term, or None above 19.

    samples[m] is x(n-m) as (re, im), own_polys[d] the polynomials of
    e(n-d) and partner_polys[d] those of ep(n-d).
    """
    if term >= N_CANDIDATES:
        return None
    tap, source, delay, order = TERM_TABLE[term]
    table = own_polys if source == OWN else partner_polys
    return samples[tap], table[delay][order]


def basis_term(sample, poly):
    x_re, x_im = sample
    return sat(rnd(x_re * poly, 15), 18), sat(rnd(x_im * poly, 15), 18)


def cov_index(i, j):
    if not 0 <= i <= j < N_CANDIDATES:
        raise ValueError(f"no covariance entry for ({i}, {j})")
    return 20 * i - i * (i - 1) // 2 + (j - i)


# ---------------------------------------------------------------------------
# Input pairing
# ---------------------------------------------------------------------------


def _enabled(enable, cycle):
    return enable(cycle) if callable(enable) else bool(enable)


def _check_spacing(arrivals, name):
    previous = None
    for cycle, _ in arrivals:
        if previous is not None and cycle - previous < PAIR_WINDOW:
            raise ValueError(f"branch {name} samples at cycles {previous} and "
                             f"{cycle} are closer than {PAIR_WINDOW} cycles")
        previous = cycle


def pair_samples(arrivals_a, arrivals_b, en_a=True, en_b=True):
    """Form A/B pairs from (cycle, word) arrivals at the input register.

    A pair opens on the first arrival while none is open, takes arrivals
    in that cycle and the three after it, and is issued at the end of the
    fourth cycle (issue_cycle = open_cycle + 3). en_a and en_b are booleans
    or functions of the cycle. A missing member is None.
    """
    arrivals_a = sorted(arrivals_a)
    arrivals_b = sorted(arrivals_b)
    _check_spacing(arrivals_a, "A")
    _check_spacing(arrivals_b, "B")

    events = [(cycle, 0, word) for cycle, word in arrivals_a
              if _enabled(en_a, cycle)]
    events += [(cycle, 1, word) for cycle, word in arrivals_b
               if _enabled(en_b, cycle)]
    events.sort(key=lambda event: (event[0], event[1]))

    pairs = []
    open_cycle = None
    members = [None, None]
    for cycle, branch, word in events:
        if open_cycle is not None and cycle > open_cycle + PAIR_WINDOW - 1:
            pairs.append(Pair(open_cycle, open_cycle + PAIR_WINDOW - 1,
                              members[0], members[1]))
            open_cycle = None
        if open_cycle is None:
            open_cycle = cycle
            members = [None, None]
        members[branch] = word & 0xFFFFFFFF
    if open_cycle is not None:
        pairs.append(Pair(open_cycle, open_cycle + PAIR_WINDOW - 1,
                          members[0], members[1]))
    return pairs


# ---------------------------------------------------------------------------
# Actuator
# ---------------------------------------------------------------------------


def identity_bank(n_terms=8):
    return [Slot(0, IDENTITY_COEF, 0)] + [Slot(0, 0, 0)] * (n_terms - 1)


class Actuator:
    """Live actuator of one branch with active and shadow banks."""

    def __init__(self, n_terms=8):
        self.n_terms = n_terms
        self.active = identity_bank(n_terms)
        self.shadow = identity_bank(n_terms)
        self.clear_taps()

    def clear_taps(self):
        self.sample_taps = [(0, 0), (0, 0)]
        self.envelope_taps = [0, 0]
        self.partner_tap = 0

    def swap(self):
        # Copy, not exchange: the shadow bank keeps its contents after a swap
        self.active = [Slot(*slot) for slot in self.shadow]

    def load_shadow(self, bank):
        if len(bank) != self.n_terms:
            raise ValueError(f"bank has {len(bank)} slots, expected {self.n_terms}")
        self.shadow = [Slot(*slot) for slot in bank]

    def step(self, own_word, partner_word=None):
        """Output word for one pair holding a sample of this branch."""
        sample = unpack(own_word)
        partner = unpack(partner_word) if partner_word is not None else (0, 0)
        own_env = envelope(*sample)
        partner_env = envelope(*partner)

        samples = [sample] + self.sample_taps
        own_polys = [polys(own_env)] + [polys(e) for e in self.envelope_taps]
        partner_polys = [polys(partner_env), polys(self.partner_tap)]

        # Slot sum
        acc_re = 0
        acc_im = 0
        for slot in self.active:
            operands = term_operands(slot.term, samples, own_polys, partner_polys)
            if operands is None:
                continue
            (x_re, x_im), poly = operands
            v_re = sat(rnd(slot.c_re * poly, 15), 18)
            v_im = sat(rnd(slot.c_im * poly, 15), 18)
            acc_re += v_re * x_re - v_im * x_im
            acc_im += v_re * x_im + v_im * x_re

        # Tap memory
        self.sample_taps = [sample, self.sample_taps[0]]
        self.envelope_taps = [own_env, self.envelope_taps[0]]
        self.partner_tap = partner_env

        return pack(sat(rnd(acc_re, 14), 16), sat(rnd(acc_im, 14), 16))


def live_outputs(pairs, actuator_a, actuator_b):
    """Run issued pairs through both actuators, returning two word lists."""
    out_a = []
    out_b = []
    for pair in pairs:
        if pair.a is not None:
            out_a.append(actuator_a.step(pair.a, pair.b))
        if pair.b is not None:
            out_b.append(actuator_b.step(pair.b, pair.a))
    return out_a, out_b


# ---------------------------------------------------------------------------
# Capture
# ---------------------------------------------------------------------------


def tx_capture(pairs):
    """TX reference blocks from the first 256 pairs after the trigger."""
    if len(pairs) < CAPTURE_LENGTH:
        raise ValueError(f"{len(pairs)} pairs given, {CAPTURE_LENGTH} needed")
    block_a = [pair.a if pair.a is not None else 0 for pair in pairs[:CAPTURE_LENGTH]]
    block_b = [pair.b if pair.b is not None else 0 for pair in pairs[:CAPTURE_LENGTH]]
    return block_a, block_b


def orx_capture(valid_samples, delay_a=0, delay_b=0):
    """ORx capture from the (word, branch) samples seen with orx_valid high.

    Returns (tag, block, code). The first valid sample only latches the
    tag. The next D samples are skipped and the 256 after them stored. On a
    tag change the block is None.
    """
    if not valid_samples:
        raise ValueError("no ORx samples given")
    tag = valid_samples[0][1]
    delay = delay_a if tag == 0 else delay_b
    if not 0 <= delay <= 511:
        raise ValueError(f"ORx delay {delay} outside 0 to 511")
    needed = 1 + delay + CAPTURE_LENGTH
    if len(valid_samples) < needed:
        raise ValueError(f"{len(valid_samples)} ORx samples given, {needed} needed")
    for word, branch in valid_samples[:needed]:
        if branch != tag:
            return tag, None, TAG_CHANGE
    block = [word & 0xFFFFFFFF for word, _ in valid_samples[1 + delay:needed]]
    return tag, block, OK


def capture_words(block):
    """Pack a 256-sample block into the 128 64-bit macro words."""
    return [(block[2 * k + 1] << 32) | block[2 * k] for k in range(CAPTURE_LENGTH // 2)]


# ---------------------------------------------------------------------------
# Update
# ---------------------------------------------------------------------------


@dataclass
class UpdateResult:
    code: int = OK
    lag: int = 0
    lag_sums: list = field(default_factory=list)
    metrics: list = field(default_factory=list)
    cov: list = field(default_factory=list)
    A: list = field(default_factory=list)
    bv: list = field(default_factory=list)
    D: list = field(default_factory=list)
    c_initial: list = field(default_factory=list)
    delta: list = field(default_factory=list)
    r: list = field(default_factory=list)
    p: list = field(default_factory=list)
    q: list = None
    rho_initial: int = 0
    rho: int = 0
    iterations: int = 0
    trace: list = field(default_factory=list)
    cn: list = field(default_factory=list)
    c16: list = field(default_factory=list)
    energies: list = field(default_factory=list)
    kept: list = field(default_factory=list)
    shadow_bank: list = None

    @property
    def status_name(self):
        return STATUS_NAMES[self.code]


def _gain_parts(gain):
    if isinstance(gain, int):
        return unpack(gain)
    g_re, g_im = gain
    if sat(g_re, 16) != g_re or sat(g_im, 16) != g_im:
        raise ValueError(f"gain part out of 16-bit range: {gain}")
    return g_re, g_im


def _dot(u, v):
    return sum(ur * vr + ui * vi for (ur, ui), (vr, vi) in zip(u, v)) >> 24


def align(x, yo):
    """Lag sums C_L and metrics M_L for L = -2 to +2, and the chosen lag."""
    sums = []
    metrics = []
    for lag in LAGS:
        c_re = 0
        c_im = 0
        for n in range(FIRST_SAMPLE, LAST_SAMPLE + 1):
            x_re, x_im = x[n]
            y_re, y_im = yo[n + lag]
            c_re += x_re * y_re + x_im * y_im
            c_im += x_re * y_im - x_im * y_re
        c_re = wrap(c_re, 48)
        c_im = wrap(c_im, 48)
        sums.append((c_re, c_im))
        metrics.append(abs(c_re) + abs(c_im))

    chosen = LAG_PRIORITY[0]
    for lag in LAG_PRIORITY[1:]:
        if metrics[lag + 2] > metrics[chosen + 2]:
            chosen = lag
    return sums, metrics, chosen


def basis_block(x, partner):
    """phi_t(n) for n = 2 to 253, as a list indexed n - 2 of 20 terms."""
    own_polys = [polys(envelope(*sample)) for sample in x]
    partner_polys = [polys(envelope(*sample)) for sample in partner]
    phi = []
    for n in range(FIRST_SAMPLE, LAST_SAMPLE + 1):
        samples = (x[n], x[n - 1], x[n - 2])
        own = (own_polys[n], own_polys[n - 1], own_polys[n - 2])
        other = (partner_polys[n], partner_polys[n - 1])
        terms = []
        for term in range(N_CANDIDATES):
            sample, poly = term_operands(term, samples, own, other)
            terms.append(basis_term(sample, poly))
        phi.append(terms)
    return phi


def error_block(x, yo, gain, lag):
    g_re, g_im = gain
    eps = []
    for n in range(FIRST_SAMPLE, LAST_SAMPLE + 1):
        y_re, y_im = yo[n + lag]
        prod_re = g_re * y_re - g_im * y_im
        prod_im = g_re * y_im + g_im * y_re
        eps.append((sat(rnd(prod_re, 14) - x[n][0], 18),
                    sat(rnd(prod_im, 14) - x[n][1], 18)))
    return eps


def covariance(phi, eps):
    """The 230 wrapped 48-bit entries in buffer word order."""
    columns_re = [[terms[t][0] for terms in phi] for t in range(N_CANDIDATES)]
    columns_im = [[terms[t][1] for terms in phi] for t in range(N_CANDIDATES)]
    cov = []
    for i in range(N_CANDIDATES):
        a_re = columns_re[i]
        a_im = columns_im[i]
        for j in range(i, N_CANDIDATES):
            b_re = columns_re[j]
            b_im = columns_im[j]
            re = sum(map(int.__mul__, a_re, b_re)) + sum(map(int.__mul__, a_im, b_im))
            im = sum(map(int.__mul__, a_re, b_im)) - sum(map(int.__mul__, a_im, b_re))
            cov.append((wrap(re, 48), wrap(im, 48)))
    e_re = [value[0] for value in eps]
    e_im = [value[1] for value in eps]
    for i in range(N_CANDIDATES):
        a_re = columns_re[i]
        a_im = columns_im[i]
        re = sum(map(int.__mul__, a_re, e_re)) + sum(map(int.__mul__, a_im, e_im))
        im = sum(map(int.__mul__, a_re, e_im)) - sum(map(int.__mul__, a_im, e_re))
        cov.append((wrap(re, 48), wrap(im, 48)))
    return cov


def solver_matrix(cov, lam):
    """A, bv and D from the covariance entries.

    The lower triangle is the conjugate of the shifted upper entry, as the
    lane negates the imaginary product instead of the 48-bit operand.
    """
    lam &= 0xFFFFFFFF
    matrix = [[(0, 0)] * N_CANDIDATES for _ in range(N_CANDIDATES)]
    for i in range(N_CANDIDATES):
        for j in range(i, N_CANDIDATES):
            re, im = cov[cov_index(i, j)]
            if i == j:
                matrix[i][i] = (sat((re >> MATRIX_SHIFT) + lam, 32), 0)
            else:
                a_re = sat(re >> MATRIX_SHIFT, 32)
                a_im = sat(im >> MATRIX_SHIFT, 32)
                matrix[i][j] = (a_re, a_im)
                matrix[j][i] = (a_re, sat(-a_im, 32))
    bv = [(sat(re >> MATRIX_SHIFT, 32), sat(im >> MATRIX_SHIFT, 32))
          for re, im in cov[B_ENTRY_BASE:N_COV_ENTRIES]]
    diag = [sat(cov[cov_index(t, t)][0] >> ENERGY_SHIFT, 32) for t in range(N_CANDIDATES)]
    return matrix, bv, diag


def bank_vector(bank):
    """c vector (Q8.24) from a bank, summing slots that name one term."""
    c = [[0, 0] for _ in range(N_CANDIDATES)]
    for slot in bank:
        if slot[0] < N_CANDIDATES:
            c[slot[0]][0] += slot[1] << 10
            c[slot[0]][1] += slot[2] << 10
    return [tuple(value) for value in c]


def conjugate_gradient(matrix, bv, thresh, result):
    """Run the solver loop into result and return the status code."""
    thresh &= 0xFFFFFFFF
    delta = [(0, 0)] * N_CANDIDATES
    r = list(bv)
    p = list(bv)
    rho = _dot(r, r)
    result.rho_initial = rho
    code = OK
    iteration = 0

    while iteration < MAX_ITERATIONS and rho > thresh:
        top = 0
        for p_re, p_im in p:
            top |= mag(p_re) | mag(p_im)
        s = max(0, msb(top) - 16)
        scaled = [(p_re >> s, p_im >> s) for p_re, p_im in p]

        # Matrix-vector product
        q = []
        for row in matrix:
            acc_re = 0
            acc_im = 0
            for (a_re, a_im), (s_re, s_im) in zip(row, scaled):
                acc_re += a_re * s_re - a_im * s_im
                acc_im += a_re * s_im + a_im * s_re
            q.append((sat(acc_re >> (24 - s), 32), sat(acc_im >> (24 - s), 32)))
        result.q = q

        sigma = _dot(p, q)
        if sigma <= 0:
            result.trace.append(TraceStep(s, sigma, None, None, None))
            code = DENOM
            break
        alpha = (rho << 24) // sigma
        if alpha >= 1 << 31:
            result.trace.append(TraceStep(s, sigma, alpha, None, None))
            code = ALPHA_RANGE
            break

        delta = [(sat(d_re + ((alpha * p_re) >> 24), 32),
                  sat(d_im + ((alpha * p_im) >> 24), 32))
                 for (d_re, d_im), (p_re, p_im) in zip(delta, p)]
        r = [(sat(r_re - ((alpha * q_re) >> 24), 32),
              sat(r_im - ((alpha * q_im) >> 24), 32))
             for (r_re, r_im), (q_re, q_im) in zip(r, q)]
        rho_new = _dot(r, r)
        beta = (rho_new << 24) // rho
        if beta >= 1 << 31:
            result.trace.append(TraceStep(s, sigma, alpha, beta, rho_new))
            code = BETA_RANGE
            break

        p = [(sat(r_re + ((beta * p_re) >> 24), 32),
              sat(r_im + ((beta * p_im) >> 24), 32))
             for (r_re, r_im), (p_re, p_im) in zip(r, p)]
        result.trace.append(TraceStep(s, sigma, alpha, beta, rho_new))
        rho = rho_new
        iteration += 1

    result.delta = delta
    result.r = r
    result.p = p
    result.rho = rho
    result.iterations = iteration
    return code


def update(tx_a, tx_b, orx, branch, gain=(16384, 0), lam=0x40000, thresh=16,
           mu=1, active_bank=None, n_terms=8):
    """One update of the target branch from captured 256-word blocks.

    gain is (G real, G imaginary) or the GAIN register word, lam, thresh
    and mu the register values. Returns an UpdateResult with code 0 to 4.
    """
    for name, block in (("tx_a", tx_a), ("tx_b", tx_b), ("orx", orx)):
        if len(block) != CAPTURE_LENGTH:
            raise ValueError(f"{name} has {len(block)} words, {CAPTURE_LENGTH} needed")
    if branch not in (0, 1):
        raise ValueError("branch must be 0 (A) or 1 (B)")
    if not 0 <= mu <= 7:
        raise ValueError("MU is a 3-bit field")
    if active_bank is None:
        active_bank = identity_bank(n_terms)

    own_words, partner_words = (tx_a, tx_b) if branch == 0 else (tx_b, tx_a)
    x = [unpack(word) for word in own_words]
    partner = [unpack(word) for word in partner_words]
    yo = [unpack(word) for word in orx]
    result = UpdateResult()

    # Alignment
    result.lag_sums, result.metrics, result.lag = align(x, yo)

    # Terms, error and covariance
    phi = basis_block(x, partner)
    eps = error_block(x, yo, _gain_parts(gain), result.lag)
    result.cov = covariance(phi, eps)

    # Solve
    result.A, result.bv, result.D = solver_matrix(result.cov, lam)
    result.c_initial = bank_vector(active_bank)

    # A capture with no signal of the target branch loads nothing
    if not any(result.D):
        result.delta = [(0, 0)] * N_CANDIDATES
        result.iterations = 0
        result.code = DENOM
        return result

    code = conjugate_gradient(result.A, result.bv, thresh, result)
    if code != OK:
        result.code = code
        return result

    # Coefficient update and pruning
    result.cn = [(c_re - (d_re >> mu), c_im - (d_im >> mu))
                 for (c_re, c_im), (d_re, d_im) in zip(result.c_initial, result.delta)]
    result.c16 = [(rnd(c_re, 10), rnd(c_im, 10)) for c_re, c_im in result.cn]
    result.energies = [(c_re * c_re + c_im * c_im) * result.D[t]
                       for t, (c_re, c_im) in enumerate(result.c16)]
    ranking = sorted(range(N_CANDIDATES), key=lambda t: (-result.energies[t], t))
    result.kept = sorted(ranking[:n_terms])
    for t in result.kept:
        c_re, c_im = result.c16[t]
        if sat(c_re, 16) != c_re or sat(c_im, 16) != c_im:
            result.code = COEF_RANGE
            return result
    result.shadow_bank = [Slot(t, *result.c16[t]) for t in result.kept]
    return result


# ---------------------------------------------------------------------------
# Register images
# ---------------------------------------------------------------------------


def cov_registers(entry):
    """COV_DATA0 to COV_DATA2 for one (re, im) entry."""
    re = entry[0] & ((1 << 48) - 1)
    im = entry[1] & ((1 << 48) - 1)
    return (re & 0xFFFFFFFF,
            ((im & 0xFFFF) << 16) | (re >> 32),
            im >> 16)


def bank_registers(bank):
    """Two words per slot: {c imag, c real} and the term index."""
    return [(((slot[2] & 0xFFFF) << 16) | (slot[1] & 0xFFFF), slot[0] & 0x1F)
            for slot in bank]


def vector_registers(vector):
    return [(re & 0xFFFFFFFF, im & 0xFFFFFFFF) for re, im in vector]


def status_fields(result, branch):
    """LAST_CODE, LAST_BRANCH, LAST_ITER and LAST_LAG bits of STATUS."""
    return ((result.code << 8) | (branch << 11)
            | ((result.iterations & 0x1F) << 12) | ((result.lag + 2) << 17))


# ---------------------------------------------------------------------------
# Synthetic link for checks
# ---------------------------------------------------------------------------


def gaussian_words(count, rms, seed):
    """Complex Gaussian sample words at an RMS magnitude of rms full scale."""
    generator = random.Random(seed)
    sigma = rms * 32768 / math.sqrt(2)
    words = []
    for _ in range(count):
        i = sat(round(generator.gauss(0, sigma)), 16)
        q = sat(round(generator.gauss(0, sigma)), 16)
        words.append(pack(i, q))
    return words


def power_amplifier(words, cubic=-0.1, memory=(0.0, 0.0)):
    """Quantized y = z + cubic z |z|^2 + memory z(n-1), full scale 1."""
    out = []
    previous = 0j
    for word in words:
        i, q = unpack(word)
        z = complex(i, q) / 32768
        y = z + cubic * z * abs(z) ** 2 + complex(*memory) * previous
        previous = z
        out.append(pack(sat(round(y.real * 32768), 16), sat(round(y.imag * 32768), 16)))
    return out


def closed_loop(updates, rms=0.316, cubic=-0.1, memory=(0.0, 0.0), orx_lag=0,
                lam=0x40000, thresh=16, mu=1, seed=1, n_terms=8):
    """Repeated branch A updates with full pairs and a swap after each."""
    actuator_a = Actuator(n_terms)
    actuator_b = Actuator(n_terms)
    results = []
    for index in range(updates):
        count = CAPTURE_LENGTH + 8
        words_a = gaussian_words(count, rms, seed * 1000 + 2 * index)
        words_b = gaussian_words(count, rms, seed * 1000 + 2 * index + 1)
        pairs = pair_samples([(4 * n, w) for n, w in enumerate(words_a)],
                             [(4 * n + 1, w) for n, w in enumerate(words_b)])
        out_a, _ = live_outputs(pairs, actuator_a, actuator_b)
        received = power_amplifier(out_a, cubic, memory)

        # The ORx block starts orx_lag samples late against the TX block
        start = 4
        tx_a, tx_b = tx_capture(pairs[start:])
        orx = received[start + orx_lag:start + orx_lag + CAPTURE_LENGTH]
        result = update(tx_a, tx_b, orx, 0, lam=lam, thresh=thresh, mu=mu,
                        active_bank=actuator_a.active, n_terms=n_terms)
        results.append(result)
        if result.code == OK:
            actuator_a.load_shadow(result.shadow_bank)
            actuator_a.swap()
    return results, actuator_a


# ---------------------------------------------------------------------------
# Self-checks
# ---------------------------------------------------------------------------


def check_identity():
    generator = random.Random(7)
    edges = [(0, 0), (-32768, -32768), (32767, 32767), (-32768, 32767),
             (32767, -32768), (1, -1), (-1, 0)]
    words = [pack(*part) for part in edges]
    words += [generator.getrandbits(32) for _ in range(500)]
    partners = [generator.getrandbits(32) for _ in words]
    actuator = Actuator(8)
    actuator.active = identity_bank(8)
    failures = 0
    for word, partner in zip(words, partners):
        out = actuator.step(word, partner)
        if out != word:
            failures += 1
    return failures == 0, f"{len(words)} words, {failures} differ"


def check_envelope():
    cases = {(0, 0): 0, (-32768, 0): 32768, (0, -32768): 32768,
             (-32768, -32768): 46340, (32767, 32767): 46339,
             (32767, -32768): 46340, (3, 4): 5, (-1, -1): 1}
    wrong = [(part, envelope(*part), want) for part, want in cases.items()
             if envelope(*part) != want]
    generator = random.Random(11)
    for _ in range(20000):
        x_re = generator.randint(-32768, 32767)
        x_im = generator.randint(-32768, 32767)
        e = envelope(x_re, x_im)
        square = x_re * x_re + x_im * x_im
        if not (e * e <= square < (e + 1) * (e + 1)) or e > 46340:
            wrong.append(((x_re, x_im), e, "floor sqrt"))
    return not wrong, f"{len(cases)} edge cases and 20000 random, {len(wrong)} wrong"


def check_polys():
    low = list(polys(0))
    high = list(polys(0))
    for e in range(65536):
        values = polys(e)
        for k in range(4):
            low[k] = min(low[k], values[k])
            high[k] = max(high[k], values[k])
    fits = all(sat(low[k], 18) == low[k] and sat(high[k], 18) == high[k] for k in range(4))
    zero = polys(0) == (32768, -16384, 5461, -1638)

    # Constants against the monic shifted Legendre polynomials
    worst = 0.0
    for e in range(0, 46341, 7):
        u = e / 32768
        exact = (1.0, u - 0.5, u * u - u + 1 / 6, u ** 3 - 1.5 * u * u + 0.6 * u - 0.05)
        values = polys(e)
        worst = max(worst, max(abs(values[k] / 32768 - exact[k]) * 32768 for k in range(4)))
    close = worst <= 4.0
    ranges = ", ".join(f"P{k} {low[k]}..{high[k]}" for k in range(4))
    return fits and zero and close, f"{ranges}, worst {worst:.2f} LSB from Legendre"


def check_pack():
    generator = random.Random(5)
    words = [0, 0xFFFFFFFF, 0x80008000, 0x7FFF7FFF]
    words += [generator.getrandbits(32) for _ in range(1000)]
    bad = [word for word in words if pack(*unpack(word)) != word]
    parts = unpack(0x80017FFF) == (32767, -32767)
    images = (cov_registers((-1, 1)) == (0xFFFFFFFF, 0x0001FFFF, 0)
              and cov_registers((1 << 40, -(1 << 20))) == (0, 0x00000100, 0xFFFFFFF0)
              and bank_registers([Slot(3, -2, 5)]) == [(0x0005FFFE, 3)]
              and capture_words(list(range(CAPTURE_LENGTH)))[1] == (3 << 32) | 2)
    return (not bad and parts and images,
            f"{len(words)} words, {len(bad)} wrong, register images {images}")


def check_pairing():
    failures = []

    def expect(name, got, want):
        if got != want:
            failures.append(f"{name}: {got} != {want}")

    words_a = [(0, 0xA0), (4, 0xA4), (8, 0xA8)]
    words_b = [(2, 0xB2), (6, 0xB6), (10, 0xBA)]
    expect("interleaved", pair_samples(words_a, words_b),
           [Pair(0, 3, 0xA0, 0xB2), Pair(4, 7, 0xA4, 0xB6), Pair(8, 11, 0xA8, 0xBA)])
    expect("B late", pair_samples([(0, 1)], [(3, 2), (7, 3)]),
           [Pair(0, 3, 1, 2), Pair(7, 10, None, 3)])
    expect("B opens", pair_samples([(4, 1)], [(1, 2)]),
           [Pair(1, 4, 1, 2)])
    expect("B next pair", pair_samples([(0, 1)], [(4, 2)]),
           [Pair(0, 3, 1, None), Pair(4, 7, None, 2)])
    expect("B disabled", pair_samples(words_a, words_b, en_b=False),
           [Pair(0, 3, 0xA0, None), Pair(4, 7, 0xA4, None), Pair(8, 11, 0xA8, None)])
    expect("same cycle", pair_samples([(5, 1)], [(5, 2)]), [Pair(5, 8, 1, 2)])
    try:
        pair_samples([(0, 1), (3, 2)], [])
        failures.append("spacing rule not enforced")
    except ValueError:
        pass
    return not failures, "; ".join(failures) if failures else "6 examples and the spacing rule"


def check_alignment():
    failures = []
    impulse = [(0, 0)] * CAPTURE_LENGTH
    impulse[100] = (16384, 0)
    cases = (((99, 101), -1), ((98, 102), -2), ((101, 98), 1), ((102, 100), 0), ((), 0))
    for places, want in cases:
        yo = [(0, 0)] * CAPTURE_LENGTH
        for place in places:
            yo[place] = (8192, -8192)
        got = align(impulse, yo)[2]
        if got != want:
            failures.append(f"ties at {places}: lag {got}, expected {want}")

    x = [unpack(word) for word in gaussian_words(CAPTURE_LENGTH + 4, 0.3, 21)]
    for lag in LAGS:
        yo = x[2 - lag:2 - lag + CAPTURE_LENGTH]
        got = align(x[2:2 + CAPTURE_LENGTH], yo)[2]
        if got != lag:
            failures.append(f"ORx block shifted by {lag}: lag {got}")
    return not failures, "; ".join(failures) if failures else "5 tie cases and 5 shifted blocks"


def check_covariance():
    x = [unpack(word) for word in gaussian_words(CAPTURE_LENGTH, 0.3, 31)]
    partner = [unpack(word) for word in gaussian_words(CAPTURE_LENGTH, 0.3, 32)]
    yo = [unpack(word) for word in power_amplifier(gaussian_words(CAPTURE_LENGTH, 0.3, 31), -0.2)]
    phi = basis_block(x, partner)
    eps = error_block(x, yo, (16384, 0), 0)
    cov = covariance(phi, eps)

    # Integer sums stay below 2^53, so complex doubles are exact here
    basis = [[complex(*term) for term in terms] for terms in phi]
    error = [complex(*value) for value in eps]
    wrong = 0
    for i in range(N_CANDIDATES):
        for j in range(i, N_CANDIDATES):
            total = sum(terms[i].conjugate() * terms[j] for terms in basis)
            wrong += cov[cov_index(i, j)] != (int(total.real), int(total.imag))
        total = sum(terms[i].conjugate() * value for terms, value in zip(basis, error))
        wrong += cov[B_ENTRY_BASE + i] != (int(total.real), int(total.imag))

    matrix, _, _ = solver_matrix(cov, 0x4000)
    hermitian = all(matrix[i][j] == (matrix[j][i][0], -matrix[j][i][1])
                    for i in range(N_CANDIDATES) for j in range(N_CANDIDATES))
    spot = (phi[0][13] == basis_term(x[2], polys(envelope(*x[1]))[2])
            and phi[5][18] == basis_term(x[6], polys(envelope(*partner[6]))[1])
            and cov_index(19, 19) == 209)
    return (not wrong and hermitian and spot,
            f"{wrong} of 230 entries differ, A hermitian {hermitian}, term spot checks {spot}")


def check_status():
    zero = [0] * CAPTURE_LENGTH
    x = gaussian_words(CAPTURE_LENGTH, 0.07, 1)
    partner = gaussian_words(CAPTURE_LENGTH, 0.07, 2)
    faint = gaussian_words(CAPTURE_LENGTH, 0.005, 1)
    faint_partner = gaussian_words(CAPTURE_LENGTH, 0.005, 2)
    doubled = [Slot(0, 32767, 0), Slot(0, 32767, 0)] + [Slot(0, 0, 0)] * 6
    cases = (
        ("zero capture", update(zero, zero, zero, 0), DENOM),
        ("faint TX, no ORx", update(faint, faint_partner, zero, 0, thresh=0), DENOM),
        ("own ORx", update(x, partner, x, 0), OK),
        ("two slots on term 0", update(x, partner, x, 0, active_bank=doubled), COEF_RANGE),
    )
    failures = [f"{name}: {STATUS_NAMES[result.code]}" for name, result, want in cases
                if result.code != want]
    if cases[0][1].iterations != 0 or cases[0][1].shadow_bank is not None:
        failures.append("zero capture state")
    if cases[3][1].shadow_bank is not None:
        failures.append("abort state")
    return not failures, "; ".join(failures) if failures else "codes 0, 1 and 4 reached"


def check_update():
    started = time.perf_counter()
    results, _ = closed_loop(3, cubic=-0.2, lam=0x40000, thresh=16, mu=1, seed=3)
    elapsed = (time.perf_counter() - started) / len(results)
    first = results[0]
    problems = []
    if any(result.code != OK for result in results):
        problems.append("codes " + ",".join(STATUS_NAMES[result.code] for result in results))
    else:
        # The inverse of z + a3 z u^2 has c1 and c2 near -a3 on x P1 and x P2
        coef = {slot.term: slot.c_re for slot in first.shadow_bank}
        if not (coef.get(1, 0) > 0 and coef.get(2, 0) > 0):
            problems.append(f"P1/P2 coefficients {coef.get(1)} {coef.get(2)} not positive")
        if first.rho >= first.rho_initial:
            problems.append(f"rho {first.rho_initial} -> {first.rho} in the first solve")
        starts = [result.rho_initial for result in results]
        if not starts[0] > starts[1] > starts[2]:
            problems.append(f"initial rho across updates {starts}")
    detail = (f"rho0 per update {[result.rho_initial for result in results]}, "
              f"iterations {[result.iterations for result in results]}, "
              f"{elapsed:.2f} s per update")
    return not problems, "; ".join(problems + [detail])


CHECKS = (
    ("identity bank", check_identity),
    ("envelope", check_envelope),
    ("polynomials", check_polys),
    ("pack", check_pack),
    ("pairing", check_pairing),
    ("alignment", check_alignment),
    ("covariance", check_covariance),
    ("status codes", check_status),
    ("update", check_update),
)


def selftest():
    failed = 0
    for name, check in CHECKS:
        try:
            passed, detail = check()
        except Exception as error:
            passed, detail = False, f"raised {error!r}"
        print(f"{'PASS' if passed else 'FAIL'}  {name:<14} {detail}")
        failed += not passed
    print(f"{len(CHECKS) - failed} of {len(CHECKS)} checks passed")
    return failed


def main():
    parser = argparse.ArgumentParser(description="DPD reference model")
    parser.add_argument("--selftest", action="store_true", help="run the model checks")
    args = parser.parse_args()
    if args.selftest:
        return 1 if selftest() else 0
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
