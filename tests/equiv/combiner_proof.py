#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent

# fine-grained yosys gates: Verilog form, and bit-parallel value under the mask m
GATES = {
    '$_BUF_': ('{A}', lambda m, A: A),
    '$_NOT_': ('~{A}', lambda m, A: ~A & m),
    '$_AND_': ('{A} & {B}', lambda m, A, B: A & B),
    '$_NAND_': ('~({A} & {B})', lambda m, A, B: ~(A & B) & m),
    '$_OR_': ('{A} | {B}', lambda m, A, B: A | B),
    '$_NOR_': ('~({A} | {B})', lambda m, A, B: ~(A | B) & m),
    '$_XOR_': ('{A} ^ {B}', lambda m, A, B: A ^ B),
    '$_XNOR_': ('~({A} ^ {B})', lambda m, A, B: ~(A ^ B) & m),
    '$_ANDNOT_': ('{A} & ~{B}', lambda m, A, B: A & ~B & m),
    '$_ORNOT_': ('{A} | ~{B}', lambda m, A, B: (A | ~B) & m),
    '$_MUX_': ('{S} ? {B} : {A}', lambda m, A, B, S: (B & S) | (A & ~S & m)),
    '$_NMUX_': ('~({S} ? {B} : {A})', lambda m, A, B, S: ~((B & S) | (A & ~S)) & m),
    '$_AOI3_': ('~(({A} & {B}) | {C})', lambda m, A, B, C: ~((A & B) | C) & m),
    '$_OAI3_': ('~(({A} | {B}) & {C})', lambda m, A, B, C: ~((A | B) & C) & m),
    '$_AOI4_': ('~(({A} & {B}) | ({C} & {D}))', lambda m, A, B, C, D: ~((A & B) | (C & D)) & m),
    '$_OAI4_': ('~(({A} | {B}) & ({C} | {D}))', lambda m, A, B, C, D: ~((A | B) & (C | D)) & m),
}

FLOP = re.compile(r'^\$_(FF|DFF|DFFE|SDFF|SDFFE|SDFFCE|ALDFF|ALDFFE|DFFSR|DFFSRE)_([NP01]*_)?$')


def is_flop(kind):
    return bool(FLOP.match(kind))


# next state on an active clock edge, over the pins D, E, R and Q; asynchronous resets, sets and loads
# are left out, since the sign-off already proves them for every register
def flop_next(kind):
    base, letters = FLOP.match(kind).groups()
    letters = (letters or '').rstrip('_')
    data = ('pin', 'D')

    def active(pin, letter):
        return ('pin', pin) if letter == 'P' else ('not', ('pin', pin))

    def enabled(value):
        return ('mux', active('E', letters[-1]), value, ('pin', 'Q'))

    def reset(value):
        return ('mux', active('R', letters[1]), ('const', int(letters[2])), value)

    if base in ('DFFE', 'ALDFFE', 'DFFSRE'):
        return enabled(data)
    if base == 'SDFF':
        return reset(data)
    if base == 'SDFFE':
        return reset(enabled(data))
    if base == 'SDFFCE':
        return enabled(reset(data))
    return data


def expression_pins(expression):
    if expression[0] == 'pin':
        return {expression[1]}
    if expression[0] == 'const':
        return set()
    return set().union(*(expression_pins(part) for part in expression[1:]))


def expression_verilog(expression, wire):
    kind = expression[0]
    if kind == 'pin':
        return wire[expression[1]]
    if kind == 'const':
        return f"1'b{expression[1]}"
    if kind == 'not':
        return f'~{expression_verilog(expression[1], wire)}'
    select, high, low = (expression_verilog(part, wire) for part in expression[1:])
    return f'({select} ? {high} : {low})'


def expression_value(expression, value, mask):
    kind = expression[0]
    if kind == 'pin':
        return value[expression[1]]
    if kind == 'const':
        return mask if expression[1] else 0
    if kind == 'not':
        return ~expression_value(expression[1], value, mask) & mask
    select, high, low = (expression_value(part, value, mask) for part in expression[1:])
    return (select & high) | (~select & mask & low)


