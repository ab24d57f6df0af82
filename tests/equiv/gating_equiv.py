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

# the RTL of release 1.0.1, read from git, so the checkout must hold that commit
RELEASE = '0ab1058'

# the later repair of the RTL, ported onto release 1.0.1 without its gates, is applied with no offset or
# fuzz, since a hunk that lands elsewhere would change what the proof compares
REPAIR = HERE / 'release_repair.patch'

# test mode opens every gate, and a gated register then loads whatever its data input holds, which need
# not match the release, so the proof holds this port low on both sides and covers functional mode
TEST_MODE = 'test_mode'

# flip-flops that proc and memory_map leave, and the same flip-flop with a clock enable
ENABLED = {'$dff': '$dffe', '$adff': '$adffe', '$aldff': '$aldffe', '$dffsr': '$dffsre'}
FLOPS = set(ENABLED) | set(ENABLED.values())


class Undecided(Exception):
    pass


def parameter(value, width=32):
    return format(value, f'0{width}b')


class Model:
    def __init__(self, path, top):
        self.document = json.load(open(path))
        self.top = top
        self.module = self.document['modules'][top]
        self.cells = self.module['cells']
        self.ports = self.module['ports']
        self.netnames = self.module['netnames']
        bits = [bit for net in self.netnames.values() for bit in net['bits'] if isinstance(bit, int)]
        bits += [bit for cell in self.cells.values() for pins in cell['connections'].values()
                 for bit in pins if isinstance(bit, int)]
        self.next_bit = max(bits) + 1
        self.gates = {}
        self.enables = {}

    def fresh(self, width=1):
        bits = list(range(self.next_bit, self.next_bit + width))
        self.next_bit += width
        return bits

    def add_cell(self, name, kind, pins, directions, parameters):
        self.cells[name] = {'hide_name': 1, 'type': kind, 'parameters': parameters, 'attributes': {},
                            'port_directions': directions, 'connections': pins}

    def logic(self, name, kind, first, second):
        output = self.fresh()[0]
        self.add_cell(name, kind, {'A': [first], 'B': [second], 'Y': [output]},
                      {'A': 'input', 'B': 'input', 'Y': 'output'},
                      {'A_SIGNED': parameter(0), 'B_SIGNED': parameter(0), 'A_WIDTH': parameter(1),
                       'B_WIDTH': parameter(1), 'Y_WIDTH': parameter(1)})
        return output

    # the free-running clock behind a gated clock, and the load enable that the gates on the way give
    def source(self, bit, seen=()):
        name, clock, enable, test_enable = self.gates[bit]
        if name in seen:
            raise Undecided(f'clock gates in a loop at {name}')
        if bit not in self.enables:
            load = self.logic(f'$gating${name}$enable', '$or', enable, test_enable)
            if clock in self.gates:
                root, outer = self.source(clock, seen + (name,))
                load = self.logic(f'$gating${name}$outer', '$and', load, outer)
            else:
                root = clock
            self.enables[bit] = (root, load)
        return self.enables[bit]

    def model_gates(self):
        for name, cell in self.cells.items():
            if cell['type'] != 'clock_gate':
                continue
            pins = cell['connections']
            if sorted(pins) != ['clk', 'enable', 'gated_clk', 'test_enable'] or any(len(b) != 1 for b in pins.values()):
                raise Undecided(f'clock gate {name} with pins {sorted(pins)}')
            if not isinstance(pins['gated_clk'][0], int):
                continue
            if pins['test_enable'] != self.ports[TEST_MODE]['bits']:
                raise Undecided(f'test enable of {name} is not {TEST_MODE}')
            self.gates[pins['gated_clk'][0]] = (name, pins['clk'][0], pins['enable'][0], pins['test_enable'][0])

        rewritten = 0
        for name, cell in list(self.cells.items()):
            if cell['type'] == 'clock_gate':
                continue
            for pin, bits in list(cell['connections'].items()):
                if not any(bit in self.gates for bit in bits):
                    continue
                if cell['type'] not in FLOPS or pin != 'CLK':
                    raise Undecided(f'gated clock reaches {cell["type"]} {name} at {pin}, which is not modelled')
                if int(cell['parameters']['CLK_POLARITY'], 2) != 1:
                    raise Undecided(f'{name} takes a gated clock on its falling edge, which is not modelled')
                root, load = self.source(bits[0])
                if cell['type'] in ENABLED:
                    cell['type'] = ENABLED[cell['type']]
                    cell['parameters']['EN_POLARITY'] = parameter(1)
                    cell['port_directions']['EN'] = 'input'
                else:
                    if int(cell['parameters']['EN_POLARITY'], 2) != 1:
                        enable = self.logic(f'$gating${name}$invert', '$xor', cell['connections']['EN'][0], '1')
                    else:
                        enable = cell['connections']['EN'][0]
                    load = self.logic(f'$gating${name}$load', '$and', enable, load)
                    cell['parameters']['EN_POLARITY'] = parameter(1)
                cell['connections']['EN'] = [load]
                cell['connections']['CLK'] = [root]
                rewritten += len(cell['connections']['Q'])

        for port, net in self.ports.items():
            if any(bit in self.gates for bit in net['bits']):
                raise Undecided(f'gated clock reaches the port {port}')
        for name, net in list(self.netnames.items()):
            net['bits'] = ['x' if bit in self.gates else bit for bit in net['bits']]
            if all(bit == 'x' for bit in net['bits']):
                del self.netnames[name]
        for name in [name for name, cell in self.cells.items() if cell['type'] == 'clock_gate']:
            del self.cells[name]
        return len(self.gates), rewritten

    def tie_low(self, port):
        bit = self.ports[port]['bits'][0]
        for cell in self.cells.values():
            for pin, bits in cell['connections'].items():
                cell['connections'][pin] = ['0' if b == bit else b for b in bits]

    # every other instance is cut out: its outputs become inputs of the top and its inputs outputs,
    # named after the instance pin, so both sides share the first and are compared on the second
    def cut_black_boxes(self):
        cut = []
        for name, cell in list(self.cells.items()):
            if cell['type'].startswith('$'):
                continue
            for pin, bits in cell['connections'].items():
                port = f'{name}.{pin}'
                direction = cell['port_directions'].get(pin)
                if direction == 'output':
                    if not all(isinstance(bit, int) for bit in bits):
                        raise Undecided(f'output {port} tied to a constant')
                    self.ports[port] = {'direction': 'input', 'bits': bits}
                elif direction == 'input':
                    copy = self.fresh(len(bits))
                    self.add_cell(f'$pin${port}', '$pos', {'A': bits, 'Y': copy}, {'A': 'input', 'Y': 'output'},
                                  {'A_SIGNED': parameter(0), 'A_WIDTH': parameter(len(bits)),
                                   'Y_WIDTH': parameter(len(bits))})
                    self.ports[port] = {'direction': 'output', 'bits': copy}
                    bits = copy
                else:
                    raise Undecided(f'pin {port} of {cell["type"]} is {direction}')
                self.netnames[port] = {'hide_name': 0, 'bits': bits, 'attributes': {}}
            del self.cells[name]
            cut.append(cell['type'])
        return cut

    # clock and edge of every register bit
    def clocks(self):
        names = {}
        for name, net in self.netnames.items():
            if len(net['bits']) == 1 and not name.startswith('$'):
                names.setdefault(net['bits'][0], []).append(name)
        for name, port in self.ports.items():
            if port['direction'] == 'input' and len(port['bits']) == 1:
                names[port['bits'][0]] = [name]
        found = {}
        for cell in self.cells.values():
            if cell['type'] in FLOPS:
                clock = cell['connections']['CLK'][0]
                label = min(names.get(clock, [str(clock)]), key=len)
                for bit in cell['connections']['Q']:
                    found[bit] = (label, int(cell['parameters']['CLK_POLARITY'], 2))
        return found

    # only register and port names are left to match, so that a renamed or reworded wire inside a cone
    # cannot stand as a point of its own
    def register_wires(self, registers):
        ports = {bit for port in self.ports.values() for bit in port['bits']}
        wires = {}
        for name in list(self.netnames):
            net = self.netnames[name]
            bits = [bit for bit in net['bits'] if isinstance(bit, int)]
            if name.startswith('$'):
                continue
            if bits and all(bit in registers for bit in bits):
                wires[name] = net
            elif name not in self.ports and not all(bit in ports for bit in bits):
                net['hide_name'] = 1
                self.netnames['$wire$' + name] = self.netnames.pop(name)
        return wires

    def write(self, path):
        json.dump({'creator': self.document['creator'], 'modules': {self.top: self.module}}, open(path, 'w'))


