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

    # adaptation held from the first check at the new rotation to the last header pair after the
    # reload
    held = [n for n, r in enumerate(out) if r["adapt_hold"]]
    first = expected - xm.FRAME_LENGTH
    release = expected - xm.UW_LENGTH + xm.HEADER_END
    expect(held == list(range(first, release)),
           f"adaptation held on pairs {held[:1]} to {held[-1:]}, expected {first} to {release - 1}")

    for profile in (2, 3):
        check_slip_training(profile)


def check_slip_training(profile, frames=9, slip_frame=5, taps=8):
    """V slips by +90 degrees at the start of a frame in lock, with light coupling and mu_shift 4.
    Only the slip frame may decide wrongly, and the slipped unique word makes no update."""
    delay = taps // 2
    plan = [{"profile": profile if k >= 3 else 1, "sequence": k} for k in range(frames)]
    sent_h, _ = xpf_frames.frame_stream(plan, seed=21)
    sent_v, _ = xpf_frames.frame_stream(plan, seed=22)
    coupling = [0, 0.02 + 0.01j, 0.05]
    received_h, received_v = xpf_frames.channel(sent_h, sent_v, coupling, coupling, 1)
    slip_at = slip_frame * xm.FRAME_LENGTH
    received_v = received_v[:slip_at] + [
        xm.apply_rotation(i, q, 1) for i, q in received_v[slip_at:]]
    out, _ = xm.front_end([(4 * n, s) for n, s in enumerate(received_h)],
                          [(4 * n, s) for n, s in enumerate(received_v)], xm.FrameSync())

    # the error of pair n sees the hold and the lock after the result of pair n + 1, and V's
    # header in the slip frame fails
    pairs = ([], [])
    for n in range(len(out) - 1):
        frame = max(n - delay, 0) // xm.FRAME_LENGTH
        for pol, own, other in ((0, "own_h", "own_v"), (1, "own_v", "own_h")):
            frame_ok = not (pol == 1 and frame == slip_frame)
            pairs[pol].append({
                "cycle": 4 * n, "own": out[n][own], "other": out[n][other], "tag": out[n]["tag"],
                "profile": plan[frame]["profile"] if frame_ok else 0, "frame_ok": frame_ok,
                "adapt": True, "locked": out[n + 1]["locked"], "hold": out[n + 1]["adapt_hold"],
                "mu_shift": 4,
            })
    results = xm.run_cancellers([xm.Canceller(taps), xm.Canceller(taps)], pairs)

    sent = (sent_h, sent_v)
    for pol in range(2):
        wrong = 0
        for n, r in enumerate(results[pol]):
            frame = (n - delay) // xm.FRAME_LENGTH
            tag_class = r["tag"][0]
            if frame == slip_frame and tag_class == xm.CLASS_UW:
                expect(r["updated"] is None,
                       f"profile {profile}: pol {pol} updated on pair {n} of the slipped word")
                expect(pol == 0 or r["uw_miss"],
                       f"profile {profile}: V unique-word symbol {r['tag'][1]} not flagged")
            if frame > slip_frame and tag_class == xm.CLASS_PAYLOAD:
                wrong += r["decision"] != sent[pol][n - delay]
        expect(wrong == 0, f"profile {profile}: pol {pol} decides {wrong} payload symbols wrongly "
                           f"after the slip frame")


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

    # symbols that arrive together pair, and the one held since the previous strobe is dropped
    pairs, drops = xm.pair_streams([0, 4, 8], [4, 8])
    expect(drops == [(0, 0)], f"same cycle with H held: drops {drops}")
    expect(pairs == [(1, 0, 4), (2, 1, 8)], f"same cycle with H held: pairs {pairs}")
    pairs, drops = xm.pair_streams([5, 9], [1, 5, 9])
    expect(drops == [(1, 0)], f"same cycle with V held: drops {drops}")
    expect(pairs == [(0, 1, 5), (1, 2, 9)], f"same cycle with V held: pairs {pairs}")

    # list index k of H is its symbol k + 1, so a slip of V realigns the two without a count
    pairs, drops = xm.pair_streams([4, 8, 12, 16, 20], [3, 7, 11, 15, 19], slips=[(9, 1)])
    expect(not drops and pairs == [(0, 0, 4), (1, 1, 8), (2, 3, 15), (3, 4, 19)],
           f"pairs {pairs}, drops {drops}")


def feed_frame(deframer, sequence, bad_crc=False):
    bits = xm.header_bits(2, sequence)
    if bad_crc:
        bits[24] ^= 1
    events = deframer.step(xm.CLASS_UW, 0, 0, True)
    for k in range(16):
        symbol_bits = bits[2 * k] | (bits[2 * k + 1] << 1)
        events += deframer.step(xm.CLASS_HEADER, 32 + k, symbol_bits, True)
    for position in range(48, xm.FRAME_LENGTH):
        events += deframer.step(xm.CLASS_PAYLOAD, position, 0, True)
    return events