class Design:
    def __init__(self, path, top, side, ties):
        self.side = side
        self.ties = ties
        module = json.load(open(path))['modules'][top]
        self.cells = module['cells']
        self.driver = {}
        for name, cell in self.cells.items():
            kind = cell['type']
            for pin, bits in cell['connections'].items():
                if kind in GATES or is_flop(kind):
                    output = pin in ('Y', 'Q')
                else:
                    output = cell.get('port_directions', {}).get(pin) == 'output'
                if output:
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.driver[bit] = (name, pin, index)
        self.inputs = {}
        for name, port in module['ports'].items():
            if port['direction'] == 'input':
                for index, bit in enumerate(port['bits']):
                    label = name if len(port['bits']) == 1 else f'{name}[{port.get("offset", 0) + index}]'
                    self.inputs[bit] = (name, label)
        self.aliases = {}
        for name, net in module['netnames'].items():
            if net.get('hide_name'):
                continue
            width = len(net['bits'])
            for index, bit in enumerate(net['bits']):
                if isinstance(bit, int):
                    position = net.get('offset', 0) + (width - 1 - index if net.get('upto') else index)
                    self.aliases.setdefault(bit, []).append(name if width == 1 else f'{name}[{position}]')
        for labels in self.aliases.values():
            labels.sort(key=lambda label: (label.count('.'), len(label), label))
        self.flops = {cell['connections']['Q'][0]: name for name, cell in self.cells.items() if is_flop(cell['type'])}
        self.names = {}
        self.tied = set()

    def instance_register(self, cell):
        # a flattened kit flip-flop keeps its instance name, the register's name followed by the mapped type
        match = re.match(r'^\$flatten\\(.+?)\.\$auto\$', cell)
        if match:
            return re.sub(r'\$_[A-Z]+_[A-Z0-9]+_$', '', match.group(1))
        return None

    def name_registers(self, known=None):
        for bit, cell in self.flops.items():
            aliases = self.aliases.get(bit, [])
            if self.side == 'netlist':
                name = self.instance_register(cell) or (aliases[0] if aliases else cell)
            else:
                matching = [alias for alias in aliases if known and alias in known]
                name = matching[0] if matching else (aliases[0] if aliases else cell)
            self.names[bit] = name
        self.by_name = {}
        for bit, name in self.names.items():
            self.by_name.setdefault(name, []).append(bit)

    def cone(self, register):
        bits = self.by_name.get(register, [])
        if len(bits) != 1:
            raise LookupError(f'{len(bits)} flip-flops named {register} in the {self.side}')
        cell = self.cells[self.flops[bits[0]]]
        root = flop_next(cell['type'])
        pins = {pin: cell['connections'][pin][0] for pin in expression_pins(root)}
        nodes = {}
        order = []
        notes = []
        seen = set()
        # depth-first, without recursion, through adder chains hundreds of gates deep
        for start in pins.values():
            work = [(start, False)]
            while work:
                bit, finished = work.pop()
                if finished:
                    order.append(bit)
                    continue
                if bit in seen:
                    continue
                seen.add(bit)
                node = self.node(bit, notes)
                nodes[bit] = node
                work.append((bit, True))
                if node[0] == 'gate':
                    work.extend((child, False) for child in node[2].values() if child not in seen)
        return simplify(root, pins, nodes, order) + (notes,)

    def node(self, bit, notes):
        if isinstance(bit, str):
            if bit in ('0', '1'):
                return ('const', int(bit))
            # an undefined bit becomes a free input of one side only, so it can never help a proof
            notes.append(f'undefined bit in the {self.side}')
            return ('leaf', f'{self.side}:undefined{len(notes)}')
        if bit in self.names:
            if len(self.by_name[self.names[bit]]) > 1:
                raise ValueError(f'{len(self.by_name[self.names[bit]])} flip-flops named {self.names[bit]} in the {self.side}')
            return ('leaf', self.names[bit])
        if bit in self.inputs:
            port, label = self.inputs[bit]
            if port in self.ties:
                self.tied.add(port)
                return ('const', self.ties[port])
            return ('leaf', label)
        if bit not in self.driver:
            notes.append(f'undriven net in the {self.side}')
            return ('leaf', f'{self.side}:undriven:{self.aliases.get(bit, [str(bit)])[0]}')
        name, pin, index = self.driver[bit]
        cell = self.cells[name]
        if cell['type'] in GATES:
            return ('gate', cell['type'], {p: b[0] for p, b in cell['connections'].items() if p != 'Y'})
        if cell['type'].startswith('$'):
            raise ValueError(f'cell {name} of type {cell["type"]} in a compared cone')
        notes.append(f'{self.side} cone reaches {cell["type"]}')
        return ('leaf', f'{name}.{pin}[{index}]')


