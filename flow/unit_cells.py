#!/usr/bin/env python3
"""Cells per top-level unit of a flat netlist. Registers and kept cells carry their hierarchy in their names
(u_window.g_bank[0]...); logic with made-up names (_123_) counts for the unit of the nearest named cell
that it drives (breadth-first through the logic), else for the unit of the nearest named cell driving it."""
import collections, re, sys
OUTPUTS = {'Y', 'QN', 'Q', 'GCLK', 'H', 'L', 'SN', 'CON', 'rd_out', 'IQ', 'IQN'}
inst_re = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($')
pin_re = re.compile(r'\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)')
cells, cur = {}, None
for line in open(sys.argv[1]):
    m = inst_re.match(line.rstrip())
    if m and m.group(1) not in ('module',):
        cur = m.group(2).lstrip('\\').strip(); cells[cur] = (m.group(1), {}); continue
    if cur is not None:
        for pin, net in pin_re.findall(line):
            cells[cur][1].setdefault(pin, []).append(net.strip().lstrip('\\'))
        if line.strip().startswith(');'):
            cur = None

def unit_of(name):
    head = re.match(r'(g_lane\[\d+\])\.(u_\w+)', name)
    if head: return f"{head.group(1)}.{head.group(2)}"
    return name.split('.')[0] if '.' in name and not name.startswith('_') else None

loads, drivers = collections.defaultdict(list), {}
for name, (ref, pins) in cells.items():
    for pin, nets in pins.items():
        for net in nets:
            if pin in OUTPUTS: drivers[net] = name
            else: loads[net].append(name)
known = {n: unit_of(n) for n in cells}
def search(start, forward):
    seen, frontier = {start}, [start]
    for _ in range(64):
        nxt = []
        for c in frontier:
            for pin, nets in cells[c][1].items():
                if (pin in OUTPUTS) != forward: continue
                for net in nets:
                    for o in (loads[net] if forward else [drivers.get(net)]):
                        if o is None or o in seen: continue
                        if known.get(o): return known[o]
                        seen.add(o); nxt.append(o)
        if not nxt: return None
        frontier = nxt
    return None
units = collections.Counter()
for name in cells:
    u = known[name] or search(name, True) or search(name, False) or '(top)'
    units[u] += 1
print(f"# cells per top-level unit ({sys.argv[1]}); logic counts for the unit it drives")
for unit, n in sorted(units.items()):
    print(f"{unit:32s} {n:8d}")
print(f"{'total':32s} {sum(units.values()):8d}")
