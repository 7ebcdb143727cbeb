#!/usr/bin/env python3
"""Core outline (3:2) from synthesis at a utilisation: (cells + scan uplift + macros) / util.
usage: outline.py synth.v synth_cells.txt UTIL_PERCENT   -> make variables XCT_CORE_W/H"""
import math, re, sys
netlist, cells, util = sys.argv[1], sys.argv[2], float(sys.argv[3]) / 100
area = None
for line in open(cells):
    m = re.match(r'\s*\d+\s+([\d.]+)\s+cells', line)
    if m: area = float(m.group(1)); break
if area is None: sys.exit("outline.py: no cell area in " + cells)
text = open(netlist).read()
flops = len(re.findall(r'^\s*DFFHQNx\d_ASAP7', text, re.M))
macros = {'fakeram_256x128': 16.72 * 84.0, 'fakeram_256x64': 16.72 * 42.0, 'fakeram7_64x256': 33.25 * 46.8}
macro_area = sum(len(re.findall(r'^\s*%s\s' % k, text, re.M)) * a for k, a in macros.items())
scan = flops * (0.3645 - 0.2916)
need = (area - macro_area + scan) * 1.04 + macro_area   # the cell area includes the macros; 4 % for taps
core = need / util
k = max(math.ceil(math.sqrt(core / (1.62 * 1.08))), 223)   # W = 1.62 k, H = 1.08 k (sites and rows); at least 360 x 240
print(f"# cells {area:.0f} um2, scan +{scan:.0f}, macros {macro_area:.0f}, at {util:.0%}: {core:.0f} um2")
print(f"XCT_CORE_W = {1.62 * k:.2f}")
print(f"XCT_CORE_H = {1.08 * k:.2f}")
