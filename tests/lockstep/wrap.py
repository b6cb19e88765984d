import argparse
import os
import re
import sys

MODULE_RE = re.compile(r'^\s*module\s+(\w+)', re.M)
SHARED_PREFIXES = ('sg13g2_', 'RM_IHPSG13_')


def strip_comments(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    return re.sub(r'//[^\n]*', '', text)


def split_top_level(text):
    items = []
    depth = 0
    start = 0
    for index, char in enumerate(text):
        if char in '([{':
            depth += 1
        elif char in ')]}':
            depth -= 1
        elif char == ',' and depth == 0:
            items.append(text[start:index].strip())
            start = index + 1
    items.append(text[start:].strip())
    return [item for item in items if item]


def balanced(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == '(':
            depth += 1
        elif text[index] == ')':
            depth -= 1
            if depth == 0:
                return text[start + 1:index], index + 1
    raise ValueError('unbalanced parentheses')


def read_sources(directory, names):
    sources = {}
    for name in names:
        path = os.path.join(directory, name)
        if not os.path.isfile(path):
            sys.exit('lockstep: %s not found' % path)
        with open(path) as f:
            sources[name] = f.read()
    return sources


def rename(sources, prefix):
    modules = set()
    for text in sources.values():
        modules.update(MODULE_RE.findall(strip_comments(text)))
    shared = sorted(m for m in modules if m.startswith(SHARED_PREFIXES))
    if shared:
        sys.exit('lockstep: kit module defined in the RTL: %s' % ' '.join(shared))
    pattern = re.compile(r'\b(%s)\b' % '|'.join(sorted(modules, key=len, reverse=True)))
    return {name: pattern.sub(lambda m: prefix + m.group(1), text) for name, text in sources.items()}


def top_interface(text, top):
    text = strip_comments(text)
    match = re.search(r'\bmodule\s+%s\b' % top, text)
    if not match:
        sys.exit('lockstep: module %s not found' % top)
    position = match.end()
    while text[position].isspace():
        position += 1

    parameters = []
    if text[position] == '#':
        position = text.index('(', position)
        body, position = balanced(text, position)
        for item in split_top_level(body):
            item = re.sub(r'^\s*parameter\b', '', item).strip()
            declaration, value = item.split('=', 1)
            parameters.append((declaration.split()[-1], ' '.join(declaration.split()[:-1]), value.strip()))

    position = text.index('(', position)
    body, _ = balanced(text, position)
    ports = []
    direction = None
    kind = ''
    for item in split_top_level(body):
        tokens = re.match(r'^(input|output|inout)?\s*(.*?)\s*(\w+)$', item, re.S)
        if not tokens:
            sys.exit('lockstep: cannot read port declaration "%s"' % item)
        if tokens.group(1):
            direction = tokens.group(1)
            kind = re.sub(r'\b(wire|reg|logic)\b', '', tokens.group(2))
            kind = ' '.join(kind.split())
        if direction is None:
            sys.exit('lockstep: non-ANSI port list of %s' % top)
        ports.append((direction, kind, tokens.group(3)))
    return parameters, ports


def wrapper(top, parameters, ports, prefixes, labels):
    new, old = labels
    outputs = [(kind, name) for direction, kind, name in ports if direction == 'output']
    lines = ['`timescale 1ns/1ps', '']
    if parameters:
        lines.append('module %s #(' % top)
        lines.append(',\n'.join('  parameter %s%s = %s' % (kind + ' ' if kind else '', name, value)
                                for name, kind, value in parameters))
        lines.append(') (')
    else:
        lines.append('module %s (' % top)
    width = max(len(kind) for _, kind, _ in ports)
    lines.append(',\n'.join('  %-6s %-*s %s' % (direction, width, kind, name)
                            for direction, kind, name in ports))
    lines += [');', '']

    lines.append('  // outputs of each release')
    for label in labels:
        for kind, name in outputs:
            lines.append('  wire %-*s %s_%s;' % (width, kind, label, name))
    lines.append('')

    for prefix, label in zip(prefixes, labels):
        overrides = ''
        if parameters:
            overrides = ' #(\n%s\n  )' % ',\n'.join('    .%s (%s)' % (name, name) for name, _, _ in parameters)
        connections = []
        pad = max(len(name) for _, _, name in ports)
        for direction, _, name in ports:
            signal = '%s_%s' % (label, name) if direction == 'output' else name
            connections.append('    .%-*s (%s)' % (pad, name, signal))
        lines.append('  %s%s%s %s (\n%s\n  );' % (prefix, top, overrides, label, ',\n'.join(connections)))
        lines.append('')

    for _, name in outputs:
        lines.append('  assign %s = %s_%s;' % (name, new, name))
    lines.append('')

    lines += [
        '  // Both copies are compared from the first edge with !==. Verilator has two',
        '  // states, and the runs start every register of both copies at zero',
        '  // (+verilator+rand+reset+0), so a register without reset starts equal in both.',
        '  integer core_cycle = 0;',
        '  integer fabric_cycle = 0;',
        '',
        '  task automatic miss(input string port, input string new_value, input string old_value);',
        '    $display("LOCKSTEP MISS time=%0.3f core_cycle=%0d port=%s ' + new + '=%s ' + old + '=%s",',
        '             $realtime, core_cycle, port, new_value, old_value);',
        '    $fatal(1, "lockstep miss on %s", port);',
        '  endtask',
        '',
        '  task automatic compare();',
    ]
    for _, name in outputs:
        lines.append('    if (%s_%s !== %s_%s)' % (new, name, old, name))
        lines.append('      miss("%s", $sformatf("%%h", %s_%s), $sformatf("%%h", %s_%s));' % (name, new, name, old, name))
    lines += [
        '  endtask',
        '',
        '  always @(posedge core_clk) begin',
        '    core_cycle = core_cycle + 1;',
        '    compare();',
        '  end',
        '',
        '  always @(posedge fabric_clk) begin',
        '    fabric_cycle = fabric_cycle + 1;',
        '    compare();',
        '  end',
        '',
        '  final',
        '    $display("LOCKSTEP EDGES core=%0d fabric=%0d", core_cycle, fabric_cycle);',
        '',
        '`ifdef BBF_LOCKSTEP_ACTIVITY',
        '  `include "activity.svh"',
        '`endif',
        '',
        'endmodule',
    ]
    return '\n'.join(lines) + '\n'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--top', default='bbf')
    parser.add_argument('--new', required=True)
    parser.add_argument('--old', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('files', nargs='+')
    args = parser.parse_args()

    names = [os.path.basename(f) for f in args.files]
    labels = ('release_3_1', 'release_3_0')
    interfaces = []
    written = []
    for directory, label in zip((args.new, args.old), labels):
        sources = read_sources(directory, names)
        top_file = [n for n in names if re.search(r'\bmodule\s+%s\b' % args.top, strip_comments(sources[n]))]
        if len(top_file) != 1:
            sys.exit('lockstep: module %s must be defined once in %s' % (args.top, directory))
        interfaces.append(top_interface(sources[top_file[0]], args.top))
        target = os.path.join(args.out, label)
        os.makedirs(target, exist_ok=True)
        for name, text in rename(sources, label + '_').items():
            with open(os.path.join(target, name), 'w') as f:
                f.write(text)
            written.append(os.path.join(target, name))

    if interfaces[0] != interfaces[1]:
        sys.exit('lockstep: the two tops differ in ports or parameters')
    parameters, ports = interfaces[0]
    path = os.path.join(args.out, '%s.sv' % args.top)
    with open(path, 'w') as f:
        f.write(wrapper(args.top, parameters, ports, [label + '_' for label in labels], labels))
    print('\n'.join(written + [path]))


if __name__ == '__main__':
    main()
