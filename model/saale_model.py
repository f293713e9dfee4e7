#!/usr/bin/env python3

import argparse
import random
import sys

# SIZES
NUM_HYP = 2
HYP_W = 2 if NUM_HYP > 2 else 1
NUM_TILES = 8
NUM_SLOTS = 5
MAX_TRACKS = NUM_TILES * NUM_SLOTS
NUM_ROWS = 5
NUM_COLS = 5
NUM_CRYSTALS = NUM_ROWS * NUM_COLS
NUM_LANES = 4
CROSSING_CYCLES = 25

ET_W = 10
FRAC_W = 8
RECIP_W = 16
THRESH_W = 16
AMP_MAX = (1 << 16) - 1
RESID_MAX = (1 << 24) - 1
SUM_TE_W = 18
SUM_EE_W = 25
SUM_E_W = 15

# RESULT RECORD
RES_W = 96
RES_ID_LSB = 83
RES_ID_W = RES_W - HYP_W - RES_ID_LSB
RES_HYP_LSB = RES_W - HYP_W
RESULT_FIELDS = (
    # name, lsb, width
    ("lost", 0, 1),
    ("linked", 1, 1),
    ("crossing", 2, 5),
    ("n", 7, 6),
    ("amplitude", 13, 16),
    ("residual", 29, 24),
    ("linked_energy", 53, 15),
    ("neutral_energy", 68, 15),
    ("track_id", RES_ID_LSB, RES_ID_W),
    ("hyp", RES_HYP_LSB, HYP_W),
)

# TEMPLATE WORD
TPL_RECIP_LSB = 200
TPL_THRESH_LSB = 216
TPL_SPARE_LSB = 232


def mask(width):
    return (1 << width) - 1


# TEMPLATES

def pack_template(fractions, recip, thresh, spare=0):
    word = 0
    for i, frac in enumerate(fractions):
        word |= (frac & 0xFF) << (8 * i)
    word |= (recip & 0xFFFF) << TPL_RECIP_LSB
    word |= (thresh & 0xFFFF) << TPL_THRESH_LSB
    word |= (spare & mask(24)) << TPL_SPARE_LSB
    return word


def unpack_template(word):
    fractions = [(word >> (8 * i)) & 0xFF for i in range(NUM_CRYSTALS)]
    recip = (word >> TPL_RECIP_LSB) & 0xFFFF
    thresh = (word >> TPL_THRESH_LSB) & 0xFFFF
    return fractions, recip, thresh


def legal_recip(fractions):
    # floor(2^27 / q + 1/2) in integers
    q = sum(t * t for t in fractions)
    return (2 ** 28 + q) // (2 * q)


def legal_template(fractions, thresh, spare=0):
    if sum(fractions) != 256 or max(fractions) > 255 or min(fractions) < 0:
        raise ValueError("fractions of a legal template sum to 256, each 0 to 255")
    return pack_template(fractions, legal_recip(fractions), thresh, spare)


def uniform_fractions():
    # 256 over 25 crystals: six of 11 and nineteen of 10
    return [11] * 6 + [10] * 19


# FIT

def fit(ets, words):
    """Fit 25 ETs against one template word per hypothesis; returns the result fields."""
    if len(ets) != NUM_CRYSTALS or len(words) != NUM_HYP:
        raise ValueError("25 ETs and one template word a hypothesis")
    ets = [e & mask(ET_W) for e in ets]

    sum_ee = sum(e * e for e in ets)
    sum_e = sum(ets)
    assert sum_ee < (1 << SUM_EE_W) and sum_e < (1 << SUM_E_W)

    amps, resids, threshes = [], [], []
    for word in words:
        fractions, recip, thresh = unpack_template(word)
        s = sum(t * e for t, e in zip(fractions, ets))
        amp = min((s * recip + (1 << 16)) >> 17, AMP_MAX)
        d = 1024 * sum_ee - amp * s
        resid = 0 if d <= 0 else min((d + 512) >> 10, RESID_MAX)
        amps.append(amp)
        resids.append(resid)
        threshes.append(thresh)

    # pick: smaller residual, lower index on a tie
    hyp = 0
    for h in range(1, NUM_HYP):
        if resids[h] < resids[hyp]:
            hyp = h

    linked = resids[hyp] <= 256 * threshes[hyp]
    linked_energy = min((amps[hyp] + 2) >> 2, sum_e) if linked else 0
    return {
        "lost": 0,
        "linked": int(linked),
        "amplitude": amps[hyp],
        "residual": resids[hyp],
        "linked_energy": linked_energy,
        "neutral_energy": sum_e - linked_energy,
        "hyp": hyp,
        "sum_te": [sum(t * e for t, e in zip(unpack_template(w)[0], ets)) for w in words],
        "sum_ee": sum_ee,
        "sum_e": sum_e,
        "amplitudes": amps,
        "residuals": resids,
    }


