#!/usr/bin/env python3
"""Every 18-bit variance through bbf_recip, with stalls and gaps, and the expected outputs per cycle."""

import argparse
import os
import random

STAGES = 8


def seed(index):
    divisor = (1 << 16) + 512 * index + 256
    return ((1 << 34) + divisor) // (2 * divisor)


def reciprocal(variance):
    """Returns (mantissa, exponent, bad) by the integer steps of the specification."""
    if variance < 2:
        return 131071, 15, 1
    exponent = 0
    while (variance << exponent) < (1 << 16):
        exponent += 1
    normal = variance << exponent
    first_seed = seed((normal >> 9) & 0x7F)
    product = normal * first_seed
    error = (((1 << 34) - product) >> 16) & 0x3FFFF
    second = first_seed * error
    mantissa = min((second + (1 << 16)) >> 17, 131071)
    return mantissa, exponent, 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    variances = list(range(-131072, 131072))
    rng.shuffle(variances)

    # enable, in_valid, in_variance per cycle
    cycles = []
    for variance in variances:
        while rng.random() < 0.1:
            cycles.append((0, rng.getrandbits(1), rng.getrandbits(18)))
        while rng.random() < 0.05:
            cycles.append((1, 0, rng.getrandbits(18)))
        cycles.append((1, 1, variance & 0x3FFFF))
    for _ in range(STAGES + 2):
        cycles.append((1, 0, 0))

    # Each enabled edge moves every stage on by one, and a request sampled
    # at edge E is out after edge E+7.
    pipeline = [None] * STAGES
    outputs = []
    last = (0, 0, 0)
    covered = set()
    for enable, valid, variance in cycles:
        if enable:
            request = None
            if valid:
                signed = variance - (1 << 18) if variance >> 17 else variance
                request = reciprocal(signed)
                covered.add(signed)
            pipeline = [request] + pipeline[:-1]
        done = pipeline[-1]
        if done is not None:
            last = done
        outputs.append((int(done is not None),) + last)

    if len(covered) != 1 << 18:
        raise SystemExit("not every variance was sent")

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "stimulus.hex"), "w") as stimulus:
        for enable, valid, variance in cycles:
            stimulus.write("%06x\n" % ((enable << 19) | (valid << 18) | variance))
    with open(os.path.join(args.out, "expected.hex"), "w") as expected:
        for valid, mantissa, exponent, bad in outputs:
            expected.write("%07x\n" % ((valid << 23) | (bad << 22) | (exponent << 18) | mantissa))
    with open(os.path.join(args.out, "cycles.txt"), "w") as count:
        count.write("%d\n" % len(cycles))
    print("cycles %d, variances %d" % (len(cycles), len(covered)))


if __name__ == "__main__":
    main()
