#!/usr/bin/env python3
import argparse
import re
import sys

CHECKS = {"setup_rising": "max", "hold_rising": "min"}
CONSTRAINTS = {"rise_constraint": "rise", "fall_constraint": "fall"}
DELAYS = {"cell_rise": "rise", "cell_fall": "fall"}


def derates(path):
    text = open(path).read()
    found = {}
    for side in ("early", "late"):
        values = re.findall(r"^set_timing_derate -%s ([0-9.]+)\s*$" % side, text, re.M)
        if len(values) != 1:
            sys.exit("views_calibrate: %s sets no single -%s derate" % (path, side))
        found[side] = float(values[0])
    return found


def read_slacks(path):
    slacks = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 5 or fields[2] not in ("rise", "fall") or fields[3] not in ("max", "min"):
            sys.exit("views_calibrate: %s:%d: unparsed line %r" % (path, number, line))
        slacks[tuple(fields[:4])] = float(fields[4])
    if not slacks:
        sys.exit("views_calibrate: %s holds no slack" % path)
    return slacks


# tables of one library, each with its place, key and values
def read_tables(lines):
    tables = []
    pin = related = kind = table = None
    for index, line in enumerate(lines):
        match = re.match(r'\s*pin\("(.+)"\)\s*\{', line)
        if match:
            pin = match.group(1)
            continue
        if re.match(r"\s*timing\(\)\s*\{", line):
            related = kind = None
            continue
        match = re.match(r'\s*related_pin\s*:\s*"(.+)";', line)
        if match:
            related = match.group(1)
            continue
        match = re.match(r"\s*timing_type\s*:\s*(\w+);", line)
        if match:
            kind = match.group(1)
            continue
        match = re.match(r"\s*(\w+)\((\w+)\)\s*\{", line)
        if match:
            table = match.group(1)
            continue
        if re.match(r"\s*values\(", line):
            match = re.match(r'(\s*values\(")([-0-9.,\s]+)("\);)\s*$', line)
            if not match:
                sys.exit("views_calibrate: unparsed table line %r" % line)
            values = [float(value) for value in match.group(2).split(",")]
            tables.append({"line": index, "pin": pin, "related": related, "kind": kind,
                           "table": table, "values": values, "indent": match.group(1)})
    return tables


def key_of(table):
    if table["kind"] in CHECKS and table["table"] in CONSTRAINTS:
        return (table["pin"], table["related"], CONSTRAINTS[table["table"]], CHECKS[table["kind"]])
    if table["kind"] == "rising_edge" and table["table"] in DELAYS:
        return (table["pin"], table["related"], DELAYS[table["table"]])
    return None


def write(lines, tables, path, library=None):
    out = list(lines)
    for table in tables:
        out[table["line"]] = table["indent"] + ",".join("%.5f" % value for value in table["values"]) + '");\n'
    if library:
        if not re.match(r"library\s*\((\w+)\)", out[0]):
            sys.exit("views_calibrate: first line of the model is no library group")
        out[0] = re.sub(r"library\s*\((\w+)\)", "library (%s)" % library, out[0])
    open(path, "w").writelines(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("constraints")
    parser.add_argument("flat")
    parser.add_argument("view")
    parser.add_argument("late")
    parser.add_argument("early")
    parser.add_argument("late_out")
    parser.add_argument("early_out")
    parser.add_argument("--early-library", required=True)
    parser.add_argument("--tolerance", type=float, default=0.0005)
    args = parser.parse_args()

    derate = derates(args.constraints)
    flat = read_slacks(args.flat)
    view = read_slacks(args.view)
    only_flat = sorted(set(flat) - set(view))
    only_view = sorted(set(view) - set(flat))
    if only_flat or only_view:
        sys.exit("views_calibrate: timed on one side only: flat %s, view %s" % (only_flat[:8], only_view[:8]))
    difference = {key: view[key] - flat[key] for key in flat}
    worst = max(difference, key=lambda key: abs(difference[key]))
    print("views_calibrate: %d port slacks, largest difference %+.5f ns at %s" %
          (len(difference), difference[worst], " ".join(worst)))

    late_lines = open(args.late).readlines()
    early_lines = open(args.early).readlines()
    late_tables = read_tables(late_lines)
    early_tables = read_tables(early_lines)
    if [(t["line"], t["pin"], t["related"], t["kind"], t["table"]) for t in late_tables] != \
       [(t["line"], t["pin"], t["related"], t["kind"], t["table"]) for t in early_tables]:
        sys.exit("views_calibrate: the late and early models differ in structure")

    if abs(difference[worst]) <= args.tolerance:
        write(late_lines, late_tables, args.late_out)
        write(early_lines, early_tables, args.early_out, args.early_library)
        return 0

    # check arcs: shift by the difference; delay arcs: by the difference over the derate
    # The chip's derate scales the model's delay arcs as it scales the block's cells
    # and nets, but no check arc, so the checks take the block's derate here.
    used = set()
    for late, early in zip(late_tables, early_tables):
        key = key_of(late)
        if key is None:
            continue
        if late["kind"] in CHECKS:
            if key not in difference:
                continue
            used.add(key)
            shift = difference[key]
            if key[3] == "max":
                late["values"] = [value + shift for value in late["values"]]
                early["values"] = list(late["values"])
            else:
                early["values"] = [value + shift for value in early["values"]]
                late["values"] = list(early["values"])
            continue
        for delay in ("max", "min"):
            full = key + (delay,)
            if full not in difference:
                continue
            used.add(full)
            if delay == "max":
                late["values"] = [value + difference[full] / derate["late"] for value in late["values"]]
            else:
                early["values"] = [value - difference[full] / derate["early"] for value in early["values"]]
    unused = sorted(set(difference) - used)
    if unused:
        sys.exit("views_calibrate: no arc of the model for %s" % unused[:8])

    write(late_lines, late_tables, args.late_out)
    write(early_lines, early_tables, args.early_out, args.early_library)
    return 3


if __name__ == "__main__":
    sys.exit(main())
