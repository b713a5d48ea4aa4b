from bisect import bisect_left

UW_I_RESET = 0x1E6A2C47
UW_Q_RESET = 0xB38D5F09

FRAME_LENGTH = 1072
UW_LENGTH = 32
HEADER_END = 48
PAYLOAD_SYMBOLS = 1024
SEQ_MODULUS = 4096
SEQ_WINDOW = 2048
HISTORY_FRAMES = 64

FRAME_CYCLES = 4 * FRAME_LENGTH
AGE_EPOCH_CYCLES = 1 << 13
AGE_LIMIT_EPOCHS = 32
DESCRIPTORS = 8

CLASS_NONE = 0
CLASS_UW = 1
CLASS_HEADER = 2
CLASS_PAYLOAD = 3

MAX_PROFILE = 4


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def class_of_position(position):
    if position < UW_LENGTH:
        return CLASS_UW
    if position < HEADER_END:
        return CLASS_HEADER
    return CLASS_PAYLOAD


def sequence_later(a, b):
    return 1 <= (a - b) % SEQ_MODULUS <= SEQ_WINDOW


def sequence_older(a, b):
    return (a - b) % SEQ_MODULUS > SEQ_WINDOW


# rotation

def apply_rotation(i, q, rotation):
    """Received symbol for a sent one, times j**rotation."""
    if rotation == 0:
        return i, q
    if rotation == 1:
        return saturate(-q, 10), i
    if rotation == 2:
        return saturate(-i, 10), saturate(-q, 10)
    return q, saturate(-i, 10)


def remove_rotation(i, q, rotation):
    if rotation == 0:
        return i, q
    if rotation == 1:
        return q, saturate(-i, 10)
    if rotation == 2:
        return saturate(-i, 10), saturate(-q, 10)
    return saturate(-q, 10), i


# constellations

def axis_bits(profile):
    return profile + 1


