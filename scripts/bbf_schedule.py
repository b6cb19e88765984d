#!/usr/bin/env python3
import argparse
import pathlib
import sys

# times count lane cycles from the first read of a cavity; an action takes effect
# at the edge that ends its cycle
PERIOD = 36

# register files of bbf_lane
A_ENTRIES = 3
B_ENTRIES = 13
A_MANTISSA = A_ENTRIES
A_RESULT = A_ENTRIES + 1
B_FIELD_I = B_ENTRIES
B_FIELD_Q = B_ENTRIES + 1
B_RESULT = B_ENTRIES + 2

# lane memory offsets
COEFFICIENTS = {"f11": 0, "f12": 1, "f21": 2, "f22": 3, "h1": 4, "h2": 5,
                "p_i": 6, "p_q": 7, "q11": 8, "q22": 9, "r": 10}
STATES = {"d": 0, "b": 1, "p11": 2, "p12": 3, "p22": 4}

# values that are multiplicands (operand a); everything else is operand b or an addend
A_SIDE = {"f11", "f12", "f21", "f22", "h1", "h2", "p_i", "p_q", "k1", "k2", "m"}

# result, time of its first product, products (a, b), addend, subtract, gain window
SUMS = [
    ("a11", 5, [("f11", "p11"), ("f12", "p12")], None, False, False),
    ("a12", 7, [("f11", "p12"), ("f12", "p22")], None, False, False),
    ("a21", 9, [("f21", "p11"), ("f22", "p12")], None, False, False),
    ("a22", 11, [("f21", "p12"), ("f22", "p22")], None, False, False),
    ("z", 13, [("p_i", "e_i"), ("p_q", "e_q")], None, False, False),
    ("m11", 17, [("f11", "a11"), ("f12", "a12")], "q11", False, False),
    ("m12", 24, [("f21", "a11"), ("f22", "a12")], None, False, False),
    ("m22", 26, [("f21", "a21"), ("f22", "a22")], "q22", False, False),
    ("g1", 28, [("h1", "m11"), ("h2", "m12")], None, False, False),
    ("g2", 30, [("h1", "m12"), ("h2", "m22")], None, False, False),
    ("xd", 32, [("f11", "d"), ("f12", "b")], None, False, False),
    ("xb", 34, [("f21", "d"), ("f22", "b")], None, False, False),
    ("sv", 36, [("h1", "g1"), ("h2", "g2")], "r", False, False),
    ("y", 38, [("h1", "xd"), ("h2", "xb")], "z", True, False),
    ("k1", 51, [("m", "g1")], None, False, True),
    ("k2", 52, [("m", "g2")], None, False, True),
    ("d_new", 55, [("k1", "y")], "xd", False, False),
    ("b_new", 56, [("k2", "y")], "xb", False, False),
    ("p11_new", 57, [("k1", "g1")], "m11", True, False),
    ("p12_new", 58, [("k1", "g2")], "m12", True, False),
    ("p22_new", 59, [("k2", "g2")], "m22", True, False),
]

FIELD_LOAD = 12          # e_i and e_q of the cavity, from the front end
RECIP_LATENCY = 8        # request edge to the cycle in which the result is captured
NEW_STATE = {"d_new": "d", "b_new": "b", "p11_new": "p11", "p12_new": "p12", "p22_new": "p22"}
REREAD_GAP = 4           # a coefficient unused for longer than this is read again


class ScheduleError(Exception):
    pass


def fail(message):
    raise ScheduleError(message)


