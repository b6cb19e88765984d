#!/usr/bin/env python3
"""Random bunches for bbf_outer and the setpoints that the outer-loop formulas give."""

import argparse
import os
import random


def saturate(value):
    return min(max(value, -131072), 131071)


def window16(value):
    return saturate((value + (1 << 15)) >> 16)


def clamp(value, limit):
    bound = limit << 16
    return min(max(value, -bound), bound)


def limit_output(value, limit):
    return min(max(value, -limit), limit)


def signed18(rng, scale):
    pick = rng.random()
    if pick < 0.1:
        return rng.choice([-131072, 131071, 0])
    return rng.randint(-scale, scale - 1)


def unsigned17(rng):
    pick = rng.random()
    if pick < 0.3:
        return 131071
    if pick < 0.4:
        return 0
    return rng.randint(0, 131071)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--bunches", type=int, default=20000)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    integrator = [0, 0]
    setpoint = [0, 0]
    config = None
    stats = dict(updates=0, clamped=0, limited=0, error_saturated=0, inactive=0)
    records = []

    for bunch in range(args.bunches):
        # a new set of gains now and then, as after a commit
        if config is None or rng.random() < 0.1:
            gain_scale = rng.choice([1 << 17, 1 << 12, 1 << 8])
            config = dict(
                ref_arrival=signed18(rng, 1 << 17), ref_compress=signed18(rng, 1 << 17),
                m11=signed18(rng, 1 << 17), m12=signed18(rng, 1 << 17),
                m21=signed18(rng, 1 << 17), m22=signed18(rng, 1 << 17),
                kp_amplitude=signed18(rng, gain_scale), ki_amplitude=signed18(rng, gain_scale),
                kp_phase=signed18(rng, gain_scale), ki_phase=signed18(rng, gain_scale),
                limit_amplitude=unsigned17(rng), limit_phase=unsigned17(rng),
                ilimit_amplitude=unsigned17(rng), ilimit_phase=unsigned17(rng))
        active = int(rng.random() < 0.9)
        error_scale = rng.choice([1 << 17, 1 << 10, 16])
        arrival = saturate(config["ref_arrival"] + signed18(rng, error_scale))
        compress = saturate(config["ref_compress"] + signed18(rng, error_scale))
        if rng.random() < 0.2:
            arrival = signed18(rng, 1 << 17)
            compress = signed18(rng, 1 << 17)
        spacing = rng.randint(15, 40)
        gate_test = int(rng.random() < 0.2)

        if active:
            error_arrival = saturate(arrival - config["ref_arrival"])
            error_compress = saturate(compress - config["ref_compress"])
            if error_arrival != arrival - config["ref_arrival"]:
                stats["error_saturated"] += 1
            errors = (
                window16(config["m11"] * error_arrival + config["m12"] * error_compress),
                window16(config["m21"] * error_arrival + config["m22"] * error_compress),
            )
            names = (("ki_amplitude", "kp_amplitude", "ilimit_amplitude", "limit_amplitude"),
                     ("ki_phase", "kp_phase", "ilimit_phase", "limit_phase"))
            for axis in range(2):
                ki, kp, ilimit, limit = (config[name] for name in names[axis])
                unclamped = integrator[axis] + ki * errors[axis]
                integrator[axis] = clamp(unclamped, ilimit)
                if integrator[axis] != unclamped:
                    stats["clamped"] += 1
                output = window16(integrator[axis] + kp * errors[axis])
                setpoint[axis] = limit_output(output, limit)
                if setpoint[axis] != output:
                    stats["limited"] += 1
            stats["updates"] += 1
        else:
            integrator = [0, 0]
            stats["inactive"] += 1

        records.append((spacing, gate_test, active, arrival, compress, config, tuple(setpoint)))

    os.makedirs(args.out, exist_ok=True)
    order = ("ref_arrival", "ref_compress", "m11", "m12", "m21", "m22",
             "kp_amplitude", "ki_amplitude", "kp_phase", "ki_phase")
    limits = ("limit_amplitude", "limit_phase", "ilimit_amplitude", "ilimit_phase")
    with open(os.path.join(args.out, "bunches.hex"), "w") as output:
        for spacing, gate_test, active, arrival, compress, config, setpoint in records:
            word = spacing
            word = (word << 1) | gate_test
            word = (word << 1) | active
            for value in (arrival, compress) + tuple(config[name] for name in order):
                word = (word << 18) | (value & 0x3FFFF)
            for name in limits:
                word = (word << 17) | config[name]
            for value in setpoint:
                word = (word << 18) | (value & 0x3FFFF)
            output.write("%088x\n" % word)
    with open(os.path.join(args.out, "bunches.txt"), "w") as count:
        count.write("%d\n" % len(records))
    print(", ".join("%s %d" % item for item in stats.items()))
    if min(stats.values()) == 0:
        raise SystemExit("stimulus misses a case")


if __name__ == "__main__":
    main()
