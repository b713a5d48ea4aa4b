import random

from xpf_model import (
    FRAME_LENGTH, HEADER_END, PAYLOAD_SYMBOLS, UW_I_RESET, UW_LENGTH, UW_Q_RESET,
    apply_rotation, axis_bits, header_bits, map_bits, pack_words, saturate, uw_symbol,
)


def header_symbols(bits):
    return [((256 if bits[2 * k] else -256), (256 if bits[2 * k + 1] else -256))
            for k in range(16)]


def make_frame(profile, sequence, rng, uw_i=UW_I_RESET, uw_q=UW_Q_RESET, bad_crc=False,
               header_profile=None):
    """One frame of 1072 symbols. Returns a dict with symbols, payload values and packed words.

    header_profile lets a header announce another profile than the payload uses (for invalid
    profile cases); bad_crc inverts the first CRC bit.
    """
    announced = profile if header_profile is None else header_profile
    bits = header_bits(announced, sequence)
    if bad_crc:
        bits[24] ^= 1

    m = axis_bits(min(profile, 4))
    values = [rng.getrandbits(2 * m) for _ in range(PAYLOAD_SYMBOLS)]

    symbols = [uw_symbol(k, uw_i, uw_q) for k in range(UW_LENGTH)]
    symbols += header_symbols(bits)
    symbols += [map_bits(v, m) for v in values]
    assert len(symbols) == FRAME_LENGTH
    return {
        "profile": profile,
        "seq": sequence,
        "header": bits,
        "symbols": symbols,
        "values": values,
        "words": pack_words(values, 2 * m),
    }


def couple(own, other, taps, delay):
    """Adds the other polarization through complex taps; tap k weighs other[n + delay - k], the
    sample that canceller tap k sees for the own symbol n."""
    result = []
    for n, (own_i, own_q) in enumerate(own):
        total = complex(own_i, own_q)
        for k, tap in enumerate(taps):
            index = n + delay - k
            if 0 <= index < len(other):
                total += tap * complex(*other[index])
        result.append((total.real, total.imag))
    return result


def quantize(samples, gain=1.0, noise=0.0, rng=None):
    result = []
    for i, q in samples:
        if noise:
            i += rng.gauss(0.0, noise)
            q += rng.gauss(0.0, noise)
        result.append((saturate(round(i * gain), 10), saturate(round(q * gain), 10)))
    return result


def channel(sent_h, sent_v, taps_hv, taps_vh, delay, gain=1.0, noise=0.0, rotation=(0, 0),
            seed=1):
    """Received H and V streams: cross-polar coupling, gain, noise, quantization and rotation.
    taps_hv carries V into H, taps_vh carries H into V."""
    rng = random.Random(seed)
    received_h = quantize(couple(sent_h, sent_v, taps_hv, delay), gain, noise, rng)
    received_v = quantize(couple(sent_v, sent_h, taps_vh, delay), gain, noise, rng)
    received_h = [apply_rotation(i, q, rotation[0]) for i, q in received_h]
    received_v = [apply_rotation(i, q, rotation[1]) for i, q in received_v]
    return received_h, received_v


def frame_stream(plan, seed=1, uw_i=UW_I_RESET, uw_q=UW_Q_RESET):
    """Symbols of one polarization for a list of frame settings (dicts of make_frame arguments)."""
    rng = random.Random(seed)
    frames = [make_frame(rng=rng, uw_i=uw_i, uw_q=uw_q, **settings) for settings in plan]
    symbols = [s for f in frames for s in f["symbols"]]
    return symbols, frames


def frame_tags(count, start=0):
    """Ideal tags of a stream that starts on a frame boundary, offset by start positions."""
    tags = []
    for n in range(count):
        position = (n + start) % FRAME_LENGTH
        if position < UW_LENGTH:
            tags.append((1, position))
        elif position < HEADER_END:
            tags.append((2, position))
        else:
            tags.append((3, position))
    return tags
