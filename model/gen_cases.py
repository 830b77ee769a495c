#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gen_cases.py  Vectors and expected results for the dpd testbench
# ---------------------------------------------------------------------------

import argparse
import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dpd_model as model

# ---------------------------------------------------------------------------
# Case file layout
# ---------------------------------------------------------------------------

# Word addresses of the sections in tests/cases/NAME.mem, shared with
# tb/dpd_tb.sv
MEM_PARAM   = 0x00000
MEM_UPDATE  = 0x00100
UPDATE_SIZE = 0x00400
MAX_UPDATES = 8
MEM_BANK    = 0x02100
MEM_SCHED   = 0x02200
MEM_TX_A    = 0x04000
MEM_TX_B    = 0x08000
MEM_EXP_A   = 0x0C000
MEM_EXP_B   = 0x1C000
MEM_ORX     = 0x2C000
MEM_ORX_CTL = 0x30000
MEM_PAIR_A  = 0x34000
MEM_PAIR_B  = 0x38000

MAX_SAMPLES = 0x4000
MAX_COLUMNS = 4
MAX_EVENTS  = MEM_TX_A - MEM_SCHED
MAX_BANKS   = 16

# Common parameter words
P_MAGIC     = 0
P_SAMPLES_A = 1
P_SAMPLES_B = 2
P_COLUMNS   = 3
P_TERMS     = 4
P_WRAP_END  = 5
P_WRAP_LEN  = 6
P_ORX_LEN   = 7
P_EVENTS    = 8
P_GAIN_A    = 16
P_GAIN_B    = 17
P_DELAY     = 18
P_LAMBDA    = 19
P_THRESH    = 20
P_MU        = 21
P_RUN       = 32

MAGIC = 0xD9D0C0DE

# Offsets inside one update block
U_MAGIC  = 0
U_CODE   = 1
U_ITER   = 2
U_BRANCH = 3
U_LAG    = 4
U_J_NOM  = 5
U_K_MARK = 6
U_TX     = 8
U_SHADOW = 16
U_COV    = 32
U_VEC0   = 722
U_VEC1   = 842
U_FLAGS  = 882
U_TAG    = 888
U_LOOP   = 889
U_C      = 900

# Schedule event word
EV_DELTA = 0xFFFF
EV_A     = 1 << 16
EV_B     = 1 << 17
EV_TRIG  = 1 << 18

N_TERMS = 8

# ---------------------------------------------------------------------------
# Radio models
# ---------------------------------------------------------------------------

# ORx samples that pass between the arm of a capture and its tag latch,
# against the TX sample of the marked pair. DELAY is set from it so that the
# expected lag is 0, and the lag search absorbs two samples either way.
ARM_TICKS = 3


def quantize(value):
    return model.pack(model.sat(round(value.real * 32768), 16),
                      model.sat(round(value.imag * 32768), 16))


def to_complex(word):
    i, q = model.unpack(word)
    return complex(i, q) / 32768


def tx_signal(count, rms, seed):
    """Band-limited complex Gaussian words at rms of full scale."""
    generator = random.Random(seed)
    taps = [math.sin(math.pi * (n + 1) / 8) for n in range(7)]
    norm = math.sqrt(sum(t * t for t in taps))
    raw = [complex(generator.gauss(0, 1), generator.gauss(0, 1)) for _ in range(count + 8)]
    out = []
    for n in range(count):
        value = sum(taps[m] * raw[n + m] for m in range(7)) / norm
        value *= rms / math.sqrt(2)
        if abs(value) > 0.98:
            value *= 0.98 / abs(value)
        out.append(quantize(value))
    return out


class PowerAmplifier:
    """Mild third-order amplifier with one memory tap and a complex gain."""

    def __init__(self, gain, cubic, memory, loop_delay):
        self.gain = gain
        self.cubic = cubic
        self.memory = memory
        self.loop_delay = loop_delay

    def gain_register(self):
        inverse = 1 / self.gain
        g_re = round(inverse.real * 16384)
        g_im = round(inverse.imag * 16384)
        return ((g_im & 0xFFFF) << 16) | (g_re & 0xFFFF)

    def response(self, z_words):
        out = []
        previous = 0j
        for word in z_words:
            z = to_complex(word)
            y = self.gain * (z + self.cubic * z * abs(z) ** 2 + self.memory * previous)
            previous = z
            out.append(quantize(y))
        return out


PA_A = PowerAmplifier(0.9 * cmath.exp(1j * math.radians(20)), -0.30, 0.05j, 37)
PA_B = PowerAmplifier(0.8 * cmath.exp(-1j * math.radians(35)), -0.25, -0.04, 52)

# ---------------------------------------------------------------------------
# Banks
# ---------------------------------------------------------------------------


def bank(*slots):
    slots = [model.Slot(*slot) for slot in slots]
    return slots + [model.Slot(0, 0, 0)] * (N_TERMS - len(slots))


IDENTITY = model.identity_bank(N_TERMS)


def ring_signal(count, radius, seed):
    """Words of one envelope at random phases."""
    generator = random.Random(seed)
    out = []
    while len(out) < count:
        angle = generator.uniform(0, 2 * math.pi)
        re = round((radius + 0.5) * math.cos(angle))
        im = round((radius + 0.5) * math.sin(angle))
        if model.envelope(re, im) == radius:
            out.append(model.pack(re, im))
    return out


def random_bank(seed, terms=None, scale=2500):
    """A bank near the identity over the given candidate terms."""
    generator = random.Random(seed)
    if terms is None:
        terms = generator.sample(range(1, 32), N_TERMS - 1)
    slots = [(0, 16384 + generator.randint(-900, 900), generator.randint(-900, 900))]
    for term in terms[:N_TERMS - 1]:
        slots.append((term, generator.randint(-scale, scale), generator.randint(-scale, scale)))
    return bank(*slots)


# ---------------------------------------------------------------------------
# Case builder
# ---------------------------------------------------------------------------