def track_result(crossing, n, track_id, ets=None, words=None):
    """Result of a kept track; ets of None marks a lost track."""
    fields = {"crossing": crossing & 0x1F, "n": n, "track_id": track_id & mask(RES_ID_W)}
    if ets is None:
        fields.update(lost=1, linked=0, amplitude=0, residual=0, linked_energy=0,
                      neutral_energy=0, hyp=0)
    else:
        names = {name for name, _, _ in RESULT_FIELDS}
        fields.update({k: v for k, v in fit(ets, words).items() if k in names})
    return fields


def pack_result(fields):
    value = 0
    for name, lsb, width in RESULT_FIELDS:
        field = fields.get(name, 0)
        if field < 0 or field > mask(width):
            raise ValueError(f"{name} = {field} does not fit {width} bits")
        value |= field << lsb
    return value


def unpack_result(value):
    return {name: (value >> lsb) & mask(width) for name, lsb, width in RESULT_FIELDS}


# TRACK RECORDS AND WINDOW BEATS

def pack_record(crossing, sector, template_addr, track_id, other=0, valid=1):
    return ((valid & 1) | (crossing & 0x1F) << 1 | (sector & 0xF) << 6
            | (template_addr & 0xFF) << 10 | (track_id & 0xFFF) << 18
            | (other & mask(34)) << 30)


def pack_beat(crossing, n, row, ets):
    beat = 0
    for j, e in enumerate(ets):
        beat |= (e & mask(ET_W)) << (10 * j)
    return beat | (row & 7) << 50 | (n & 0x3F) << 53 | (crossing & 0x1F) << 59


def unpack_beat(beat):
    ets = [(beat >> (10 * j)) & mask(ET_W) for j in range(NUM_COLS)]
    return (beat >> 59) & 0x1F, (beat >> 53) & 0x3F, (beat >> 50) & 7, ets


# SELECTION AND WINDOWS

def select(bus_cycles, sector, kept=True):
    """Number the kept records of one crossing.

    bus_cycles holds, cycle by cycle, the four lane words. Returns the kept records in
    numbering order (at most 40) and the count of dropped ones.
    """
    if not kept:
        return [], 0
    chosen = []
    for lanes in bus_cycles:
        for word in lanes:
            if word & 1 and (word >> 6) & 0xF == sector:
                chosen.append(word)
    return chosen[:MAX_TRACKS], max(0, len(chosen) - MAX_TRACKS)


def accept_rows(window_cycles, crossing, kept=True):
    """Rows seen in the 25 cycles of one crossing's window.

    window_cycles holds, cycle by cycle, a list of (stream, beat). Returns the accepted
    ETs as {(n, row): [5 ETs]} and the counts of window, bad and repeated rows.
    """
    accepted = {}
    counts = {"window": 0, "bad": 0, "dup": 0}
    for beats in window_cycles:
        for stream, beat in beats:
            beat_crossing, n, row, ets = unpack_beat(beat)
            if not kept or beat_crossing != crossing & 0x1F:
                counts["window"] += 1
            elif n >= MAX_TRACKS or row >= NUM_ROWS or n % NUM_TILES != stream:
                counts["bad"] += 1
            elif (n, row) in accepted:
                counts["dup"] += 1
            else:
                accepted[(n, row)] = ets
    return accepted, counts


def crossing_results(crossing, records, accepted, templates):
    """Results of the kept records, given accepted rows and {(hyp, addr): word}."""
    results = []
    for n, word in enumerate(records):
        addr = (word >> 10) & 0xFF
        track_id = (word >> 18) & 0xFFF
        rows = [accepted.get((n, r)) for r in range(NUM_ROWS)]
        if any(r is None for r in rows):
            results.append(track_result(crossing, n, track_id))
        else:
            ets = [e for r in rows for e in r]
            words = [templates[(h, addr)] for h in range(NUM_HYP)]
            results.append(track_result(crossing, n, track_id, ets, words))
    return results


