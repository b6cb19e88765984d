#!/usr/bin/env python3
import argparse
import os
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import bbf_model as bbf
import gen_cases

VARIANCE_SCALE = 2.0 ** -40
COEFFICIENT_SCALE = 2.0 ** -16

# worst relative error of the reciprocal over every normalized input
RECIPROCAL_ERROR = 2.0 ** -15

# half an LSB of the gain (F = 16)
GAIN_ROUNDING = 2.0 ** -17

ROUNDING = 0.5


def initial_states(case):
    """Bank-0 state of every cavity as written by the case before bunch 0."""
    states = {}
    for cavity in range(bbf.CAVITIES):
        values = []
        for name in bbf.STATE_NAMES:
            address = case.model.state_address(cavity, 0, name)
            written = [data for bunch, entry, data in case.config if entry == address and bunch == 0]
            values.append(bbf.signed(written[-1], 18))
        states[cavity] = tuple(values)
    return states


def matrices(coefficients):
    f = numpy.array([[coefficients["f11"], coefficients["f12"]],
                     [coefficients["f21"], coefficients["f22"]]], dtype=float) * COEFFICIENT_SCALE
    h = numpy.array([coefficients["h1"], coefficients["h2"]], dtype=float) * COEFFICIENT_SCALE
    q = numpy.diag([coefficients["q11"], coefficients["q22"]]).astype(float)
    return f, h, q, float(coefficients["r"])


def covariance(state):
    return numpy.array([[state[2], state[3]], [state[3], state[4]]], dtype=float)


def double_gain(p, f, h, q, r):
    """One exact step in variance LSB units. Returns the gain, g, S and the next P."""
    m = f @ p @ f.T + q
    g = m @ h
    s = float(h @ g) + r
    k = g / s
    return k, g, s, m - numpy.outer(k, g)


def gain_interval(g, s, delta_g, delta_s):
    """Largest deviation of g/S over g and S within their error bounds."""
    k = g / s
    if s - delta_s <= 0:
        return float("inf")
    corners = [(g + sign_g * delta_g) / (s + sign_s * delta_s) for sign_g in (-1, 1) for sign_s in (-1, 1)]
    spread = max(abs(corner * (1 + sign * RECIPROCAL_ERROR) - k) for corner in corners for sign in (-1, 1))
    return spread + GAIN_ROUNDING


def pass_errors(prior, f, h):
    """Bounds on the errors of m, g and S in one pass, for a prior P known within the matrix prior."""
    absolute_f = numpy.abs(f)
    absolute_h = numpy.abs(h)
    delta_m = absolute_f @ prior @ absolute_f.T + ROUNDING * numpy.ones((2, 2)) @ absolute_f.T + ROUNDING
    delta_g = delta_m @ absolute_h + ROUNDING
    delta_s = float(absolute_h @ delta_g) + ROUNDING
    return delta_m, delta_g, delta_s


def compare_cavity(coefficients, state, bunches):
    """K1 of the fixed-point program against a double-precision filter, bunch by bunch."""
    f, h, q, r = matrices(coefficients)
    rows = []

    fixed_state = state
    double_p = covariance(state)
    prior_bound = numpy.zeros((2, 2))
    for _ in range(bunches):
        fixed_p = covariance(fixed_state)
        fixed_state, detail = bbf.observer_step(coefficients, fixed_state, 0, 0)
        if detail["bad"]:
            rows.append(None)
            continue
        fixed_k1 = detail["k1"] / 65536.0

        # one step from the fixed-point prior
        k_local, g_local, s_local, _ = double_gain(fixed_p, f, h, q, r)
        _, delta_g_local, delta_s_local = pass_errors(numpy.zeros((2, 2)), f, h)
        local_bound = gain_interval(g_local[0], s_local, delta_g_local[0], delta_s_local)

        # independent double filter from the same initial state
        k_double, g_double, s_double, double_p_next = double_gain(double_p, f, h, q, r)
        delta_m, delta_g, delta_s = pass_errors(prior_bound, f, h)
        full_bound = gain_interval(g_double[0], s_double, delta_g[0], delta_s)

        rows.append({
            "sv": detail["sv"],
            "k1": fixed_k1,
            "k1_local": k_local[0],
            "k1_double": k_double[0],
            "error_local": abs(fixed_k1 - k_local[0]),
            "bound_local": local_bound,
            "error_full": abs(fixed_k1 - k_double[0]),
            "bound_full": full_bound,
        })

        # The covariance error is carried through the Riccati map, whose
        # derivative at the optimal gain is (I - K h) F. Each pass adds the
        # roundings of m and of the update and the error of its own gain.
        local_m, _, _ = pass_errors(numpy.zeros((2, 2)), f, h)
        gain_error = numpy.array([gain_interval(g_local[index], s_local, delta_g_local[index], delta_s_local)
                                  for index in range(2)])
        local = (local_m + numpy.outer(gain_error, numpy.abs(g_double))
                 + ROUNDING * numpy.abs(k_double)[:, None] + ROUNDING)
        transfer = numpy.abs((numpy.eye(2) - numpy.outer(k_double, h)) @ f)
        prior_bound = transfer @ prior_bound @ transfer.T + local
        double_p = double_p_next
    return rows


