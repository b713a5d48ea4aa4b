#!/usr/bin/env python3
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import xpf_frames
import xpf_model as xm


class CheckFailed(Exception):
    pass


def expect(condition, message):
    if not condition:
        raise CheckFailed(message)


def check_crc():
    # CRC-8 with polynomial 0x07 and zero start is the SMBus PEC, check value 0xF4
    bits = []
    for byte in b"123456789":
        bits += [(byte >> (7 - k)) & 1 for k in range(8)]
    value = xm.crc8(bits)
    expect(value == 0xF4, f"crc8 of '123456789' is {value:#04x}, expected 0xf4")


def decide_stream(symbols, deframer, locked=True, start=0):
    events = []
    for n, (i, q) in enumerate(symbols):
        position = (n + start) % xm.FRAME_LENGTH
        tag_class = xm.class_of_position(position)
        sliced = xm.slice_symbol(i, q, tag_class, position, deframer.profile)
        events += deframer.step(tag_class, position, sliced["bits"], locked)
    return events


def check_frame_round_trip():
    plan = [{"profile": p, "sequence": 10 + p} for p in range(5)]
    plan.append({"profile": 2, "sequence": 15, "bad_crc": True})
    plan.append({"profile": 2, "sequence": 16, "header_profile": 5})
    plan.append({"profile": 1, "sequence": 17})
    symbols, frames = xpf_frames.frame_stream(plan, seed=5)

    deframer = xm.Deframer()
    events = decide_stream(symbols, deframer)
    ends = [e for e in events if e[0] == "end"]
    expect([e[1] for e in ends] == [10, 11, 12, 13, 14, 17],
           f"frames ended: {[e[1] for e in ends]}")
    for end in ends:
        frame = next(f for f in frames if f["seq"] == end[1])
        expect(end[2] == frame["words"], f"payload words of sequence {end[1]} differ")
        expect(len(end[2]) == xm.words_per_frame(frame["profile"]),
               f"sequence {end[1]} has {len(end[2])} words")
    expect(deframer.counts["hdr_err"] == 2, f"header errors {deframer.counts['hdr_err']}")


def run_front_end(rotation, slip_after=None, offset_v=0, frames=5, lose_h_first=False):
    plan = [{"profile": k % 5, "sequence": k} for k in range(frames)]
    sent_h, _ = xpf_frames.frame_stream(plan, seed=11)
    sent_v, _ = xpf_frames.frame_stream(plan, seed=12)
    taps = [0.0, 0.25 + 0.1j, 0.05]
    received_h, received_v = xpf_frames.channel(sent_h, sent_v, taps, taps, 1, rotation=rotation)
    if slip_after is not None:
        received_v = received_v[:slip_after] + [
            xm.apply_rotation(i, q, 1) for i, q in received_v[slip_after:]]
    h_arrivals = [(4 * n, s) for n, s in enumerate(received_h)]
    v_arrivals = [(4 * n + offset_v, s) for n, s in enumerate(received_v)]
    if lose_h_first:
        h_arrivals = h_arrivals[1:]
    sync = xm.FrameSync()
    out, drops = xm.front_end(h_arrivals, v_arrivals, sync)
    return out, drops, sent_h, sent_v


def check_sync_rotations():
    lock_pair = xm.UW_LENGTH - 1 + 2 * xm.FRAME_LENGTH
    for rotation in [(0, 0), (1, 0), (0, 3), (2, 1), (3, 2)]:
        out, drops, sent_h, sent_v = run_front_end(rotation, frames=4)
        locked_at = next((n for n, r in enumerate(out) if r["locked"]), None)
        expect(locked_at == lock_pair, f"rotation {rotation}: locked at pair {locked_at}")
        expect(out[locked_at]["rotation"] == list(rotation),
               f"rotation {rotation}: loaded {out[locked_at]['rotation']}")
        for n in range(locked_at + 1, len(out)):
            expected = (xm.class_of_position(n % xm.FRAME_LENGTH), n % xm.FRAME_LENGTH)
            expect(out[n]["tag"] == expected, f"rotation {rotation}: pair {n} tag {out[n]['tag']}")
        # rotation removed from the pair after lock on
        n = locked_at + 1
        i, q = out[n]["own_h"]
        expect((i > 0) == (sent_h[n][0] > 0) and (q > 0) == (sent_h[n][1] > 0),
               f"rotation {rotation}: H pair {n} not derotated")


def check_phase_slip_in_lock():
    slip_at = 4 * xm.FRAME_LENGTH + 500
    out, _, _, _ = run_front_end((0, 0), slip_after=slip_at, frames=8)
    loads = [n for n, r in enumerate(out) if r["rotation_loaded"] and n > slip_at]
    expect(all(r["locked"] for r in out[slip_at:]), "lock lost after a slip on V alone")
    expected = 6 * xm.FRAME_LENGTH + xm.UW_LENGTH - 1
    expect(loads == [expected], f"V rotation reloaded at pairs {loads}, expected [{expected}]")
    expect(out[expected]["rotation"] == [0, 1], f"rotations {out[expected]['rotation']}")


