import json
import re
import sys


# usage: python3 scripts/cone_transplant.py BASE.json PATCHED.json REGISTERS.txt EDITS.tcl PREFIX


def load(path):
    with open(path) as handle:
        return json.load(handle)["modules"]["bbf"]


# registers, latches, clock gates and macros end a cone
def is_boundary(cell_type):
    return re.match(r"sg13g2_(s?df|dl[hl]|lgcp|slgcp)", cell_type) is not None or cell_type.startswith("RM_IHPSG13")


def is_register(cell_type):
    return re.match(r"sg13g2_s?df", cell_type) is not None


# synthesis appends the register's cell type to its name
def register_key(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def tcl_word(text):
    return "{" + text + "}"


def root(netlist, bit):
    while bit in netlist.alias:
        bit = netlist.alias[bit]
    return bit


class Netlist:
    def __init__(self, path):
        self.top = load(path)
        self.cells = self.top["cells"]
        self.driver = {}
        self.loads = {}
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                for bit in bits:
                    if isinstance(bit, str):
                        continue
                    if cell["port_directions"][pin] == "output":
                        self.driver[bit] = (name, pin)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin))
        self.input_ports = {}
        self.output_ports = {}
        for name, port in self.top["ports"].items():
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                if port["direction"] == "input":
                    self.input_ports[bit] = label
                else:
                    self.output_ports[bit] = label
        # Buffers are not copied: the repair after the transplant buffers the new nets.
        self.alias = {}
        for name, cell in self.cells.items():
            if re.match(r"sg13g2_buf_", cell["type"]):
                self.alias[cell["connections"]["X"][0]] = cell["connections"]["A"][0]
        self.registers = {
            register_key(name): name for name, cell in self.cells.items() if is_register(cell["type"])
        }