class Case:
    """One run's stimulus, live path history and expected results."""

    def __init__(self, name):
        self.name = name
        self.words = {}
        self.tx = ([], [])
        self.history = []
        self.columns = ([IDENTITY], [IDENTITY])
        self.params = {}
        self.events = []
        self.banks = [IDENTITY]
        self.orx = []
        self.update_count = 0
        self.wrap = None
        self.unknown_partner = (set(), set())
        self.tx_off = {}

    # Samples and live path

    def add_samples(self, branch, words):
        first = len(self.tx[branch])
        self.tx[branch].extend(words)
        return first

    def pair(self, index_a, index_b):
        self.history.append(("pair", index_a, index_b))

    def clear_taps(self, branch):
        self.history.append(("clear", branch))

    def core_reset(self):
        self.history.append(("reset",))

    def locked(self, first, count, use_a=True, use_b=True):
        for k in range(first, first + count):
            self.pair(k if use_a else None, k if use_b else None)

    def add_column(self, branch, slots):
        self.columns[branch].append(list(slots))
        if len(self.columns[branch]) > MAX_COLUMNS:
            raise ValueError(f"{self.name}: more than {MAX_COLUMNS} banks on branch {branch}")
        return len(self.columns[branch]) - 1

    def add_bank(self, slots):
        self.banks.append(list(slots))
        return len(self.banks) - 1

    def replay(self, bank_of):
        """Outputs of every sample, with bank_of(branch, index) live."""
        actuators = [model.Actuator(N_TERMS), model.Actuator(N_TERMS)]
        outputs = ({}, {})
        for event in self.history:
            if event[0] == "pair":
                _, index_a, index_b = event
                word_a = self.tx[0][index_a] if index_a is not None else None
                word_b = self.tx[1][index_b] if index_b is not None else None
                if index_a is not None:
                    actuators[0].active = bank_of(0, index_a)
                    outputs[0][index_a] = actuators[0].step(word_a, word_b)
                if index_b is not None:
                    actuators[1].active = bank_of(1, index_b)
                    outputs[1][index_b] = actuators[1].step(word_b, word_a)
            elif event[0] == "clear":
                actuators[event[1]].clear_taps()
            else:
                actuators = [model.Actuator(N_TERMS), model.Actuator(N_TERMS)]
        return outputs

    def live(self, branch, switches):
        """Outputs of one branch with the banks live from the given samples.

        switches is a list of (first sample, bank) in sample order, and the
        identity is live before the first.
        """
        def bank_of(which, index):
            if which != branch:
                return IDENTITY
            chosen = IDENTITY
            for first, slots in switches:
                if index >= first:
                    chosen = slots
            return chosen
        return self.replay(bank_of)[branch]

    def partners(self):
        result = ({}, {})
        for event in self.history:
            if event[0] == "pair":
                _, index_a, index_b = event
                if index_a is not None:
                    result[0][index_a] = index_b
                if index_b is not None:
                    result[1][index_b] = index_a
        return result

    def capture_blocks(self, mark_branch, mark_index):
        """TX blocks of the 256 pairs from the one holding the marked sample."""
        pairs = [event for event in self.history if event[0] != "clear"]
        start = None
        for position, event in enumerate(pairs):
            if event[0] == "pair" and event[1 + mark_branch] == mark_index:
                start = position
                break
        if start is None:
            raise ValueError(f"{self.name}: marked sample {mark_index} is in no pair")
        block = pairs[start:start + model.CAPTURE_LENGTH]
        if len(block) < model.CAPTURE_LENGTH or any(event[0] != "pair" for event in block):
            raise ValueError(f"{self.name}: capture from {mark_index} is cut short")
        tx_a = [self.tx[0][event[1]] if event[1] is not None else 0 for event in block]
        tx_b = [self.tx[1][event[2]] if event[2] is not None else 0 for event in block]
        return tx_a, tx_b

    # Scheduled traffic

    def schedule(self, arrivals, first_a, first_b):
        """Pairs and events for (cycle, has A, has B, trigger) arrivals.

        Cycles are edges after the segment start, and sample indices count
        on from first_a and first_b. The pairs are formed by the model's
        pair_samples, and a trigger raises frame_trig one edge after the
        event's drive edge.
        """
        arrivals = sorted(arrivals)
        index_a = first_a
        index_b = first_b
        list_a = []
        list_b = []
        previous = 0
        for cycle, has_a, has_b, trigger in arrivals:
            word = (cycle - previous) & EV_DELTA
            if cycle - previous > EV_DELTA or (previous and cycle <= previous and not trigger):
                raise ValueError(f"{self.name}: schedule step at cycle {cycle}")
            if has_a:
                word |= EV_A
                list_a.append((cycle, index_a))
                index_a += 1
            if has_b:
                word |= EV_B
                list_b.append((cycle, index_b))
                index_b += 1
            if trigger:
                word |= EV_TRIG
            self.events.append(word)
            previous = cycle

        # Pairs from the model, matched back to sample indices
        pairs = model.pair_samples([(c, self.tx[0][k]) for c, k in list_a],
                                   [(c, self.tx[1][k]) for c, k in list_b])
        cursor_a = 0
        cursor_b = 0
        result = []
        for pair in pairs:
            member_a = None
            member_b = None
            if pair.a is not None:
                cycle, member_a = list_a[cursor_a]
                cursor_a += 1
                if self.tx[0][member_a] != pair.a or not pair.open_cycle <= cycle <= pair.issue_cycle:
                    raise ValueError(f"{self.name}: pairing of A sample {member_a}")
            if pair.b is not None:
                cycle, member_b = list_b[cursor_b]
                cursor_b += 1
                if self.tx[1][member_b] != pair.b or not pair.open_cycle <= cycle <= pair.issue_cycle:
                    raise ValueError(f"{self.name}: pairing of B sample {member_b}")
            self.pair(member_a, member_b)
            result.append((pair.open_cycle, pair.issue_cycle + 1, member_a, member_b))
        return result, index_a, index_b

    # ORx stream

    def orx_stream(self, amplifier, z_words, first, count, tag=0, valid=None):
        """ORx words for stream indices first .. first+count-1.

        z_words maps a TX index to the tagged branch's live output, and the
        amplifier's loop delay places z(k) at ORx index k + delay. tag and
        valid may be functions of the index.
        """
        self.orx_extend(first + count)
        for j in range(first, first + count):
            k = j - amplifier.loop_delay
            y = amplifier.response([z_words.get(k - 1, 0), z_words.get(k, 0)])[1]
            is_valid = 1 if valid is None else valid(j)
            this_tag = tag(j) if callable(tag) else tag
            self.orx[j] = (y, is_valid, this_tag)

    def orx_noise(self, first, count, seed, tag=0):
        self.orx_extend(first + count)
        words = tx_signal(count, 0.3, seed)
        for j in range(first, first + count):
            self.orx[j] = (words[j - first], 1, tag)

    def orx_extend(self, needed):
        while len(self.orx) < needed:
            self.orx.append((0, 0, 0))

    # Updates

    def expect_update(self, mark_branch, mark_index, branch, amplifier, z_words,
                      gain, delay, lam, thresh, mu, active_bank, tag=None, per_slip=False,
                      lag_free=False):
        """Model result for the capture marked at one TX sample.

        The ORx block of nominal start j = mark + loop delay gives lag 0.
        The result is checked to be the same for a start up to two samples
        either way, apart from the lag. With per_slip the result of each
        start goes in a block of its own, from slip -2 to +2.
        """
        tx_a, tx_b = self.capture_blocks(mark_branch, mark_index)
        tag = branch if tag is None else tag
        j_nominal = mark_index + amplifier.loop_delay
        results = {}
        for slip in range(-2, 3):
            start = j_nominal + slip
            block = [self.orx[j][0] for j in range(start, start + model.CAPTURE_LENGTH)]
            results[slip] = model.update(tx_a, tx_b, block, branch, gain=gain, lam=lam,
                                         thresh=thresh, mu=mu, active_bank=active_bank,
                                         n_terms=N_TERMS)
        nominal = results[0]
        if per_slip:
            first = None
            for slip in range(-2, 3):
                number = self.write_update(results[slip], branch, tag, j_nominal + slip,
                                           mark_index, tx_a, tx_b, amplifier)
                first = number if first is None else first
            return first, nominal
        for slip, result in results.items():
            if result.lag != nominal.lag - slip and not lag_free:
                raise ValueError(f"{self.name}: lag {result.lag} for ORx slip {slip}")
            if (result.code, result.cov, result.shadow_bank, result.iterations) != \
                    (nominal.code, nominal.cov, nominal.shadow_bank, nominal.iterations):
                raise ValueError(f"{self.name}: result differs for ORx slip {slip}")
        if nominal.lag != 0 and not lag_free:
            raise ValueError(f"{self.name}: nominal lag {nominal.lag}")
        return self.write_update(nominal, branch, tag, j_nominal, mark_index, tx_a, tx_b,
                                 amplifier), nominal

    def write_update(self, nominal, branch, tag, j_nominal, mark_index, tx_a, tx_b, amplifier):
        number = self.update_count
        self.update_count += 1
        if number >= MAX_UPDATES:
            raise ValueError(f"{self.name}: too many updates")
        base = MEM_UPDATE + number * UPDATE_SIZE
        put = self.words.__setitem__
        put(base + U_MAGIC, 0x5D5D0000 | number)
        put(base + U_CODE, nominal.code)
        put(base + U_ITER, nominal.iterations)
        put(base + U_BRANCH, branch)
        put(base + U_LAG, nominal.lag & 0xFFFFFFFF)
        put(base + U_J_NOM, j_nominal)
        put(base + U_K_MARK, mark_index)
        for offset, word in enumerate((tx_a[0], tx_a[1], tx_b[0], tx_b[1],
                                       tx_a[254], tx_a[255], tx_b[254], tx_b[255])):
            put(base + U_TX + offset, word)
        if nominal.shadow_bank is not None:
            for slot, (word0, word1) in enumerate(model.bank_registers(nominal.shadow_bank)):
                put(base + U_SHADOW + 2 * slot, word0)
                put(base + U_SHADOW + 2 * slot + 1, word1)
        for entry, value in enumerate(nominal.cov):
            for part, word in enumerate(model.cov_registers(value)):
                put(base + U_COV + 3 * entry + part, word)
        # Flags: 1 covariance, then one bit for each vector that the model
        # defines (2 delta, 16 r, 32 p, 4 q, 8 c)
        flags = 1 if nominal.cov else 0
        for bit, first, vector in ((2, 0, nominal.delta), (16, 20, nominal.r), (32, 40, nominal.p)):
            if vector:
                for word, (re, im) in enumerate(model.vector_registers(vector)):
                    put(base + U_VEC0 + 2 * (first + word), re)
                    put(base + U_VEC0 + 2 * (first + word) + 1, im)
                flags |= bit
        if nominal.q is not None:
            for word, (re, im) in enumerate(model.vector_registers(nominal.q)):
                put(base + U_VEC1 + 2 * word, re)
                put(base + U_VEC1 + 2 * word + 1, im)
            flags |= 4
        if nominal.c_initial:
            for word, (re, im) in enumerate(model.vector_registers(nominal.c_initial)):
                put(base + U_C + 2 * word, re)
                put(base + U_C + 2 * word + 1, im)
            flags |= 8
        put(base + U_FLAGS, flags)
        put(base + U_TAG, tag)
        put(base + U_LOOP, amplifier.loop_delay)
        return number

    # Output

    def write(self, folder):
        words = dict(self.words)
        words[MEM_PARAM + P_MAGIC] = MAGIC
        words[MEM_PARAM + P_SAMPLES_A] = len(self.tx[0])
        words[MEM_PARAM + P_SAMPLES_B] = len(self.tx[1])
        words[MEM_PARAM + P_COLUMNS] = max(len(self.columns[0]), len(self.columns[1]))
        words[MEM_PARAM + P_TERMS] = N_TERMS
        words[MEM_PARAM + P_ORX_LEN] = len(self.orx)
        words[MEM_PARAM + P_EVENTS] = len(self.events)
        if self.wrap:
            words[MEM_PARAM + P_WRAP_END], words[MEM_PARAM + P_WRAP_LEN] = self.wrap
        for key, value in self.params.items():
            words[MEM_PARAM + key] = value & 0xFFFFFFFF

        for branch, base in ((0, MEM_TX_A), (1, MEM_TX_B)):
            if len(self.tx[branch]) > MAX_SAMPLES:
                raise ValueError(f"{self.name}: too many samples")
            for k, word in enumerate(self.tx[branch]):
                words[base + k] = word

        # Expected outputs, one column per bank
        for branch, base in ((0, MEM_EXP_A), (1, MEM_EXP_B)):
            for column, slots in enumerate(self.columns[branch]):
                outputs = self.replay(lambda which, index, s=slots, b=branch:
                                      s if which == b else IDENTITY)[branch]
                for k, word in outputs.items():
                    words[base + MAX_COLUMNS * k + column] = word
        partners = self.partners()
        for branch, base in ((0, MEM_PAIR_A), (1, MEM_PAIR_B)):
            for k, other in partners[branch].items():
                words[base + k] = 0 if other is None else other + 1
            for k in self.unknown_partner[branch]:
                words[base + k] = 0xFFFFFFFF

        if len(self.events) > MAX_EVENTS:
            raise ValueError(f"{self.name}: too many schedule events")
        for position, word in enumerate(self.events):
            words[MEM_SCHED + position] = word
        if len(self.banks) > MAX_BANKS:
            raise ValueError(f"{self.name}: too many banks")
        for number, slots in enumerate(self.banks):
            for slot, (word0, word1) in enumerate(model.bank_registers(slots)):
                words[MEM_BANK + 16 * number + 2 * slot] = word0
                words[MEM_BANK + 16 * number + 2 * slot + 1] = word1
        if len(self.orx) > MAX_SAMPLES:
            raise ValueError(f"{self.name}: ORx stream too long")
        for j, (word, valid, tag) in enumerate(self.orx):
            words[MEM_ORX + j] = word
            words[MEM_ORX_CTL + j] = valid | (tag << 1)
        for j, off in self.tx_off.items():
            words[MEM_ORX_CTL + j] = words.get(MEM_ORX_CTL + j, 0) | (off << 2)

        path = os.path.join(folder, f"{self.name}.mem")
        with open(path, "w") as handle:
            handle.write("// generated by model/gen_cases.py\n")
            address = None
            for key in sorted(words):
                if key != address:
                    handle.write(f"@{key:05x}\n")
                handle.write(f"{words[key] & 0xFFFFFFFF:08x}\n")
                address = key + 1
        return path

