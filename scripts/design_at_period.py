"""Write a speed grade's design description: design.json with the compute clock's
period and target set to the grade's and the grade's flow configuration named.

Usage: design_at_period.py DESIGN_JSON PERIOD_NS FLOW_CONFIG OUT_JSON

The sign-off runs the bench once for each entry of the bench's plusargs at the first
clock's period, so release 3.0's sign-off reads the file that this writes.
"""
import json
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    source, period, config, out = sys.argv[1:]
    period = float(period)
    with open(source) as f:
        design = json.load(f)
    clocks = [c for c in design["clocks"] if c["port"] == "core_clk"]
    if len(clocks) != 1 or design["clocks"][0] is not clocks[0]:
        sys.exit("design_at_period: core_clk must be the first clock")
    clocks[0]["period_ns"] = period
    clocks[0]["target_ns"] = period
    design["flow"]["config"] = config
    with open(out, "w") as f:
        json.dump(design, f, indent=2)
        f.write("\n")


if __name__ == "__main__":
    main()