def level(index, m):
    levels = 1 << m
    return (2 * index - levels + 1) * (512 // levels)


def decide_axis(value, m):
    index = (value + 512) >> (10 - m)
    return max(0, min((1 << m) - 1, index))


def gray(value):
    return value ^ (value >> 1)


def gray_inverse(value):
    result = 0
    while value:
        result ^= value
        value >>= 1
    return result


def symbol_bits(index_i, index_q, m):
    """The 2m bits of a symbol as an integer, gI[0] in bit 0."""
    return gray(index_i) | (gray(index_q) << m)


def map_bits(bits, m):
    """Constellation point for 2m bits given as an integer, gI[0] in bit 0."""
    mask = (1 << m) - 1
    index_i = gray_inverse(bits & mask)
    index_q = gray_inverse((bits >> m) & mask)
    return level(index_i, m), level(index_q, m)


def uw_symbol(position, uw_i=UW_I_RESET, uw_q=UW_Q_RESET):
    bit_i = (uw_i >> position) & 1
    bit_q = (uw_q >> position) & 1
    return (256 if bit_i else -256), (256 if bit_q else -256)


# header

def crc8(bits):
    crc = 0
    for bit in bits:
        feedback = ((crc >> 7) & 1) ^ bit
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= 0x07
    return crc


def header_bits(profile, sequence, reserved=0):
    bits = [(profile >> k) & 1 for k in range(4)]
    bits += [(sequence >> k) & 1 for k in range(12)]
    bits += [(reserved >> k) & 1 for k in range(8)]
    crc = crc8(bits)
    bits += [(crc >> k) & 1 for k in range(8)]
    return bits


def check_header(bits):
    """(passed, profile, sequence) for the 32 header bits in symbol order."""
    profile = sum(bits[k] << k for k in range(4))
    sequence = sum(bits[4 + k] << k for k in range(12))
    received_crc = sum(bits[24 + k] << k for k in range(8))
    passed = crc8(bits[:24]) == received_crc and profile <= MAX_PROFILE
    return passed, profile, sequence


def words_per_frame(profile):
    return 16 * 2 * axis_bits(profile)


def pack_words(symbol_values, bits_per_symbol):
    words = []
    word = 0
    filled = 0
    for value in symbol_values:
        for k in range(bits_per_symbol):
            word |= ((value >> k) & 1) << filled
            filled += 1
            if filled == 64:
                words.append(word)
                word = 0
                filled = 0
    if filled:
        words.append(word)
    return words


# slicer

def slice_symbol(y_i, y_q, tag_class, tag_position, profile, uw_i=UW_I_RESET, uw_q=UW_Q_RESET):
    if tag_class == CLASS_UW:
        m = 1
        index_i = (uw_i >> tag_position) & 1
        index_q = (uw_q >> tag_position) & 1
    else:
        if tag_class == CLASS_PAYLOAD and profile <= MAX_PROFILE:
            m = axis_bits(profile)
        else:
            m = 1
        index_i = decide_axis(y_i, m)
        index_q = decide_axis(y_q, m)

    decision = (level(index_i, m), level(index_q, m))
    error = (saturate(y_i - decision[0], 12), saturate(y_q - decision[1], 12))
    qpsk = (decide_axis(y_i, 1), decide_axis(y_q, 1))
    return {
        "decision": decision,
        "error": error,
        "bits": symbol_bits(index_i, index_q, m),
        "nbits": 2 * m,
        "qpsk_bits": symbol_bits(qpsk[0], qpsk[1], 1),
        "uw_miss": tag_class == CLASS_UW and qpsk != (index_i, index_q),
    }


# canceller

def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sample_sign(value):
    return 1 if value >= 0 else -1


class Canceller:
    """Canceller and slicer of one polarization, cycle by cycle.

    Each pair entering at cycle t reads tap k at cycle t + 1 + (k mod 4) and writes its update at
    the edge that ends cycle t + 9, so which updates a pair sees depends on the pair spacing.
    """

    def __init__(self, taps, uw_i=UW_I_RESET, uw_q=UW_Q_RESET):
        self.taps = taps
        self.own_delay = taps // 2
        self.uw_i = uw_i
        self.uw_q = uw_q

    def run(self, pairs, clear_cycles=()):
        """pairs: dicts with cycle, own, other, tag, and the controls seen by its y
        (profile, frame_ok, adapt, locked, hold, mu_shift, and optionally other_uw_miss, the
        unique-word flag of the other polarization's slicer). Coefficient clears are given as the
        cycles in which the clear strobe is high."""
        self.start(pairs, clear_cycles)
        results = []
        for n, pair in enumerate(pairs):
            result = self.output(n)
            uw_hold = result["uw_miss"] or pair.get("other_uw_miss", False)
            results.append(self.update(n, result, uw_hold))
        return results

    def start(self, pairs, clear_cycles=()):
        zero = [(0, 0)] * self.taps
        self.pairs = pairs
        self.write_edges = [-1]
        self.write_states = [zero]
        for cycle in sorted(clear_cycles):
            self._write(cycle, zero)

    def output(self, n):
        """y of pair n and its slicer result, from the taps that its products read."""
        pairs = self.pairs
        start = pairs[n]["cycle"]

        # products
        acc_re = 0
        acc_im = 0
        for k in range(self.taps):
            c_re, c_im = self.state_during(start + 1 + k % 4)[k]
            x_i, x_q = pairs[n - k]["other"] if n >= k else (0, 0)
            acc_re += c_re * x_i - c_im * x_q
            acc_im += c_re * x_q + c_im * x_i
        z_i = (acc_re + 4096) >> 13
        z_q = (acc_im + 4096) >> 13

        # output
        if n >= self.own_delay:
            own_i, own_q = pairs[n - self.own_delay]["own"]
            tag_class, tag_position = pairs[n - self.own_delay]["tag"]
        else:
            own_i, own_q = 0, 0
            tag_class, tag_position = CLASS_NONE, 0
        y_i = saturate(own_i - z_i, 12)
        y_q = saturate(own_q - z_q, 12)

        sliced = slice_symbol(y_i, y_q, tag_class, tag_position, pairs[n]["profile"],
                              self.uw_i, self.uw_q)
        return {
            "cycle": start,
            "y": (y_i, y_q),
            "tag": (tag_class, tag_position),
            "decision": sliced["decision"],
            "error": sliced["error"],
            "bits": sliced["bits"],
            "nbits": sliced["nbits"],
            "qpsk_bits": sliced["qpsk_bits"],
            "uw_miss": sliced["uw_miss"],
            "updated": None,
        }

    def update(self, n, result, uw_hold):
        """Update of pair n from its output; uw_hold is the unique-word flag of either slicer."""
        pair = self.pairs[n]
        tag_class = result["tag"][0]
        trained = tag_class in (CLASS_UW, CLASS_HEADER)
        trained = trained or (tag_class == CLASS_PAYLOAD and pair["frame_ok"])
        enabled = pair["adapt"] and pair["locked"] and not pair["hold"] and not uw_hold and trained
        if enabled:
            base = self.state_during(pair["cycle"] + 9)
            e_i, e_q = result["error"]
            mu = pair["mu_shift"]
            updated = []
            for k in range(self.taps):
                x_i, x_q = self.pairs[n - k]["other"] if n >= k else (0, 0)
                s_i = sample_sign(x_i)
                s_q = sample_sign(x_q)
                delta_re = round_shift(e_i * s_i + e_q * s_q, mu)
                delta_im = round_shift(e_q * s_i - e_i * s_q, mu)
                c_re, c_im = base[k]
                updated.append((saturate(c_re + delta_re, 14), saturate(c_im + delta_im, 14)))
            self._write(pair["cycle"] + 9, updated)
            result["updated"] = updated
        return result

    def _write(self, edge_cycle, state):
        index = bisect_left(self.write_edges, edge_cycle)
        if index < len(self.write_edges) and self.write_edges[index] == edge_cycle:
            raise ValueError(f"two coefficient writes at the edge ending cycle {edge_cycle}")
        self.write_edges.insert(index, edge_cycle)
        self.write_states.insert(index, list(state))

    def state_during(self, cycle):
        """Coefficients held in the registers during the given cycle."""
        index = bisect_left(self.write_edges, cycle) - 1
        return self.write_states[index]


def run_cancellers(cancellers, pairs, clear_cycles=()):
    """Both polarizations' cancellers in step, H first in each argument. The unique-word flag of
    either slicer holds the update of that pair in both."""
    for canceller, own_pairs in zip(cancellers, pairs):
        canceller.start(own_pairs, clear_cycles)
    results = ([], [])
    for n in range(len(pairs[0])):
        outputs = [canceller.output(n) for canceller in cancellers]
        uw_hold = any(output["uw_miss"] for output in outputs)
        for pol in range(2):
            results[pol].append(cancellers[pol].update(n, outputs[pol], uw_hold))
    return results


# frame sync

def sign_bit(value):
    return 1 if value >= 0 else 0


class Correlator:
    """Sign window of the last 32 raw symbols; bit k of each word is window index k, so the
    newest symbol sits in bit 31."""

    MASK = (1 << UW_LENGTH) - 1

    def __init__(self):
        self.signs_i = 0
        self.signs_q = 0

    def push(self, i, q):
        self.signs_i = (self.signs_i >> 1) | (sign_bit(i) << (UW_LENGTH - 1))
        self.signs_q = (self.signs_q >> 1) | (sign_bit(q) << (UW_LENGTH - 1))

    def scores(self, uw_i, uw_q):
        """Scores for rotations 0 to 3."""
        mask = self.MASK
        straight = bin(~(self.signs_i ^ uw_i) & mask).count("1")
        straight += bin(~(self.signs_q ^ uw_q) & mask).count("1")
        swapped = bin(~(self.signs_q ^ uw_i) & mask).count("1")
        swapped += bin((self.signs_i ^ uw_q) & mask).count("1")
        return [straight, swapped, 64 - straight, 64 - swapped]


def passing_rotations(scores, threshold):
    return [r for r in range(4) if scores[r] >= threshold]


class FrameSync:
    def __init__(self, uw_i=UW_I_RESET, uw_q=UW_Q_RESET, acq_thr=60, trk_thr=48, miss_limit=4):
        self.uw_i = uw_i
        self.uw_q = uw_q
        self.acq_thr = acq_thr
        self.trk_thr = trk_thr
        self.miss_limit = miss_limit
        self.correlators = [Correlator(), Correlator()]
        self.rotation = [0, 0]
        self.pair_index = -1
        self.lock_losses = 0
        self._search()

    def _search(self):
        self.state = "search"
        self.candidate = None
        self.near_miss = None
        self.previous_pass = [False, False]
        self.position = 0
        self.misses = 0
        self.other_rotation = [None, None]
        self.hold = [False, False]
        self.reloaded = [False, False]

    def relock(self):
        if self.state == "lock":
            self.lock_losses += 1
        self._search()

    @property
    def locked(self):
        return self.state == "lock"

    def step(self, raw_h, raw_v):
        self.pair_index += 1
        n = self.pair_index
        if self.locked:
            tag = (class_of_position(self.position), self.position)
        else:
            tag = (CLASS_NONE, 0)
        out = {"tag": tag, "slip": [False, False], "lock_lost": False, "rotation_loaded": False}

        self.correlators[0].push(*raw_h)
        self.correlators[1].push(*raw_v)
        scores = [c.scores(self.uw_i, self.uw_q) for c in self.correlators]

        if self.state == "search":
            self._step_search(n, scores, out)
        elif self.state == "confirm":
            self._step_confirm(n, scores, out)
        else:
            self._step_lock(scores, out)

        out["locked"] = self.locked
        out["rotation"] = list(self.rotation)
        out["adapt_hold"] = any(self.hold)
        return out

    def _step_search(self, n, scores, out):
        passes = [passing_rotations(s, self.acq_thr) for s in scores]
        if passes[0] and passes[1]:
            self.state = "confirm"
            self.candidate = (n, passes[0][0], passes[1][0])
            return

        later = None
        if passes[1] and self.previous_pass[0]:
            later = 1
        elif passes[0] and self.previous_pass[1]:
            later = 0
        if later is not None:
            if self.near_miss == (n - 1 - FRAME_LENGTH, later):
                out["slip"][later] = True
                self._search()
                return
            self.near_miss = (n - 1, later)
        self.previous_pass = [bool(passes[0]), bool(passes[1])]

    def _step_confirm(self, n, scores, out):
        first, rotation_h, rotation_v = self.candidate
        elapsed = n - first
        if elapsed % FRAME_LENGTH:
            return
        passes_h = scores[0][rotation_h] >= self.acq_thr
        passes_v = scores[1][rotation_v] >= self.acq_thr
        if not (passes_h and passes_v):
            self._search()
            return
        if elapsed == 2 * FRAME_LENGTH:
            self.state = "lock"
            self.rotation = [rotation_h, rotation_v]
            self.position = UW_LENGTH
            self.misses = 0
            self.other_rotation = [None, None]
            self.hold = [False, False]
            self.reloaded = [False, False]
            out["rotation_loaded"] = True

    def _step_lock(self, scores, out):
        if self.position == UW_LENGTH - 1:
            seen = False
            for pol in range(2):
                passes = passing_rotations(scores[pol], self.trk_thr)
                self.reloaded[pol] = False
                if self.rotation[pol] in passes:
                    seen = True
                    self.other_rotation[pol] = None
                    self.hold[pol] = False
                elif passes:
                    seen = True
                    self.hold[pol] = True
                    other = passes[0]
                    if self.other_rotation[pol] == other:
                        self.rotation[pol] = other
                        self.other_rotation[pol] = None
                        self.reloaded[pol] = True
                        out["rotation_loaded"] = True
                    else:
                        self.other_rotation[pol] = other
                else:
                    self.other_rotation[pol] = None

            if seen:
                self.misses = 0
            else:
                self.misses += 1
                if self.misses >= self.miss_limit:
                    self.lock_losses += 1
                    out["lock_lost"] = True
                    self._search()
                    return

        # a reload ends the hold once the symbols derotated the old way have left the cancellers
        if self.position == HEADER_END - 1:
            for pol in range(2):
                if self.reloaded[pol]:
                    self.hold[pol] = False

        self.position = (self.position + 1) % FRAME_LENGTH


# input pairing

class InputPairing:
    """Pairs H and V arrivals; arrival cycles are those seen after the port registers."""

    def __init__(self):
        self.held = None
        self.slip_pending = [False, False]
        self.drops = []
        self.pairs = []

    def slip(self, pol):
        self.slip_pending[pol] = True

    def clear(self):
        self.held = None

    def cycle(self, cycle, arrivals):
        """arrivals: dict pol -> symbol index arriving in this cycle (pol 0 = H, 1 = V)."""
        arrivals = dict(arrivals)
        for pol in list(arrivals):
            if self.slip_pending[pol]:
                self.slip_pending[pol] = False
                del arrivals[pol]

        if len(arrivals) == 2:
            # with a skew of at most three cycles a held symbol cannot belong to this pair
            if self.held is not None:
                self.drops.append(self.held)
                self.held = None
            self.pairs.append((arrivals[0], arrivals[1], cycle))
        elif len(arrivals) == 1:
            pol, index = next(iter(arrivals.items()))
            if self.held is None:
                self.held = (pol, index)
            elif self.held[0] == pol:
                self.drops.append(self.held)
                self.held = (pol, index)
            else:
                held_index = self.held[1]
                pair = (held_index, index) if pol == 1 else (index, held_index)
                self.pairs.append(pair + (cycle,))
                self.held = None


def pair_streams(h_cycles, v_cycles, slips=()):
    """Pairs two arrival-cycle lists; slips are (cycle, pol) strobes seen before that cycle's
    arrivals. Returns (pairs as (h index, v index, cycle), drops as (pol, index))."""
    events = {}
    for index, cycle in enumerate(h_cycles):
        events.setdefault(cycle, {})[0] = index
    for index, cycle in enumerate(v_cycles):
        events.setdefault(cycle, {})[1] = index
    slip_at = {}
    for cycle, pol in slips:
        slip_at.setdefault(cycle, []).append(pol)

    pairing = InputPairing()
    for cycle in sorted(set(events) | set(slip_at)):
        for pol in slip_at.get(cycle, []):
            pairing.slip(pol)
        pairing.cycle(cycle, events.get(cycle, {}))
    return pairing.pairs, pairing.drops


def front_end(h_arrivals, v_arrivals, sync):
    """Input pairing and frame sync together, with slip strobes fed back to the pairing and the
    loaded rotation removed from the next pair on. Arrivals are (cycle, (i, q)) per polarization."""
    events = {}
    for pol, arrivals in enumerate((h_arrivals, v_arrivals)):
        for index, (cycle, _) in enumerate(arrivals):
            events.setdefault(cycle, {})[pol] = index

    pairing = InputPairing()
    out = []
    for cycle in sorted(events):
        done = len(pairing.pairs)
        pairing.cycle(cycle, events[cycle])
        for h_index, v_index, pair_cycle in pairing.pairs[done:]:
            raw_h = h_arrivals[h_index][1]
            raw_v = v_arrivals[v_index][1]
            rotation = list(sync.rotation)
            result = sync.step(raw_h, raw_v)
            for pol in range(2):
                if result["slip"][pol]:
                    pairing.slip(pol)
            result.update({
                "cycle": pair_cycle,
                "index": (h_index, v_index),
                "raw": (raw_h, raw_v),
                "own_h": remove_rotation(*raw_h, rotation[0]),
                "own_v": remove_rotation(*raw_v, rotation[1]),
            })
            out.append(result)
    return out, pairing.drops


# deframer

class Deframer:
    """Header check, sequence acceptance and packing for one polarization.

    step() takes each decided symbol (class, position, bits) with the lock state and returns the
    events it caused: start, end, abort, hdr_err, seq_reject, hist_lost. A frame whose header passed
    but was not accepted keeps frame_ok, since its decisions are good for adaptation. The history is
    lost once, at the 64th frame start without an accepted header or at a loss of lock. Halves that
    the other side gathers after that are bounded by the age limit of the reassembly.
    """

    def __init__(self):
        self.counts = {"hdr_err": 0, "seq_reject": 0, "overflow": 0}
        self.clear()

    def clear(self):
        self.history = False
        self.last_seq = 0
        self.frames_since = 0
        self.candidate = None
        self.open = None
        self.header = []
        self.expected_position = None
        self.profile = 0
        self.frame_ok = False

    def _abort(self, events):
        if self.open is not None:
            events.append(("abort", self.open["seq"]))
            self.open = None

    def overflow(self):
        events = []
        if self.open is not None:
            self.counts["overflow"] += 1
            self._abort(events)
        return events

    def step(self, tag_class, position, bits, locked):
        events = []
        if not locked or tag_class == CLASS_NONE:
            if self.expected_position is not None:
                if self.history:
                    events.append(("hist_lost",))
                self._abort(events)
                self.history = False
                self.frames_since = 0
                self.candidate = None
                self.expected_position = None
                self.frame_ok = False
                self.profile = 0
            return events

        if self.expected_position is not None and position != self.expected_position:
            self._abort(events)
        self.expected_position = (position + 1) % FRAME_LENGTH

        if position == 0:
            self._abort(events)
            if self.history:
                self.frames_since += 1
                if self.frames_since == HISTORY_FRAMES:
                    self.history = False
                    self.candidate = None
                    events.append(("hist_lost",))
        elif class_of_position(position) == CLASS_HEADER:
            if position == UW_LENGTH:
                self.header = []
            self.header += [bits & 1, (bits >> 1) & 1]
            if position == HEADER_END - 1:
                self._header(events)
        elif self.open is not None:
            self.open["symbols"].append(bits)
            if position == FRAME_LENGTH - 1:
                words = pack_words(self.open["symbols"], 2 * axis_bits(self.open["profile"]))
                events.append(("end", self.open["seq"], words))
                self.open = None
        return events

    def _header(self, events):
        if len(self.header) != 32:
            self.frame_ok = False
            self.profile = 0
            return
        passed, profile, sequence = check_header(self.header)
        self.frame_ok = passed
        self.profile = profile if passed else 0
        if not passed:
            self.counts["hdr_err"] += 1
            events.append(("hdr_err",))
            return

        continues = sequence == (self.last_seq + self.frames_since) % SEQ_MODULUS
        confirms = self.candidate is not None and sequence == (self.candidate + 1) % SEQ_MODULUS
        if not self.history or (continues or confirms):
            self.history = True
            self.last_seq = sequence
            self.frames_since = 0
            self.candidate = None
            self.open = {"seq": sequence, "profile": profile, "symbols": []}
            events.append(("start", sequence, words_per_frame(profile)))
        else:
            self.candidate = sequence
            self.counts["seq_reject"] += 1
            events.append(("seq_reject", sequence))


# reassembly

class Reassembly:
    """Frame-level merge order: which halves leave the egress, in which order, and which are
    discarded. Sides are 0 (H) and 1 (V). A half carries (sequence, payload) so that a check can
    tell which sent frame each merged half came from.

    Time is counted in clk_core cycles from reset and is given with every batch of events. The age
    of a half is kept in epochs of 2^13 cycles from the cycle its start was taken, as in the block,
    and a committed head 32 epochs old is given up. A merge takes no time here unless the egress is
    stopped. A pair started then stays at the heads until the egress is ready again, and it
    completes whatever its age.
    """

    def __init__(self):
        self.merged = []
        self.discarded = [[], []]
        self.skipped = []
        self.descriptors = [[], []]
        self.expected = None
        self.in_flight = None
        self.egress_ready = True
        self.cycle = 0

    def flush(self):
        """History lost on either side, or loss of lock.

        Every descriptor present is marked, including a frame still being received, which is
        written to its end or rolled back before it is discarded at the head.
        """
        for queue in self.descriptors:
            for descriptor in queue:
                descriptor["flushed"] = True
        self.expected = None

    def lock_lost(self, cycle=None):
        self._at(cycle)
        self.flush()
        self._advance()

    def set_egress_ready(self, ready, cycle=None):
        self._at(cycle)
        self.egress_ready = ready
        self._advance()

    def event(self, side, event, cycle=None):
        self.events([(side, event)], cycle)

    def events(self, batch, cycle=None):
        """Applies the events of one cycle, (side, event) each, before the merge looks again."""
        self._at(cycle)
        for side, event in batch:
            self._apply(side, event)
        self._advance()

    def held(self, side):
        return len(self.descriptors[side])

    def _at(self, cycle):
        # halves that aged since the last call go before anything that happens now
        if cycle is not None:
            if cycle < self.cycle:
                raise ValueError(f"cycle {cycle} before {self.cycle}")
            self.cycle = cycle
        self._advance()

    def _apply(self, side, event):
        kind = event[0]
        queue = self.descriptors[side]
        receiving = queue[-1] if queue and not queue[-1]["committed"] else None

        if kind == "start":
            if receiving is not None:
                raise ValueError(f"side {side}: start {event[1]} while {receiving['seq']} is open")
            if len(queue) == DESCRIPTORS:
                raise ValueError(f"side {side}: start {event[1]} with every descriptor in use")
            queue.append({
                "seq": event[1],
                "payload": None,
                "committed": False,
                "flushed": False,
                "epoch": self.cycle // AGE_EPOCH_CYCLES,
            })
        elif kind in ("end", "abort"):
            if receiving is None or receiving["seq"] != event[1]:
                raise ValueError(f"side {side}: {kind} {event[1]} matches no open frame")
            if kind == "end":
                receiving["committed"] = True
                receiving["payload"] = event[2] if len(event) > 2 else None
            else:
                queue.pop()
        elif kind == "hist_lost":
            self.flush()

    def _aged(self, descriptor):
        return self.cycle // AGE_EPOCH_CYCLES - descriptor["epoch"] >= AGE_LIMIT_EPOCHS

    def _relation(self, descriptor):
        if descriptor is None:
            return None
        if descriptor["seq"] == self.expected:
            return "equal"
        if sequence_later(descriptor["seq"], self.expected):
            return "later"
        return "older"

    def _discard(self, side):
        descriptor = self.descriptors[side].pop(0)
        self.discarded[side].append((descriptor["seq"], descriptor["payload"]))

    def _advance(self):
        while self._action():
            pass

    def _action(self):
        """Takes the first action that applies, in the block's order of priority."""
        if self.in_flight is not None:
            if not self.egress_ready:
                return False
            for queue in self.descriptors:
                queue.pop(0)
            self.merged.append(self.in_flight)
            self.in_flight = None
            if self.expected is not None:
                self.expected = (self.expected + 1) % SEQ_MODULUS
            return True

        heads = [queue[0] if queue else None for queue in self.descriptors]

        # flushed or aged
        for side, head in enumerate(heads):
            if head is not None and head["committed"] and (head["flushed"] or self._aged(head)):
                self._discard(side)
                return True
        if any(head is not None and head["flushed"] for head in heads):
            return False

        # restart from the older head
        relation = [self._relation(head) for head in heads] if self.expected is not None else None
        if self.expected is None or relation == ["older", "older"]:
            if heads[0] is None or heads[1] is None:
                return False
            first_h = heads[0]["seq"]
            first_v = heads[1]["seq"]
            self.expected = first_h if sequence_later(first_v, first_h) else first_v
            return True

        for side, head in enumerate(heads):
            if relation[side] == "older" and head["committed"]:
                self._discard(side)
                return True

        if relation == ["equal", "equal"] and heads[0]["committed"] and heads[1]["committed"]:
            self.in_flight = (self.expected, heads[0]["payload"], heads[1]["payload"])
            return True

        if None not in relation and "older" not in relation and "later" in relation:
            self.skipped.append(self.expected)
            self.expected = (self.expected + 1) % SEQ_MODULUS
            return True
        return False