def run(command, log, seconds, **options):
    if seconds <= 0:
        raise TimeoutError
    with open(log, 'w') as output:
        try:
            return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=seconds, **options).returncode
        except subprocess.TimeoutExpired:
            raise TimeoutError


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', required=True, type=Path)
    parser.add_argument('--patch', type=Path)
    parser.add_argument('--limit', type=float, default=300)
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)
    started = time.monotonic()

    def left():
        return args.limit - (time.monotonic() - started)

    out = args.out.resolve()
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    verdict = 'UNDECIDED'
    try:
        verdict = prove(args, out, left)
    except TimeoutError:
        print(f'stopped at the time limit of {args.limit:.0f} s')
    except Undecided as problem:
        print(f'undecided: {problem}')
    print(f'run time {time.monotonic() - started:.0f} s')
    print(f'GATING EQUIV {verdict}')
    return {'PASS': 0, 'FAIL': 1}.get(verdict, 2)


def prove(args, out, left):
    release = out / 'release'
    release.mkdir()
    archive = subprocess.run(['git', '-C', str(ROOT), 'archive', RELEASE, 'rtl', 'design.json'], capture_output=True)
    if archive.returncode != 0:
        raise Undecided(f'commit {RELEASE} not in this checkout: {archive.stderr.decode().strip()}')
    subprocess.run(['tar', '-x', '-C', str(release)], input=archive.stdout, check=True)
    repair = subprocess.run(['patch', '-d', str(release), '-p1', '-i', str(REPAIR), '--fuzz=0', '--forward',
                             '--batch', '--no-backup-if-mismatch', '-r', '-'], capture_output=True, text=True)
    if repair.returncode != 0 or re.search(r'^Hunk ', repair.stdout, re.MULTILINE):
        print(repair.stdout + repair.stderr, end='')
        raise Undecided(f'{REPAIR.name} does not apply exactly to commit {RELEASE}')
    print(f'release 1.0.1: rtl/ of git commit {RELEASE} with {REPAIR.name}')

    gated = out / 'gated'
    gated.mkdir()
    shutil.copytree(ROOT / 'rtl', gated / 'rtl')
    shutil.copy(ROOT / 'design.json', gated / 'design.json')
    if args.patch:
        with open(args.patch) as patch:
            if subprocess.run(['patch', '-s', '-d', str(gated), '-p1'], stdin=patch).returncode != 0:
                raise Undecided(f'{args.patch} does not apply')
        print(f'gated: rtl/ of the checkout with {args.patch}')
    else:
        print('gated: rtl/ of the checkout')

    models = {}
    for side, folder in (('release', release), ('gated', gated)):
        top = json.load(open(folder / 'design.json'))['top']
        environment = dict(os.environ, GATING_SOURCE=str(folder), GATING_OUT=str(out / f'{side}.json'))
        if run(['yosys', '-c', str(HERE / 'gating_read.tcl')], out / f'{side}.read.log', left(), env=environment) != 0:
            raise Undecided(f'{side} RTL not read, see {out}/{side}.read.log')
        model = Model(out / f'{side}.json', top)
        gates, rewritten = model.model_gates()
        cut = model.cut_black_boxes()
        model.tie_low(TEST_MODE)
        print(f'{side}: {gates} clock gates modelled as load enables on {rewritten} register bits, '
              f'{len(cut)} black boxes cut at their pins')
        models[side] = model

    shapes = {side: {name: (port['direction'], len(port['bits'])) for name, port in model.ports.items()}
              for side, model in models.items()}
    if shapes['release'] != shapes['gated']:
        for name in sorted(set(shapes['release']) ^ set(shapes['gated'])):
            print(f'port {name} on one side only')
        raise Undecided('the two sides differ in their ports')

    # registers matched by wire name and shape, each bit on the same clock and edge in both
    clocks = {side: model.clocks() for side, model in models.items()}
    wires = {side: models[side].register_wires(clocks[side]) for side in models}
    shape = {side: {name: (len(net['bits']), net.get('offset', 0), net.get('upto', 0))
                    for name, net in wires[side].items()} for side in models}
    matched = sorted(name for name in set(shape['release']) & set(shape['gated'])
                     if shape['release'][name] == shape['gated'][name])
    unmatched = {}
    for side in models:
        covered = {bit for name in matched for bit in wires[side][name]['bits']}
        unmatched[side] = [bit for bit in clocks[side] if bit not in covered]
    print(f'registers: {len(clocks["release"])} bits in the release, {len(clocks["gated"])} gated, '
          f'{len(unmatched["release"])} and {len(unmatched["gated"])} without a partner, '
          f'{len(matched)} wire names matched')
    for side in models:
        names = {}
        for name, net in wires[side].items():
            for bit in net['bits']:
                names.setdefault(bit, name)
        for bit in unmatched[side][:20]:
            print(f'unmatched {side} register {names.get(bit, bit)}')
    moved = []
    for name in matched:
        pairs = zip(wires['release'][name]['bits'], wires['gated'][name]['bits'])
        for release_bit, gated_bit in pairs:
            if clocks['release'].get(release_bit) != clocks['gated'].get(gated_bit):
                moved.append((name, clocks['release'].get(release_bit), clocks['gated'].get(gated_bit)))
                break
    for name, before, after in moved[:20]:
        print(f'different {name}: clock and edge {before} in the release, {after} gated')
    if moved:
        return 'FAIL'

    for side, model in models.items():
        model.write(out / f'{side}.model.json')
    environment = dict(os.environ, GATING_FOLDER=str(out), GATING_TOP=models['release'].top)
    status = run(['yosys', '-c', str(HERE / 'gating_prove.tcl')], out / 'prove.log', left(), env=environment)
    if status != 0:
        raise Undecided(f'prover stopped with status {status}, see {out}/prove.log')

    # with every register matched, induction that leaves a point open has found a pair of equal states
    # and an input from which the two sides load different values, while unmatched state could explain it
    open_points = []
    failed = False
    for value in ('zero', 'one'):
        text = (out / f'status_{value}.txt').read_text()
        counts = re.search(r'(\d+) are proven and (\d+) are unproven', text)
        if not counts or int(counts.group(1)) + int(counts.group(2)) == 0:
            raise Undecided(f'no equivalence points, see {out}/status_{value}.txt')
        proven, unproven = int(counts.group(1)), int(counts.group(2))
        print(f'points with don\'t-care values as {value}: {proven} proven, {unproven} unproven')
        if unproven:
            failed = True
        for name, index in re.findall(r'Unproven \$equiv \S+: \\?(\S+?)(?:_gold)?( \[\d+\])?(?= )', text):
            point = name + index.strip()
            if point not in open_points:
                open_points.append(point)
    if not failed:
        return 'PASS'
    verdict = 'UNDECIDED' if unmatched['release'] or unmatched['gated'] else 'FAIL'
    for point in open_points[:40]:
        print(f'{"different" if verdict == "FAIL" else "unproven"} {point}')
    return verdict


if __name__ == '__main__':
    sys.exit(main())
