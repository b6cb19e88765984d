#!/usr/bin/env python3
"""Scenario and expected results for the observer unit bench."""

import argparse
import pathlib
import random

CAVITIES = 16
MIN18 = -(1 << 17)
MAX18 = (1 << 17) - 1
COEFFICIENTS = ("f11", "f12", "f21", "f22", "h1", "h2", "p_i", "p_q", "q11", "q22", "r")
STATES = ("d", "b", "p11", "p12", "p22")
BANK_OFFSET = (16, 24)


def wrap48(value):
    value &= (1 << 48) - 1
    return value - (1 << 48) if value >> 47 else value


def window(accumulator, shift):
    if shift > 0:
        accumulator = (accumulator + (1 << (shift - 1))) >> shift
    return min(max(accumulator, MIN18), MAX18)


def mac(products, shift, addend=0):
    total = wrap48(addend << shift)
    for a, b, *sign in products:
        total = wrap48(total - a * b if sign else total + a * b)
    return window(total, shift)


def seed(index):
    divisor = (1 << 16) + 512 * index + 256
    return ((1 << 34) + divisor) // (2 * divisor)


def reciprocal(variance):
    if variance < 2:
        return 131071, 15, True
    shift = 17 - variance.bit_length()
    normal = variance << shift
    first = seed((normal >> 9) & 0x7F)
    error = ((1 << 34) - normal * first) >> 16
    mantissa = min((first * error + (1 << 16)) >> 17, 131071)
    return mantissa, shift, False


def program(c, state, error_i, error_q):
    d, b, p11, p12, p22 = state
    xd = mac([(c["f11"], d), (c["f12"], b)], 16)
    xb = mac([(c["f21"], d), (c["f22"], b)], 16)
    a11 = mac([(c["f11"], p11), (c["f12"], p12)], 16)
    a12 = mac([(c["f11"], p12), (c["f12"], p22)], 16)
    a21 = mac([(c["f21"], p11), (c["f22"], p12)], 16)
    a22 = mac([(c["f21"], p12), (c["f22"], p22)], 16)
    m11 = mac([(c["f11"], a11), (c["f12"], a12)], 16, c["q11"])
    m12 = mac([(c["f21"], a11), (c["f22"], a12)], 16)
    m22 = mac([(c["f21"], a21), (c["f22"], a22)], 16, c["q22"])
    z = mac([(c["p_i"], error_i), (c["p_q"], error_q)], 16)
    y = mac([(c["h1"], xd, -1), (c["h2"], xb, -1)], 16, z)
    g1 = mac([(c["h1"], m11), (c["h2"], m12)], 16)
    g2 = mac([(c["h1"], m12), (c["h2"], m22)], 16)
    sv = mac([(c["h1"], g1), (c["h2"], g2)], 16, c["r"])
    m, n, bad = reciprocal(sv)
    k1 = mac([(g1, m)], 17 - n)
    k2 = mac([(g2, m)], 17 - n)
    new = (mac([(k1, y)], 16, xd),
           mac([(k2, y)], 16, xb),
           mac([(k1, g1, -1)], 16, m11),
           mac([(k1, g2, -1)], 16, m12),
           mac([(k2, g2, -1)], 16, m22))
    return new, bad


def fixed(value, fraction):
    return min(max(int(round(value * (1 << fraction))), MIN18), MAX18)