def check_slip_rule():
    # reset released between H0 and V0 at a skew of three, so V0 pairs with H1
    out, drops, _, _ = run_front_end((0, 0), offset_v=3, lose_h_first=True, frames=6)
    expect(out[0]["index"] == (0, 0) and not drops, "streams did not start misaligned")
    slips = [n for n, r in enumerate(out) if any(r["slip"])]
    expect(len(slips) == 1 and out[slips[0]]["slip"] == [False, True],
           f"slip strobes at pairs {slips}")
    locked = [n for n, r in enumerate(out) if r["locked"]]
    expect(locked, "never locked after the slip")
    h_index, v_index = out[locked[0] + 1]["index"]
    expect(h_index + 1 == v_index, f"pair after lock holds H{h_index + 1} and V{v_index}")


def check_pairing():
    for skew in range(-3, 4):
        h = [4 * n + max(0, -skew) for n in range(20)]
        v = [4 * n + max(0, skew) for n in range(20)]
        pairs, drops = xm.pair_streams(h, v)
        expect(not drops, f"skew {skew}: drops {drops}")
        expect([p[:2] for p in pairs] == [(n, n) for n in range(20)], f"skew {skew}: {pairs[:3]}")
        expect(all(p[2] == max(h[p[0]], v[p[1]]) for p in pairs), f"skew {skew}: pair cycles")

    # H delivers twice before V delivers once
    pairs, drops = xm.pair_streams([0, 4, 8], [6, 10])
    expect(drops == [(0, 0)], f"drops {drops}")
    expect([p[:2] for p in pairs] == [(1, 0), (2, 1)], f"pairs {pairs}")

    # list index k of H is its symbol k + 1, so a slip of V realigns the two without a count
    pairs, drops = xm.pair_streams([4, 8, 12, 16, 20], [3, 7, 11, 15, 19], slips=[(9, 1)])
    expect(not drops and pairs == [(0, 0, 4), (1, 1, 8), (2, 3, 15), (3, 4, 19)],
           f"pairs {pairs}, drops {drops}")


def check_sequence_acceptance():
    deframer = xm.Deframer()
    accepted = []

    def header(sequence):
        bits = xm.header_bits(2, sequence)
        deframer.step(xm.CLASS_UW, 0, 0, True)
        events = []
        for k in range(16):
            symbol_bits = bits[2 * k] | (bits[2 * k + 1] << 1)
            events += deframer.step(xm.CLASS_HEADER, 32 + k, symbol_bits, True)
        for position in range(48, xm.FRAME_LENGTH):
            events += deframer.step(xm.CLASS_PAYLOAD, position, 0, True)
        accepted.append([e[1] for e in events if e[0] == "start"])

    # a false header between two good ones costs only its own frame
    for sequence in [100, 101, 1600, 103, 104]:
        header(sequence)
    expect(accepted == [[100], [101], [], [103], [104]], f"accepted {accepted}")

    # a real jump is taken once the next header continues it
    accepted.clear()
    for sequence in [900, 901, 902]:
        header(sequence)
    expect(accepted == [[], [901], [902]], f"jump accepted {accepted}")


def frame_events(lag, count, skip_header_v=(), abort_both=(), skip_header_both=(), first=0):
    """Frame-level events with V lagging H by lag frames. Payload identifies the sent frame."""
    timeline = []
    for k in range(count):
        sequence = (first + k) % xm.SEQ_MODULUS
        for side, delay in ((0, 0), (1, lag)):
            start = (k + delay) * 10
            if (side == 1 and k in skip_header_v) or k in skip_header_both:
                continue
            timeline.append((start + 1, side, ("start", sequence)))
            if k in abort_both:
                timeline.append((start + 9, side, ("abort", sequence)))
            else:
                timeline.append((start + 9, side, ("end", sequence, k)))
    timeline.sort(key=lambda e: e[0])
    return timeline


def run_reassembly(timeline):
    merge = xm.Reassembly()
    cycles = {}
    for cycle, side, event in timeline:
        cycles.setdefault(cycle, []).append((side, event))
    for cycle in sorted(cycles):
        merge.events(cycles[cycle])
    return merge


