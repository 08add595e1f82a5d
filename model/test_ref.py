#!/usr/bin/env python3
"""Reference model self-test against hand-worked examples."""

import argparse
import sys

import wve_ref as ref

# Encoder: (name, N, O, fo, WS, WR, change_a) -> (f, C, en, cost0, cost1, eq)
ENCODER_CASES = [
    # a = 32, b = 0, z = 32: cost0 = 2 * 32 = 64, cost1 = 0 + 0 + WS = 2
    ("all cells set, cheaper inverted", 0xFFFFFFFF, 0x00000000, 0, 2, 3, False,
     (1, 0x00000000, 0x100000000, 64, 2, 0)),
    # a = b = 0, popcount(O) = 13, z = 19: cost1 = 2 * 19 + 3 * 13 + 2 = 79
    ("all equal", 0x12345678, 0x12345678, 0, 2, 3, False,
     (0, 0x12345678, 0x000000000, 0, 79, 0)),
    # a = b = 16, z = 16: cost0 = 32 + 48 = 80, cost1 = 0 + 0 + 2 = 2; C = ~N = O
    ("all different", 0x0F0F0F0F, 0xF0F0F0F0, 0, 2, 3, False,
     (1, 0xF0F0F0F0, 0x100000000, 80, 2, 0)),
    # old flip 1: cost0 = WR = 3 (flip cell resets), cost1 = 2 * 32 = 64
    ("old flip 1, nothing to change", 0x00000000, 0x00000000, 1, 2, 3, False,
     (0, 0x00000000, 0x100000000, 3, 64, 0)),
    # popcount(N) = 15, O = 0, fo = 1: cost0 = 15 + 2 = 17, cost1 = 17 + 0 + 0 = 17
    ("equal cost, base keeps no inversion", 0x00007FFF, 0x00000000, 1, 1, 2, False,
     (0, 0x00007FFF, 0x100007FFF, 17, 17, 1)),
    ("equal cost, Change A keeps flip 1", 0x00007FFF, 0x00000000, 1, 1, 2, True,
     (1, 0xFFFF8000, 0x0FFFF8000, 17, 17, 1)),
    # weights 0: every cost 0, so equal; Change A with fo = 0 keeps no inversion
    ("weights 0, base", 0x0000FFFF, 0x00FF00FF, 1, 0, 0, False,
     (0, 0x0000FFFF, 0x100FFFF00, 0, 0, 1)),
    ("weights 0, Change A", 0x0000FFFF, 0x00FF00FF, 1, 0, 0, True,
     (1, 0xFFFF0000, 0x0FF0000FF, 0, 0, 1)),
    ("weights 0, Change A, old flip 0", 0x0000FFFF, 0x00FF00FF, 0, 0, 0, True,
     (0, 0x0000FFFF, 0x000FFFF00, 0, 0, 1)),
    # WS = 15: cost0 = 15 * 32 = 480, cost1 = 15 (flip cell sets)
    ("SET weight 15", 0xFFFFFFFF, 0x00000000, 0, 15, 0, False,
     (1, 0x00000000, 0x100000000, 480, 15, 0)),
    # WR = 15, fo = 1: cost0 = 15 * 32 + 15 = 495, cost1 = 0; C = ~N = O, flip stays
    ("RESET weight 15", 0x00000000, 0xFFFFFFFF, 1, 0, 15, False,
     (1, 0xFFFFFFFF, 0x000000000, 495, 0, 0)),
]


def check_encoder(case):
    name, new, old, old_flip, set_weight, reset_weight, change_a, expected = case
    code = ref.encode_word(new, old, old_flip, set_weight, reset_weight, change_a)
    got = (code.flip, code.coded, code.enable, code.cost0, code.cost1, code.eq)
    return name, got, expected


def other_cases():
    """(name, got, expected) for decode, lane, amplitude, log, count and cancel."""
    cases = []

    # Flip decode and a coded line round trip
    cases.append(("decode flip 1", ref.decode_word(0xFFFF8000, 1), 0x00007FFF))
    cases.append(("decode flip 0", ref.decode_word(0x12345678, 0), 0x12345678))
    new_words = [0x11111111 * (k % 16) for k in range(16)]
    old_words = [0xFFFFFFFF] * 8 + [0] * 8
    target, _, _ = ref.encode_line(new_words, old_words, [0] * 16, 2, 3)
    cases.append(("line round trip", ref.decode_line(target), new_words))

    # Coded word k of beat 1 sits at [33k+32:33k] of the upper 264 bits
    line = 1 << (ref.BEAT_BITS + 33 * 2 + 32)
    cases.append(("beat 1, word 2 flip bit", ref.beat_of(line, 1) >> (33 * 2 + 32), 1))

    # Mask update: cells that read right leave the mask
    cases.append(("mask cleared", ref.update_mask(0x0F0, 0x0FF, 0x0F5), 0x000))
    cases.append(("mask keeps flip cell",
                  ref.update_mask(0x10000000F, 0x100000000, 0x000000003), 0x100000003))

    # Amplitudes
    cases.append(("amplitude k = 3", ref.amplitude(0x40, 8, 255, 3), 88))
    cases.append(("amplitude saturates", ref.amplitude(250, 8, 255, 1), 255))
    cases.append(("amplitude at lower maximum", ref.amplitude(0x70, 0x20, 0x80, 1), 0x80))

    # Log entries
    cases.append(("log entry", ref.log_entry(0xBEEF, 8, 5), 0x0058BEEF))
    cases.append(("log count saturates", ref.log_entry(0xBEEF, 8, 5000), 0xFFF8BEEF))

    # Equal-cost count saturates
    cases.append(("EQCOUNT saturates", ref.eqcount_add(0xFFFFFFF0, 16), 0xFFFFFFFF))

    # Lane: one cell that never programs exhausts a 2-iteration limit
    stuck = 1 << 40
    result = ref.run_lane(0x0123, target=stuck | 1, enable=stuck | 1, array_line=0,
                          program=lambda mask, k: mask & ~stuck, iter_limit=2,
                          set_start=16, set_step=8)
    cases.append(("lane exhausted", (result.status, result.iterations, result.mask,
                                     result.log_entry, result.amplitudes),
                  ("exhausted", 2, stuck, 0x00120123, [(16, 0), (24, 8)])))

    # Lane: a cell that programs on the 3rd pulse is done in 3 iterations
    result = ref.run_lane(0x0456, target=2, enable=2, array_line=0,
                          program=lambda mask, k: mask if k == 2 else 0)
    cases.append(("lane done on iteration 3", (result.status, result.iterations),
                  ("done", 3)))

    # Lane: an empty mask needs no pulse
    result = ref.run_lane(0, target=5, enable=0, array_line=5, program=lambda m, k: m)
    cases.append(("lane with no pulse", result.status, "no pulse"))
    return cases + cancel_cases()


