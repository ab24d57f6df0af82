#!/usr/bin/env python3
import re
import sys
from collections import deque

netlist, register, copy = sys.argv[1:4]
text = open(netlist).read()

# instances of the routed netlist, one statement each
instance = re.compile(r'^ (sg13g2_\w+) (\\\S+ |\S+) \((.*?)\);', re.M | re.S)
pin = re.compile(r'\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)')
cells = []
driver = {}
for match in instance.finditer(text):
    kind, name, body = match.group(1), match.group(2).strip(), match.group(3)
    pins = {p: net.strip() for p, net in pin.findall(body)}
    cells.append((kind, name, pins, match))
    for output in ('X', 'Y', 'Q'):
        if output in pins:
            driver[pins[output]] = len(cells) - 1

flop = next((cell for cell in cells if cell[1].lstrip('\\').startswith(register + '$')), None)
if flop is None:
    sys.exit(f'no flip-flop for {register}')

# a two-input NAND a few gates up the data cone becomes a NOR
queue = deque([(flop[2]['D'], 0)])
seen = set()
target = None
while queue and target is None:
    net, depth = queue.popleft()
    if net in seen or net not in driver:
        continue
    seen.add(net)
    kind, name, pins, match = cells[driver[net]]
    if 'dfrbp' in kind:
        continue
    if kind == 'sg13g2_nand2_1' and depth >= 3:
        target = cells[driver[net]]
        break
    queue.extend((pins[p], depth + 1) for p in pins if p not in ('X', 'Y', 'Q'))
if target is None:
    sys.exit(f'no NAND gate in the cone of {register}')

kind, name, pins, match = target
start = match.start(1)
open(copy, 'w').write(text[:start] + 'sg13g2_nor2_1' + text[start + len(kind):])
print(f'{name} ({kind}) in the data cone of {register} is now sg13g2_nor2_1')
print(f'EXPECT different {register}:')
