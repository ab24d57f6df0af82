#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent

# definitions, on the RTL flattened with test_mode and scan_en at 0
# - reset set of a register: the reset inputs reached back from its asynchronous clear or preset through
#   logic, and the reset sets of the registers reached there; a constant adds nothing
# - a register without an asynchronous reset, and a memory port, takes its clock domain's set
# - clock of a register: its clock pin traced back through buffers and clock gates to a clock port
# - cone of a register: its data, load enable and synchronous reset, and the enable of every clock gate
#   on its clock, back through logic to registers and inputs
# - crossing: a register or reset input X in the cone of register Y whose reset set holds a reset that
#   Y's does not; a reset input in a cone has the set of itself, and memory read data the empty set
# - a register goes by the name of its output highest in its top-level instance

# the registers whose reset gives a domain its set: the domain's own reset synchroniser, and for the
# fabric the AHB slave, which takes fabric_rst_n from the pin
DOMAIN_OWNERS = {'core_clk': 'u_core_reset', 'sample_clk': 'u_sample_reset', 'fabric_clk': 'u_ahb_regs'}
HELD_LOW = ('test_mode', 'scan_en')
CLOCK_GATE = 'clock_gate'
SECTION = 'Reset crossings'

FLOPS = {'$dff', '$dffe', '$sdff', '$sdffe', '$sdffce', '$adff', '$adffe', '$aldff', '$aldffe', '$dffsr',
         '$dffsre'}
DATA_PINS = {'D', 'EN', 'SRST'}
ASYNC_PINS = {'ARST', 'ALOAD', 'AD', 'SET', 'CLR'}
BITWISE = {'$and', '$or', '$xor', '$xnor'}
UNARY = {'$not', '$pos', '$buf'}
COMBINATIONAL = BITWISE | UNARY | {
    '$mux', '$pmux', '$bmux', '$bwmux', '$demux', '$add', '$sub', '$mul', '$neg', '$div', '$mod', '$divfloor',
    '$modfloor', '$pow', '$eq', '$ne', '$eqx', '$nex', '$lt', '$le', '$gt', '$ge', '$logic_and', '$logic_or',
    '$logic_not', '$reduce_and', '$reduce_or', '$reduce_xor', '$reduce_xnor', '$reduce_bool', '$shl', '$shr',
    '$sshl', '$sshr', '$shift', '$shiftx', '$lut', '$sop', '$concat', '$slice'}


class Undecided(Exception):
    pass


def width(cell, name):
    return int(cell['parameters'][name], 2)


def glob(pattern):
    return re.compile('.*'.join(re.escape(part) for part in pattern.split('*')) + r'\Z')


def indices(numbers):
    runs = []
    for number in sorted(numbers, reverse=True):
        if runs and runs[-1][1] == number + 1:
            runs[-1][1] = number
        else:
            runs.append([number, number])
    return ','.join(f'{high}:{low}' if high != low else f'{high}' for high, low in runs)