# ---------------------------------------------------------------------------
# Shared settings
# ---------------------------------------------------------------------------

LAMBDA = 1 << 16
THRESH = 32
MU     = 1


def delay_register(delay_a, delay_b):
    return (delay_a & 0x1FF) | ((delay_b & 0x1FF) << 16)


def nominal_delay(amplifier):
    return amplifier.loop_delay - ARM_TICKS


def settings(case, gain_a, gain_b, delay_a, delay_b, lam=LAMBDA, thresh=THRESH, mu=MU):
    case.params.update({P_GAIN_A: gain_a, P_GAIN_B: gain_b,
                        P_DELAY: delay_register(delay_a, delay_b),
                        P_LAMBDA: lam, P_THRESH: thresh, P_MU: mu})


def search(label, build, accept, seeds=range(1, 40)):
    """First seed whose case passes accept(results), so the data stay fixed."""
    for seed in seeds:
        case, results = build(seed)
        if accept(results):
            return case
    raise ValueError(f"{label}: no seed gives the wanted update outcome")


# ---------------------------------------------------------------------------
# Run: workload
# ---------------------------------------------------------------------------

# Both branches at one sample every four cycles for the whole of a branch B
# update. The stream repeats its last WRAP_LEN samples past the stored end.
WORKLOAD_BASE   = 1024
WORKLOAD_WRAP   = 256
WORKLOAD_LAMBDA = 1 << 12
WORKLOAD_THRESH = 0