def build():
    sums = {}
    for name, start, products, addend, subtract, gain in SUMS:
        last = start + len(products) - 1
        sums[name] = {"name": name, "start": start, "last": last, "products": products,
                      "addend": addend, "subtract": subtract, "gain": gain,
                      "ready": last + 4}

    # one product per cycle, products of a sum back to back
    issue = {}
    for entry in sums.values():
        for index, (a, b) in enumerate(entry["products"]):
            time = entry["start"] + index
            residue = time % PERIOD
            if residue in issue:
                fail(f"two products in residue {residue}")
            issue[residue] = (time, entry, index, a, b)

    recip_request = sums["sv"]["ready"]
    recip_capture = recip_request + RECIP_LATENCY
    for name in ("k1", "k2"):
        if sums[name]["start"] <= recip_capture:
            fail(f"{name} issues before the reciprocal is captured")

    # uses of every value: (time, kind) with kind a, b or addend
    uses = {}
    for entry in sums.values():
        for index, (a, b) in enumerate(entry["products"]):
            time = entry["start"] + index
            uses.setdefault(a, []).append((time, "a"))
            uses.setdefault(b, []).append((time, "b"))
        if entry["addend"]:
            uses.setdefault(entry["addend"], []).append((entry["start"] + 1, "addend"))

    for value, value_uses in uses.items():
        for time, kind in value_uses:
            side_a = value in A_SIDE
            if kind == "a" and not side_a:
                fail(f"{value} is used as operand a")
            if kind in ("b", "addend") and side_a:
                fail(f"{value} is used as operand b or addend")

    # results: bypass from the MAC result register in the cycle it appears,
    # otherwise a write-back into the register file in that cycle
    writebacks = {}
    values = []
    for name, entry in sums.items():
        value_uses = sorted(uses.get(name, []))
        ready = entry["ready"]
        late = []
        for time, kind in value_uses:
            if time < ready:
                fail(f"{name} used at {time} before it is ready at {ready}")
            if time == ready and kind != "addend":
                continue
            if time == ready:
                fail(f"{name} used as addend at {time}, the file has it one cycle later")
            late.append(time)
        if late:
            values.append({"name": name, "file": "a" if name in A_SIDE else "b",
                           "written": ready, "last": max(late), "source": "result"})
            writebacks[ready % PERIOD] = values[-1]

    # lane memory reads; a word is read again when it lies unused for long
    reads = []
    for name, value_uses in uses.items():
        if name not in COEFFICIENTS and name not in STATES:
            continue
        times = sorted(time for time, _ in value_uses)
        group = [times[0]]
        for time in times[1:]:
            if time - group[-1] > REREAD_GAP:
                reads.append((name, group))
                group = []
            group.append(time)
        reads.append((name, group))

    # latest free read cycle: read at t, output register at t+1, file at t+2
    taken = {}
    for name, group in sorted(reads, key=lambda item: -item[1][0]):
        deadline = group[0] - 3
        time = deadline
        while time >= 0 and (time % PERIOD) in taken:
            time -= 1
        if time < 0:
            fail(f"no read cycle for {name}")
        if time >= PERIOD:
            fail(f"{name} is read in the next slot")
        taken[time % PERIOD] = name
        values.append({"name": name, "file": "a" if name in A_SIDE else "b",
                       "written": time + 2, "last": max(group), "source": "memory",
                       "read": time})

    for value in values:
        if value["last"] - value["written"] > PERIOD:
            fail(f"{value['name']} lives longer than a slot")

    allocate(values)
    return sums, issue, values, recip_request, recip_capture


def residues(value):
    return {time % PERIOD for time in range(value["written"] + 1, value["last"] + 1)}


def allocate(values):
    for file, count in (("a", A_ENTRIES), ("b", B_ENTRIES)):
        members = sorted((v for v in values if v["file"] == file),
                         key=lambda v: -(v["last"] - v["written"]))
        entries = [set() for _ in range(count)]
        for value in members:
            occupied = residues(value)
            for index, entry in enumerate(entries):
                if not entry & occupied:
                    entry |= occupied
                    value["entry"] = index
                    break
            else:
                fail(f"file {file} needs more than {count} entries ({value['name']})")


