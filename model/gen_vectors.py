#!/usr/bin/env python3

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import saale_model as model  # noqa: E402


def random_fractions(rng, total=256, spread=None):
    # integer fractions summing to total, each at most 255
    spread = spread or rng.randint(2, 25)
    crystals = rng.sample(range(model.NUM_CRYSTALS), spread)
    fractions = [0] * model.NUM_CRYSTALS
    left = total
    while left:
        i = rng.choice(crystals)
        step = min(left, rng.randint(1, 40), 255 - fractions[i])
        fractions[i] += step
        left -= step
    return fractions


def make_template(rng, kind):
    thresh = rng.choice([0, 1, 2, 0xFFFF, rng.getrandbits(16), rng.getrandbits(8), rng.getrandbits(12)])
    spare = rng.getrandbits(24)
    if kind == "uniform":
        return model.legal_template(model.uniform_fractions(), thresh, spare)
    if kind == "corner":
        fractions = [0] * model.NUM_CRYSTALS
        i, j = rng.sample(range(model.NUM_CRYSTALS), 2)
        fractions[i], fractions[j] = 255, 1
        return model.legal_template(fractions, thresh, spare)
    if kind == "legal":
        return model.legal_template(random_fractions(rng), thresh, spare)

    # stored values that break the legal rule; fractions still sum to at most 256
    fractions = random_fractions(rng, total=rng.randint(0, 256)) if rng.random() < 0.8 else [0] * 25
    recip = rng.choice([0, 1, 0xFFFF, rng.getrandbits(16), rng.getrandbits(10)])
    return model.pack_template(fractions, recip, thresh, spare)