# constants propagated, so that a scan multiplexer held by scan_en = 0 leaves no free input behind
def simplify(root, pins, nodes, order):
    resolved = {}
    for bit in order:
        node = nodes[bit]
        if node[0] != 'gate':
            resolved[bit] = node if node[0] == 'const' else ('ref', bit)
            continue
        inputs = {pin: resolved[child] for pin, child in node[2].items()}
        free = sorted({ref[1] for ref in inputs.values() if ref[0] == 'ref'})
        outputs = []
        for assignment in range(1 << len(free)):
            value = {b: (assignment >> k) & 1 for k, b in enumerate(free)}
            outputs.append(GATES[node[1]][1](1, **{pin: ref[1] if ref[0] == 'const' else value[ref[1]]
                                                   for pin, ref in inputs.items()}))
        if len(set(outputs)) == 1:
            resolved[bit] = ('const', outputs[0])
            continue
        same = [b for k, b in enumerate(free)
                if all(outputs[a] == (a >> k) & 1 for a in range(1 << len(free)))]
        if same:
            resolved[bit] = resolved[same[0]]
            continue
        nodes[bit] = ('gate', node[1], {pin: inputs[pin][1] if inputs[pin][0] == 'ref' else ('const', inputs[pin][1])
                                        for pin in node[2]})
        resolved[bit] = ('ref', bit)

    # only what the next state still reads
    pins = {pin: resolved[bit] for pin, bit in pins.items()}
    kept = {}
    work = [ref[1] for ref in pins.values() if ref[0] == 'ref']
    while work:
        bit = work.pop()
        if bit in kept:
            continue
        kept[bit] = nodes[bit]
        if nodes[bit][0] == 'gate':
            work.extend(ref for ref in nodes[bit][2].values() if not isinstance(ref, tuple))
    order = [bit for bit in order if bit in kept]
    return root, pins, kept, order


def side_verilog(prefix, cone, port):
    root, pins, nodes, order, _ = cone
    wire = {}

    def reference(ref):
        if isinstance(ref, tuple):
            return f"1'b{ref[1]}" if ref[0] == 'const' else wire[ref[1]]
        return wire[ref]

    lines = []
    for bit in order:
        name = f'{prefix}_{len(wire)}'
        wire[bit] = name
        node = nodes[bit]
        if node[0] == 'leaf':
            expression = port[node[1]]
        else:
            expression = GATES[node[1]][0].format(**{p: reference(ref) for p, ref in node[2].items()})
        lines.append(f'  wire {name} = {expression};')
    lines.append(f'  wire {prefix}_next = {expression_verilog(root, {p: reference(ref) for p, ref in pins.items()})};')
    return lines