def control_words():
    sums, issue, values, recip_request, recip_capture = build()
    where = {}
    for value in values:
        where.setdefault(value["name"], []).append(value)

    def entry_at(name, time):
        for value in where.get(name, []):
            if value["written"] < time <= value["last"]:
                return value["entry"]
        fail(f"{name} is not held at {time}")

    words = [dict(labels=[]) for _ in range(PERIOD)]

    def put(time, field, data, label, tail):
        word = words[time % PERIOD]
        if field in word:
            fail(f"{field} twice in residue {time % PERIOD}")
        word[field] = data
        if field in ("write", "recip_request", "estimate") and time < PERIOD:
            fail(f"{field} at {time} must belong to the previous cavity")
        if field == "field_load" and time >= PERIOD:
            fail("the field load must belong to the current cavity")
        word["labels"].append(label + (" (previous slot)" if tail else ""))

    for residue, (time, entry, index, a, b) in sorted(issue.items()):
        a_select = A_RESULT if entry_is_bypass(sums, a, time) else (
            A_MANTISSA if a == "m" else entry_at(a, time))
        if b in ("e_i", "e_q"):
            b_select = B_FIELD_I if b == "e_i" else B_FIELD_Q
        elif entry_is_bypass(sums, b, time):
            b_select = B_RESULT
        else:
            b_select = entry_at(b, time)
        last = index == len(entry["products"]) - 1
        put(time, "issue", dict(a=a_select, b=b_select, subtract=entry["subtract"],
                                first=index == 0, last=last, gain=entry["gain"]),
            f"{entry['name']} product {index + 1}", time >= PERIOD)
        if index == 0 and entry["addend"]:
            put(time + 1, "addend", entry_at(entry["addend"], time + 1),
                f"{entry['name']} addend {entry['addend']}", time + 1 >= PERIOD)

    for value in values:
        if value["source"] == "memory":
            name = value["name"]
            state = name in STATES
            index = STATES[name] if state else COEFFICIENTS[name]
            put(value["read"], "read", dict(state=state, index=index), f"read {name}", False)
            put(value["written"], "load", dict(file=value["file"], index=value["entry"]),
                f"load {name}", value["written"] >= PERIOD)
        else:
            put(value["written"], "writeback", dict(file=value["file"], index=value["entry"]),
                f"keep {value['name']}", value["written"] >= PERIOD)

    for name, state in NEW_STATE.items():
        put(sums[name]["ready"], "write", STATES[state], f"write {state}", True)
    put(sums["d_new"]["ready"], "detuning", 1, "hold d", True)
    put(sums["b_new"]["ready"], "estimate", 1, "send estimate", True)
    put(recip_request, "recip_request", 1, "request reciprocal", True)
    put(recip_capture, "recip_capture", 1, "take reciprocal", True)
    put(FIELD_LOAD, "field_load", 1, "take field error", False)
    if sums["z"]["start"] <= FIELD_LOAD:
        fail("z issues before the field error is taken")

    tail_end = max(time for time in
                   [sums[n]["ready"] for n in NEW_STATE] + [recip_capture, sums["b_new"]["ready"]])
    if tail_end >= 2 * PERIOD:
        fail("the tail runs into a third slot")
    return words, tail_end % PERIOD, sums, issue, values


def entry_is_bypass(sums, name, time):
    return name in sums and sums[name]["ready"] == time


PORTS = [("read_enable", 1), ("read_state", 1), ("read_index", 4),
         ("load_enable", 1), ("load_file", 1), ("load_index", 4),
         ("issue", 1), ("a_select", 3), ("b_select", 4),
         ("subtract", 1), ("first", 1), ("last", 1), ("gain", 1),
         ("addend_enable", 1), ("addend_index", 4),
         ("writeback_enable", 1), ("writeback_file", 1), ("writeback_index", 4),
         ("detuning_load", 1), ("write_enable", 1), ("write_index", 3),
         ("field_load", 1), ("recip_request", 1), ("recip_capture", 1), ("estimate", 1)]
WIDTH = dict(PORTS)