class Netlist:
    def __init__(self, path, design):
        module = json.load(open(path))['modules'][design['top']]
        self.cells = module['cells']
        self.ports = module['ports']
        self.netnames = module['netnames']
        self.clocks = [clock['port'] for clock in design['clocks']]
        self.resets = [design['reset']['port']] + [reset['port'] for reset in design.get('more_resets') or []]
        self.macros = set(design['macros'] or [])

        for name in HELD_LOW:
            if self.netnames.get(name, {}).get('bits') != ['0']:
                raise Undecided(f'{name} is not held at 0')

        self.driver = {}
        self.input_port = {}
        for port, net in self.ports.items():
            if net['direction'] == 'input':
                for bit in net['bits']:
                    self.input_port[bit] = port
            elif net['direction'] != 'output':
                raise Undecided(f'port {port} is {net["direction"]}')
        for name, cell in self.cells.items():
            kind = cell['type']
            if kind == '$scopeinfo':
                continue
            if kind.startswith('$') and kind not in FLOPS and kind not in COMBINATIONAL:
                raise Undecided(f'{name} is a {kind}, which is not modelled')
            if not kind.startswith('$') and kind != CLOCK_GATE and kind not in self.macros:
                raise Undecided(f'{name} is an instance of {kind}, which is neither a memory nor a clock gate')
            for pin, bits in cell['connections'].items():
                direction = cell['port_directions'].get(pin)
                if direction not in ('input', 'output'):
                    raise Undecided(f'pin {pin} of {name} is {direction}')
                if direction != 'output':
                    continue
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if bit in self.driver or bit in self.input_port:
                        raise Undecided(f'{name}.{pin} shares a net with another driver')
                    self.driver[bit] = (name, pin, index)

        self.public = {}
        for name, net in self.netnames.items():
            if name.startswith('$'):
                continue
            for bit in net['bits']:
                if isinstance(bit, int):
                    self.public.setdefault(bit, []).append(name)

        self.inputs_memo = {}
        self.cone_memo = {}
        self.clock_memo = {}
        self.reset_memo = {}
        self.domain_memo = {}
        self.registers = {}
        for name, cell in self.cells.items():
            if cell['type'] in FLOPS:
                for pin in cell['connections']:
                    if pin not in DATA_PINS | ASYNC_PINS | {'CLK', 'Q'}:
                        raise Undecided(f'register {name} has a pin {pin}')
                for index, bit in enumerate(cell['connections']['Q']):
                    self.registers[bit] = (name, index)

    # names
    def bit_name(self, wire, bit):
        net = self.netnames[wire]
        if len(net['bits']) == 1:
            return wire, None
        position = net['bits'].index(bit)
        if net.get('upto'):
            position = len(net['bits']) - 1 - position
        return wire, position + net.get('offset', 0)

    def register_name(self, bit):
        name, index = self.registers[bit]
        own = None
        if name.startswith('$driver$'):
            own = name[len('$driver$'):]
        elif name.startswith('$memory\\'):
            own = name[len('$memory\\'):].rsplit('$', 1)[0]
        aliases = self.public.get(bit, [])
        if own and '.' in own:
            aliases = [alias for alias in aliases if alias.startswith(own.split('.')[0] + '.')]
        elif own:
            aliases = [alias for alias in aliases if '.' not in alias]
        if aliases:
            depth = min(alias.count('.') for alias in aliases)
            shortest = sorted(alias for alias in aliases if alias.count('.') == depth)
            chosen = own if own in shortest else shortest[0]
            return self.bit_name(chosen, bit)
        if own:
            width_q = len(self.cells[name]['connections']['Q'])
            return own, (index if width_q > 1 else None)
        raise Undecided(f'register {name} has no name')

    # logic
    def inputs(self, bit):
        if bit in self.inputs_memo:
            return self.inputs_memo[bit]
        name, pin, index = self.driver[bit]
        cell = self.cells[name]
        kind = cell['type']
        pins = cell['connections']
        result = None
        if kind in UNARY and width(cell, 'A_WIDTH') == width(cell, 'Y_WIDTH'):
            result = [pins['A'][index]]
        elif kind in BITWISE and width(cell, 'A_WIDTH') == width(cell, 'Y_WIDTH') == width(cell, 'B_WIDTH'):
            result = [pins['A'][index], pins['B'][index]]
        elif kind == '$mux':
            result = [pins['A'][index], pins['B'][index]] + pins['S']
        elif kind == '$bwmux':
            result = [pins['A'][index], pins['B'][index], pins['S'][index]]
        elif kind == '$pmux':
            size = width(cell, 'WIDTH')
            result = [pins['A'][index]] + pins['B'][index::size] + pins['S']
        if result is None:
            result = [b for p, bits in pins.items() if cell['port_directions'][p] == 'input' for b in bits]
        result = [b for b in result if isinstance(b, int)]
        self.inputs_memo[bit] = result
        return result

    # a leaf of a cone is a register output or an input port bit; memory read data ends a cone with nothing
    def leaf(self, bit):
        if not isinstance(bit, int):
            return frozenset()
        if bit in self.registers or bit in self.input_port:
            return frozenset([bit])
        if bit not in self.driver:
            raise Undecided(f'net {self.public.get(bit, [bit])[0]} has no driver')
        name, pin, index = self.driver[bit]
        kind = self.cells[name]['type']
        if kind in self.macros:
            return frozenset()
        if kind == CLOCK_GATE:
            raise Undecided(f'the gated clock of {name} reaches logic')
        return None

    def cone(self, start):
        found = self.leaf(start)
        if found is not None:
            return found
        if start in self.cone_memo:
            return self.cone_memo[start]
        open_bits = {start}
        stack = [(start, iter(self.inputs(start)))]
        while stack:
            bit, pending = stack[-1]
            for child in pending:
                if child in self.cone_memo or self.leaf(child) is not None:
                    continue
                if child in open_bits:
                    raise Undecided(f'combinational loop through {self.public.get(child, [child])[0]}')
                open_bits.add(child)
                stack.append((child, iter(self.inputs(child))))
                break
            else:
                stack.pop()
                open_bits.discard(bit)
                parts = [self.leaf(child) for child in self.inputs(bit)]
                parts = [part if part is not None else self.cone_memo[child]
                         for part, child in zip(parts, self.inputs(bit))]
                self.cone_memo[bit] = frozenset().union(*parts)
        return self.cone_memo[start]

    def pin_bits(self, name, index, names):
        pins = self.cells[name]['connections']
        return [bits[index] if len(bits) > 1 else bits[0] for pin, bits in pins.items() if pin in names]

    # clocks
    def clock(self, bit):
        gates = []
        seen = set()
        start = bit
        while True:
            if bit in self.clock_memo:
                root, more = self.clock_memo[bit]
                self.clock_memo[start] = (root, gates + more)
                return root, gates + more
            if bit in seen or not isinstance(bit, int):
                raise Undecided(f'clock net {self.public.get(start, [start])[0]} reaches no port')
            seen.add(bit)
            if bit in self.input_port:
                port = self.input_port[bit]
                if port not in self.clocks:
                    raise Undecided(f'input {port} clocks a register but is not a clock of the design')
                self.clock_memo[start] = (port, gates)
                return port, gates
            if bit not in self.driver:
                raise Undecided(f'clock net {self.public.get(bit, [bit])[0]} has no driver')
            name, pin, index = self.driver[bit]
            cell = self.cells[name]
            if cell['type'] == CLOCK_GATE and pin == 'gated_clk':
                gates += [cell['connections']['enable'][0], cell['connections']['test_enable'][0]]
                bit = cell['connections']['clk'][0]
            elif cell['type'] in UNARY and width(cell, 'A_WIDTH') == width(cell, 'Y_WIDTH'):
                bit = cell['connections']['A'][index]
            else:
                raise Undecided(f'clock of {self.public.get(start, [start])[0]} passes through {cell["type"]} {name}')

    # reset sets
    def domain(self, clock):
        if clock in self.domain_memo:
            if self.domain_memo[clock] is None:
                raise Undecided(f'the reset set of {clock} depends on itself')
            return self.domain_memo[clock]
        owner = DOMAIN_OWNERS.get(clock)
        if owner is None:
            raise Undecided(f'no register gives the reset set of {clock}')
        self.domain_memo[clock] = None
        sets = set()
        for bit, (name, index) in self.registers.items():
            if not self.register_name(bit)[0].startswith(owner + '.'):
                continue
            if not self.pin_bits(name, index, ASYNC_PINS):
                continue
            root, gates = self.clock(self.cells[name]['connections']['CLK'][0])
            if root != clock:
                raise Undecided(f'{owner} has a register on {root}, not on {clock}')
            sets.add(self.reset_set(bit))
        if len(sets) != 1:
            raise Undecided(f'the registers of {owner} give {len(sets)} reset sets for {clock}')
        self.domain_memo[clock] = sets.pop()
        return self.domain_memo[clock]

    def reset_set(self, bit):
        if bit in self.reset_memo:
            if self.reset_memo[bit] is None:
                raise Undecided(f'the reset of {self.show(bit)} depends on itself')
            return self.reset_memo[bit]
        name, index = self.registers[bit]
        cell = self.cells[name]
        asynchronous = [b for b in self.pin_bits(name, index, ASYNC_PINS) if isinstance(b, int)]
        if not asynchronous:
            return self.domain(self.clock(cell['connections']['CLK'][0])[0])
        self.reset_memo[bit] = None
        leaves = frozenset().union(*(self.cone(b) for b in asynchronous))
        if not leaves:
            raise Undecided(f'the asynchronous reset of {self.show(bit)} reaches no input or register')
        found = set()
        for leaf in leaves:
            if leaf in self.input_port:
                found.add(self.input_port[leaf])
            else:
                found |= self.reset_set(leaf)
        self.reset_memo[bit] = frozenset(found)
        return self.reset_memo[bit]

    def source_set(self, leaf):
        if leaf in self.registers:
            return self.reset_set(leaf)
        port = self.input_port[leaf]
        return frozenset([port]) if port in self.resets else frozenset()

    def show(self, bit):
        wire, index = self.register_name(bit) if bit in self.registers else (self.input_port[bit], None)
        return wire if index is None else f'{wire}[{index}]'

    # every register bit and memory input bit that receives, with its reset set and cone
    def receivers(self):
        for bit, (name, index) in self.registers.items():
            cell = self.cells[name]
            root, gates = self.clock(cell['connections']['CLK'][0])
            cone = frozenset().union(*(self.cone(b) for b in self.pin_bits(name, index, DATA_PINS) + gates))
            yield self.register_name(bit), self.reset_set(bit), cone
        for name, cell in self.cells.items():
            if cell['type'] not in self.macros:
                continue
            pins = cell['connections']
            for pin, bits in pins.items():
                if cell['port_directions'][pin] != 'input' or pin.endswith('_CLK') and pin.count('_') == 1:
                    continue
                clock_pin = pin.split('_')[0] + '_CLK'
                if clock_pin not in pins:
                    raise Undecided(f'no clock pin {clock_pin} on {name} for {pin}')
                root, gates = self.clock(pins[clock_pin][0])
                own = self.domain(root)
                for index, bit in enumerate(bits):
                    cone = frozenset().union(self.cone(bit), *(self.cone(b) for b in gates))
                    yield (f'{name}.{pin}', index if len(bits) > 1 else None), own, cone