def case_workload(seed):
    case = Case("workload")
    length = WORKLOAD_BASE + WORKLOAD_WRAP
    for branch in (0, 1):
        words = tx_signal(WORKLOAD_BASE, 0.42, 100 * seed + branch)
        words += words[WORKLOAD_BASE - WORKLOAD_WRAP:]
        case.add_samples(branch, words)
    case.locked(0, length)
    case.wrap = (length, WORKLOAD_WRAP)

    mark = 40
    z_b = case.live(1, [])
    case.orx_stream(PA_B, z_b, 0, length, tag=1)
    delay_a = 200
    delay_b = nominal_delay(PA_B)
    settings(case, 0x4000, PA_B.gain_register(), delay_a, delay_b,
             lam=WORKLOAD_LAMBDA, thresh=WORKLOAD_THRESH)
    case.params[P_RUN + 0] = mark
    _, result = case.expect_update(1, mark, 1, PA_B, z_b, model.unpack(PA_B.gain_register()),
                                   delay_b, WORKLOAD_LAMBDA, WORKLOAD_THRESH, MU, IDENTITY)
    return case, [result]


# ---------------------------------------------------------------------------
# Run: update
# ---------------------------------------------------------------------------

# Branch A adapts at the radio rate with both branches on. The new bank swaps
# in at the second trigger, which starts a second update with it live.
def case_update(seed):
    case = Case("update")
    mark1 = 48
    end1 = mark1 + model.CAPTURE_LENGTH + 24
    orx_end1 = end1 + PA_A.loop_delay + 8
    start2 = orx_end1 + 16
    mark2 = start2 + 40
    end2 = mark2 + model.CAPTURE_LENGTH + 24
    orx_end2 = end2 + PA_A.loop_delay + 8

    for branch in (0, 1):
        case.add_samples(branch, tx_signal(end2, 0.42, 200 * seed + branch))
    case.locked(0, end1)
    case.clear_taps(0)
    case.clear_taps(1)
    case.locked(start2, end2 - start2)

    gain_a = PA_A.gain_register()
    delay_a = nominal_delay(PA_A)
    delay_b = 300
    settings(case, gain_a, 0x2A001234, delay_a, delay_b)
    gain = model.unpack(gain_a)

    z_first = case.live(0, [])
    case.orx_stream(PA_A, z_first, 0, orx_end1, tag=0)
    _, first = case.expect_update(0, mark1, 0, PA_A, z_first, gain, delay_a,
                                  LAMBDA, THRESH, MU, IDENTITY)
    if first.code != model.OK:
        return case, [first]
    column = case.add_column(0, first.shadow_bank)
    z_second = case.live(0, [(mark2, first.shadow_bank)])
    case.orx_stream(PA_A, z_second, start2, orx_end2 - start2, tag=0)
    _, second = case.expect_update(0, mark2, 0, PA_A, z_second, gain, delay_a,
                                   LAMBDA, THRESH, MU, first.shadow_bank)
    case.params.update({P_RUN + 0: mark1, P_RUN + 1: end1, P_RUN + 2: orx_end1,
                        P_RUN + 3: start2, P_RUN + 4: mark2, P_RUN + 5: end2,
                        P_RUN + 6: orx_end2, P_RUN + 7: column})
    return case, [first, second]


def marked_pair(pairs, trigger_cycle):
    """First scheduled pair issued at or after edge E+5 for a trigger event."""
    for open_cycle, _, member_a, member_b in pairs:
        if open_cycle >= trigger_cycle + 2:
            return member_a, member_b
    raise ValueError("trigger after the last pair")


def segment_params(case, slot, first_event, count, first_a, first_b):
    base = P_RUN + 4 * slot
    case.params.update({base: first_event, base + 1: count, base + 2: first_a, base + 3: first_b})


def scheduled(case, slot, arrivals, first_a, first_b):
    first_event = len(case.events)
    pairs, next_a, next_b = case.schedule(arrivals, first_a, first_b)
    segment_params(case, slot, first_event, len(case.events) - first_event, first_a, first_b)
    return pairs, next_a, next_b


def merge(arrivals):
    """Join arrivals of one cycle into one event."""
    joined = {}
    for cycle, has_a, has_b, trigger in arrivals:
        old = joined.get(cycle, (False, False, False))
        joined[cycle] = (old[0] or has_a, old[1] or has_b, old[2] or trigger)
    return [(cycle,) + flags for cycle, flags in sorted(joined.items())]


# ---------------------------------------------------------------------------
# Run: pairing
# ---------------------------------------------------------------------------

# clk_orx runs at five clk_core periods, and pairs start every five cycles.
# P_RUN holds eight segments of four words: first event, events, first A,
# first B.
PAIRING_OFFSETS = (1, 2, 3, 0, -1, -2, -3, 4)


def case_pairing(seed):
    case = Case("pairing")
    bank_xa = random_bank(seed * 10 + 1, [16, 17, 18, 19, 12, 14, 5])
    bank_xb = random_bank(seed * 10 + 2, [16, 18, 13, 15, 1, 4, 8])
    bank_ya = random_bank(seed * 10 + 3, [17, 19, 2, 6, 13, 15, 20])
    bank_yb = random_bank(seed * 10 + 4, [16, 17, 19, 3, 9, 12, 31])
    for slots in (bank_xa, bank_xb, bank_ya, bank_yb):
        case.add_bank(slots)
    case.add_column(0, bank_xa)
    case.add_column(1, bank_xb)
    case.add_column(0, bank_ya)
    case.add_column(1, bank_yb)
    for branch in (0, 1):
        case.add_samples(branch, tx_signal(3000, 0.42, 300 * seed + branch))

    # Every offset of B against A, with gaps
    arrivals = []
    previous = None
    pair = 0
    for offset in PAIRING_OFFSETS:
        for n in range(12):
            cycle = 5 * pair + 5
            skip_b = n == 0 and previous is not None and offset < previous - 1
            arrivals.append((cycle, True, False, False))
            if not skip_b:
                arrivals.append((cycle + offset, False, True, False))
            pair += 1
        previous = offset
    for n in range(6):
        arrivals.append((5 * pair + 5, True, False, False))
        pair += 1
    for n in range(6):
        arrivals.append((5 * pair + 7, False, True, False))
        pair += 1
    for n in range(6):
        arrivals.append((5 * pair + 5, True, False, False))
        arrivals.append((5 * pair + 7, False, True, False))
        pair += 1
    _, next_a, next_b = scheduled(case, 0, merge(arrivals), 0, 0)

    # Frame trigger at every phase against the five-cycle pairs
    for phase in range(5):
        arrivals = []
        for n in range(24):
            arrivals.append((5 * n + 5, True, False, False))
            arrivals.append((5 * n + 7, False, True, False))
        arrivals.append((55 + phase, False, False, True))
        _, next_a, next_b = scheduled(case, 1 + phase, merge(arrivals), next_a, next_b)

    # Update of branch A with B one, two and three cycles late
    first_a = next_a
    arrivals = []
    count = 300
    for n in range(count):
        offset = 1 if n < 90 else 2 if n < 180 else 3
        arrivals.append((5 * n, True, False, n == 19))
        arrivals.append((5 * n + offset, False, True, False))
    pairs, next_a, next_b = scheduled(case, 6, merge(arrivals), next_a, next_b)
    mark_a, _ = marked_pair(pairs, 5 * 19)

    gain_a = PA_A.gain_register()
    delay_a = nominal_delay(PA_A)
    settings(case, gain_a, 0x4000, delay_a, 400)
    z_a = case.live(0, [(first_a, bank_ya)])
    orx_end = first_a + count + PA_A.loop_delay + 8
    case.orx_stream(PA_A, z_a, first_a, orx_end - first_a, tag=0)
    _, result = case.expect_update(0, mark_a, 0, PA_A, z_a, model.unpack(gain_a), delay_a,
                                   LAMBDA, THRESH, MU, bank_ya)
    if result.code != model.OK:
        return case, [result]
    column = case.add_column(0, result.shadow_bank)

    # Swap of the new bank at a trigger after pair 9
    arrivals = []
    for n in range(40):
        arrivals.append((5 * n + 5, True, False, n == 9))
        arrivals.append((5 * n + 7, False, True, False))
    scheduled(case, 7, merge(arrivals), next_a, next_b)
    case.params.update({P_RUN + 32: first_a, P_RUN + 33: orx_end, P_RUN + 34: mark_a,
                        P_RUN + 35: column})
    return case, [result]