def cavity_model(rng, cavity):
    c = {
        "f11": fixed(rng.uniform(0.8, 1.0), 16),
        "f12": fixed(rng.uniform(-0.1, 0.1), 16),
        "f21": fixed(rng.uniform(-0.1, 0.1), 16),
        "f22": fixed(rng.uniform(0.8, 1.0), 16),
        "h1": fixed(rng.uniform(-1.0, 1.0), 16),
        "h2": fixed(rng.uniform(-1.0, 1.0), 16),
        "p_i": fixed(rng.uniform(-1.0, 1.0), 16),
        "p_q": fixed(rng.uniform(-1.0, 1.0), 16),
        "q11": rng.randint(0, 2000),
        "q22": rng.randint(0, 2000),
        "r": rng.randint(0, 5000),
    }
    # one cavity without a measurement, so its variance is zero
    if cavity == 5:
        c.update(h1=0, h2=0, r=0)
    p11 = rng.randint(100, 60000)
    p22 = rng.randint(100, 60000)
    state = (rng.randint(-40000, 40000), rng.randint(-40000, 40000),
             p11, rng.randint(-min(p11, p22) // 2, min(p11, p22) // 2), p22)
    return c, state


def arrivals(rng, kind, lanes):
    if kind == "late":
        # gaps of up to 30 cycles, and the first word late, so lanes stall in every slot
        times = []
        time = 6 + rng.randint(0, 40)
        for _ in range(CAVITIES):
            times.append(time)
            time += 1 + (rng.randint(0, 30) if rng.random() < 0.5 else 0)
        return times
    if kind == "edge":
        # each word close to the cycle in which its lane takes it
        times = []
        for cavity in range(CAVITIES):
            take = 15 + 36 * (cavity // lanes) + cavity % lanes
            times.append(take + rng.choice((-1, 0, 1, 2)))
        for index in range(1, CAVITIES):
            times[index] = max(times[index], times[index - 1] + 1)
        return times
    return [6 + cavity for cavity in range(CAVITIES)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    lanes = args.lanes
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    memory = [[0] * 256 for _ in range(lanes)]
    models = []
    for cavity in range(CAVITIES):
        c, state = cavity_model(rng, cavity)
        lane, slot = cavity % lanes, cavity // lanes
        for offset, name in enumerate(COEFFICIENTS):
            memory[lane][32 * slot + offset] = c[name]
        for offset, value in enumerate(state):
            memory[lane][32 * slot + BANK_OFFSET[0] + offset] = value
            memory[lane][32 * slot + BANK_OFFSET[1] + offset] = rng.randint(MIN18, MAX18)
        models.append(c)
    initial = [row[:] for row in memory]

    # name, arrivals, words taken, freeze, spacing to the next trigger
    bunches = [
        ("nominal", "nominal", 16, 0, 333),
        ("nominal", "nominal", 16, 0, 333),
        ("late", "late", 16, 0, 600),
        ("edge", "edge", 16, 0, 333),
        ("short", "nominal", 15, 0, 333),
        ("frozen", "nominal", 16, 1, 333),
        ("late", "late", 16, 0, 600),
        ("nominal", "nominal", 16, 0, 333),
    ]

    bank = 0
    newest = None
    lines = [f"{lanes} {len(bunches)}"]
    history = []
    for number, (name, kind, words, freeze, spacing) in enumerate(bunches):
        times = arrivals(rng, kind, lanes)
        errors = [(rng.randint(-30000, 30000), rng.randint(-30000, 30000)) for _ in range(CAVITIES)]
        complete = words == CAVITIES
        results = []
        bad_count = 0
        stalled_slot = words // lanes
        for cavity in range(CAVITIES):
            lane, slot = cavity % lanes, cavity // lanes
            base = 32 * slot + BANK_OFFSET[bank]
            state = tuple(memory[lane][base:base + 5])
            new, bad = program(models[cavity], state, *errors[cavity])
            results.append(new)
            if bad and (complete or slot < stalled_slot):
                bad_count += 1
        if complete:
            for cavity in range(CAVITIES):
                lane, slot = cavity % lanes, cavity // lanes
                base = 32 * slot + BANK_OFFSET[1 - bank]
                memory[lane][base:base + 5] = list(results[cavity])
                if not freeze:
                    history.append((number, cavity, results[cavity][0], results[cavity][1]))
            bank = 1 - bank
            if not freeze:
                newest = number
        lines.append(f"{name} {spacing} {words} {freeze} {int(complete)} {bank} {bad_count}")
        for cavity in range(CAVITIES):
            arrival = times[cavity] if cavity < words else 100000
            lines.append(f"{arrival} {errors[cavity][0]} {errors[cavity][1]} "
                         f"{results[cavity][0]} {results[cavity][1]}")
    lines.append(f"{int(newest is not None)} {newest or 0} {len(bunches)} {len(history)}")
    for entry in history:
        lines.append(" ".join(str(value) for value in entry))

    (out / "scenario.txt").write_text("\n".join(lines) + "\n")
    for name, image in (("lanes.hex", initial), ("expected.hex", memory)):
        text = "".join(f"{value & 0x3FFFF:05x}\n" for row in image for value in row)
        (out / name).write_text(text)


if __name__ == "__main__":
    main()