def crossings(netlist):
    found = {}
    for (wire, index), own, cone in netlist.receivers():
        for leaf in cone:
            missing = netlist.source_set(leaf) - own
            if not missing:
                continue
            if leaf in netlist.registers:
                source, source_index = netlist.register_name(leaf)
            else:
                source, source_index = netlist.input_port[leaf], None
            key = (source, wire, tuple(sorted(missing)))
            sources, receivers = found.setdefault(key, (set(), set()))
            if source_index is not None:
                sources.add(source_index)
            if index is not None:
                receivers.add(index)
    return found


def label(wire, numbers):
    return f'{wire}[{indices(numbers)}]' if numbers else wire


def names(wire, numbers):
    return [wire] + [f'{wire}[{number}]' for number in sorted(numbers)]


class Row:
    def __init__(self, line, cells):
        self.line = line
        self.sources = self.patterns(cells[0])
        self.receivers = self.patterns(cells[1])
        self.reason = cells[2].strip()
        if not self.reason:
            raise ValueError('no reason')
        self.used = set()

    @staticmethod
    def patterns(text):
        items = [item.strip() for item in text.strip().rstrip(',').split(',')]
        found = []
        for item in items:
            match = re.fullmatch(r'``([A-Za-z0-9_.*\[\]]+)``', item)
            if not match:
                raise ValueError(f'not a pattern: {item!r}')
            found.append(match.group(1))
        return found

    def takes(self, sources, receivers):
        source = [p for p in self.sources if any(glob(p).match(n) for n in sources)]
        receiver = [p for p in self.receivers if any(glob(p).match(n) for n in receivers)]
        if source and receiver:
            self.used.update(('source', p) for p in source)
            self.used.update(('receiver', p) for p in receiver)
            return True
        return False

    def unused(self):
        return [p for p in self.sources if ('source', p) not in self.used] + \
               [p for p in self.receivers if ('receiver', p) not in self.used]