# ---------------------------------------------------------------------------
# Run: branch_gating
# ---------------------------------------------------------------------------

# pclk runs at 12 and clk_orx at 5 clk_core periods, so that an APB write
# lands on the same clk_core cycle every time.
GATING_POINTS = 7
GATING_CASE4  = 5


def case_branch_gating(seed):
    case = Case("branch_gating")
    bank_ga = random_bank(seed * 10 + 5, [16, 17, 18, 19, 4, 8, 13])
    bank_gb = random_bank(seed * 10 + 6, [1, 2, 4, 5, 8, 12, 14])
    bank_probe = bank((0, 16384, 0), (16, 9000, -3000))
    for slots in (bank_ga, bank_gb, bank_probe):
        case.add_bank(slots)
    case.add_column(0, bank_ga)
    case.add_column(1, bank_gb)
    case.add_column(1, bank_probe)
    for branch in (0, 1):
        case.add_samples(branch, tx_signal(1200, 0.42, 400 * seed + branch))

    def grid(count, offset, trigger_at=None, b_offset=2):
        arrivals = []
        for n in range(count):
            arrivals.append((5 * n + offset, True, False, n == trigger_at))
            arrivals.append((5 * n + offset + b_offset, False, True, False))
        return merge(arrivals)

    # A switched off in mid-traffic, then on again with B running
    _, next_a, next_b = scheduled(case, 0, grid(90, 5), 0, 0)
    case.unknown_partner[1].update(range(15, 90))
    case.clear_taps(0)
    _, next_a, next_b = scheduled(case, 1, grid(30, 5), next_a, next_b)

    # Branch A update, and A switched off while it runs
    first_a = next_a
    pairs, next_a, next_b = scheduled(case, 2, grid(300, 0, trigger_at=19, b_offset=1), next_a, next_b)
    mark_a, _ = marked_pair(pairs, 5 * 19)
    gain_a = PA_A.gain_register()
    delay_a = nominal_delay(PA_A)
    settings(case, gain_a, 0x4000, delay_a, 400)
    z_a = case.live(0, [(0, bank_ga)])
    orx_end = first_a + 300 + PA_A.loop_delay + 8
    case.orx_stream(PA_A, z_a, first_a, orx_end - first_a, tag=0)
    _, result = case.expect_update(0, mark_a, 0, PA_A, z_a, model.unpack(gain_a), delay_a,
                                   LAMBDA, THRESH, MU, bank_ga)
    if result.code != model.OK:
        return case, [result]
    column = case.add_column(0, result.shadow_bank)
    drain_b = next_b
    _, next_a, next_b = scheduled(case, 3, grid(30, 5), next_a, next_b)
    case.unknown_partner[1].update(range(drain_b + 5, drain_b + 30))
    case.clear_taps(0)
    _, next_a, next_b = scheduled(case, 4, grid(30, 5), next_a, next_b)

    # Probe points: B's coupling term shows whether A joined the pair
    probe_a = next_a
    probe_b = next_b
    for n in range(GATING_POINTS):
        case.clear_taps(0)
        case.pair(probe_a + n, probe_b + 2 * n)
        case.tx[1][probe_b + 2 * n + 1] = case.tx[1][probe_b + 2 * n]
        case.pair(None, probe_b + 2 * n + 1)
    single_a = probe_a + GATING_POINTS
    for n in range(GATING_CASE4):
        case.clear_taps(0)
        case.pair(single_a + n, None)
    case.params.update({P_RUN + 32: first_a, P_RUN + 33: orx_end, P_RUN + 34: mark_a,
                        P_RUN + 35: column, P_RUN + 36: probe_a, P_RUN + 37: probe_b,
                        P_RUN + 38: single_a})
    return case, [result]


# ---------------------------------------------------------------------------
# Run: resets_alone
# ---------------------------------------------------------------------------

# Locked streams at the radio rate, one segment of P_RUN per step:
# first sample, samples, trigger sample.
RESET_SEGMENTS = ((0, 400, 39), (410, 350, 449), (800, 350, 839),
                  (1200, 350, 1239), (1600, 1400, -1))


def case_resets_alone(seed):
    case = Case("resets_alone")
    bank_ra = random_bank(seed * 10 + 7)
    case.add_bank(bank_ra)
    case.add_column(0, bank_ra)
    total = RESET_SEGMENTS[-1][0] + RESET_SEGMENTS[-1][1]
    for branch in (0, 1):
        case.add_samples(branch, tx_signal(total, 0.42, 500 * seed + branch))
    for slot, (first, count, trigger) in enumerate(RESET_SEGMENTS):
        case.params.update({P_RUN + 3 * slot: first, P_RUN + 3 * slot + 1: count,
                            P_RUN + 3 * slot + 2: trigger & 0xFFFFFFFF})
        if slot in (1, 2, 4):
            case.core_reset()
        case.locked(first, count)
    case.orx_noise(0, total, 500 * seed + 9)
    settings(case, PA_A.gain_register(), 0x4000, 20, 20)
    return case, []


# ---------------------------------------------------------------------------
# Run: resets_together
# ---------------------------------------------------------------------------

def case_resets_together(seed):
    case = Case("resets_together")
    length = 512
    for branch in (0, 1):
        words = tx_signal(length, 0.42, 600 * seed + branch)
        case.add_samples(branch, words + words[length - 256:])
    case.locked(0, length + 256)
    case.wrap = (length + 256, 256)
    case.orx_noise(0, length + 256, 600 * seed + 9)
    settings(case, 0x4000, 0x4000, 0, 0)
    return case, []