def check_sequence_acceptance():
    deframer = xm.Deframer()
    accepted = []

    def header(sequence):
        events = feed_frame(deframer, sequence)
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


def frame_events(lag, count, skip_header_v=(), abort_both=(), skip_header_both=(), first=0,
                 sequences=None):
    """Frame-level events in clk_core cycles with V lagging H by lag frames. The start marker comes
    after the header and the end marker with the last symbol. Payload identifies the sent frame."""
    timeline = []
    for k in range(count):
        if sequences is None:
            sequence = (first + k) % xm.SEQ_MODULUS
        else:
            sequence = sequences[k]
        for side, delay in ((0, 0), (1, lag)):
            start = (k + delay) * xm.FRAME_CYCLES
            if (side == 1 and k in skip_header_v) or k in skip_header_both:
                continue
            timeline.append((start + 4 * xm.HEADER_END, side, ("start", sequence)))
            if k in abort_both:
                timeline.append((start + 2000, side, ("abort", sequence)))
            else:
                timeline.append((start + xm.FRAME_CYCLES - 1, side, ("end", sequence, k)))
    timeline.sort(key=lambda e: e[0])
    return timeline


def run_reassembly(timeline):
    merge = xm.Reassembly()
    cycles = {}
    for cycle, side, event in timeline:
        cycles.setdefault(cycle, []).append((side, event))
    for cycle in sorted(cycles):
        merge.events(cycles[cycle], cycle)
    return merge


def merged_sequences(merge):
    return [m[0] for m in merge.merged]


def check_reassembly_order():
    merge = run_reassembly(frame_events(lag=6, count=40))
    expect(merged_sequences(merge) == list(range(40)), f"merged {merge.merged[:5]}")
    expect(all(m[1] == m[2] for m in merge.merged), "halves of different frames merged")

    # one header error on the lagging side costs that frame alone (DR-7)
    merge = run_reassembly(frame_events(lag=6, count=40, skip_header_v={12}))
    expect(merged_sequences(merge) == [s for s in range(40) if s != 12],
           f"merged {merged_sequences(merge)}")
    expect(merge.discarded == [[(12, 12)], []], f"discarded {merge.discarded}")

    # both halves rolled back at different times
    merge = run_reassembly(frame_events(lag=3, count=20, abort_both={7}))
    expect(merged_sequences(merge) == [s for s in range(20) if s != 7],
           f"merged {merged_sequences(merge)}")

    # both sides roll back 7, fail the header of 8 and accept 9 in one cycle, so both halves of 7
    # are lost at once (DR-6)
    merge = run_reassembly(frame_events(lag=0, count=20, abort_both={7}, skip_header_both={8}))
    expect(merged_sequences(merge) == [s for s in range(20) if s not in (7, 8)],
           f"merged {merged_sequences(merge)}")

    # sequences wrap at 4096
    merge = run_reassembly(frame_events(lag=2, count=30, first=4080))
    expect(merged_sequences(merge) == [(4080 + k) % 4096 for k in range(30)], "wrap")

    # a distance of exactly 2048 compares as later both ways, so a head there still gives a rule
    expect(xm.sequence_later(2148, 100) and xm.sequence_later(100, 2148),
           "2148 and 100 are not later than each other")
    expect(xm.sequence_older(2149, 100) and not xm.sequence_later(2149, 100), "window at 2049")
    merge = xm.Reassembly()
    merge.events([(0, ("start", 100)), (1, ("start", 2148))], 0)
    merge.events([(0, ("end", 100, "h")), (1, ("end", 2148, "v"))], 1)
    expect(merge.expected == 101 and merge.skipped == [100] and merge.discarded[0] == [(100, "h")],
           f"window edge: expected {merge.expected}, skipped {merge.skipped}")

    # the far end restarts its counter, so both heads are older than expected
    restart = [500, 501, 100, 101, 102, 103]
    merge = run_reassembly(frame_events(lag=0, count=6, sequences=restart))
    expect(merged_sequences(merge) == restart, f"restart merged {merged_sequences(merge)}")
    expect(merge.discarded == [[], []] and not merge.skipped,
           f"restart discarded {merge.discarded}, skipped {merge.skipped}")

    # with V two frames behind, H's 100 and 101 find no V head and go as older than 502
    merge = run_reassembly(frame_events(lag=2, count=8, sequences=restart + [104, 105]))
    expect(merged_sequences(merge) == [500, 501, 102, 103, 104, 105],
           f"lagging restart merged {merged_sequences(merge)}")