# the simple table under the section's heading, up to the next heading
def read_table(path):
    lines = Path(path).read_text().splitlines()
    underline = re.compile(r'([=\-~^"\'`#*+])\1+\s*$')
    headings = [n for n in range(len(lines) - 1)
                if lines[n].strip() and underline.match(lines[n + 1]) and len(lines[n + 1].rstrip()) >= len(lines[n].rstrip())
                and not underline.match(lines[n])]
    starts = [n for n in headings if lines[n].strip() == SECTION]
    if len(starts) != 1:
        raise Undecided(f'{len(starts)} sections "{SECTION}" in {path}')
    start = starts[0] + 2
    end = min([n for n in headings if n > starts[0]] + [len(lines)])
    border = re.compile(r'=+( +=+)+\s*$')
    marks = [n for n in range(start, end) if border.match(lines[n])]
    if len(marks) != 3:
        raise Undecided(f'the table of section "{SECTION}" has {len(marks)} borders, not 3')
    spans = [(m.start(), m.end()) for m in re.finditer('=+', lines[marks[0]])]
    if len(spans) != 3 or any(lines[n].rstrip() != lines[marks[0]].rstrip() for n in marks):
        raise Undecided(f'the table of section "{SECTION}" needs three columns and equal borders')

    rows, problems = [], []
    current = None
    for n in range(marks[1] + 1, marks[2]):
        text = lines[n]
        gaps = [text[spans[k][1]:spans[k + 1][0]] for k in range(2)]
        if not text.strip() or any(gap.strip() for gap in gaps):
            problems.append(f'line {n + 1} not read: {text.strip()!r}')
            current = None
            continue
        cells = [text[spans[0][0]:spans[0][1]], text[spans[1][0]:spans[1][1]], text[spans[2][0]:]]
        if cells[0].strip():
            current = [n + 1, cells]
            rows.append(current)
        elif current is None:
            problems.append(f'line {n + 1} continues no row: {text.strip()!r}')
        else:
            current[1] = [old + ' ' + new for old, new in zip(current[1], cells)]
    parsed = []
    for line, cells in rows:
        try:
            parsed.append(Row(line, cells))
        except ValueError as problem:
            problems.append(f'row at line {line} not read: {problem}')
    return parsed, problems