def summarize(case):
    model = case.model
    states = initial_states(case)
    bunches = sum(1 for result in case.results if result.observer and not result.abandoned)
    summary = []
    for cavity in range(bbf.CAVITIES):
        coefficients = model.coefficients(cavity)
        rows = compare_cavity(coefficients, states[cavity], bunches)

        fixed_gains = [result.details[cavity]["k1"] for result in case.results
                       if result.observer and not result.abandoned]
        replayed = []
        state = states[cavity]
        for _ in range(bunches):
            state, detail = bbf.observer_step(coefficients, state, 0, 0)
            replayed.append(detail["k1"])
        if fixed_gains != replayed:
            raise RuntimeError("cavity %d: gains of the case differ from the replay" % cavity)

        good = [row for row in rows if row is not None and row["k1_double"] != 0.0]
        entry = {"cavity": cavity, "r": coefficients["r"], "bad": len(rows) - len([row for row in rows if row]),
                 "rows": good}
        if good:
            entry["sv"] = (min(row["sv"] for row in good), max(row["sv"] for row in good))
            entry["k1"] = (min(row["k1"] for row in good), max(row["k1"] for row in good))
            for kind, reference in (("local", "k1_local"), ("full", "k1_double")):
                worst = max(good, key=lambda row: row["error_" + kind] / row["bound_" + kind])
                entry["relative_" + kind] = max(row["error_" + kind] / abs(row[reference]) for row in good)
                entry["ratio_" + kind] = worst["error_" + kind] / worst["bound_" + kind]
                entry["violations_" + kind] = sum(1 for row in good if row["error_" + kind] > row["bound_" + kind])
        summary.append(entry)
    return summary


def print_table(name, summary):
    print("case %s" % name)
    print("cavity       r  S min  S max  K1 min  K1 max  bad  one-step rel  of bound  full rel  of bound  fails")
    for entry in summary:
        if "sv" not in entry:
            print("%6d %7d  no gain to compare, bad variance in %d bunches" % (entry["cavity"], entry["r"], entry["bad"]))
            continue
        print("%6d %7d %6d %6d %7.4f %7.4f %4d      %8.2e  %8.2f  %8.2e  %8.2f  %d/%d"
              % (entry["cavity"], entry["r"], entry["sv"][0], entry["sv"][1], entry["k1"][0], entry["k1"][1],
                 entry["bad"], entry["relative_local"], entry["ratio_local"],
                 entry["relative_full"], entry["ratio_full"],
                 entry["violations_local"], entry["violations_full"]))


def main():
    parser = argparse.ArgumentParser(description="compare the observer gains with a double-precision filter")
    parser.add_argument("cases", nargs="*", default=["variance", "workload"])
    arguments = parser.parse_args()

    failures = 0
    for name in arguments.cases:
        summary = summarize(gen_cases.CASES[name]())
        print_table(name, summary)
        failures += sum(entry.get("violations_local", 0) + entry.get("violations_full", 0) for entry in summary)
    if failures:
        print("FAIL %d gains outside their bound" % failures)
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
