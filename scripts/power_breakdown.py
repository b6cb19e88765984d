#!/usr/bin/env python3
"""Power of a routed block summed by unit, from the sign-off's power check.

Reads the final netlist (6_final.v), the power check's per-instance table
(power/instances.tsv) and its activity annotation (activity/activity.tcl), and
writes a table of the units of the design, with the activity facts that the
specification (Release 3.1) quotes: the share of cycles that each clock gate is
open and the enable duty of each SRAM port.

Unit of an instance:
- a register, clock gate or SRAM by its hierarchical name;
- a cell on a clock net's tree (from core_clk or fabric_clk through buffers,
  inverters and clock gates) to the clock tree, split at the gates;
- a cell on the scan-enable tree (from scan_en and test_mode through buffers,
  inverters and the test-enable OR) to the scan-enable tree;
- any other logic cell to the unit of the nearest register, SRAM or output port
  that it feeds (breadth-first from those inputs backwards);
- fillers, taps, antenna diodes and tie cells to physical cells.

usage: power_breakdown.py NETLIST INSTANCES ACTIVITY LIBERTY... > table.txt
(ACTIVITY '-' leaves the activity facts out)
Fails if an instance of the table is not in the netlist or the other way round.
"""
import collections
import re
import sys

OUTPUT_PINS_RE = re.compile(r'^\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{')
DIRECTION_RE = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?')
CELL_RE = re.compile(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)')
BUS_RE = re.compile(r'^\s*bus\s*\(\s*"?(\w+)"?\s*\)')


def pin_directions(libs):
    """cell -> {pin or bus: direction}"""
    table = collections.defaultdict(dict)
    for lib in libs:
        cell = None
        pin = None
        for line in open(lib):
            m = CELL_RE.match(line)
            if m:
                cell = m.group(1)
                continue
            m = OUTPUT_PINS_RE.match(line) or BUS_RE.match(line)
            if m:
                pin = m.group(1)
                continue
            m = DIRECTION_RE.match(line)
            if m and cell and pin and pin not in table[cell]:
                table[cell][pin] = m.group(1)
    return table


def read_netlist(path):
    """instances: name -> (cell, [(pin, net)])"""
    text = open(path).read()
    body = text[text.index(';') + 1:]
    insts = {}
    stmt_re = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S | re.M)
    conn_re = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)')
    for m in stmt_re.finditer(body):
        cell, name, conns = m.group(1), m.group(2), m.group(3)
        if cell in ('wire', 'input', 'output', 'assign', 'module', 'endmodule'):
            continue
        name = name.lstrip('\\')
        pins = []
        for c in conn_re.finditer(conns):
            net = (c.group(2) or '').strip().lstrip('\\')
            if net:
                pins.append((c.group(1), net))
        insts[name] = (cell, pins)
    return insts


def unit_of_name(name):
    """unit of a register, gate or macro by its hierarchical name, or None"""
    m = re.match(r'u_observer\.lanes\[(\d)\]\.observer_lane\.(\w+)', name)
    if m:
        lane, part = m.group(1), m.group(2)
        if part == 'memory':
            return 'lane %s SRAM' % lane
        if part == 'mac':
            # operand and first-stage registers with the multiplier's array before them,
            # the accumulator, its saturation and the result after them
            if re.match(r'u_observer\.lanes\[\d\]\.observer_lane\.mac\.(operand|m1)', name):
                return 'lane %s multiplier' % lane
            return 'lane %s accumulator' % lane
        if re.match(r'(file_[ab]|error_[iq]|mantissa|exponent|detuning)', part):
            return 'lane %s register files and operand registers' % lane
        return 'lane %s pipeline and other registers' % lane
    m = re.match(r'u_observer\.lanes\[(\d)\]\.', name)
    if m:
        return 'lane %s pipeline and other registers' % m.group(1)
    if name.startswith('u_observer.history.') and '.macro' in name:
        return 'history SRAMs'
    if re.match(r'u_frontend\.(field_[iq]|field_entries)', name):
        return 'front end field entries'
    for prefix, unit in (('u_observer.history', 'history'),
                         ('u_observer.recip', 'reciprocal'),
                         ('u_observer.sequencer', 'sequencer'),
                         ('u_observer.', 'observer host port'),
                         ('u_outer', 'outer loop'),
                         ('u_frontend', 'front end other registers'),
                         ('u_regs', 'configuration registers and AHB-Lite slave'),
                         ('u_ahb', 'configuration registers and AHB-Lite slave'),
                         ('u_core_reset', 'reset synchronizers'),
                         ('u_fabric_reset', 'reset synchronizers')):
        if name.startswith(prefix):
            return unit
    return None