def run(command, log, seconds, **options):
    if seconds <= 0:
        raise TimeoutError
    with open(log, 'w') as output:
        try:
            return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=seconds, **options).returncode
        except subprocess.TimeoutExpired:
            raise TimeoutError


def check(args, out, left):
    if args.commit:
        source = out / 'rtl'
        source.mkdir()
        archive = subprocess.run(['git', '-C', str(ROOT), 'archive', args.commit, 'rtl', 'design.json'],
                                 capture_output=True)
        if archive.returncode != 0:
            raise Undecided(f'commit {args.commit} not in this checkout: {archive.stderr.decode().strip()}')
        subprocess.run(['tar', '-x', '-C', str(source)], input=archive.stdout, check=True)
        print(f'rtl: git commit {args.commit}')
    else:
        source = args.source.resolve()
        print(f'rtl: {source}')
    design = json.load(open(source / 'design.json'))

    rows, problems = read_table(args.table)
    print(f'table: {len(rows)} rows')

    for tool in ('yosys',):
        if shutil.which(tool) is None:
            raise Undecided(f'{tool} not found')
    environment = dict(os.environ, RESETS_SOURCE=str(source), RESETS_OUT=str(out / 'design.json'))
    if run(['yosys', '-c', str(HERE / 'reset_read.tcl')], out / 'read.log', left(), env=environment) != 0:
        raise Undecided(f'RTL not read, see {out}/read.log')
    netlist = Netlist(out / 'design.json', design)
    for clock in netlist.clocks:
        sets = ', '.join(sorted(netlist.domain(clock)))
        print(f'domain {clock}: {sets}')

    found = crossings(netlist)
    if left() <= 0:
        raise TimeoutError
    print(f'registers: {len(netlist.registers)} bits, {len(found)} crossings')
    unlisted = 0
    for (source, receiver, missing), (sources, receivers) in sorted(found.items()):
        row = next((row for row in rows if row.takes(names(source, sources), names(receiver, receivers))), None)
        unlisted += row is None
        print(f'{"listed" if row else "unlisted"} {label(source, sources)} -> {label(receiver, receivers)} '
              f'{" ".join(missing)}' + (f' (line {row.line})' if row else ''))
    for row in rows:
        if not row.used:
            problems.append(f'row at line {row.line} takes no crossing')
            continue
        for pattern in row.unused():
            problems.append(f'row at line {row.line}: {pattern} is in no crossing that the row takes')
    for problem in problems:
        print(problem)
    print(f'{len(found) - unlisted} crossings listed, {unlisted} unlisted, {len(problems)} problems in the table')
    return 'PASS' if not unlisted and not problems else 'FAIL'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', required=True, type=Path)
    parser.add_argument('--source', type=Path, default=ROOT)
    parser.add_argument('--commit')
    parser.add_argument('--table', type=Path, default=ROOT / 'doc' / 'interface.rst')
    parser.add_argument('--limit', type=float, default=120)
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)
    started = time.monotonic()

    def left():
        return args.limit - (time.monotonic() - started)

    out = args.out.resolve()
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    verdict = None
    try:
        verdict = check(args, out, left)
    except TimeoutError:
        print(f'stopped at the time limit of {args.limit:.0f} s')
    except Undecided as problem:
        print(f'undecided: {problem}')
    except (OSError, subprocess.SubprocessError, ValueError, KeyError, IndexError) as problem:
        print(f'undecided: {type(problem).__name__} {problem}')
    print(f'run time {time.monotonic() - started:.0f} s')
    print(f'RESET CROSSINGS {verdict or "FAIL"}')
    return {'PASS': 0, 'FAIL': 1}.get(verdict, 2)


if __name__ == '__main__':
    sys.exit(main())