def main(base_path, patched_path, registers_path, edits_path, prefix):
    base = Netlist(base_path)
    patched = Netlist(patched_path)

    # registers that the patch changes, by name pattern
    patterns = []
    with open(registers_path) as handle:
        for line in handle:
            line = line.split("#")[0].strip()
            if line:
                patterns.append(line)
    changed = set()
    for pattern in patterns:
        expression = re.compile(re.escape(pattern).replace(r"\*", ".*") + "$")
        matched = [key for key in patched.registers if expression.match(key)]
        if not matched:
            sys.exit(f"cone_transplant: no register of the patched netlist matches {pattern}")
        changed.update(matched)
    added = {key for key in changed if key not in base.registers}
    for key in set(patched.registers) - set(base.registers) - changed:
        print(f"cone_transplant: note: {key} is not in the base netlist (merged there), and no cone reads it")

    # Bits that the database already carries: the inputs of every unchanged register,
    # macro and clock gate, and the output ports. Their nets there have the same function.
    available = {}
    for name, cell in patched.cells.items():
        if not is_boundary(cell["type"]):
            continue
        key = register_key(name)
        if is_register(cell["type"]) and (key in changed or key not in base.registers):
            continue
        if not is_register(cell["type"]) and name not in base.cells:
            continue
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] != "input" or len(bits) != 1 or isinstance(bits[0], str):
                continue
            available.setdefault(root(patched, bits[0]), ("pin", key if is_register(cell["type"]) else name, pin))
    for bit, label in patched.output_ports.items():
        if not isinstance(bit, str):
            available.setdefault(root(patched, bit), ("port", label))

    # cones, walked back from the changed registers' D pins and every pin of an added one
    cone = {}
    references = {}

    def resolve(bit):
        bit = root(patched, bit)
        if isinstance(bit, str):
            return ("const", bit)
        if bit in references:
            return references[bit]
        if bit in patched.input_ports:
            reference = ("port", patched.input_ports[bit])
        elif bit not in patched.driver:
            sys.exit(f"cone_transplant: bit {bit} has no driver in the patched netlist")
        else:
            name, pin = patched.driver[bit]
            cell = patched.cells[name]
            if is_boundary(cell["type"]):
                key = register_key(name)
                if is_register(cell["type"]) and key in added:
                    reference = ("net", bit)
                elif is_register(cell["type"]):
                    if key not in base.registers and key not in changed:
                        sys.exit(f"cone_transplant: cone leaf {key} is not a register of the base netlist")
                    reference = ("register", key, pin)
                else:
                    reference = ("output", name, pin)
            elif bit in available:
                reference = available[bit]
            else:
                reference = ("net", bit)
                references[bit] = reference
                if name not in cone:
                    cone[name] = True
                    walk(name)
                return reference
        references[bit] = reference
        return reference

    def walk(start):
        pending = [start]
        while pending:
            name = pending.pop()
            cell = patched.cells[name]
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] != "input":
                    continue
                bit = root(patched, bits[0])
                if isinstance(bit, str) or bit in references or bit in patched.input_ports:
                    continue
                driver = patched.driver.get(bit)
                if driver is None:
                    continue
                driver_cell = patched.cells[driver[0]]
                if is_boundary(driver_cell["type"]) or bit in available:
                    continue
                references[bit] = ("net", bit)
                if driver[0] not in cone:
                    cone[driver[0]] = True
                    pending.append(driver[0])

    targets = []
    for key in sorted(changed):
        name = patched.registers[key]
        cell = patched.cells[name]
        pins = ["D"] if key not in added else [
            pin for pin, direction in cell["port_directions"].items() if direction == "input"
        ]
        for pin in pins:
            targets.append((key, pin, cell["connections"][pin][0]))
    # an added register takes its clock, reset and enable nets from the unchanged register
    # of the most similar name that shares them
    siblings = {}
    for key, pin, bit in targets:
        if key not in added or pin == "D":
            continue
        best = None
        for reader, reader_pin in patched.loads.get(bit, []):
            reader_key = register_key(reader)
            if reader_pin != pin or not is_register(patched.cells[reader]["type"]):
                continue
            if reader_key in changed or reader_key not in base.registers:
                continue
            common = 0
            while common < min(len(key), len(reader_key)) and key[common] == reader_key[common]:
                common += 1
            if best is None or common > best[0]:
                best = (common, reader_key)
        if best is None:
            sys.exit(f"cone_transplant: no unchanged register shares {key}/{pin}")
        siblings[(key, pin)] = ("pin", best[1], pin)
    for key, pin, bit in targets:
        if (key, pin) not in siblings:
            resolve(bit)
    for name in cone:
        resolve_inputs = patched.cells[name]["connections"]
        for pin, bits in resolve_inputs.items():
            if patched.cells[name]["port_directions"][pin] == "input":
                resolve(bits[0])

    # every reader of an added register must be in a cone
    for key in added:
        name = patched.registers[key]
        for bit in patched.cells[name]["connections"]["Q"]:
            for reader, pin in patched.loads.get(bit, []):
                reader_cell = patched.cells[reader]
                if reader in cone:
                    continue
                if is_register(reader_cell["type"]) and register_key(reader) in changed and pin == "D":
                    continue
                sys.exit(f"cone_transplant: {key} is read by {reader} outside the listed cones")

    def text(reference):
        kind = reference[0]
        if kind == "net":
            return tcl_word(f"net {prefix}_net_{reference[1]}")
        return tcl_word(" ".join(str(part) for part in reference))

    with open(edits_path, "w") as out:
        out.write("# generated by scripts/cone_transplant.py from the patched netlist\n")
        for key in sorted(added):
            name = patched.registers[key]
            out.write(f"transplant_register {tcl_word(key)} {tcl_word(name)} {patched.cells[name]['type']}\n")
        for index, name in enumerate(sorted(cone)):
            cell = patched.cells[name]
            pins = []
            for pin, bits in sorted(cell["connections"].items()):
                bit = bits[0]
                if cell["port_directions"][pin] == "output":
                    if isinstance(bit, str):
                        continue
                    pins.append(f"{pin} {text(('net', bit))}")
                else:
                    pins.append(f"{pin} {text(resolve(bit))}")
            out.write(f"transplant_cell {prefix}_cell_{index} {cell['type']} {{{' '.join(pins)}}}\n")
        for key, pin, bit in targets:
            reference = siblings.get((key, pin)) or resolve(bit)
            out.write(f"transplant_connect {tcl_word(key)} {pin} {text(reference)}\n")
        for key in sorted(added):
            name = patched.registers[key]
            for pin, bits in patched.cells[name]["connections"].items():
                if patched.cells[name]["port_directions"][pin] == "output" and not isinstance(bits[0], str):
                    out.write(f"transplant_output {tcl_word(key)} {pin} {text(('net', bits[0]))}\n")

    print(f"cone_transplant: {len(changed)} registers ({len(added)} added), {len(cone)} cone cells")


if __name__ == "__main__":
    main(*sys.argv[1:6])
