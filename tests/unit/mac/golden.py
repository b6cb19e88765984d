#!/usr/bin/env python3
"""Random stimulus and cycle-by-cycle expected outputs for bbf_mac."""

import argparse
import os
import random

MASK48 = (1 << 48) - 1


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def window(accumulator, shift):
    rounded = (accumulator + (1 << (shift - 1))) >> shift if shift else accumulator
    return min(max(rounded, -131072), 131071)


def operand(rng):
    pick = rng.random()
    if pick < 0.1:
        return rng.choice([-131072, 131071, 0, 1, -1])
    if pick < 0.2:
        return rng.randint(-16, 16)
    return rng.randint(-131072, 131071)


def addend_value(rng, shift):
    pick = rng.random()
    if pick < 0.3:
        return 0
    if pick < 0.6:
        return operand(rng) << shift
    if pick < 0.7:
        return rng.choice([-1, 1]) * rng.randint(1 << 44, (1 << 47) - 1)
    if pick < 0.85:
        # rounding ties and their neighbours
        return (operand(rng) << shift) + rng.choice([-1, 0, 1]) * (1 << shift >> 1)
    return to_signed(rng.getrandbits(48), 48)


def idle(rng):
    return dict(issue=0, a=rng.getrandbits(18), b=rng.getrandbits(18),
                subtract=rng.getrandbits(1), first=rng.getrandbits(1),
                last=rng.getrandbits(1), shift=rng.getrandbits(5))


def generate(rng, sums):
    """Enabled cycles only: a list of input dicts, addends placed two cycles after each first product."""
    cycles = []
    addends = {}
    for _ in range(sums):
        count = rng.randint(1, 3)
        shift = rng.randint(0, 31)
        base = addend_value(rng, shift)
        for index in range(count):
            cycle = dict(issue=1, a=operand(rng), b=operand(rng),
                         subtract=int(rng.random() < 0.4), first=int(index == 0),
                         last=int(index == count - 1), shift=rng.randint(0, 31))
            if index == count - 1:
                cycle["shift"] = shift
            if index == 0:
                addends[len(cycles) + 2] = base
            cycles.append(cycle)
            if index < count - 1 and rng.random() < 0.2:
                cycles.append(idle(rng))
        for _ in range(rng.choice([0, 0, 0, 1, 2, 5])):
            cycles.append(idle(rng))
    for _ in range(6):
        cycles.append(idle(rng))
    for index, cycle in enumerate(cycles):
        cycle["enable"] = 1
        cycle["addend"] = addends.get(index, to_signed(rng.getrandbits(48), 48))
    return cycles


def insert_stalls(rng, cycles, rate):
    stalled = []
    for cycle in cycles:
        while rng.random() < rate:
            junk = idle(rng)
            junk["issue"] = rng.getrandbits(1)
            junk["enable"] = 0
            junk["addend"] = to_signed(rng.getrandbits(48), 48)
            stalled.append(junk)
        stalled.append(cycle)
    return stalled


def simulate(cycles):
    """Port timing: operands at edge E, M1 at E+1, accumulator at E+2, result at E+3."""
    operand_stage = None
    m1 = None
    accumulator = None
    m2 = None
    result = None
    result_valid = 0
    outputs = []
    stats = dict(results=0, high=0, low=0, shifts=set())
    for cycle in cycles:
        if cycle["enable"]:
            next_result_valid = 0
            if m2 is not None and m2["last"]:
                result = window(accumulator, m2["shift"])
                next_result_valid = 1
                stats["results"] += 1
                stats["shifts"].add(m2["shift"])
                if result == 131071 and (accumulator >> m2["shift"]) > 131071:
                    stats["high"] += 1
                if result == -131072 and (accumulator >> m2["shift"]) < -131072:
                    stats["low"] += 1
            result_valid = next_result_valid
            m2 = None
            if m1 is not None:
                product = m1["a"] * m1["b"]
                if m1["subtract"]:
                    product = -product
                start = cycle["addend"] if m1["first"] else accumulator
                accumulator = to_signed(start + product, 48)
                m2 = dict(last=m1["last"], shift=m1["shift"])
            m1 = operand_stage
            operand_stage = dict(cycle) if cycle["issue"] else None
        outputs.append((result_valid, result, accumulator))
    return outputs, stats


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--sums", type=int, default=40000)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    cycles = insert_stalls(rng, generate(rng, args.sums), 0.15)
    outputs, stats = simulate(cycles)

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "stimulus.hex"), "w") as stimulus:
        for cycle in cycles:
            word = cycle["enable"]
            word = (word << 1) | cycle["issue"]
            word = (word << 18) | (cycle["a"] & 0x3FFFF)
            word = (word << 18) | (cycle["b"] & 0x3FFFF)
            word = (word << 1) | cycle["subtract"]
            word = (word << 1) | cycle["first"]
            word = (word << 1) | cycle["last"]
            word = (word << 5) | cycle["shift"]
            word = (word << 48) | (cycle["addend"] & MASK48)
            stimulus.write("%024x\n" % word)
    with open(os.path.join(args.out, "expected.hex"), "w") as expected:
        for result_valid, result, accumulator in outputs:
            word = result_valid
            word = (word << 18) | ((result or 0) & 0x3FFFF)
            word = (word << 1) | int(accumulator is not None)
            word = (word << 48) | ((accumulator or 0) & MASK48)
            expected.write("%018x\n" % word)
    with open(os.path.join(args.out, "cycles.txt"), "w") as count:
        count.write("%d\n" % len(cycles))

    print("cycles %d, results %d, saturated high %d, low %d, shifts covered %d"
          % (len(cycles), stats["results"], stats["high"], stats["low"], len(stats["shifts"])))
    if stats["high"] == 0 or stats["low"] == 0 or len(stats["shifts"]) != 32:
        raise SystemExit("stimulus misses saturation or a shift")


if __name__ == "__main__":
    main()