def main():
    netlist, instances, activity, *libs = sys.argv[1:]
    dirs = pin_directions(libs)
    insts = read_netlist(netlist)

    def is_output(cell, pin):
        d = dirs.get(cell)
        if d is None:
            raise SystemExit('power_breakdown: no liberty for %s' % cell)
        base = pin.split('[')[0]
        if pin in d:
            return d[pin] == 'output'
        if base in d:
            return d[base] == 'output'
        # macro buses in the netlist are bit-blasted (A_DOUT[3] or A_DOUT_3)
        for k, v in d.items():
            if base.startswith(k):
                return v == 'output'
        raise SystemExit('power_breakdown: no direction for %s/%s' % (cell, pin))

    driver = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in insts.items():
        for pin, net in pins:
            if is_output(cell, pin):
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    unit = {}
    physical = re.compile(r'^sg13g2_(fill|decap|antenna|tie)')
    sequential = re.compile(r'^sg13g2_(sdf|df|dlh|dll|slgcp)|^RM_IHPSG13')
    for name, (cell, _) in insts.items():
        if physical.match(cell):
            unit[name] = 'physical cells (tie, fill, antenna)'
        elif sequential.match(cell):
            u = unit_of_name(name)
            if u is None:
                raise SystemExit('power_breakdown: no unit for %s (%s)' % (name, cell))
            if cell.startswith('sg13g2_slgcp'):
                u = 'clock gates'
            unit[name] = u

    # clock trees, split at the gates
    def trace(start_nets, unit_name, through):
        frontier = list(start_nets)
        seen = set(frontier)
        while frontier:
            nxt = []
            for net in frontier:
                for inst, pin in loads.get(net, []):
                    cell = insts[inst][0]
                    if not through(cell, pin) or inst in unit and unit[inst] != unit_name and not cell.startswith('sg13g2_slgcp'):
                        continue
                    if not cell.startswith('sg13g2_slgcp'):
                        unit[inst] = unit_name
                    for p, n in insts[inst][1]:
                        if is_output(cell, p) and n not in seen:
                            seen.add(n)
                            nxt.append(n)
            frontier = nxt
        return seen

    def clock_through(cell, pin):
        return (re.match(r'^sg13g2_(buf|inv|dlygate)', cell) is not None) or \
            (cell.startswith('sg13g2_slgcp') and pin == 'CLK')

    gated_roots = []
    for name, (cell, pins) in insts.items():
        if cell.startswith('sg13g2_slgcp'):
            gated_roots += [n for p, n in pins if p == 'GCLK']
    clock_nets = trace(['core_clk'], 'clock tree of core_clk before the gates',
                       lambda c, p: clock_through(c, p) and not c.startswith('sg13g2_slgcp'))
    trace(['fabric_clk'], 'clock tree of fabric_clk', clock_through)
    trace(gated_roots, 'clock tree below the clock gates', clock_through)
    # cells named by the tree builder that hang off the trees as loads only
    for name, (cell, _) in insts.items():
        if name not in unit and re.match(r'^clk(load|buf)', name):
            unit[name] = 'clock tree of core_clk before the gates'

    def scan_through(cell, pin):
        return re.match(r'^sg13g2_(buf|inv|or2|nor2|dlygate)', cell) is not None
    trace(['scan_en', 'test_mode'], 'scan-enable tree', scan_through)

    # reset trees: buffers fed by the reset synchronizers or ports, down to the pins
    reset_starts = ['core_rst_n', 'fabric_rst_n']
    for name, (cell, pins) in insts.items():
        if name.startswith(('u_core_reset', 'u_fabric_reset')) and cell.startswith('sg13g2_sdf'):
            reset_starts += [n for p, n in pins if p == 'Q']
    trace(reset_starts, 'reset trees',
          lambda c, p: re.match(r'^sg13g2_(buf|inv|dlygate)', c) is not None)

    # remaining logic: nearest register, SRAM or output port that it feeds
    frontier = []
    for name, (cell, pins) in insts.items():
        if name in unit and sequential.match(cell):
            for p, n in pins:
                if not is_output(cell, p):
                    frontier.append((n, unit[name]))
    output_units = {'est': 'lane estimate outputs', 'sp': 'outer loop', 'fe': 'front end',
                    'h': 'configuration registers and AHB-Lite slave', 'scan': 'scan outputs'}
    port_re = re.compile(r'^(est|sp|fe|h|scan)')
    # output port nets: nets named like an output port that a cell drives
    out_ports = set(re.findall(r'^\s*output\s+(?:\[\d+:\d+\]\s+)?(\w+);', open(netlist).read(), re.M))
    for net, (inst, pin) in driver.items():
        base = net.split('[')[0]
        if base in out_ports:
            m = port_re.match(base)
            frontier.append((net, output_units.get(m.group(1) if m else '', 'outputs')))
    seen = set()
    while frontier:
        nxt = []
        for net, u in frontier:
            if net in seen:
                continue
            seen.add(net)
            d = driver.get(net)
            if d is None:
                continue
            inst = d[0]
            if inst in unit:
                continue
            unit[inst] = u
            cell = insts[inst][0]
            for p, n in insts[inst][1]:
                if not is_output(cell, p):
                    nxt.append((n, u))
        frontier = nxt
    for name in insts:
        unit.setdefault(name, 'unattributed logic')

    # sum the power table
    sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    seen_table = set()
    with open(instances) as f:
        header = f.readline().rstrip('\n').split('\t')
        if header != ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']:
            raise SystemExit('power_breakdown: unexpected header %s' % header)
        for line in f:
            name, cell, i, s, l, t = line.rstrip('\n').split('\t')
            if name not in unit:
                if cell.startswith(('sg13g2_fill', 'sg13g2_decap', 'sg13g2_antenna')) or name.startswith(('FILLER', 'TAP', 'PHY', 'ANTENNA')):
                    u = 'physical cells (tie, fill, antenna)'
                else:
                    raise SystemExit('power_breakdown: %s (%s) is not in the netlist' % (name, cell))
            else:
                u = unit[name]
            seen_table.add(name)
            row = sums[u]
            row[0] += 1
            row[1] += float(i)
            row[2] += float(s)
            row[3] += float(l)
            row[4] += float(t)
    missing = [n for n in insts if n not in seen_table and not physical.match(insts[n][0])]
    if missing:
        raise SystemExit('power_breakdown: %d netlist instances not in the power table, e.g. %s' % (len(missing), missing[:3]))

    total = sum(r[4] for r in sums.values())
    print('%-46s %7s %9s %9s %9s %9s %6s' % ('unit', 'cells', 'int mW', 'sw mW', 'leak uW', 'total mW', 'share'))
    for u, r in sorted(sums.items(), key=lambda kv: -kv[1][4]):
        print('%-46s %7d %9.3f %9.3f %9.2f %9.3f %5.1f%%' % (u, r[0], r[1] * 1e3, r[2] * 1e3, r[3] * 1e6, r[4] * 1e3, 100 * r[4] / total))
    print('%-46s %7d %9.3f %9.3f %9.2f %9.3f' % ('total', sum(r[0] for r in sums.values()),
          sum(r[1] for r in sums.values()) * 1e3, sum(r[2] for r in sums.values()) * 1e3,
          sum(r[3] for r in sums.values()) * 1e6, total * 1e3))

    if activity == '-':
        return

    # activity facts: gate open share, SRAM port enable duty
    act = {}
    act_re = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for line in open(activity):
        m = act_re.match(line)
        if m:
            act[m.group(1).replace('\\', '')] = (float(m.group(2)), float(m.group(3)))
    if 'core_clk' not in act:
        raise SystemExit('power_breakdown: no activity for core_clk')
    clock_rate = act['core_clk'][0]
    print()
    print('clock gates: share of core_clk edges passed (toggle rate of its GCLK pin)')
    for name, (cell, pins) in sorted(insts.items()):
        if cell.startswith('sg13g2_slgcp'):
            gclk = name + '.GCLK'
            if gclk not in act:
                raise SystemExit('power_breakdown: no activity for %s' % gclk)
            print('  %-52s %6.1f%%' % (name, 100 * act[gclk][0] / clock_rate))
    print('SRAM port enables: share of cycles with the enable high (static probability)')
    for name, (cell, pins) in sorted(insts.items()):
        if cell.startswith('RM_IHPSG13'):
            for p, n in pins:
                if p in ('A_MEN', 'B_MEN', 'A_REN', 'B_REN', 'A_WEN', 'B_WEN'):
                    if name + '.' + p in act:
                        print('  %-52s %-5s %6.1f%%' % (name, p, 100 * act[name + '.' + p][1]))
                    elif n in ('1\'b0', '1\'b1') or n.startswith('\'') or re.match(r"^\d'b", n):
                        print('  %-52s %-5s tied %s' % (name, p, n))
                    else:
                        raise SystemExit('power_breakdown: no activity for %s/%s (%s)' % (name, p, n))


if __name__ == '__main__':
    main()