# ---------------------------------------------------------------------------
# Run: orx_cases
# ---------------------------------------------------------------------------

# An envelope of 6924 gives P2 = 0, so with A held there the terms of B on
# P2(ep), 17 and 19, are zero and keep the coefficients of the live bank
PRUNED_RADIUS = 6924
PRUNED_BANK   = ((0, 16384, 0), (19, 20000, 0), (19, 20000, 0))
PRUNED_THRESH = 0xFFFFFFFF


# P_RUN: six locked segments of first sample, samples and trigger sample
def case_orx_cases(seed):
    case = Case("orx_cases")
    delay_a = 60
    delay_b = nominal_delay(PA_B) - 1
    segments = []
    first = 0
    for count in (400, 300, 0, 420, 80, 420):
        segments.append((first, count, first + 29 if count != 80 else first + 19))
        first += count + 10
    total = first
    for branch in (0, 1):
        case.add_samples(branch, tx_signal(total, 0.42, 700 * seed + branch))
    for slot, (first, count, trigger) in enumerate(segments):
        case.params.update({P_RUN + 3 * slot: first, P_RUN + 3 * slot + 1: count,
                            P_RUN + 3 * slot + 2: trigger})
        case.locked(first, count)

    # Capture 1 tagged A, with the tag turning to B inside the capture
    first, count, trigger = segments[0]
    flip = trigger + 1 + ARM_TICKS + delay_a + 100
    case.orx_noise(first, count, 700 * seed + 11)
    for j in range(flip, first + count):
        case.orx[j] = (case.orx[j][0], 1, 1)

    # Capture 2 tagged B, cut by rst_orx_n
    first, count, trigger = segments[1]
    case.orx_noise(first, count, 700 * seed + 12, tag=1)

    # Capture 4 tagged B, with one idle tick of tag A among the skipped samples
    first, count, trigger = segments[3]
    mark = trigger + 1
    gap = mark + 25
    z_b = case.live(1, [])
    case.orx_stream(PA_B, z_b, first, count + PA_B.loop_delay,
                    tag=lambda j: 0 if j == gap else 1,
                    valid=lambda j: 0 if j == gap else 1)
    gain_b = PA_B.gain_register()
    settings(case, 0x3000F000, gain_b, delay_a, delay_b)
    _, result = case.expect_update(1, mark, 1, PA_B, z_b, model.unpack(gain_b), delay_b,
                                   LAMBDA, THRESH, MU, IDENTITY)
    if result.code != model.OK:
        return case, [result]
    column = case.add_column(1, result.shadow_bank)
    case.params.update({P_RUN + 20: column, P_RUN + 21: first + count + PA_B.loop_delay})

    # Second update of B, built in its other buffer, with a bank whose two
    # slots on term 19 sum to 40000. Term 19 has no energy, so it is pruned
    # and its coefficient out of the 16-bit range aborts nothing. The ring
    # of A also leaves terms 16 and 18 collinear with 0 and 4, so THRESH
    # stops the solve at once and c16 is the live bank.
    _, _, swap_trigger = segments[4]
    first, count, trigger = segments[5]
    mark = trigger + 1
    gap = mark + 25
    case.tx[0][first:first + count] = ring_signal(count, PRUNED_RADIUS, 700 * seed + 13)
    pruned = bank(*PRUNED_BANK)
    pruned_number = case.add_bank(pruned)
    pruned_column = case.add_column(1, pruned)
    z_b = case.live(1, [(swap_trigger + 1, result.shadow_bank), (mark, pruned)])
    case.orx_stream(PA_B, z_b, first, count + PA_B.loop_delay,
                    tag=lambda j: 0 if j == gap else 1,
                    valid=lambda j: 0 if j == gap else 1)
    _, second = case.expect_update(1, mark, 1, PA_B, z_b, model.unpack(gain_b), delay_b,
                                   LAMBDA, PRUNED_THRESH, MU, pruned)
    if second.code == model.OK:
        c_re, _ = second.c16[19]
        if 19 in second.kept or model.sat(c_re, 16) == c_re:
            raise ValueError("orx_cases: term 19 is kept or within range")
    case.params.update({P_RUN + 22: first + count + PA_B.loop_delay, P_RUN + 23: pruned_number,
                        P_RUN + 24: pruned_column, P_RUN + 25: PRUNED_THRESH})
    return case, [result, second]


# ---------------------------------------------------------------------------
# Run: apb_rules
# ---------------------------------------------------------------------------

def case_apb_rules(seed):
    case = Case("apb_rules")
    bank_w = random_bank(seed * 10 + 8)
    bank_v = random_bank(seed * 10 + 9)
    case.add_bank(bank_w)
    case.add_bank(bank_v)
    case.add_column(0, bank_w)
    case.add_column(1, bank_v)
    segments = ((0, 100, -1), (100, 400, 119), (500, 100, -1))
    for branch in (0, 1):
        case.add_samples(branch, tx_signal(600, 0.42, 800 * seed + branch))
    for slot, (first, count, trigger) in enumerate(segments):
        case.params.update({P_RUN + 3 * slot: first, P_RUN + 3 * slot + 1: count,
                            P_RUN + 3 * slot + 2: trigger & 0xFFFFFFFF})
        case.clear_taps(0)
        case.clear_taps(1)
        case.locked(first, count)

    # Tag turns to B early in the capture of segment 1
    first, count, trigger = segments[1]
    case.orx_noise(0, 600, 800 * seed + 10)
    for j in range(trigger + 40, first + count):
        case.orx[j] = (case.orx[j][0], 1, 1)
    settings(case, 0x4000, 0x4000, 0, 0)
    return case, []


# ---------------------------------------------------------------------------
# Run: first_update_random
# ---------------------------------------------------------------------------

def case_first_update_random(seed):
    case = Case("first_update_random")
    bank_x = random_bank(seed * 10 + 11, [1, 2, 4, 5, 12, 14, 16])
    case.add_bank(bank_x)
    case.add_column(0, bank_x)
    mark1 = 40
    end1 = mark1 + model.CAPTURE_LENGTH + 24
    service = end1 + PA_A.loop_delay + 20
    start2 = service + 300
    mark2 = start2 + 40
    end2 = mark2 + model.CAPTURE_LENGTH + 24
    for branch in (0, 1):
        case.add_samples(branch, tx_signal(end2 + PA_A.loop_delay + 8, 0.42, 900 * seed + branch))
    case.locked(0, end1)
    case.clear_taps(0)
    case.clear_taps(1)
    case.locked(service, 290)
    case.core_reset()
    case.locked(start2, end2 - start2)

    gain_a = PA_A.gain_register()
    delay_a = nominal_delay(PA_A)
    settings(case, gain_a, 0x4000, delay_a, 400)
    gain = model.unpack(gain_a)
    z_first = case.live(0, [(0, bank_x)])
    case.orx_stream(PA_A, z_first, 0, end1 + PA_A.loop_delay + 8)
    _, first = case.expect_update(0, mark1, 0, PA_A, z_first, gain, delay_a,
                                  LAMBDA, THRESH, MU, bank_x)
    z_second = case.live(0, [(0, bank_x), (start2, IDENTITY)])
    case.orx_stream(PA_A, z_second, start2, end2 + PA_A.loop_delay + 8 - start2)
    _, second = case.expect_update(0, mark2, 0, PA_A, z_second, gain, delay_a,
                                   LAMBDA, THRESH, MU, IDENTITY)
    case.params.update({P_RUN + 0: mark1, P_RUN + 1: end1, P_RUN + 2: end1 + PA_A.loop_delay + 8,
                        P_RUN + 3: service, P_RUN + 4: start2, P_RUN + 5: mark2,
                        P_RUN + 6: end2, P_RUN + 7: end2 + PA_A.loop_delay + 8})
    return case, [first, second]