def check_reassembly_order():
    merge = run_reassembly(frame_events(lag=6, count=40))
    expect([m[0] for m in merge.merged] == list(range(40)), f"merged {merge.merged[:5]}")
    expect(all(m[1] == m[2] for m in merge.merged), "halves of different frames merged")

    # one header error on the lagging side costs that frame alone (DR-7)
    merge = run_reassembly(frame_events(lag=6, count=40, skip_header_v={12}))
    expect([m[0] for m in merge.merged] == [s for s in range(40) if s != 12],
           f"merged {[m[0] for m in merge.merged]}")
    expect(merge.discarded == [[(12, 12)], []], f"discarded {merge.discarded}")

    # both halves rolled back at different times
    merge = run_reassembly(frame_events(lag=3, count=20, abort_both={7}))
    expect([m[0] for m in merge.merged] == [s for s in range(20) if s != 7],
           f"merged {[m[0] for m in merge.merged]}")

    # both sides roll back 7, fail the header of 8 and accept 9 in one cycle, so both halves of 7
    # are lost at once (DR-6)
    merge = run_reassembly(frame_events(lag=0, count=20, abort_both={7}, skip_header_both={8}))
    expect([m[0] for m in merge.merged] == [s for s in range(20) if s not in (7, 8)],
           f"merged {[m[0] for m in merge.merged]}")

    # sequences wrap at 4096
    merge = run_reassembly(frame_events(lag=2, count=30, first=4080))
    expect([m[0] for m in merge.merged] == [(4080 + k) % 4096 for k in range(30)], "wrap")


def check_history_loss():
    # every 64 frames without an accepted header the history is dropped again
    deframer = xm.Deframer()
    bits = xm.header_bits(1, 300)
    bits[24] ^= 1
    lost = []
    for frame in range(200):
        events = deframer.step(xm.CLASS_UW, 0, 0, True)
        for k in range(16):
            symbol_bits = bits[2 * k] | (bits[2 * k + 1] << 1)
            events += deframer.step(xm.CLASS_HEADER, 32 + k, symbol_bits, True)
        for position in range(48, xm.FRAME_LENGTH):
            events += deframer.step(xm.CLASS_PAYLOAD, position, 0, True)
        if ("hist_lost",) in events:
            lost.append(frame)
    expect(lost == [63, 127, 191], f"history lost in frames {lost}")


def check_outage_flush():
    # V accepts no header for 3000 frames while H runs on; no merged pair may join two frames
    merge = xm.Reassembly()
    hist_every = xm.HISTORY_FRAMES
    for k in range(3200):
        sequence = (100 + k) % xm.SEQ_MODULUS
        outage = 5 <= k < 3005
        merge.event(0, ("start", sequence))
        if not outage:
            merge.event(1, ("start", sequence))
        elif (k - 4) % hist_every == 0:
            merge.event(1, ("hist_lost",))

        # eight descriptors per side
        if len(merge.held[0]) < 8:
            merge.event(0, ("end", sequence, k))
        else:
            merge.event(0, ("abort", sequence))
        if not outage:
            merge.event(1, ("end", sequence, k))
    expect(all(m[1] == m[2] for m in merge.merged), "halves of different frames merged")
    resumed = [m[0] for m in merge.merged if m[1] >= 3005]
    expect(resumed and resumed[0] == (100 + 3005) % xm.SEQ_MODULUS,
           f"payload resumed at {resumed[:1]}")


def check_canceller_converges():
    taps = 8
    delay = taps // 2
    coupling = [0, 0.02, -0.05j, 0.1, 0.3 + 0.2j, -0.08, 0.03j, 0]
    plan = [{"profile": 0, "sequence": k} for k in range(6)]
    sent_h, _ = xpf_frames.frame_stream(plan, seed=1)
    sent_v, _ = xpf_frames.frame_stream(plan, seed=2)
    received_h, received_v = xpf_frames.channel(sent_h, sent_v, coupling, [0] * taps, delay,
                                                noise=1.0)
    tags = xpf_frames.frame_tags(len(received_h))
    pairs = [{"cycle": 4 * n, "own": received_h[n], "other": received_v[n], "tag": tags[n],
              "profile": 0, "frame_ok": True, "adapt": True, "locked": True, "mu_shift": 5}
             for n in range(len(received_h))]
    results = xm.Canceller(taps).run(pairs)
    final = results[-1]["updated"]
    for k in range(taps):
        target = coupling[k] * 8192
        expect(abs(final[k][0] - target.real) < 160 and abs(final[k][1] - target.imag) < 160,
               f"tap {k} at {final[k]}, coupling {target}")


CHECKS = {
    "crc": check_crc,
    "frame_round_trip": check_frame_round_trip,
    "sync_rotations": check_sync_rotations,
    "phase_slip_in_lock": check_phase_slip_in_lock,
    "slip_rule": check_slip_rule,
    "pairing": check_pairing,
    "sequence_acceptance": check_sequence_acceptance,
    "reassembly_order": check_reassembly_order,
    "history_loss": check_history_loss,
    "outage_flush": check_outage_flush,
    "canceller_converges": check_canceller_converges,
}


def main():
    names = sys.argv[1:] or list(CHECKS)
    failed = 0
    for name in names:
        try:
            CHECKS[name]()
            print(f"PASS model {name}")
        except CheckFailed as error:
            print(f"FAIL model {name}: {error}")
            failed += 1
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
