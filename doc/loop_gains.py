#!/usr/bin/env python3

import argparse
import cmath
import math
import os
import random

import numpy

LOOP_TAPS = 8
SLOTS = 8
PHASE_MOD = 1 << 18
PERIOD_RESET = 0x8000
PERIOD_LSB_PPM = 1e6 / PERIOD_RESET
HALF_UI = 128
LONGEST_BURST = 16

RESET_KP = 6
RESET_KI = 12
RESET_LOCK_TOL = 64


# linear model
#
# x is the phase error of the prediction, y the period error, and a word with
# edges in the tap slots listed by its mask gives S = n*x + m*y. The NCO takes
# S four words after the prediction that made it:
#   x[w+4] = x[w+3] + 8*y[w+4] - Kp*S[w],   y[w+4] = y[w+3] - Ki*S[w]
# so  z^3 (z-1)^2 + (n*Kp + m*Ki)(z-1) + 8*n*Ki*z = 0.

def taps(mask):
    slots = [k for k in range(LOOP_TAPS) if mask >> k & 1]
    return len(slots), sum(slots)


def characteristic(kp, ki, mask=0xFF, gain=1.0):
    n, m = taps(mask)
    proportional = gain * 2.0 ** -kp
    integral = gain * 2.0 ** -ki
    a = n * proportional + m * integral
    b = 8 * n * integral
    return [1.0, -2.0, 1.0, 0.0, a + b, -a]


def largest_root(kp, ki, mask=0xFF, gain=1.0):
    return max(abs(root) for root in numpy.roots(characteristic(kp, ki, mask, gain)))


def open_loop(kp, ki, mask, omega):
    n, m = taps(mask)
    z = cmath.exp(1j * omega)
    a = n * 2.0 ** -kp + m * 2.0 ** -ki
    b = 8 * n * 2.0 ** -ki
    return (a * (z - 1) + b * z) / (z ** 3 * (z - 1) ** 2)


def gain_margin_db(kp, ki, mask=0xFF):
    if largest_root(kp, ki, mask) >= 1.0:
        return None
    low, high = 1.0, 2.0
    while largest_root(kp, ki, mask, high) < 1.0:
        high *= 2.0
    for _ in range(60):
        middle = (low + high) / 2
        if largest_root(kp, ki, mask, middle) < 1.0:
            low = middle
        else:
            high = middle
    return 20 * math.log10(low)


def phase_margin_deg(kp, ki, mask=0xFF):
    # |L| falls monotonically from the double integrator to pi
    low, high = 1e-7, math.pi
    if abs(open_loop(kp, ki, mask, high)) > 1.0:
        return None
    for _ in range(100):
        middle = (low + high) / 2
        if abs(open_loop(kp, ki, mask, middle)) > 1.0:
            low = middle
        else:
            high = middle
    return (180.0 + math.degrees(cmath.phase(open_loop(kp, ki, mask, low)))) % 360.0


# word streams

def words_of(ppm, count, start_u, jitter_u=0, seed=1):
    """Edges of a strobe at 256 u * (1 + ppm/1e6) per UI, first edge at start_u.

    Yields per word the mask, the eight fine times, the fine position of the
    word's first edge (u, truncated) and, per slot, the UI that the edge belongs
    to counted from the word's slot 0.
    """
    rng = random.Random(seed)
    period = PERIOD_RESET * (1 + ppm * 1e-6)
    start = start_u * 128
    for word in range(count):
        low = word * PHASE_MOD
        ui = math.ceil((low - start) / period)
        first = math.floor((start + ui * period - low) / 128)
        mask = 0
        fine = [0] * SLOTS
        lineage = [None] * SLOTS
        while start + ui * period < low + PHASE_MOD:
            t = start + ui * period
            if jitter_u:
                t += 128 * rng.randint(-jitter_u, jitter_u)
            rel = int(min(max(t, low), low + PHASE_MOD - 1) - low)
            slot = rel >> 15
            if not mask >> slot & 1:
                mask |= 1 << slot
                fine[slot] = (rel >> 7) & 0xFF
                lineage[slot] = ui - 8 * word - slot
            ui += 1
        yield mask, fine, first, lineage


# bit-exact lane model, words in windows only