# SELF-TEST

def check(condition, text, failures):
    print(("ok    " if condition else "FAIL  ") + text)
    if not condition:
        failures.append(text)


def self_test():
    failures = []

    # amplitude saturation: uniform legal template, all ETs at 1023
    uniform = uniform_fractions()
    word = legal_template(uniform, thresh=0xFFFF)
    result = fit([1023] * 25, [word, word])
    raw = (result["sum_te"][0] * legal_recip(uniform) + (1 << 16)) >> 17
    check(legal_recip(uniform) == 51111, f"uniform template R = {legal_recip(uniform)}", failures)
    check(raw > AMP_MAX and result["amplitude"] == AMP_MAX,
          f"uniform template, ETs 1023: unsaturated amplitude {raw}, reported {result['amplitude']}",
          failures)

    # residual saturation: fractions on crystals with no energy
    corner = [255, 1] + [0] * 23
    word = legal_template(corner, thresh=0)
    ets = [0, 0] + [1023] * 23
    result = fit(ets, [word, word])
    check(result["amplitude"] == 0 and result["sum_ee"] > RESID_MAX
          and result["residual"] == RESID_MAX,
          f"energy off the template: Q = {result['sum_ee']}, residual {result['residual']}",
          failures)

    # a perfect shower: residual near zero and linked
    ets = [t * 3 for t in uniform]
    word = legal_template(uniform, thresh=0)
    result = fit(ets, [word, word])
    check(result["linked"] == 1 and result["residual"] == 0 and result["hyp"] == 0,
          f"shower of the template's shape: A = {result['amplitude']}, W = {result['residual']}",
          failures)

    # pick and link
    electron = legal_template([256 - 24] + [1] * 24, thresh=10)
    hadron = legal_template(uniform, thresh=10)
    result = fit([100] * 25, [electron, hadron])
    check(result["hyp"] == 1, "flat shower picks the hadron template", failures)
    result = fit([0] * 25, [electron, hadron])
    check(result["hyp"] == 0 and result["residual"] == 0 and result["linked"] == 1,
          "empty window ties at zero and picks the electron", failures)

    # linked energy limited by the window sum
    greedy = pack_template(uniform, 0xFFFF, 0xFFFF)
    result = fit([1] * 25, [greedy, greedy])
    check(result["linked_energy"] == 25 and result["neutral_energy"] == 0,
          f"linked energy limited to the window sum: L = {result['linked_energy']}", failures)

    # packing round trips
    rng = random.Random(7)
    for _ in range(200):
        fields = {name: rng.getrandbits(width) for name, _, width in RESULT_FIELDS}
        if unpack_result(pack_result(fields)) != fields:
            check(False, "result record round trip", failures)
            break
    else:
        check(True, "result record round trip", failures)
    beat = pack_beat(31, 39, 4, [1023, 0, 5, 6, 7])
    check(unpack_beat(beat) == (31, 39, 4, [1023, 0, 5, 6, 7]), "window beat round trip", failures)

    # selection and windows
    mine, other = pack_record(3, 5, 1, 1), pack_record(3, 6, 1, 2)
    cycles = [[mine, other, mine, 0]] * 25
    kept, dropped = select(cycles, 5)
    check(len(kept) == 40 and dropped == 10, "50 kept records: 40 numbered, 10 dropped", failures)
    rows = [[(1, pack_beat(3, 1, 0, [1] * 5)), (2, pack_beat(3, 1, 1, [1] * 5))],
            [(1, pack_beat(3, 1, 0, [2] * 5)), (1, pack_beat(4, 1, 1, [1] * 5))],
            [(1, pack_beat(3, 41, 1, [1] * 5)), (1, pack_beat(3, 1, 5, [1] * 5))]]
    accepted, counts = accept_rows(rows, 3)
    check(counts == {"window": 1, "bad": 3, "dup": 1} and accepted[(1, 0)] == [1] * 5,
          f"row checks: {counts}", failures)

    print("SELF-TEST " + ("PASS" if not failures else f"FAIL ({len(failures)})"))
    return not failures


def main():
    parser = argparse.ArgumentParser(description="Saale-TCL reference model")
    parser.add_argument("--self-test", action="store_true", help="check saturations and packing")
    args = parser.parse_args()
    if args.self_test:
        return 0 if self_test() else 1
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