# ---------------------------------------------------------------------------
# Run: blank_capture
# ---------------------------------------------------------------------------

BLANK_ON = 16


def case_blank_capture(seed):
    case = Case("blank_capture")
    mark = 40
    end = mark + model.CAPTURE_LENGTH + 24
    orx_end = end + PA_A.loop_delay + 8
    start2 = orx_end + 16
    mark2 = start2 + 40
    end2 = mark2 + model.CAPTURE_LENGTH + 24
    orx_end2 = end2 + PA_A.loop_delay + 8
    for branch in (0, 1):
        case.add_samples(branch, tx_signal(orx_end2, 0.42, 1000 * seed + branch))
    for k in range(end):
        on_a = k < mark + BLANK_ON
        case.pair(k if on_a else None, k)
        if not on_a:
            case.tx_off[k] = 1
    gain_a = PA_A.gain_register()
    delay_a = nominal_delay(PA_A)
    settings(case, gain_a, 0x4000, delay_a, 400)
    z_a = case.live(0, [])
    case.orx_stream(PA_A, z_a, 0, orx_end)
    _, result = case.expect_update(0, mark, 0, PA_A, z_a, model.unpack(gain_a), delay_a,
                                   LAMBDA, THRESH, MU, IDENTITY, per_slip=True)

    # No sample of A at all: DENOM before the first iteration
    for k in range(start2, end2):
        case.pair(None, k)
        case.tx_off[k] = 1
    z_none = {}
    case.orx_stream(PA_A, z_none, start2, orx_end2 - start2)
    active = result.shadow_bank if result.code == model.OK else IDENTITY
    number, empty = case.expect_update(1, mark2, 0, PA_A, z_none, model.unpack(gain_a), delay_a,
                                       LAMBDA, THRESH, MU, active, lag_free=True)
    if empty.code != model.DENOM or empty.iterations != 0:
        raise ValueError("blank_capture: an empty capture does not give DENOM at once")
    case.params.update({P_RUN + 0: mark, P_RUN + 1: end, P_RUN + 2: orx_end,
                        P_RUN + 3: start2, P_RUN + 4: mark2, P_RUN + 5: end2,
                        P_RUN + 6: orx_end2, P_RUN + 7: number})
    return case, [result]


# ---------------------------------------------------------------------------
# Run: phase_sweep
# ---------------------------------------------------------------------------

# TX follows a clk_core schedule at the radio rate, and the bench moves it
# and clk_orx against each other between captures. THRESH stops the solve
# at once, so each point costs a capture and a build.
SWEEP_THRESH = 0xFFFFFFFF


