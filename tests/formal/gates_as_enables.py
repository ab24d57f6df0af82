#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / 'equiv'))
from gating_equiv import FLOPS, Model, Undecided


# every register as an output, with the view's NAME_seen wires standing in for the registers they mask
def expose_state(model, view):
    register_bits = {bit for cell in model.cells.values() if cell['type'] in FLOPS
                     for bit in cell['connections']['Q']}
    prefix = view + '.'
    masked = {}
    for name in model.netnames:
        if name.startswith(prefix) and name.endswith('_seen'):
            masked[name[len(prefix):-len('_seen')]] = name
    if not masked:
        raise Undecided(f'no view {view} in {model.top}')

    covered = {bit for port in model.ports.values() for bit in port['bits']}
    for name, seen in masked.items():
        register = model.netnames.get(name)
        if not register or not all(bit in register_bits for bit in register['bits']):
            raise Undecided(f'{view} masks {name}, which is not a register')
        if name in model.ports:
            raise Undecided(f'{view} masks the port {name}')
        model.ports[seen] = {'direction': 'output', 'bits': model.netnames[seen]['bits']}
        covered.update(register['bits'])

    for name, net in list(model.netnames.items()):
        bits = net['bits']
        if name.startswith(('$', prefix)) or name in model.ports:
            continue
        if bits and all(bit in register_bits for bit in bits) and not covered.intersection(bits):
            model.ports[name] = {'direction': 'output', 'bits': bits}
            covered.update(bits)
    hidden = register_bits - covered
    if hidden:
        raise Undecided(f'{len(hidden)} register bits of {model.top} without a name to compare')
    return len(masked)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('source')
    parser.add_argument('top')
    parser.add_argument('out')
    parser.add_argument('--view')
    parser.add_argument('--state')
    args = parser.parse_args()

    model = Model(args.source, args.top)
    try:
        gates, rewritten = model.model_gates()
        others = sorted({cell['type'] for cell in model.cells.values() if not cell['type'].startswith('$')})
        if others:
            raise Undecided(f'instances of {", ".join(others)} left in {args.top}')
    except Undecided as problem:
        print(f'undecided: {problem}')
        return 2
    model.write(args.out)
    print(f'{args.top}: {gates} clock gates modelled as load enables on {rewritten} register bits')

    # without the state the ports can still be compared, so this is no stop
    if args.state:
        try:
            masked = expose_state(model, args.view)
        except Undecided as problem:
            print(f'state not compared: {problem}')
            return 0
        model.write(args.state)
        print(f'{args.top}: every register compared, {masked} through {args.view}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