def verilog(words, tail_end):
    lines = []
    emit = lines.append
    emit("// generated by scripts/bbf_schedule.py, do not edit")
    emit("module bbf_schedule #(")
    emit("  parameter LANES = 4")
    emit(") (")
    emit("  input      [5:0] step,")
    for name, width in PORTS:
        kind = f"[{width - 1}:0]" if width > 1 else "     "
        emit(f"  output reg {kind} {name},")
    emit("  output           drain_end")
    emit(");")
    emit("")
    emit(f"  // step {tail_end} holds the last tail action, which the last lane takes LANES + 1 cycles later")
    emit(f"  localparam [5:0] DRAIN_END = 6'd{tail_end + 1} + LANES[5:0];")
    emit("")
    emit("  assign drain_end = step == DRAIN_END;")
    emit("")
    emit("  always @(*) begin")
    for name, width in PORTS:
        emit(f"    {name} = {width}'d0;")
    emit("")
    emit("    case (step)")
    for residue, word in enumerate(words):
        body = []
        if "read" in word:
            body.append("read_enable = 1;")
            if word["read"]["state"]:
                body.append("read_state = 1;")
            body.append(f"read_index = {word['read']['index']};")
        if "load" in word:
            body.append("load_enable = 1;")
            if word["load"]["file"] == "b":
                body.append("load_file = 1;")
            body.append(f"load_index = {word['load']['index']};")
        if "issue" in word:
            slot = word["issue"]
            body.append("issue = 1;")
            body.append(f"a_select = {slot['a']};")
            body.append(f"b_select = {slot['b']};")
            for flag in ("subtract", "first", "last", "gain"):
                if slot[flag]:
                    body.append(f"{flag} = 1;")
        if "addend" in word:
            body.append("addend_enable = 1;")
            body.append(f"addend_index = {word['addend']};")
        if "writeback" in word:
            body.append("writeback_enable = 1;")
            if word["writeback"]["file"] == "b":
                body.append("writeback_file = 1;")
            body.append(f"writeback_index = {word['writeback']['index']};")
        if "detuning" in word:
            body.append("detuning_load = 1;")
        if "write" in word:
            body.append("write_enable = 1;")
            body.append(f"write_index = {word['write']};")
        for flag in ("field_load", "recip_request", "recip_capture", "estimate"):
            if flag in word:
                body.append(f"{flag} = 1;")
        label = ", ".join(word["labels"]) if word["labels"] else "idle"
        emit(f"      6'd{residue}: begin")
        emit(f"        // {label}")
        for statement in body:
            name, value = statement.rstrip(";").split(" = ")
            emit(f"        {name} = {WIDTH[name]}'d{value};")
        emit("      end")
    emit("      default: begin")
    emit("      end")
    emit("    endcase")
    emit("  end")
    emit("")
    emit("endmodule")
    return "\n".join(lines) + "\n"


def table(words, sums, issue, values):
    print("residue  product                        read")
    reads = {v["read"] % PERIOD: v["name"] for v in values if v["source"] == "memory"}
    for residue in range(PERIOD):
        if residue in issue:
            time, entry, index, _, _ = issue[residue]
            owner = "slot s-1" if time >= PERIOD else "slot s"
            product = f"{entry['name']}.{index + 1} ({owner})"
        else:
            product = "-"
        print(f"{residue:7d}  {product:30s} {reads.get(residue, '-')}")
    used = {}
    for value in values:
        used.setdefault(value["file"], set()).add(value["entry"])
    print(f"file a entries {len(used.get('a', ()))}, file b entries {len(used.get('b', ()))}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", action="store_true")
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--output", default=str(pathlib.Path(__file__).resolve().parent.parent
                                                / "rtl" / "bbf_schedule.v"))
    args = parser.parse_args()
    try:
        words, tail_end, sums, issue, values = control_words()
    except ScheduleError as error:
        print(f"schedule error: {error}", file=sys.stderr)
        return 1
    text = verilog(words, tail_end)
    if args.table:
        table(words, sums, issue, values)
        return 0
    output = pathlib.Path(args.output)
    if args.check:
        if not output.exists() or output.read_text() != text:
            print(f"{output} differs from the generator", file=sys.stderr)
            return 1
        return 0
    output.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