def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def run_lane(words, kp, ki, relock_at, lock_tol=RESET_LOCK_TOL):
    """Runs the lane's phase detector, loop and NCO on every word of `words`.

    Every word is in a window, and the words whose index is in relock_at are
    relock words. Returns per word: rec_phase, rec_period, locked, S, the lag
    of rec_phase behind the word's first edge (u), and whether an edge has
    left the slot it had at the last relock.
    """
    count = len(words)
    phase = [0] * (count + 6)
    period = [PERIOD_RESET] * (count + 6)
    bypass_base = 0
    bypass_left = 0
    lineage_at_relock = [None] * SLOTS
    out = []

    for word, (mask, fine, first_edge, lineage) in enumerate(words):
        p_word = period[word + 1]
        if bypass_left:
            bypass_base = (bypass_base + 8 * p_word) % PHASE_MOD
            base = bypass_base
            bypass_left -= 1
        else:
            base = phase[word + 1]

        times = {k: 256 * k + fine[k] for k in range(SLOTS) if mask >> k & 1}
        errors = {k: wrap(t - (((base + k * p_word) % PHASE_MOD) >> 7), 11) for k, t in times.items()}

        relock = word in relock_at and mask != 0
        if relock:
            first = min(times)
            relock_phase = (128 * times[first] - first * p_word) % PHASE_MOD
            delta = wrap((base >> 7) - (relock_phase >> 7), 11)
            errors = {k: wrap(e + delta, 11) for k, e in errors.items()}
            bypass_base = relock_phase
            bypass_left = 3
            lineage_at_relock = list(lineage)
        left_slot = any(lineage[k] is not None and lineage_at_relock[k] is not None
                        and lineage[k] != lineage_at_relock[k] for k in range(SLOTS))

        # loop filter and NCO, at edge word+5
        loop_sum = sum(e for k, e in errors.items() if k < LOOP_TAPS)
        prop = (128 * loop_sum) >> kp
        integ = (128 * loop_sum) >> ki
        edge = word + 5
        p_new = min(max(period[edge - 1] + integ, 0x4000), 0xBFFF)
        if relock:
            new_phase = (relock_phase + 32 * p_new) % PHASE_MOD
        else:
            new_phase = (phase[edge - 1] + prop + 8 * p_new) % PHASE_MOD
        period[edge:] = [p_new] * (count + 6 - edge)
        phase[edge:] = [new_phase] * (count + 6 - edge)

        rec_phase = ((new_phase - 32 * p_new) % PHASE_MOD) >> 7
        locked = abs(loop_sum) <= lock_tol
        out.append((rec_phase, p_new >> 4, locked, loop_sum, wrap(rec_phase - first_edge, 11), left_slot))
    return out


def write_stimulus(path, words, relock_at, burst_ends, outputs, kp, ki):
    with open(path, "w") as stream:
        stream.write("%x %x\n" % (kp, ki))
        for word, (mask, fine, _, _) in enumerate(words):
            fine_word = sum(f << (8 * k) for k, f in enumerate(fine))
            rec_phase, rec_period, locked, _, _, _ = outputs[word]
            stream.write("%02x %016x %d %d %03x %03x %d\n" % (
                mask, fine_word, int(word in relock_at), int(word in burst_ends),
                rec_phase, rec_period, int(locked)))


# operating range
#
# The lane holds its range while every edge stays SLOT_GUARD inside the slot
# it had at the last relock, and the strobe is within RANGE_OFFSET_LSB period
# LSBs of the reset period.

RANGE_OFFSET_LSB = 16
SLOT_GUARD = 16


def tracking_case(kp, ki, ppm, count, start_u=HALF_UI, burst=None, jitter_u=0, seed=1):
    """A lane that relocks at word 0 and then, with `burst` set, on every burst."""
    words = list(words_of(ppm, count, start_u, jitter_u, seed))
    if burst:
        relock_at = set(range(0, count, burst))
        burst_ends = set(range(burst - 1, count, burst))
    else:
        relock_at = {0}
        burst_ends = set()
    return words, relock_at, burst_ends, run_lane(words, kp, ki, relock_at)


def summary(outputs):
    """Worst |S| and |lag| after the relock word, the first unlocked word after
    it, and the first word with an edge outside its slot."""
    rest = outputs[1:]
    left = next((w for w, o in enumerate(outputs) if o[5]), None)
    unlocked = next((w + 1 for w, o in enumerate(rest) if not o[2]), None)
    return max(abs(o[3]) for o in rest), max(abs(o[4]) for o in rest), unlocked, left


def words_in_guard(ppm, start_u, limit=300):
    """Words until the first edge, moving from start_u, reaches the guard."""
    rate = 2048 * abs(ppm) * 1e-6
    room = (256 - SLOT_GUARD - start_u) if ppm > 0 else (start_u - SLOT_GUARD)
    return min(limit, int(room / rate)) if rate else limit


def range_cases(kp, ki, lsb_values, starts):
    for lsb in lsb_values:
        for sign in (1, -1):
            ppm = sign * lsb * PERIOD_LSB_PPM
            for start in starts:
                count = words_in_guard(ppm, start)
                if count < 2:
                    continue
                for burst in (None, 2, LONGEST_BURST):
                    yield ppm, start, burst, tracking_case(kp, ki, ppm, count, start, burst)[3]