def case_phase_sweep(seed):
    case = Case("phase_sweep")
    mark = 40
    count = mark + model.CAPTURE_LENGTH + 24
    for branch in (0, 1):
        case.add_samples(branch, tx_signal(count, 0.42, 1100 * seed + branch))
    arrivals = [(k * 4070 // 888, True, True, k == mark - 1) for k in range(count)]
    pairs, _, _ = scheduled(case, 0, arrivals, 0, 0)
    mark_a, _ = marked_pair(pairs, (mark - 1) * 4070 // 888)
    if mark_a != mark:
        raise ValueError("phase_sweep: marked pair")
    gain_a = PA_A.gain_register()
    delay_a = nominal_delay(PA_A)
    settings(case, gain_a, 0x4000, delay_a, 400, thresh=SWEEP_THRESH)
    z_a = case.live(0, [])
    orx_end = count + PA_A.loop_delay + 8
    case.orx_stream(PA_A, z_a, 0, orx_end)
    _, result = case.expect_update(0, mark, 0, PA_A, z_a, model.unpack(gain_a), delay_a,
                                   LAMBDA, SWEEP_THRESH, MU, IDENTITY)
    case.params.update({P_RUN + 32: orx_end, P_RUN + 33: mark})
    return case, [result]



# ---------------------------------------------------------------------------
# Run: solver_codes
# ---------------------------------------------------------------------------

# Four captures whose solves abort: DENOM, COEF_RANGE, BETA_RANGE and
# ALPHA_RANGE. The last has a faint TX against an unrelated ORx, so its lag
# is not defined and its result is kept for each ORx start. P_RUN holds
# the segments, then the registers of each (GAIN_A, LAMBDA, THRESH, MU),
# then the first update block of each and whether it has one per start.
SOLVER_CASES = (
    (model.DENOM,       0.42, 1.5, 0,     0, 0, False),
    (model.COEF_RANGE,  0.42, 1.5, -1024, 0, 0, False),
    (model.BETA_RANGE,  0.10, 3.0, 256,   0, 0, False),
    (model.ALPHA_RANGE, 0.003, 1.0, 0,    0, 1, True),
)


def solver_data(slot, seed):
    """TX words of both branches, ORx words and gain of one slot."""
    code, rms, scale, lam, thresh, mu, per_slip = SOLVER_CASES[slot]
    count = SOLVER_COUNT
    words = [tx_signal(count, rms, 1200 * seed + 10 * slot + branch) for branch in (0, 1)]
    if per_slip:
        orx = tx_signal(count + PA_A.loop_delay, 0.3, 1200 * seed + 10 * slot + 7)
    else:
        orx = [0] * PA_A.loop_delay + PA_A.response(words[0])
    g_re, g_im = model.unpack(PA_A.gain_register())
    gain = (model.sat(round(g_re * scale), 16), model.sat(round(g_im * scale), 16))
    return words, orx, gain


def solver_seed(slot):
    """First seed whose captures give the slot's code for every ORx start."""
    code, rms, scale, lam, thresh, mu, per_slip = SOLVER_CASES[slot]
    mark = SOLVER_MARK
    for seed in range(1, 60):
        words, orx, gain = solver_data(slot, seed)
        tx_a = words[0][mark:mark + model.CAPTURE_LENGTH]
        tx_b = words[1][mark:mark + model.CAPTURE_LENGTH]
        codes = set()
        for slip in range(-2, 3):
            start = mark + PA_A.loop_delay + slip
            block = orx[start:start + model.CAPTURE_LENGTH]
            codes.add(model.update(tx_a, tx_b, block, 0, gain=gain, lam=lam & 0xFFFFFFFF,
                                   thresh=thresh, mu=mu).code)
        if codes == {code}:
            return seed
    raise ValueError(f"solver_codes: no seed gives code {code}")


SOLVER_COUNT = 340
SOLVER_MARK  = 30


def case_solver_codes():
    case = Case("solver_codes")
    first = 0
    for slot, (code, rms, scale, lam, thresh, mu, per_slip) in enumerate(SOLVER_CASES):
        seed = solver_seed(slot)
        words, orx, gain = solver_data(slot, seed)
        for branch in (0, 1):
            case.tx[branch].extend([0] * (first - len(case.tx[branch])))
            case.add_samples(branch, words[branch])
        case.locked(first, SOLVER_COUNT)
        stop = first + SOLVER_COUNT + PA_A.loop_delay
        case.orx_extend(stop)
        for j in range(first, stop):
            case.orx[j] = (orx[j - first], 1, 0)
        trigger = first + SOLVER_MARK - 1
        gain_word = ((gain[1] & 0xFFFF) << 16) | (gain[0] & 0xFFFF)
        number, result = case.expect_update(0, trigger + 1, 0, PA_A, {}, gain, nominal_delay(PA_A),
                                            lam & 0xFFFFFFFF, thresh, mu, IDENTITY, per_slip=per_slip)
        if result.code != code:
            raise ValueError(f"solver_codes: slot {slot} gives code {result.code}")
        case.params.update({P_RUN + 3 * slot: first, P_RUN + 3 * slot + 1: SOLVER_COUNT,
                            P_RUN + 3 * slot + 2: trigger,
                            P_RUN + 16 + 4 * slot: gain_word, P_RUN + 17 + 4 * slot: lam,
                            P_RUN + 18 + 4 * slot: thresh, P_RUN + 19 + 4 * slot: mu,
                            P_RUN + 32 + slot: number, P_RUN + 36 + slot: int(per_slip),
                            P_RUN + 40 + slot: stop})
        first = stop + 20
    settings(case, PA_A.gain_register(), 0x4000, nominal_delay(PA_A), 400)
    return case


# ---------------------------------------------------------------------------
# Run: phase_end
# ---------------------------------------------------------------------------

# Both branches repeat eight samples of one envelope, so a capture holds one
# of eight rotations whatever its trigger. GAIN_A = 0 makes the error -x,
# and the residual then stays below THRESH, so every solve stops before its
# first iteration. From the identity the update loads; with term 0 named
# twice its c16 is 32768, one past the range, and it aborts with COEF_RANGE.
END_PERIOD  = 8
END_RADIUS  = 4000
END_THRESH  = 0xFFFFFFFF
END_DOUBLED = ((0, 16384, 0), (0, 16384, 0))


def case_phase_end(seed):
    case = Case("phase_end")
    rings = [ring_signal(END_PERIOD, END_RADIUS, 1300 * seed + branch) for branch in (0, 1)]
    length = 3 * END_PERIOD
    for branch in (0, 1):
        case.add_samples(branch, rings[branch] * 3)
    case.locked(0, length)
    case.wrap = (length, END_PERIOD)
    case.orx_noise(0, length, 1300 * seed + 9)
    settings(case, 0, 0x4000, 0, 0, thresh=END_THRESH)
    doubled = bank(*END_DOUBLED)
    doubled_number = case.add_bank(doubled)

    def outcome(start, active):
        block = [[words[(start + n) % len(words)] for n in range(model.CAPTURE_LENGTH)]
                 for words in (rings[0], rings[1], [word for word, _, _ in case.orx])]
        return model.update(*block, 0, gain=(0, 0), lam=LAMBDA, thresh=END_THRESH, mu=MU,
                            active_bank=active, n_terms=N_TERMS)

    # Every rotation, from the identity, from the bank it loads and from the
    # doubled term
    loaded = outcome(0, IDENTITY).shadow_bank
    for start in range(END_PERIOD):
        for active, code in ((IDENTITY, model.OK), (loaded, model.OK), (doubled, model.COEF_RANGE)):
            result = outcome(start, active)
            if result.code != code or result.iterations != 0:
                raise ValueError(f"phase_end: rotation {start} gives code {result.code} "
                                 f"after {result.iterations} iterations")
            if code == model.OK and result.shadow_bank != loaded:
                raise ValueError(f"phase_end: rotation {start} loads another bank")
    loaded_column = case.add_column(0, loaded)
    doubled_column = case.add_column(0, doubled)
    case.params.update({P_RUN + 0: loaded_column, P_RUN + 1: doubled_number,
                        P_RUN + 2: doubled_column})
    return case


# ---------------------------------------------------------------------------
# Run: orx_stop
# ---------------------------------------------------------------------------

# Two captures of branch B that time out: the ORx stream stops after the tag
# and after 60 samples. Each abort is followed by a stream of 650 samples of
# the same tag. P_RUN holds three words a capture: ORx index of the tag
# sample, samples after it, ORx index of the stream after the abort.
STOP_COUNTS = (0, 60)
STOP_RESUME = 650
STOP_WRAP   = 256


def case_orx_stop(seed):
    case = Case("orx_stop")
    first = 0
    for slot, count in enumerate(STOP_COUNTS):
        resume = first + 1 + count + 8
        case.orx_noise(first, 1 + count, 1400 * seed + 2 * slot, tag=1)
        case.orx_noise(resume, STOP_RESUME, 1400 * seed + 2 * slot + 1, tag=1)
        case.params.update({P_RUN + 3 * slot: first, P_RUN + 3 * slot + 1: count,
                            P_RUN + 3 * slot + 2: resume})
        first = resume + STOP_RESUME + 8
    for branch in (0, 1):
        words = tx_signal(first, 0.42, 1400 * seed + 10 + branch)
        case.add_samples(branch, words + words[first - STOP_WRAP:])
    case.locked(0, first + STOP_WRAP)
    case.wrap = (first + STOP_WRAP, STOP_WRAP)
    settings(case, 0x4000, 0x4000, 0, 0)
    return case


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------


def ok_with(iterations):
    return lambda results: all(r.code == model.OK and r.iterations >= iterations for r in results)


CASES = {
    "workload": lambda: search("workload", case_workload, ok_with(20), range(12, 40)),
    "update":   lambda: search("update", case_update, ok_with(2), range(6, 40)),
    "resets_alone":        lambda: case_resets_alone(1)[0],
    "resets_together":     lambda: case_resets_together(1)[0],
    "branch_gating":       lambda: search("branch_gating", case_branch_gating, ok_with(2)),
    "pairing":             lambda: search("pairing", case_pairing, ok_with(2)),
    "orx_cases":           lambda: search("orx_cases", case_orx_cases,
                                          lambda results: ok_with(2)(results[:1]) and ok_with(0)(results)),
    "apb_rules":           lambda: case_apb_rules(1)[0],
    "first_update_random": lambda: search("first_update_random", case_first_update_random, ok_with(2)),
    "blank_capture":       lambda: case_blank_capture(1)[0],
    "phase_sweep":         lambda: search("phase_sweep", case_phase_sweep,
                                          lambda results: results[0].code == model.OK),
    "solver_codes":        case_solver_codes,
    "phase_end":           lambda: case_phase_end(1),
    "orx_stop":            lambda: case_orx_stop(1),
}


def main():
    parser = argparse.ArgumentParser(description="Write the dpd testbench cases")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "tests", "cases"))
    parser.add_argument("names", nargs="*", help="cases to write (all when none)")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name in args.names or CASES:
        case = CASES[name]()
        path = case.write(args.out)
        print(f"{name:<20} {os.path.getsize(path):>9} bytes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