def side_value(cone, value, mask):
    root, pins, nodes, order, _ = cone
    signal = {}

    def reference(ref):
        if isinstance(ref, tuple):
            return (mask if ref[1] else 0) if ref[0] == 'const' else signal[ref[1]]
        return signal[ref]

    for bit in order:
        node = nodes[bit]
        if node[0] == 'leaf':
            signal[bit] = value[node[1]]
        else:
            signal[bit] = GATES[node[1]][1](mask, **{p: reference(ref) for p, ref in node[2].items()})
    return expression_value(root, {p: reference(ref) for p, ref in pins.items()}, mask)


def leaves(cone):
    return sorted({node[1] for node in cone[2].values() if node[0] == 'leaf'})


def escape(name):
    return '\\' + name + ' '


def random_check(rtl, netlist, names, width=4096, seed=1):
    mask = (1 << width) - 1
    generator = random.Random(seed)
    value = {name: generator.getrandbits(width) for name in names}
    difference = side_value(rtl, value, mask) ^ side_value(netlist, value, mask)
    if not difference:
        return None
    lane = (difference & -difference).bit_length() - 1
    return {name: (value[name] >> lane) & 1 for name in names}


def abc(command, seconds):
    try:
        run = subprocess.run(['yosys-abc', '-c', command], capture_output=True, text=True, timeout=max(seconds, 1))
        return run.stdout + run.stderr
    except subprocess.TimeoutExpired:
        return f'stopped at the time limit of {seconds:.0f} s'


# ABC prints the counterexample as one number over the miter's inputs, whose bit order is tried both ways
def confirm(output, graph, rtl, netlist, names):
    found = re.search(r"^INPUT: \w+ = (\d+)'h([0-9A-Fa-f]+)", output, re.M)
    if not found:
        return 'from ABC, not printed'
    width, value = int(found.group(1)), int(found.group(2), 16)
    order = {}
    for line in open(f'{graph}.map'):
        fields = line.split()
        if fields[0] == 'input':
            order[int(fields[1])] = fields[3]
    if width != len(order):
        return f'from ABC, {width} inputs for {len(order)}'
    for reverse in (False, True):
        values = {order[index]: (value >> (width - 1 - index if reverse else index)) & 1 for index in order}
        if side_value(rtl, values, 1) != side_value(netlist, values, 1):
            return values
    return 'from ABC, and the cones agree on it'


