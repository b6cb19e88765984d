"""Setup slack by path class, from a list of endpoint slacks (the sign-off's
timing/MODE/CORNER/sta.tsv, or what scripts/timing_classes.tcl writes in a flow
stage).

Usage: timing_classes.py SLACKS [LIMIT_NS]

Prints, for each class, the endpoints, the worst slack, the failing endpoints and
their total negative slack, then every endpoint under LIMIT_NS (default 0.1).
"""
import re
import sys

# first match wins; (class, start pattern, end pattern)
CLASSES = [
    ("SRAM read", r"\.macro/[AB]_DOUT", None),
    ("SRAM inputs", None, r"\.macro/"),
    ("clock gate enable", None, r"u_gate/GATE$"),
    ("configuration read", None, r"^u_regs\.(response_data|read_value)"),
    ("accumulator loop (M2)", None, r"\.mac\.accumulator|u_mac_\w+\.accumulator"),
    ("history read", r"^u_observer\.history\.", r"^u_observer\.history\."),
    ("estimate and setpoint outputs", None, r"^(est_|sp_)"),
    ("other outputs", None, r"^[a-z_]+(\[\d+\])?$"),
    ("trigger and stall fan-out", r"^(bm_trigger|u_observer\.sequencer\.|.*\.stall)", None),
    ("other inputs", r"^[a-z_]+(\[\d+\])?$", None),
]


def classify(start, end):
    for name, start_pattern, end_pattern in CLASSES:
        if start_pattern and not re.search(start_pattern, start):
            continue
        if end_pattern and not re.search(end_pattern, end):
            continue
        return name
    return "register to register"


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    limit = float(sys.argv[2]) if len(sys.argv) == 3 else 0.1
    rows = []
    with open(sys.argv[1]) as f:
        for line in f:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "max":
                continue
            if len(fields) != 7:
                sys.exit(f"timing_classes: unparsed line: {line.strip()}")
            if fields[2] not in ("setup", "output setup"):
                continue
            rows.append((float(fields[4]), fields[5], fields[6], classify(fields[6], fields[5])))
    if not rows:
        sys.exit("timing_classes: no setup slacks read")
    summary = {}
    for slack, end, start, name in rows:
        entry = summary.setdefault(name, [0, slack, 0, 0.0])
        entry[0] += 1
        entry[1] = min(entry[1], slack)
        if slack < 0:
            entry[2] += 1
            entry[3] += slack
    print(f"{'class':32} {'endpoints':>9} {'WNS ns':>8} {'failing':>7} {'TNS ns':>8}")
    for name, (count, worst, failing, total) in sorted(summary.items(), key=lambda item: item[1][1]):
        print(f"{name:32} {count:9d} {worst:8.3f} {failing:7d} {total:8.3f}")
    failing = [row for row in rows if row[0] < 0]
    print(f"{'all':32} {len(rows):9d} {min(rows)[0]:8.3f} {len(failing):7d} {sum(r[0] for r in failing):8.3f}")
    print()
    for slack, end, start, name in sorted(rows):
        if slack >= limit:
            break
        print(f"{slack:8.3f}  {name:30} {start} -> {end}")


if __name__ == "__main__":
    main()