def check_history_loss():
    # the history is lost once, at the 64th frame start without an accepted header
    deframer = xm.Deframer()
    lost = []
    for frame in range(200):
        events = feed_frame(deframer, 300 + frame, bad_crc=frame > 0)
        if ("hist_lost",) in events:
            lost.append(frame)
    expect(lost == [xm.HISTORY_FRAMES], f"history lost in frames {lost}")

    # a loss of lock ends a history too, and sends nothing without one
    feed_frame(deframer, 700)
    events = deframer.step(xm.CLASS_NONE, 0, 0, False)
    expect(events.count(("hist_lost",)) == 1, f"loss of lock with history: {events}")
    events = deframer.step(xm.CLASS_UW, 0, 0, True) + deframer.step(xm.CLASS_NONE, 0, 0, False)
    expect(("hist_lost",) not in events, f"loss of lock without history: {events}")


def run_aligned(count, sequence_h, sequence_v, hist_lost_v=(), egress_stop=None):
    """Both sides on one frame grid. A side whose eight descriptors are in use drops the frame,
    as its deframer does when the reassembly holds ready low. sequence_h and sequence_v give the
    accepted sequence of frame k, or None."""
    merge = xm.Reassembly()
    sequences = (sequence_h, sequence_v)
    for k in range(count):
        start = k * xm.FRAME_CYCLES
        if egress_stop is not None and k == egress_stop[1]:
            merge.set_egress_ready(True, start)
        if k in hist_lost_v:
            merge.event(1, ("hist_lost",), start)

        taken = []
        for side in range(2):
            sequence = sequences[side](k)
            if sequence is not None and merge.held(side) < xm.DESCRIPTORS:
                taken.append((side, sequence))
        merge.events([(side, ("start", sequence)) for side, sequence in taken],
                     start + 4 * xm.HEADER_END)

        if egress_stop is not None and k == egress_stop[0]:
            merge.set_egress_ready(False, start + 1000)
        merge.events([(side, ("end", sequence, k)) for side, sequence in taken],
                     start + xm.FRAME_CYCLES - 1)
    return merge


def first_merged_after(merge, frame):
    return next((m[1] for m in merge.merged if m[1] >= frame), None)


def check_outage_flush():
    # V accepts no header for 3000 frames while H runs on, and loses its history once
    last_v = 4
    back_v = 3005
    merge = run_aligned(
        4300,
        lambda k: (100 + k) % xm.SEQ_MODULUS,
        lambda k: None if last_v < k < back_v else (100 + k) % xm.SEQ_MODULUS,
        hist_lost_v={last_v + xm.HISTORY_FRAMES})
    expect(all(m[1] == m[2] for m in merge.merged), "outage: halves of different frames merged")
    resumed = first_merged_after(merge, back_v)
    expect(resumed is not None and resumed < back_v + xm.HISTORY_FRAMES,
           f"outage: payload resumed at frame {resumed}")
    expect(merged_sequences(merge)[-1] == (100 + 4299) % xm.SEQ_MODULUS,
           f"outage: last merged {merge.merged[-1]}")

    # V's first accepted header is false (2148), its real 101 is rejected and 102 confirms the
    # jump, while H holds 100 onward
    merge = run_aligned(
        2300,
        lambda k: 100 + k,
        lambda k: 2148 if k == 0 else (None if k == 1 else 100 + k))
    expect(all(m[1] == m[2] for m in merge.merged),
           "false header: halves of different frames merged")
    resumed = first_merged_after(merge, 0)
    expect(resumed is not None and resumed < xm.HISTORY_FRAMES,
           f"false header: payload resumed at frame {resumed}")
    expect(merge.discarded[1][0] == (2148, 0), f"false header: V discarded {merge.discarded[1][:3]}")

    # egress stopped for 70 frames after pair 400 started; 400 completes and the halves held
    # behind it are given up at the age limit
    merge = run_aligned(120, lambda k: 400 + k, lambda k: 400 + k, egress_stop=(0, 70))
    expect(all(m[1] == m[2] for m in merge.merged), "stall: halves of different frames merged")
    expect(merge.merged[0] == (400, 0, 0), f"stall: first pair {merge.merged[:1]}")
    expect(merge.merged[1][1] >= 70, f"stall: pair of frame {merge.merged[1][1]} after the stall")
    held = [(400 + k, k) for k in range(1, xm.DESCRIPTORS)]
    expect(merge.discarded == [held, held], f"stall: discarded {merge.discarded}")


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
              "profile": 0, "frame_ok": True, "adapt": True, "locked": True, "hold": False,
              "mu_shift": 5}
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
