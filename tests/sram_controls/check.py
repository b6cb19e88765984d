#!/usr/bin/env python3
import json
import re
import sys

# registers that a reset assertion changes between clock edges
ASYNC = {"$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre", "$adlatch", "$dlatchsr", "$sr"}
# registers that change only at their clock edge or latch opening
EDGE = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$dlatch", "$ff"}
STATE_OUTPUTS = {"Q"}
RESET_PORTS = {"core_rst_n", "fabric_rst_n"}
# pins that are neither a control nor an address
DATA_PIN = re.compile(r"^[AB]_(CLK|DIN|DOUT|BIST_CLK)$")

# kit cells from Liberty: a register's clear and preset pins, and the clock gates
def read_cells(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        starts = [(match.start(), match.group(1)) for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)]
        for index, (start, name) in enumerate(starts):
            body = text[start:starts[index + 1][0] if index + 1 < len(starts) else len(text)]
            state = re.search(r"^\s*(ff|latch|statetable)\s*\(", body, re.M)
            gate = "clock_gating_integrated_cell" in body
            pins = set()
            for expression in re.findall(r"^\s*(?:clear|preset)\s*:\s*\"([^\"]*)\"", body, re.M):
                pins.update(re.findall(r"[A-Za-z_]\w*", expression))
            cells[name] = {"state": bool(state) or gate, "gate": gate, "async": pins}
    return cells


netlist = json.load(open(sys.argv[1]))
top = netlist["modules"][sys.argv[2]]
macro = re.compile(sys.argv[3])
kit = read_cells(sys.argv[4:])

names = {}
for name, net in top["netnames"].items():
    for bit in net["bits"]:
        if isinstance(bit, int) and (bit not in names or names[bit].startswith("$")):
            names[bit] = name

drivers = {}
for name, port in top["ports"].items():
    if port["direction"] == "input":
        for bit in port["bits"]:
            drivers[bit] = ("port", name)
for name, cell in top["cells"].items():
    directions = cell.get("port_directions", {})
    for pin, bits in cell["connections"].items():
        if directions.get(pin) == "output":
            for bit in bits:
                if isinstance(bit, int):
                    drivers[bit] = ("cell", name)

# a net that only a tie cell or a constant drives
def constant(bits):
    for bit in bits:
        if not isinstance(bit, int):
            continue
        if bit not in drivers or drivers[bit][0] != "cell":
            return False
        driver = top["cells"][drivers[bit][1]]
        directions = driver.get("port_directions", {})
        if any(direction == "input" for direction in directions.values()):
            return False
    return True


failures = []
checked = 0
for name, cell in sorted(top["cells"].items()):
    if not macro.match(cell["type"]):
        continue
    directions = cell.get("port_directions", {})
    for pin, bits in sorted(cell["connections"].items()):
        if directions.get(pin) != "input" or DATA_PIN.match(pin):
            continue
        checked += 1
        found = set()
        seen = set()
        stack = [bit for bit in bits if isinstance(bit, int)]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit not in drivers:
                found.add(("undriven", names.get(bit, str(bit))))
                continue
            kind, source = drivers[bit]
            if kind == "port":
                if source in RESET_PORTS:
                    found.add(("reset port", source))
                continue
            driver = top["cells"][source]
            if driver["type"] in ASYNC:
                found.add(("async", names.get(driver["connections"]["Q"][0], source)))
                continue
            if driver["type"] in EDGE:
                continue
            if not driver["type"].startswith("$"):
                cell = kit.get(driver["type"])
                if cell is None:
                    found.add(("unknown cell " + driver["type"], source))
                    continue
                if cell["gate"]:
                    found.add(("clock gate", source))
                    continue
                if cell["state"]:
                    if any(not constant(driver["connections"].get(pin, [])) for pin in cell["async"]):
                        found.add(("async", source))
                    continue
            driver_directions = driver.get("port_directions", {})
            for driver_pin, driver_bits in driver["connections"].items():
                if driver_directions.get(driver_pin) == "input":
                    stack.extend(b for b in driver_bits if isinstance(b, int))
        for kind, source in sorted(found):
            failures.append(f"{name}/{pin} <- {kind} {source}")

print(f"sram controls: {checked} control and address pins of macros matching {macro.pattern}")
for line in failures:
    print("MISS  " + line)
if checked == 0:
    print("SRAM CONTROLS FAIL: no macro pin found")
    sys.exit(1)
if failures:
    print(f"SRAM CONTROLS FAIL: {len(failures)} paths")
    sys.exit(1)
print("SRAM CONTROLS PASS")