def shaped_ets(rng, word, scale):
    fractions, _, _ = model.unpack_template(word)
    return [min(1023, max(0, (t * scale) // 16 + rng.randint(-2, 2))) for t in fractions]


def make_ets(rng, kind, words):
    if kind == "random":
        return [rng.getrandbits(10) for _ in range(25)]
    if kind == "zero":
        return [0] * 25
    if kind == "full":
        return [1023] * 25
    if kind == "small":
        return [rng.randint(0, 3) for _ in range(25)]
    if kind == "sparse":
        ets = [0] * 25
        for i in rng.sample(range(25), rng.randint(1, 4)):
            ets[i] = rng.getrandbits(10)
        return ets
    if kind == "shaped":
        return shaped_ets(rng, rng.choice(words), rng.randint(1, 80))
    if kind == "off_template":
        fractions, _, _ = model.unpack_template(words[0])
        return [0 if t else rng.choice([1023, 1000, rng.getrandbits(10)]) for t in fractions]
    raise ValueError(kind)


def near_case(rng, kinds, hyp, above):
    # ETs and templates whose picked hypothesis is hyp, with H set so that the residual lies
    # 1 to 40 above 256 H, or 0 to 40 at or below it
    while True:
        words = [make_template(rng, rng.choice(kinds)) for _ in range(model.NUM_HYP)]
        ets = make_ets(rng, rng.choice(["shaped", "shaped", "random", "sparse"]), words)
        result = model.fit(ets, words)
        resid = result["residual"]
        if result["hyp"] != hyp or resid == 0 or resid >= model.RESID_MAX:
            continue
        if above and 1 <= resid % 256 <= 40:
            thresh = resid // 256
        elif not above and (resid % 256 == 0 or resid % 256 >= 216):
            thresh = -(-resid // 256)
        else:
            continue
        if thresh > 0xFFFF:
            continue
        fractions, recip, _ = model.unpack_template(words[hyp])
        words[hyp] = model.pack_template(fractions, recip, thresh, words[hyp] >> model.TPL_SPARE_LSB)
        return words, ets


def main():
    parser = argparse.ArgumentParser(description="write the fit vectors of the testbench")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--addresses", type=int, default=48, help="template addresses used")
    parser.add_argument("--cases", type=int, default=320)
    parser.add_argument("--near", type=int, default=80,
                        help="cases with the residual near 256 H, after the others, tile k mod 8 for the k-th")
    parser.add_argument("--out", default="tests/cases/fit_vectors.txt")
    args = parser.parse_args()
    rng = random.Random(args.seed)

    # TEMPLATES
    # The last addresses are left for threshold boundary cases and filled below.
    boundary = args.addresses // 6
    kinds = ["uniform", "corner", "legal", "legal", "legal", "stored"]
    templates = {}
    for addr in range(args.addresses - boundary):
        for h in range(model.NUM_HYP):
            templates[(h, addr)] = make_template(rng, rng.choice(kinds))
        if addr % 7 == 3:
            templates[(1, addr)] = templates[(0, addr)]

    # CASES
    et_kinds = ["random", "zero", "full", "small", "sparse", "shaped", "shaped", "off_template"]
    cases = []
    for index in range(args.cases):
        track_id = rng.getrandbits(12)
        if index >= args.cases - boundary:
            addr = args.addresses - boundary + (args.cases - 1 - index)
            words = [make_template(rng, rng.choice(kinds)) for _ in range(model.NUM_HYP)]
            ets = make_ets(rng, rng.choice(["shaped", "random", "sparse"]), words)
            result = model.fit(ets, words)
            hyp, resid = result["hyp"], result["residual"]

            # threshold exactly at the residual, or one step below it
            thresh = -(-resid // 256) - (index % 2)
            fractions, recip, _ = model.unpack_template(words[hyp])
            words[hyp] = model.pack_template(fractions, recip, max(0, min(thresh, 0xFFFF)),
                                             words[hyp] >> model.TPL_SPARE_LSB)
            for h in range(model.NUM_HYP):
                templates[(h, addr)] = words[h]
        else:
            addr = rng.randrange(args.addresses - boundary)
            words = [templates[(h, addr)] for h in range(model.NUM_HYP)]
            ets = make_ets(rng, et_kinds[index % len(et_kinds)] if index < 40 else rng.choice(et_kinds),
                           words)
        fields = model.track_result(0, 0, track_id, ets, words)
        cases.append((addr, track_id, ets, model.pack_result(fields), fields))

    # NEAR THE LINK THRESHOLD
    # Each tile gets both hypotheses picked, above the threshold and at or below it.
    # The file's cases fill crossings of 40 tracks in order, so case i lands on tile i mod 8.
    if (args.cases % model.NUM_TILES) != 0:
        raise SystemExit("--cases must be a multiple of the tile count")
    for k in range(args.near):
        addr = args.addresses + k
        hyp = (k // model.NUM_TILES) % model.NUM_HYP
        above = (k // (model.NUM_TILES * model.NUM_HYP)) % 5 < 3
        words, ets = near_case(rng, kinds, hyp, above)
        for h in range(model.NUM_HYP):
            templates[(h, addr)] = words[h]
        track_id = rng.getrandbits(12)
        fields = model.track_result(0, 0, track_id, ets, words)
        cases.append((addr, track_id, ets, model.pack_result(fields), fields))

    # FILE
    command = "python3 model/gen_vectors.py " + " ".join(
        f"--{k.replace('_', '-')} {v}" for k, v in vars(args).items())
    linked = sum(f["linked"] for *_, f in cases)
    amp_sat = sum(f["amplitude"] == model.AMP_MAX for *_, f in cases)
    resid_sat = sum(f["residual"] == model.RESID_MAX for *_, f in cases)
    hyps = [sum(f["hyp"] == h for *_, f in cases) for h in range(model.NUM_HYP)]
    near = sum(0 < f["residual"] - 256 * model.unpack_template(templates[(f["hyp"], a)])[2] <= 40
               for a, _, _, _, f in cases)
    with open(args.out, "w") as out:
        out.write(f"# Generated by: {command} (do not edit)\n")
        out.write("# T hyp addr word[255:0]\n")
        out.write("# C addr track_id row0 .. row4 result[95:0] (row: ET of columns 4 to 0, "
                  "ten bits each; result with crossing and n zero)\n")
        out.write(f"# {len(cases)} cases: {linked} linked, {amp_sat} with amplitude saturated, "
                  f"{resid_sat} with residual saturated, {near} with the residual 1 to 40 above 256 H, "
                  f"picked hypotheses {hyps}\n")
        for (h, addr), word in sorted(templates.items(), key=lambda item: (item[0][1], item[0][0])):
            out.write(f"T {h} {addr:02x} {word:064x}\n")
        for addr, track_id, ets, packed, _ in cases:
            rows = []
            for r in range(model.NUM_ROWS):
                row = 0
                for j in range(model.NUM_COLS):
                    row |= ets[5 * r + j] << (10 * j)
                rows.append(f"{row:013x}")
            out.write(f"C {addr:02x} {track_id:03x} {' '.join(rows)} {packed:024x}\n")
    print(f"{args.out}: {len(templates)} templates, {len(cases)} cases, {linked} linked, "
          f"amplitude saturated {amp_sat}, residual saturated {resid_sat}, near above {near}, "
          f"hypotheses {hyps}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
