#!/usr/bin/env python3
"""Known answers of model_checks.sv (check_known_llrs) from the specification's
formulas (Arithmetic), kept apart from the SystemVerilog model.

    known_answers.py model/tests/model_checks.sv            checks every row
    known_answers.py model/tests/model_checks.sv --write    rewrites the rows
"""
import argparse
import re
import sys


def signed12(value):
    value &= 0xFFF
    return value - 4096 if value & 0x800 else value


def antennas(bus):
    return [signed12(bus >> (12 * antenna)) for antenna in range(4)]


def rha(value, shift):
    magnitude = (abs(value) + (1 << (shift - 1))) >> shift
    return -magnitude if value < 0 else magnitude


def sat(value, low, high):
    return max(low, min(high, value))


def table(k):
    return min(65535, ((1 << 25) + 256 + k) // (2 * (256 + k)))


def recip(x):
    exponent = x.bit_length() - 1
    m = x << (25 - exponent)
    index = (m >> 17) & 0xFF
    fraction = (m >> 9) & 0xFF
    interpolated = table(index) - (((table(index) - table(index + 1)) * fraction + 128) >> 8)
    return min(4095, (interpolated + 8) >> 4), exponent, m


# max-log terms of one axis: sign bit, middle bit, inner bit
def terms(x, t2):
    a = abs(x)
    s = 1 if x >= 0 else -1
    if a <= t2:
        sign_term, middle = x, 3 * t2 - 2 * a
    elif a <= 2 * t2:
        sign_term, middle = 2 * x - t2 * s, 2 * t2 - a
    elif a <= 3 * t2:
        sign_term, middle = 3 * x - 3 * t2 * s, 2 * t2 - a
    else:
        sign_term, middle = 4 * x - 6 * t2 * s, 5 * t2 - 2 * a
    return sign_term, middle, t2 - abs(2 * t2 - a)


def llrs(y_re, y_im, h_re, h_im, noise):
    yr, yi, hr, hi = antennas(y_re), antennas(y_im), antennas(h_re), antennas(h_im)
    z_re = sum(hr[a] * yr[a] + hi[a] * yi[a] for a in range(4))
    z_im = sum(hr[a] * yi[a] - hi[a] * yr[a] for a in range(4))
    p = sum(hr[a] ** 2 + hi[a] ** 2 for a in range(4))
    d = p + (noise << 8)
    if d == 0:
        return [0] * 6, [0] * 6
    r, e, m = recip(d)
    xi = sat(rha(z_re * r, e + 2), -32768, 32767)
    xq = sat(rha(z_im * r, e + 2), -32768, 32767)
    mu = min(2047, (p * r + (1 << (e + 1))) >> (e + 2))
    t2 = (mu * 1264 + 2048) >> 12
    i_terms = terms(xi, t2)
    q_terms = terms(xq, t2)
    distances = [i_terms[0], q_terms[0], i_terms[1], q_terms[1], i_terms[2], q_terms[2]]
    if noise == 0:
        return [7 if v > 0 else (-7 if v < 0 else 0) for v in distances], distances
    rq, eq, _ = recip(noise)
    gain = (rq * 2528 + 2048) >> 12
    scale = ((m >> 14) * gain) >> 12
    shift = 29 + eq - e
    return [sat(rha(v * scale, shift), -7, 7) for v in distances], distances


def packed(values):
    return sum((value & 0xF) << (4 * b) for b, value in enumerate(values))


ROW = re.compile(r"known_llrs\(48'h([0-9a-f]+), 48'h([0-9a-f]+), 48'h([0-9a-f]+), 48'h([0-9a-f]+), "
                 r"16'd(\d+), 24'h([0-9a-f]+),(\s*)'\{([^}]*)\}\);")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("checks")
    parser.add_argument("--write", action="store_true")
    args = parser.parse_args()

    text = open(args.checks).read()
    differ = []

    def row(match):
        y_re, y_im, h_re, h_im = (int(match.group(i), 16) for i in range(1, 5))
        noise = int(match.group(5))
        values, distances = llrs(y_re, y_im, h_re, h_im, noise)
        word = "%06x" % packed(values)
        listed = ", ".join(str(v) for v in distances)
        if word != match.group(6) or listed != ", ".join(v.strip() for v in match.group(8).split(",")):
            differ.append(match.group(0).split(",")[0])
        return "known_llrs(48'h%s, 48'h%s, 48'h%s, 48'h%s, 16'd%d, 24'h%s,%s'{%s});" % (
            match.group(1), match.group(2), match.group(3), match.group(4), noise, word, match.group(7), listed)

    text, count = ROW.subn(row, text)
    if count == 0:
        sys.exit(f"known_answers: no known_llrs row in {args.checks}")
    if args.write:
        open(args.checks, "w").write(text)
        print(f"known_answers: {count} rows written, {len(differ)} changed")
        return
    for name in differ:
        print(f"known_answers: {name} differs from the formulas")
    print(f"known_answers: {count} rows, {len(differ)} differ")
    sys.exit(1 if differ else 0)


if __name__ == "__main__":
    main()
