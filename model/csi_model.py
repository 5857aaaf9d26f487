#!/usr/bin/env python3
# ============================================================================
# csi_model.py : bit-exact reference model of Tomcod-CSI
# ============================================================================
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from gen_tables import log2_table, seed_table

LOG2_TABLE = log2_table()
SEED_TABLE = seed_table()

BEAM_WEIGHTS = (
    (32768, 0), (23170, 23170), (0, 32768), (-23170, 23170),
    (-32768, 0), (-23170, -23170), (0, -32768), (23170, -23170),
)

BEAM_LIMIT = 127
SCORE_BITS = 18
ACCUMULATOR_BITS = 21
NSB_MAX = 10


# ----------------------------------------------------------------------------
# Integer primitives
# ----------------------------------------------------------------------------

def shift(x, n):
    return x << n if n >= 0 else x >> -n


def sat(x, w):
    high = (1 << (w - 1)) - 1
    low = -(1 << (w - 1))
    return high if x > high else low if x < low else x


def usat(x, w):
    high = (1 << w) - 1
    return high if x > high else 0 if x < 0 else x


def bitlen(x):
    return x.bit_length()


def signed(value, w):
    value &= (1 << w) - 1
    return value - (1 << w) if value >> (w - 1) else value


def log2_fx(v):
    if v < 1:
        raise ValueError("LOG2 needs v >= 1")
    p = v.bit_length() - 1
    f = shift(v, 8 - p) & 255
    return 2048 * p + LOG2_TABLE[f]


# ----------------------------------------------------------------------------
# Floating values (m, x), worth m 2^(x-15)
# ----------------------------------------------------------------------------

def tofloat(v, E):
    q = bitlen(v) - 16
    return (shift(v, -q), E + q + 15)


def fmul(a, b):
    product = a[0] * b[0]
    q = bitlen(product) - 16
    return (shift(product, -q), a[1] + b[1] - 15 + q)