def cancel_cases():
    """(name, got, expected) for the cancel rule, base and Change B."""
    cases = []

    # Cancellable from (replay, iteration, NO_LATE_CANCEL)
    table = [
        (0, 0, 0, True), (0, 2, 0, True), (0, 15, 0, True), (1, 0, 0, False),
        (0, 0, 1, True), (0, 1, 1, True), (0, 2, 1, False), (0, 7, 1, False),
        (0, 15, 1, False), (1, 1, 1, False), (1, 2, 1, False),
    ]
    for replay, iteration, guard, expected in table:
        cases.append((f"cancellable, replay {replay}, k = {iteration}, bit {guard}",
                      ref.cancellable(replay, iteration, guard), expected))

    # Cancel table by offset d = G - E1
    outcomes = [
        (-3, True, 32, ref.CANCEL), (-2, True, 32, ref.CANCEL),
        (-1, True, 32, ref.WITHDRAW_CANCEL), (0, True, 32, ref.WITHDRAW_BOTH),
        (1, True, 32, ref.PULSE_WAITS), (5, True, 32, ref.PULSE_WAITS),
        (-3, False, 32, ref.READ_WAITS), (-1, False, 32, ref.READ_WAITS),
        (0, False, 32, ref.READ_WAITS), (1, False, 32, ref.PULSE_WAITS),
        (-31, True, 32, ref.CANCEL), (-32, True, 32, ref.READ_WAITS),
        (-9, True, 10, ref.CANCEL), (-10, True, 10, ref.READ_WAITS),
    ]
    for offset, can_cancel, verify_wait, expected in outcomes:
        cases.append((f"outcome at d = {offset:+d}, cancellable {int(can_cancel)}, "
                      f"VERIFY_WAIT {verify_wait}",
                      ref.cancel_outcome(offset, can_cancel, verify_wait), expected))

    # The bit after E1 judges the read: a write at W applies from E1 = W on
    writes = [(100, 1), (200, 0)]
    for read_edge, expected in [(0, 0), (99, 0), (100, 1), (199, 1), (200, 0)]:
        cases.append((f"bit for a read at E1 = {read_edge}",
                      ref.no_late_cancel_for_read(read_edge, writes), expected))

    # Iteration 2 at d = -3: a read one edge before the setting write still cancels
    for read_edge, expected in [(99, ref.CANCEL), (100, ref.READ_WAITS)]:
        guard = ref.no_late_cancel_for_read(read_edge, [(100, 1)])
        cases.append((f"iteration 2, d = -3, E1 = {read_edge}, bit set at 100",
                      ref.cancel_outcome(-3, ref.cancellable(0, 2, guard)), expected))
    return cases


def read_extra(path):
    """Cases from a file, encoder or cancel, told apart by their count of inputs.

    Encoder: name | N O fo WS WR change_a | f C en cost0 cost1 eq
    Cancel:  name | replay k NO_LATE_CANCEL d VERIFY_WAIT | outcome
    """
    encoder = []
    cancel = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            name, inputs, outputs = (part.strip() for part in line.split("|"))
            values = [int(x, 0) for x in inputs.split()]
            if len(values) == 5:
                replay, iteration, guard, offset, verify_wait = values
                got = ref.cancel_outcome(offset, ref.cancellable(replay, iteration, guard),
                                         verify_wait)
                cancel.append((name, got, outputs))
                continue
            new, old, old_flip, ws, wr, change_a = values
            expected = tuple(int(x, 0) for x in outputs.split())
            encoder.append((name, new, old, old_flip, ws, wr, bool(change_a), expected))
    return encoder, cancel


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--extra", action="append", default=[],
                        help="file of more encoder or cancel cases (may hold a wrong one)")
    args = parser.parse_args()

    encoder_cases = list(ENCODER_CASES)
    extra_results = []
    for path in args.extra:
        encoder, cancel = read_extra(path)
        encoder_cases += encoder
        extra_results += cancel

    results = [check_encoder(case) for case in encoder_cases] + other_cases() + extra_results
    passed = 0
    failed = 0
    for name, got, expected in results:
        if got == expected:
            passed += 1
            print(f"ok   {name}")
        else:
            failed += 1
            print(f"FAIL {name}: got {got}, expected {expected}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