def prove(point, rtl, netlist, folder, limit):
    started = time.monotonic()
    names = sorted(set(leaves(rtl)) | set(leaves(netlist)))
    port = {name: escape(name) for name in names}
    stem = re.sub(r'[^A-Za-z0-9]+', '_', point).strip('_')
    source = folder / f'{stem}.v'
    lines = ['module miter(' + ', '.join(port[name] for name in names) + (', ' if names else '') + 'different);']
    lines += [f'  input {port[name]};' for name in names]
    lines.append('  output different;')
    lines += side_verilog('rtl', rtl, port)
    lines += side_verilog('netlist', netlist, port)
    lines.append('  assign different = rtl_next ^ netlist_next;')
    lines.append('endmodule')
    source.write_text('\n'.join(lines) + '\n')

    counterexample = random_check(rtl, netlist, names)
    if counterexample is not None:
        return 'different', time.monotonic() - started, counterexample, names, 'simulation'

    graph = folder / f'{stem}.aig'
    subprocess.run(['yosys', '-q', '-l', str(folder / f'{stem}.yosys.log'), '-p',
                    f'read_verilog {source}; hierarchy -top miter; techmap; aigmap; opt_clean; '
                    f'write_aiger -zinit -map {graph}.map {graph}'],
                   check=True, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    header = graph.read_bytes().split(b'\n', 1)[0].split()
    if header[:1] != [b'aig'] or [int(field) for field in header[2:5]] != [len(names), 0, 1]:
        raise ValueError(f'miter of {point} has the header {b" ".join(header).decode()}')
    # the BDD of the miter first, since SAT alone gives up on the middle bits of the 11 by 11 bit products,
    # then SAT-based &cec in the time that is left
    log = []
    for engine, command, share in (
            ('bdd', f'&r {graph}; &put; collapse -B 20000000; strash; &get; &cec -m', 0.5),
            ('sat', f'&r {graph}; &cec -m -C 1000000 -T {{seconds}}', 1.0)):
        left = limit - (time.monotonic() - started)
        if left <= 1:
            break
        seconds = left * share
        output = abc(command.format(seconds=int(seconds)), seconds)
        log.append(f'## {engine}\n{output}')
        if time.monotonic() - started > limit:
            break
        if 'Networks are equivalent' in output:
            (folder / f'{stem}.abc.log').write_text('\n'.join(log))
            return 'proved', time.monotonic() - started, None, names, engine
        if 'Networks are NOT EQUIVALENT' in output:
            (folder / f'{stem}.abc.log').write_text('\n'.join(log))
            counterexample = confirm(output, graph, rtl, netlist, names)
            return 'different', time.monotonic() - started, counterexample, names, engine
    (folder / f'{stem}.abc.log').write_text('\n'.join(log))
    return 'undecided', time.monotonic() - started, None, names, 'time limit'


def run_yosys(script, out, netlist, log):
    environment = dict(os.environ, PROOF_OUT=str(out), PROOF_NETLIST=str(netlist),
                       DESIGN_JSON=os.environ.get('DESIGN_JSON', str(ROOT / 'design.json')))
    with open(log, 'w') as handle:
        subprocess.run(['yosys', '-q', '-c', str(script)], check=True, cwd=ROOT, env=environment,
                       stdout=handle, stderr=subprocess.STDOUT)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('--out', required=True)
    parser.add_argument('--points', default=str(HERE / 'combiner_points.txt'))
    parser.add_argument('--limit', type=float, default=600.0, help='seconds for each point')
    parser.add_argument('--jobs', type=int, default=4)
    parser.add_argument('--only', action='append', help='one compare point of the list; may be repeated')
    parser.add_argument('--tie', default='scan_en=0,test_mode=0')
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    folder = out / 'points'
    folder.mkdir(exist_ok=True)
    netlist_path = Path(arguments.netlist).resolve()
    if not netlist_path.is_file():
        print(f'PROOF ERROR: no netlist {netlist_path}')
        return 2
    points = [line.strip() for line in open(arguments.points) if line.strip()]
    if arguments.only:
        unknown = sorted(set(arguments.only) - set(points))
        if unknown:
            print(f'PROOF ERROR: not in {arguments.points}: {", ".join(unknown)}')
            return 2
        points = [point for point in points if point in arguments.only]
    ties = {name: int(value) for name, value in (item.split('=') for item in arguments.tie.split(','))}
    design = json.load(open(os.environ.get('DESIGN_JSON', ROOT / 'design.json')))
    started = time.monotonic()

    # both sides as flattened gates and flip-flops
    with concurrent.futures.ThreadPoolExecutor(2) as pool:
        reads = [pool.submit(run_yosys, HERE / 'read_rtl.tcl', out, netlist_path, out / 'read_rtl.log'),
                 pool.submit(run_yosys, HERE / 'read_netlist.tcl', out, netlist_path, out / 'read_netlist.log')]
        for read in reads:
            try:
                read.result()
            except subprocess.CalledProcessError:
                print(f'PROOF ERROR: yosys failed, see {out}/read_rtl.log and {out}/read_netlist.log')
                return 2
    netlist = Design(out / 'netlist.json', design['top'], 'netlist', ties)
    rtl = Design(out / 'rtl.json', design['top'], 'rtl', ties)
    netlist.name_registers()
    rtl.name_registers(set(netlist.by_name))
    print(f'netlist {netlist_path}: {len(netlist.flops)} flip-flops; RTL: {len(rtl.flops)} flip-flops; '
          f'tied {arguments.tie}')

    # one combinational miter for each point, cut at the registers
    jobs = {}
    results = {}
    inputs = {label for _, label in netlist.inputs.values()}
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        for point in points:
            try:
                cones = (rtl.cone(point), netlist.cone(point))
            except (LookupError, ValueError) as error:
                results[point] = ('undecided', 0.0, None, [], 'no proof', [str(error)])
                continue
            notes = cones[0][4] + cones[1][4]
            notes += [f'RTL leaf {name} is no netlist register or input'
                      for name in sorted(set(leaves(cones[0])) - set(netlist.by_name) - inputs)]
            notes += [f'netlist leaf {name} is no RTL register or input'
                      for name in sorted(set(leaves(cones[1])) - set(rtl.by_name) - inputs)]
            jobs[point] = (pool.submit(prove, point, cones[0], cones[1], folder, arguments.limit), notes)
        for point, (job, notes) in jobs.items():
            try:
                results[point] = job.result() + (notes,)
            except (subprocess.CalledProcessError, OSError, ValueError) as error:
                results[point] = ('undecided', 0.0, None, [], 'no proof', notes + [f'could not run: {error}'])

    # how each leaf register was matched
    with open(out / 'registers.txt', 'w') as handle:
        for name in sorted({name for result in results.values() for name in result[3]}):
            bits = rtl.by_name.get(name, [])
            aliases = rtl.aliases.get(bits[0], []) if bits else []
            kind = 'input' if name in inputs else 'register'
            handle.write(f'{name}: {kind}; RTL names {", ".join(aliases) or "none"}\n')

    # one line for each point, then the summary
    counts = {'proved': 0, 'undecided': 0, 'different': 0}
    for point in points:
        status, seconds, counterexample, names, engine, notes = results[point]
        counts[status] += 1
        line = f'{status} {point}: {engine}, {seconds:.1f} s, {len(names)} free bits {compact(names)}'
        if isinstance(counterexample, dict):
            line += f'; counterexample {compact_values(counterexample)}'
        elif counterexample:
            line += f'; counterexample from ABC, {counterexample}'
        for note in notes:
            line += f'; {note}'
        print(line, flush=True)
    for design in (rtl, netlist):
        print(f'{design.side} cones read the tied inputs: {", ".join(sorted(design.tied)) or "none"}')
    total = time.monotonic() - started
    failed = counts['undecided'] + counts['different']
    print(f'combiner proof: {counts["proved"]} proved, {counts["undecided"]} undecided, '
          f'{counts["different"]} different of {len(points)} points in {total:.0f} s')
    print(f'proof: {counts["proved"]} passed, {failed} failed')
    return 0 if failed == 0 else 1


def compact_values(values):
    groups = {}
    for name, bit in values.items():
        match = re.fullmatch(r'(.*)\[(\d+)\]', name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        groups.setdefault(base, {})[index] = bit
    parts = []
    for base, bits in groups.items():
        if None in bits:
            parts.append(f'{base}={bits[None]}')
            continue
        indices = sorted(bits, reverse=True)
        if indices == list(range(indices[0], indices[-1] - 1, -1)) and len(indices) > 1:
            parts.append(f'{base}[{indices[0]}:{indices[-1]}]={len(indices)}\'b' + ''.join(str(bits[i]) for i in indices))
        else:
            parts += [f'{base}[{index}]={bits[index]}' for index in indices]
    return ' '.join(parts)


def compact(names):
    groups = {}
    for name in names:
        match = re.fullmatch(r'(.*)\[(\d+)\]', name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        groups.setdefault(base, []).append(index)
    parts = []
    for base, indices in groups.items():
        if None in indices or len(indices) == 1:
            parts += [base if index is None else f'{base}[{index}]' for index in indices]
        elif sorted(indices) == list(range(min(indices), max(indices) + 1)):
            parts.append(f'{base}[{max(indices)}:{min(indices)}]')
        else:
            parts.append(f'{base}[{",".join(str(index) for index in sorted(indices, reverse=True))}]')
    return '(' + ' '.join(parts) + ')'


if __name__ == '__main__':
    sys.exit(main())