def invsqrt(v, E):
    if v <= 0:
        raise ValueError("invsqrt needs v > 0")
    p = bitlen(v) - 1
    t = p + E
    if t & 1:
        g = shift(v, 15 - p)
        t -= 1
    else:
        g = shift(v, 14 - p)
    y0 = SEED_TABLE[(g >> 9) - 32]
    a = y0 * y0
    b = (g * a) >> 30
    c = 3 * (1 << 16) - b
    y1 = (y0 * c) >> 17
    return (min(y1 >> 1, 65535), -(t // 2))


def float_value(f):
    return f[0] * 2.0 ** (f[1] - 15)


# ----------------------------------------------------------------------------
# Beams
# ----------------------------------------------------------------------------

def beam_element(h0, h1, l, bs):
    wc, ws = BEAM_WEIGHTS[l]
    ure = 32768 * h0[0] + wc * h1[0] - ws * h1[1]
    uim = 32768 * h0[1] + wc * h1[1] + ws * h1[0]
    half = 1 << (14 + bs)
    re = (ure + half) >> (15 + bs)
    im = (uim + half) >> (15 + bs)
    re = max(-BEAM_LIMIT, min(BEAM_LIMIT, re))
    im = max(-BEAM_LIMIT, min(BEAM_LIMIT, im))
    return (re, im)


def beams(channel, bs):
    return [[[beam_element(channel[r][2 * g], channel[r][2 * g + 1], l, bs)
              for r in range(4)]
             for l in range(8)]
            for g in range(2)]


def beam_shift(channel_subbands):
    # Smallest shift at which every beam component rounds into -127..127
    high = 0
    low = 0
    for channel in channel_subbands:
        for r in range(4):
            for g in range(2):
                h0 = channel[r][2 * g]
                h1 = channel[r][2 * g + 1]
                for wc, ws in BEAM_WEIGHTS:
                    ure = 32768 * h0[0] + wc * h1[0] - ws * h1[1]
                    uim = 32768 * h0[1] + wc * h1[1] + ws * h1[0]
                    high = max(high, ure, uim)
                    low = min(low, ure, uim)
    for bs in range(16):
        half = 1 << (14 + bs)
        if (high + half) >> (15 + bs) <= BEAM_LIMIT and (low + half) >> (15 + bs) >= -BEAM_LIMIT:
            return bs
    return 15


def beam_word(beam_vector):
    word = 0
    for r, (re, im) in enumerate(beam_vector):
        word |= (((im & 255) << 8) | (re & 255)) << (16 * r)
    return word


def beam_unpack(word):
    return [(signed(word >> (16 * r), 8), signed(word >> (16 * r + 8), 8))
            for r in range(4)]


def channel_words(channel_subbands):
    # Channel store words of one point, address 8 s + 2 r + h within the slot
    words = []
    for channel in channel_subbands:
        for r in range(4):
            for h in range(2):
                i0, q0 = channel[r][2 * h]
                i1, q1 = channel[r][2 * h + 1]
                words.append(((q1 & 0xFFFF) << 48) | ((i1 & 0xFFFF) << 32)
                             | ((q0 & 0xFFFF) << 16) | (i0 & 0xFFFF))
    return words


# ----------------------------------------------------------------------------
# Layer columns, Gram block and projection factors
# ----------------------------------------------------------------------------

def rotate(value, n):
    # value times j^n
    re, im = value
    n &= 3
    if n == 0:
        return (re, im)
    if n == 1:
        return (-im, re)
    if n == 2:
        return (-re, -im)
    return (im, -re)


def column(beam_set, l, n):
    b0 = beam_set[0][l]
    b1 = beam_set[1][l]
    result = []
    for r in range(4):
        p = rotate(b1[r], n)
        result.append((b0[r][0] + p[0], b0[r][1] + p[1]))
    return result


def layers(rank, index):
    # (beam, phase power of j) per layer
    l = index >> 2
    if rank == 1:
        return [(l, index & 3)]
    m = (index >> 1) & 1
    n = index & 1
    return [(l, n), ((l + 4 * m) & 7, n + 2)]


def columns(beam_set, rank, index):
    return [column(beam_set, l, n) for l, n in layers(rank, index)]


def inner(a, b):
    # sum over r of conj(a[r]) b[r]
    re = 0
    im = 0
    for (ar, ai), (br, bi) in zip(a, b):
        re += ar * br + ai * bi
        im += ar * bi - ai * br
    return (re, im)


def gram(cols):
    q11 = inner(cols[0], cols[0])[0]
    if len(cols) == 1:
        return (q11, 0, 0, 0)
    q22 = inner(cols[1], cols[1])[0]
    q12 = inner(cols[0], cols[1])
    return (q11, q22, q12[0], q12[1])


def gram_exponent(bs, rank):
    return 2 * bs - 12 - (2 if rank == 1 else 3)


def projection_factors(cols, rank, bs):
    e = gram_exponent(bs, rank)
    q11, q22, q12re, q12im = gram(cols)
    m11 = (q11 << 16) + (1 << (16 - e))
    s1 = invsqrt(m11, -16)
    if rank == 1:
        L = usat(e * 2048 + log2_fx(m11) - 16 * 2048, 17)
        return {"e": e, "q": (q11, q22, q12re, q12im), "m11": m11, "det": None,
                "s1": s1, "s2": (0, 0), "l21": (0, 0), "L": L}
    detq = q11 * q22 - q12re * q12re - q12im * q12im
    det = (detq << 32) + ((q11 + q22) << (32 - e)) + (1 << (32 - 2 * e))
    s2 = fmul(fmul(tofloat(m11, -16), s1), invsqrt(det, -32))
    sq = fmul(s1, s1)
    l21re = sat(shift(q12re * sq[0], sq[1] - 3), 17)
    l21im = sat(shift(-q12im * sq[0], sq[1] - 3), 17)
    L = usat(2 * e * 2048 + log2_fx(det) - 32 * 2048, 17)
    return {"e": e, "q": (q11, q22, q12re, q12im), "m11": m11, "det": det,
            "s1": s1, "s2": s2, "sq": sq, "l21": (l21re, l21im), "L": L}


def pack_words(factors):
    s1 = factors["s1"]
    s2 = factors["s2"]
    l21re, l21im = factors["l21"]
    word0 = (factors["L"] << 22) | ((s1[1] & 63) << 16) | s1[0]
    word1 = ((l21re & 0x1FFFF) << 22) | ((s2[1] & 63) << 16) | s2[0]
    word2 = l21im & 0x1FFFF
    return (word0, word1, word2)


def projection_words(beam_set, rank, index, bs):
    return pack_words(projection_factors(columns(beam_set, rank, index), rank, bs))


def unpack_words(words):
    word0, word1, word2 = words
    return {
        "L": (word0 >> 22) & 0x1FFFF,
        "s1": (word0 & 0xFFFF, signed(word0 >> 16, 6)),
        "s2": (word1 & 0xFFFF, signed(word1 >> 16, 6)),
        "l21": (signed(word1 >> 22, 17), signed(word2, 17)),
    }


# ----------------------------------------------------------------------------
# Scoring lane
# ----------------------------------------------------------------------------

def lane_core(cols_a, cols_b, q_b, factors_a, la, lb, eb, trace=None):
    rank_a = len(cols_a)
    rank_b = len(cols_b)

    # cross term
    x = [[inner(cols_a[i], cols_b[j]) for j in range(rank_b)] for i in range(rank_a)]

    # forward substitution
    z = [x[0]]
    if rank_a == 2:
        lre, lim = factors_a["l21"]
        row = []
        for j in range(rank_b):
            xre, xim = x[0][j]
            pre = (lre * xre - lim * xim) >> 12
            pim = (lre * xim + lim * xre) >> 12
            row.append((sat(x[1][j][0] - pre, 24), sat(x[1][j][1] - pim, 24)))
        z.append(row)

    # whitening
    w = []
    for i in range(rank_a):
        m, e = factors_a["s1"] if i == 0 else factors_a["s2"]
        k = e - 3
        w.append([(sat(shift(zre * m, k), 23), sat(shift(zim * m, k), 23))
                  for zre, zim in z[i]])

    # Schur complement
    t11 = sum(w[i][0][0] * w[i][0][0] + w[i][0][1] * w[i][0][1] for i in range(rank_a)) >> 12
    d11 = (q_b[0] << 12) - t11
    s11 = max(shift(d11, eb) + 4096, 4096)
    if rank_b == 1:
        ls = log2_fx(s11) - 12 * 2048
        t = {"11": t11}
        d = {"11": d11}
        s = {"11": s11}
        n = None
        det_n = None
    else:
        t22 = sum(w[i][1][0] * w[i][1][0] + w[i][1][1] * w[i][1][1] for i in range(rank_a)) >> 12
        t12re = sum(w[i][0][0] * w[i][1][0] + w[i][0][1] * w[i][1][1] for i in range(rank_a)) >> 12
        t12im = sum(w[i][0][0] * w[i][1][1] - w[i][0][1] * w[i][1][0] for i in range(rank_a)) >> 12
        d22 = (q_b[1] << 12) - t22
        d12re = (q_b[2] << 12) - t12re
        d12im = (q_b[3] << 12) - t12im
        s22 = max(shift(d22, eb) + 4096, 4096)
        s12re = shift(d12re, eb)
        s12im = shift(d12im, eb)
        n = max(0, bitlen(max(s11, s22)) - 24)
        a = s11 >> n
        b = s22 >> n
        cre = sat(s12re >> n, 25)
        cim = sat(s12im >> n, 25)
        det_n = a * b - cre * cre - cim * cim
        ls = log2_fx(det_n) + (2 * n - 24) * 2048 if det_n >= 1 else 0
        t = {"11": t11, "22": t22, "12": (t12re, t12im)}
        d = {"11": d11, "22": d22, "12": (d12re, d12im)}
        s = {"11": s11, "22": s22, "12": (s12re, s12im)}

    # clamps and score
    ls_raw = ls
    ls = max(ls, 0, lb - la)
    score = usat(la + 2 * ls - lb, SCORE_BITS)
    if trace is not None:
        trace.update({"x": x, "qb": q_b, "z2": z[1] if rank_a == 2 else None, "w": w,
                      "t": t, "d": d, "S": s, "n": n, "det'": det_n,
                      "LS_raw": ls_raw, "LS": ls, "LA": la, "LB": lb, "score": score})
    return score


def lane_trace(beams_a, beams_b, words_a, word0_b, rank_a, index_a, rank_b, index_b, bsb):
    factors_a = unpack_words(words_a)
    lb = unpack_words((word0_b, 0, 0))["L"]
    cols_a = columns(beams_a, rank_a, index_a)
    cols_b = columns(beams_b, rank_b, index_b)
    trace = {}
    lane_core(cols_a, cols_b, gram(cols_b), factors_a, factors_a["L"], lb,
              gram_exponent(bsb, rank_b), trace)
    return trace


def lane_score(beams_a, beams_b, words_a, word0_b, rank_a, index_a, rank_b, index_b, bsb):
    return lane_trace(beams_a, beams_b, words_a, word0_b,
                      rank_a, index_a, rank_b, index_b, bsb)["score"]


# ----------------------------------------------------------------------------
# Subband, pair and stream
# ----------------------------------------------------------------------------

def point_precoders(beam_set, bs):
    # Per precoder code p = 32 (r - 1) + i: columns, Gram block, stored words
    table = []
    for p in range(64):
        rank = 1 + (p >> 5)
        cols = columns(beam_set, rank, p & 31)
        factors = projection_factors(cols, rank, bs)
        words = pack_words(factors)
        table.append({"cols": cols, "q": factors["q"], "words": words,
                      "stored": unpack_words(words)})
    return table


def subband_scores(channel_a, channel_b, bsa, bsb):
    # scores[c][h] of one subband, channel_x[r][q]
    table_a = point_precoders(beams(channel_a, bsa), bsa)
    table_b = point_precoders(beams(channel_b, bsb), bsb)
    scores = []
    for c in range(4):
        rank_a = 1 + (c >> 1)
        rank_b = 1 + (c & 1)
        eb = gram_exponent(bsb, rank_b)
        row = []
        for index_a in range(32):
            entry_a = table_a[32 * (rank_a - 1) + index_a]
            stored = entry_a["stored"]
            la = stored["L"]
            for index_b in range(32):
                entry_b = table_b[32 * (rank_b - 1) + index_b]
                row.append(lane_core(entry_a["cols"], entry_b["cols"], entry_b["q"],
                                     stored, la, entry_b["stored"]["L"], eb))
        scores.append(row)
    return scores


def accumulate(subband_score_lists):
    limit = (1 << ACCUMULATOR_BITS) - 1
    totals = [[0] * 1024 for _ in range(4)]
    for scores in subband_score_lists:
        for c in range(4):
            row = totals[c]
            for h, value in enumerate(scores[c]):
                row[h] = min(row[h] + value, limit)
    return totals


def select(totals):
    winners = []
    for c in range(4):
        best = 0
        for h in range(1, 1024):
            if totals[c][h] > totals[c][best]:
                best = h
        winners.append((best, totals[c][best]))
    return winners


def report_word(combination, hypothesis, score, nsb, seq):
    index_a = hypothesis >> 5
    index_b = hypothesis & 31
    return ((seq & 0xFFFF) << 48) | (nsb << 33) | (combination << 31) \
        | (index_a << 26) | (index_b << 21) | score


def run_pair(channel_a, channel_b, nsb, bsa, bsb, seq):
    per_subband = [subband_scores(channel_a[s], channel_b[s], bsa, bsb) for s in range(nsb)]
    winners = select(accumulate(per_subband))
    return [report_word(c, h, score, nsb, seq) for c, (h, score) in enumerate(winners)]


def beats_of_pair(channel_a, channel_b, nsb):
    result = []
    for k in range(8 * nsb):
        s = k >> 3
        point = channel_b if (k >> 2) & 1 else channel_a
        r = k & 3
        data = 0
        for q in range(4):
            i, qv = point[s][r][q]
            data |= (((qv & 0xFFFF) << 16) | (i & 0xFFFF)) << (32 * q)
        result.append((data, k == 8 * nsb - 1))
    return result


def channels_of_beats(data_words, nsb):
    channel_a = [[[None] * 4 for _ in range(4)] for _ in range(nsb)]
    channel_b = [[[None] * 4 for _ in range(4)] for _ in range(nsb)]
    for k, data in enumerate(data_words):
        s = k >> 3
        point = channel_b if (k >> 2) & 1 else channel_a
        r = k & 3
        for q in range(4):
            field = data >> (32 * q)
            point[s][r][q] = (signed(field, 16), signed(field >> 16, 16))
    return channel_a, channel_b


def config_word(nsb, bsa, bsb):
    return (bsb << 12) | (bsa << 8) | nsb


# ----------------------------------------------------------------------------
# Self-check
# ----------------------------------------------------------------------------

INVSQRT_BOUND = 1.2e-4


def self_check():
    import math
    import random

    failures = set()
    for p in range(64):
        if log2_fx(1 << p) != 2048 * p:
            failures.add(f"LOG2(2^{p}) is not exact")

    worst = 0.0
    for g in range(1 << 14, 1 << 16):
        for E in (-15, -14):
            value = float_value(invsqrt(g, E))
            worst = max(worst, abs(value * math.sqrt(g * 2.0 ** E) - 1))
    if worst > INVSQRT_BOUND:
        failures.add(f"invsqrt relative error {worst:.3g} over {INVSQRT_BOUND:.3g}")

    # Scores on random channels, and with point A silent
    rng = random.Random(5)
    for trial in range(8):
        amplitude = 64 * 10 ** (2.0 if trial == 1 else rng.uniform(0.2, 1.6))
        channel_a = [[(round(rng.gauss(0, amplitude)), round(rng.gauss(0, amplitude)))
                      for _ in range(4)] for _ in range(4)]
        channel_b = [[(round(rng.gauss(0, amplitude)), round(rng.gauss(0, amplitude)))
                      for _ in range(4)] for _ in range(4)]
        if trial == 0:
            channel_a = [[(0, 0)] * 4 for _ in range(4)]
        if trial == 1:
            # B twice A, so its beams equal A's and the Schur complement cancels
            channel_b = [[(2 * re, 2 * im) for re, im in row] for row in channel_a]
        bsa = beam_shift([channel_a])
        bsb = beam_shift([channel_b])
        beams_a = beams(channel_a, bsa)
        beams_b = beams(channel_b, bsb)
        for _ in range(64):
            rank_a = rng.randint(1, 2)
            rank_b = rng.randint(1, 2)
            index_a = rng.randrange(32)
            index_b = rng.randrange(32)
            words_a = projection_words(beams_a, rank_a, index_a, bsa)
            word0_b = projection_words(beams_b, rank_b, index_b, bsb)[0]
            trace = lane_trace(beams_a, beams_b, words_a, word0_b,
                               rank_a, index_a, rank_b, index_b, bsb)
            if trace["score"] < abs(trace["LA"] - trace["LB"]):
                failures.add(f"score below |LA - LB| in trial {trial}")
            if trial == 0 and (trace["LA"] != 0 or trace["score"] != 2 * trace["LS"] - trace["LB"]):
                failures.add("silent point A does not give 2 LS - LB")
    return sorted(failures)


if __name__ == "__main__":
    problems = self_check()
    for problem in problems:
        print("FAIL", problem)
    print("FAIL" if problems else "PASS", "csi_model self-check")
    sys.exit(1 if problems else 0)