def largest_offset(kp, ki, limit_lsb=64):
    """Largest offset, in period LSBs, at which lanes with centred edges at the
    relock keep locked from the first word after it."""
    for lsb in range(1, limit_lsb + 1):
        for _, _, _, outputs in range_cases(kp, ki, [lsb], [HALF_UI]):
            _, _, unlocked, left = summary(outputs)
            if unlocked is not None or left is not None:
                return lsb - 1
    return limit_lsb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kp", type=int, default=RESET_KP)
    parser.add_argument("--ki", type=int, default=RESET_KI)
    parser.add_argument("--stimulus", help="folder for the word streams of the cases at the largest offset")
    args = parser.parse_args()

    # gain table
    print("eight edges per word")
    print("  kp  ki  largest root  GM dB  PM deg")
    for kp in range(4, 9):
        for ki in range(10, 15):
            margin = gain_margin_db(kp, ki)
            phase = phase_margin_deg(kp, ki) if margin is not None else None
            print("  %2d  %2d  %12.4f  %5s  %6s" % (
                kp, ki, largest_root(kp, ki),
                "%.1f" % margin if margin is not None else "unst",
                "%.1f" % phase if phase is not None else "-"))

    # chosen pair over every mask
    kp, ki = args.kp, args.ki
    masks = range(1, 1 << LOOP_TAPS)
    worst_root = max((largest_root(kp, ki, m), m) for m in masks)
    worst_gain = min((gain_margin_db(kp, ki, m) or -99.0, m) for m in masks)
    worst_phase = min((phase_margin_deg(kp, ki, m) or -99.0, m) for m in masks)
    print()
    print("kp %d ki %d, eight edges: largest root %.4f, GM %.1f dB, PM %.1f deg" % (
        kp, ki, largest_root(kp, ki), gain_margin_db(kp, ki) or -99.0, phase_margin_deg(kp, ki) or -99.0))
    print("kp %d ki %d, every mask: largest root %.4f (mask %02x), GM %.1f dB (mask %02x), PM %.1f deg (mask %02x)" % (
        kp, ki, worst_root[0], worst_root[1], worst_gain[0], worst_gain[1], worst_phase[0], worst_phase[1]))
    print("integrator dead zone: 0 <= S < %d, against lock_tol %d" % (1 << (ki - 7), RESET_LOCK_TOL))

    # operating range
    found = largest_offset(kp, ki)
    ppm = RANGE_OFFSET_LSB * PERIOD_LSB_PPM
    rate = 2048 * ppm * 1e-6
    print()
    print("largest offset that keeps locked, edges centred: %d period LSBs (%.0f ppm)" % (found, found * PERIOD_LSB_PPM))
    print("range: %d period LSBs (%.0f ppm), edges move %.3f u per word, %.1f u over a %d-word burst" % (
        RANGE_OFFSET_LSB, ppm, rate, LONGEST_BURST * rate, LONGEST_BURST))
    print("most words between relocks at %.0f ppm, edges centred at the relock: %d" % (
        ppm, words_in_guard(ppm, HALF_UI)))

    worst_sum = worst_lag = runs = 0
    misses = []
    for case_ppm, start, burst, outputs in range_cases(kp, ki, range(RANGE_OFFSET_LSB + 1), range(16, 240, 16)):
        case_sum, case_lag, unlocked, left = summary(outputs)
        worst_sum = max(worst_sum, case_sum)
        worst_lag = max(worst_lag, case_lag)
        runs += 1
        if unlocked is not None or left is not None:
            misses.append((round(case_ppm), start, burst, unlocked, left))
    print("range sweep, 0 to %d LSBs, relock positions 16 to 224 u: %d runs, |S| at most %d, |lag| at most %d u, "
          "%d runs unlocked %s" % (RANGE_OFFSET_LSB, runs, worst_sum, worst_lag, len(misses), misses[:4]))

    print()
    print("case                                   words  |S| max  |lag| max  unlocked from  edge left slot")
    never = words_in_guard(ppm, HALF_UI)
    beyond = int((HALF_UI + 24) / rate)
    cases = []
    for sign in (1, -1):
        label = "%+.0f ppm" % (sign * ppm)
        cases.append(("never relocks " + label, sign * ppm, never, None))
        cases.append(("relocks every 2 words " + label, sign * ppm, 6 * LONGEST_BURST, 2))
        cases.append(("relocks every 16 words " + label, sign * ppm, 6 * LONGEST_BURST, LONGEST_BURST))
        cases.append(("never relocks beyond " + label, sign * ppm, beyond, None))
    for name, case_ppm, count, burst in cases:
        words, relock_at, burst_ends, outputs = tracking_case(kp, ki, case_ppm, count, HALF_UI, burst)
        case_sum, case_lag, unlocked, left = summary(outputs)
        print("%-38s %5d  %7d  %9d  %13s  %s" % (
            name, count, case_sum, case_lag, "-" if unlocked is None else "word %d" % unlocked,
            "-" if left is None else "word %d" % left))
        if args.stimulus:
            os.makedirs(args.stimulus, exist_ok=True)
            file_name = name.replace(" ", "_").replace("+", "p").replace("-", "m") + ".txt"
            write_stimulus(os.path.join(args.stimulus, file_name), words, relock_at, burst_ends, outputs, kp, ki)


if __name__ == "__main__":
    main()
