#!/usr/bin/env python3
"""Holds a placed UPWIND-XCT layout (DEF) and the flow's settings to the floorplan and scan targets.

  check_floorplan.py --def build/upwind_xct/place.def [--config flow/config.mk] [--lef-dir DIR]
                     [--util-max 0.70] [--chains 16] [--balance 0.10]

Checks: utilisation (cells, taps and macros over the core); macros inside the core, on the manufacturing
grid, apart, with no cell in their 2 um keep-out; each macro's region and orientation by the plan; pin
sides and layers; 16 scan chains traced from scan_in[k] to scan_out[k], balanced within 10 %, each changing
clock at most once and only through a lockup latch (DLL, transparent low) on the earlier clock, none ending a
clock's segment on a synchronizer's first stage, reset synchronizers non-scan; routing layers
(M2..M7 for signals, and no signal wire above M7 in the DEF). Exits 1 with plain messages on a miss."""
import argparse, collections, glob, os, re, sys

ORIENT = {'N': 'R0', 'S': 'R180', 'FN': 'MY', 'FS': 'MX', 'W': 'R90', 'E': 'R270', 'FW': 'MX90', 'FE': 'MY90'}
CLOCK_CELLS = re.compile(r'^(BUF|INV|HB|CKINV)')
LOCKUP_CELLS = re.compile(r'^DLLx')

def parse_lef(paths):
    cells = {}
    for path in paths:
        name = None; pin = None
        for line in open(path, errors='replace'):
            w = line.split()
            if not w: continue
            if w[0] == 'MACRO': name = w[1]; cells[name] = {'size': (0, 0), 'pins': {}, 'cls': ''}
            elif name and w[0] == 'CLASS' and pin is None: cells[name]['cls'] = w[1]
            elif name and w[0] == 'SIZE': cells[name]['size'] = (float(w[1]), float(w[3]))
            elif name and w[0] == 'PIN': pin = w[1]
            elif name and pin and w[0] == 'DIRECTION': cells[name]['pins'][pin] = w[1]
            elif name and pin and w[0] == 'END' and len(w) > 1 and w[1] == pin: pin = None
            elif name and w[0] == 'END' and len(w) > 1 and w[1] == name: name = None
    return cells

def parse_def(path):
    d = {'comps': {}, 'pins': {}, 'nets': {}, 'wires': collections.Counter(), 'units': 1000}
    section = None; buf = ''
    for line in open(path, errors='replace'):
        s = line.strip()
        if s.startswith('UNITS DISTANCE MICRONS'): d['units'] = int(s.split()[3])
        elif s.startswith('DIEAREA'):
            nums = [int(x) for x in re.findall(r'-?\d+', s)]; d['die'] = (nums[0], nums[1], nums[-2], nums[-1])
        elif s.startswith('COMPONENTS'): section = 'comp'; continue
        elif s.startswith('PINS'): section = 'pin'; continue
        elif s.startswith('NETS') and not s.startswith('NETS_'): section = 'net'; continue
        elif s.startswith('SPECIALNETS'): section = 'special'; continue
        elif s.startswith('END '): section = None; buf = ''; continue
        if section is None or section == 'special': continue
        buf += ' ' + s
        if not s.endswith(';'): continue
        item, buf = buf.strip(), ''
        if section == 'comp':
            m = re.match(r'-\s+(\S+)\s+(\S+)', item)
            p = re.search(r'\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', item)
            if m: d['comps'][m.group(1)] = {'master': m.group(2), 'xy': (int(p.group(2)), int(p.group(3))) if p else None,
                                            'orient': p.group(4) if p else None}
        elif section == 'pin':
            m = re.match(r'-\s+(\S+)\s+\+\s+NET\s+(\S+)', item)
            if not m: continue
            layer = re.search(r'\+\s+LAYER\s+(\S+)', item)
            p = re.search(r'\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', item)
            direction = re.search(r'\+\s+DIRECTION\s+(\S+)', item)
            d['pins'][m.group(1)] = {'net': m.group(2), 'layer': layer.group(1) if layer else None,
                                     'xy': (int(p.group(2)), int(p.group(3))) if p else None,
                                     'dir': direction.group(1) if direction else None}
        elif section == 'net':
            m = re.match(r'-\s+(\S+)', item)
            if not m: continue
            head = item.split('+')[0]
            conns = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head)
            d['nets'][m.group(1)] = conns
            if 'ROUTED' in item:
                for layer in re.findall(r'(?:ROUTED|NEW)\s+(M\d+|Pad)', item): d['wires'][layer] += 1
    return d

def unescape(name): return name.replace('\\', '')

def main():
    ap = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    ap.add_argument('--def', dest='deffile', required=True)
    ap.add_argument('--config', default=os.path.join(os.path.dirname(__file__), '..', 'flow', 'config.mk'))
    ap.add_argument('--lef-dir', default=os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms/asap7/lef'))
    ap.add_argument('--core', nargs=2, type=float, help='expected core width and height (um)')
    ap.add_argument('--util-max', type=float, default=0.70)
    ap.add_argument('--util-min', type=float, default=0.0)
    ap.add_argument('--chains', type=int, default=16)
    ap.add_argument('--balance', type=float, default=0.10)
    ap.add_argument('--halo', type=float, default=2.0)
    ap.add_argument('--no-scan', action='store_true', help='skip the chain checks (a floorplan before stitching)')
    a = ap.parse_args()
    misses, notes = [], []
    miss = misses.append

    lefs = parse_lef(sorted(glob.glob(os.path.join(a.lef_dir, 'asap7sc7p5t_28_*_1x_220121a.lef'))) +
                     [os.path.join(a.lef_dir, m + '.lef') for m in ('fakeram_256x128', 'fakeram_256x64', 'fakeram7_64x256')])
    d = parse_def(a.deffile)
    u = d['units']
    dx0, dy0, dx1, dy1 = d['die']
    comps = d['comps']
    # core = die less the flow's margins (config.mk), else the die
    cfg = open(a.config).read() if os.path.exists(a.config) else ''
    def setting(name, default=None):
        m = re.search(r'^\s*(?:export\s+)?%s\s*[?:]?=\s*(.+?)\s*$' % name, cfg, re.M)
        return m.group(1) if m else default
    mx, my = float(setting('XCT_MARGIN_X', 0)), float(setting('XCT_MARGIN_Y', 0))
    cx0, cy0, cx1, cy1 = dx0 / u + mx, dy0 / u + my, dx1 / u - mx, dy1 / u - my
    W, H = cx1 - cx0, cy1 - cy0
    notes.append(f"die {(dx1 - dx0) / u:.2f} x {(dy1 - dy0) / u:.2f} um, core {W:.2f} x {H:.2f} um")
    if abs(W / H - 1.5) > 0.02: miss(f"core is {W:.2f} x {H:.2f} um, not 3:2 with the long edges north and south")
    if a.core and (abs(W - a.core[0]) > 1.0 or abs(H - a.core[1]) > 1.0):
        miss(f"core is {W:.2f} x {H:.2f} um, the flow asks for {a.core[0]:g} x {a.core[1]:g}")

    # ---- routing layers from the settings ----
    for name, want in (('MAX_ROUTING_LAYER', 'M7'), ('MIN_ROUTING_LAYER', 'M2')):
        got = setting(name)
        if got != want: miss(f"{name} is {got}, the plan has {want}")
    for layer, n in d['wires'].items():
        if layer in ('M8', 'M9', 'Pad'): miss(f"{n} signal wires on {layer}, above the top routing layer M7")

    # ---- cells, macros, utilisation ----
    def box(name):
        c = comps[name]; m = lefs.get(c['master'])
        if not m or not c['xy']: return None
        w, h = m['size']
        if ORIENT.get(c['orient'], 'R0') in ('R90', 'R270', 'MX90', 'MY90'): w, h = h, w
        x, y = c['xy'][0] / u, c['xy'][1] / u
        return (x, y, x + w, y + h)
    unknown = sorted({c['master'] for c in comps.values() if c['master'] not in lefs})
    if unknown: miss(f"cells without a LEF here: {unknown[:5]}")
    macros = {n: c for n, c in comps.items() if c['master'].startswith('fakeram')}
    unplaced = [n for n, c in comps.items() if not c['xy']]
    if unplaced: miss(f"{len(unplaced)} instances are not placed, e.g. {unescape(unplaced[0])}")
    area_cells = sum((lefs[c['master']]['size'][0] * lefs[c['master']]['size'][1]) for n, c in comps.items()
                     if c['master'] in lefs and n not in macros and not c['master'].startswith(('FILLER', 'DECAP')))
    area_macros = sum(lefs[c['master']]['size'][0] * lefs[c['master']]['size'][1] for c in macros.values())
    util = (area_cells + area_macros) / (W * H)
    notes.append(f"utilisation {util:.1%} (cells and taps {area_cells:.0f} um2, macros {area_macros:.0f} um2)")
    if util > a.util_max: miss(f"utilisation {util:.1%} is over {a.util_max:.0%}")
    if util < a.util_min: miss(f"utilisation {util:.1%} is under {a.util_min:.0%}")
    lanes = len({re.match(r'g_lane\[(\d+)\]', unescape(n)).group(1) for n in macros if unescape(n).startswith('g_lane[')})
    if len(macros) != 24 + 2 * lanes: miss(f"{len(macros)} SRAM macros; 16 window, 8 neighbour and 2 per lane ({lanes}) make {24 + 2 * lanes}")
    if not 1 <= lanes <= 4: miss(f"{lanes} lanes have staging banks; the floorplan places 1 to 4")
    mboxes = {}
    for n, c in macros.items():
        b = box(n); mboxes[n] = b
        if c['xy'][0] % 1 or c['xy'][1] % 1: miss(f"{unescape(n)} is off the manufacturing grid")
        if b[0] < cx0 - 1e-6 or b[1] < cy0 - 1e-6 or b[2] > cx1 + 1e-6 or b[3] > cy1 + 1e-6:
            miss(f"{unescape(n)} lies outside the core")
    names = sorted(mboxes)
    for i, p in enumerate(names):
        for q in names[i + 1:]:
            A, B = mboxes[p], mboxes[q]
            if min(A[2], B[2]) - max(A[0], B[0]) > 1e-6 and min(A[3], B[3]) - max(A[1], B[1]) > 1e-6:
                miss(f"macros {unescape(p)} and {unescape(q)} overlap")
    # keep-outs: no standard cell within the halo of a macro (binned for speed)
    bins = collections.defaultdict(list)
    for n, b in mboxes.items():
        for gx in range(int((b[0] - a.halo) // 20), int((b[2] + a.halo) // 20) + 1):
            for gy in range(int((b[1] - a.halo) // 20), int((b[3] + a.halo) // 20) + 1):
                bins[gx, gy].append(n)
    intruders = []
    for n, c in comps.items():
        if n in macros or not c['xy'] or c['master'] not in lefs: continue
        b = box(n)
        for mname in bins.get((int(b[0] // 20), int(b[1] // 20)), []):
            M = mboxes[mname]
            if b[0] < M[2] + a.halo - 1e-6 and b[2] > M[0] - a.halo + 1e-6 and b[1] < M[3] + a.halo - 1e-6 and b[3] > M[1] - a.halo + 1e-6:
                intruders.append((unescape(n), unescape(mname))); break
    if intruders: miss(f"{len(intruders)} cells inside a macro keep-out of {a.halo:g} um, e.g. {intruders[0][0]} at {intruders[0][1]}")

    # ---- macro regions and orientations (the plan, relative to the core) ----
    def rel(b): return (b[0] - cx0, b[1] - cy0, b[2] - cx0, b[3] - cy0)
    def inside(b, x0, y0, x1, y1, tol=0.5): return b[0] >= x0 - tol and b[1] >= y0 - tol and b[2] <= x1 + tol and b[3] <= y1 + tol
    stage_x0 = W - 2.0 - 76.0
    for n, c in macros.items():
        plain, b, o = unescape(n), rel(mboxes[n]), ORIENT.get(c['orient'], c['orient'])
        south = b[1] < H / 2
        m = re.match(r'u_window\.g_bank\[(\d+)\]', plain)
        if m:
            bank = int(m.group(1)); g, k = divmod(bank, 4)
            row_south = k < 2
            want = ('R180' if k % 2 == 0 else 'MX') if row_south else ('MY' if k % 2 == 0 else 'R0')
            if o != want: miss(f"{plain} is {o}; window bank {bank} (group {g}) wants {want}, read data toward the corridor")
            if south != row_south: miss(f"{plain} is in the {'south' if south else 'north'} row; bank {bank} belongs to the {'south' if row_south else 'north'} row")
            if not inside(b, 46, 0 if row_south else H - 84, 236, 84 if row_south else H): miss(f"{plain} lies outside the window band x 46-236 of its row")
            continue
        m = re.match(r'u_nbr\.g_bank\[(\d+)\]', plain)
        if m:
            bank = int(m.group(1))
            want = ('R180' if bank % 2 == 0 else 'MX') if bank < 4 else ('MY' if bank % 2 == 0 else 'R0')
            if o != want: miss(f"{plain} is {o}, neighbour bank {bank} wants {want}")
            # two stacked 42 um banks and the 0.48 um gap between them
            corner = 84.48
            if not inside(b, 0, 0 if bank < 4 else H - corner, 46.5, corner if bank < 4 else H): miss(f"{plain} lies outside its west-band corner")
            continue
        m = re.match(r'g_lane\[(\d+)\]\.u_stage\.g_bank\[(\d+)\]', plain)
        if m:
            lane, bank = int(m.group(1)), int(m.group(2))
            north = lane < 2
            want = ('MY' if bank == 0 else 'R0') if north else ('R180' if bank == 0 else 'MX')
            if o != want: miss(f"{plain} is {o}, staging bank {bank} of lane {lane} wants {want}")
            # two stacked 46.8 um banks and the 0.48 um gap between them
            if not inside(b, stage_x0, H - 94.08 if north else 0, W - 2.0, H if north else 94.08): miss(f"{plain} lies outside the {'north' if north else 'south'}-east staging block")
            continue
        miss(f"{plain} is a macro that the plan does not know")

    # ---- pins: sides and layers ----
    sides = {'west': re.compile(r'^ct_'), 'east': re.compile(r'^mb_'), 'north': re.compile(r'^(apb_p|irq)'),
             'south': re.compile(r'^(core_clk|core_rst_n|apb_clk|apb_rst_n|scan_)')}
    for pin, p in d['pins'].items():
        if p['net'] in ('VDD', 'VSS') or pin in ('VDD', 'VSS'): continue
        base = pin.split('[')[0]
        want = next((s for s, r in sides.items() if r.match(base)), None)
        if not p['xy']: miss(f"pin {pin} is not placed"); continue
        x, y = p['xy']
        tol = 0.2 * u   # the pin's origin sits half its shape inside the die
        got = 'west' if x <= dx0 + tol else 'east' if x >= dx1 - tol else 'south' if y <= dy0 + tol else 'north' if y >= dy1 - tol else 'inside'
        if want is None: miss(f"pin {pin} is not in the plan")
        elif got != want: miss(f"pin {pin} is on the {got} edge, the plan has {want}")
        if p['layer'] not in ('M4', 'M5', 'M6', 'M7'): miss(f"pin {pin} is on {p['layer']}, not an M4/M5-style pin layer")
        if want in ("north", "south") and abs(x / u - (cx0 + 240)) > 30:
            miss(f"pin {pin} is at x {x / u - cx0:.1f} um of the core, not near the spine (x 236-244)")

    # ---- scan chains ----
    if not a.no_scan:
        check_chains(a, d, lefs, miss, notes)

    for n in notes: print("check_floorplan:", n)
    if misses:
        for m in misses[:60]: print("check_floorplan: MISS:", m)
        if len(misses) > 60: print(f"check_floorplan: ... and {len(misses) - 60} more")
        print(f"check_floorplan: FAIL ({len(misses)} misses) in {a.deffile}")
        print(f"CHECK floorplan FAIL {len(misses)} " + "; ".join(misses))
        return 1
    print(f"check_floorplan: PASS {a.deffile}")
    print(f"CHECK floorplan PASS 0 {a.deffile}")
    return 0

def check_chains(a, d, lefs, miss, notes):
    comps, nets, pins = d['comps'], d['nets'], d['pins']
    pin_dir = lambda inst, pin: lefs.get(comps[inst]['master'], {}).get('pins', {}).get(pin, 'INPUT')
    by_pin = {}                      # (inst, pin) -> net
    drivers = {}                     # net -> (inst, pin) or ('PIN', port)
    for net, conns in nets.items():
        for inst, pin in conns:
            if inst == 'PIN':
                if pins.get(pin, {}).get('dir') == 'INPUT': drivers[net] = ('PIN', pin)
                continue
            if inst not in comps: continue
            by_pin[inst, pin] = net
            if pin_dir(inst, pin) == 'OUTPUT': drivers[net] = (inst, pin)
    loads = collections.defaultdict(list)
    for (inst, pin), net in by_pin.items():
        if pin_dir(inst, pin) == 'INPUT': loads[net].append((inst, pin))
    def clock_of(inst):
        net = by_pin.get((inst, 'CLK'))
        for _ in range(64):
            if net is None: return None
            drv = drivers.get(net)
            if drv is None: return None
            if drv[0] == 'PIN': return drv[1]
            m = comps[drv[0]]['master']
            if m.startswith('ICG'): net = by_pin.get((drv[0], 'CLK'))
            elif CLOCK_CELLS.match(m): net = by_pin.get((drv[0], 'A'))
            else: return None
        return None
    def first_stage(inst, clock):
        frontier, seen = [by_pin.get((inst, 'D'))], set()
        for _ in range(3):
            nxt = []
            for net in frontier:
                drv = drivers.get(net)
                if not drv or drv[0] == 'PIN' or drv in seen: continue
                seen.add(drv)
                m = comps[drv[0]]['master']
                if re.match(r'^(SDF|DFF)', m):
                    if clock_of(drv[0]) not in (None, clock): return True
                    continue
                if m.startswith('fakeram'): continue
                nxt += [by_pin[drv[0], p] for p, dr in lefs[m]['pins'].items() if dr == 'INPUT' and (drv[0], p) in by_pin]
            frontier = nxt
        return False
    scan_flops = {n for n, c in comps.items() if c['master'].startswith('SDFH')}
    for n, c in comps.items():
        if re.match(r'^(u_core_reset|u_apb_reset)\.', unescape(n)) and c['master'].startswith('SDF'):
            miss(f"reset synchronizer flop {unescape(n)} is a scan flop")
    port_of = collections.defaultdict(list)
    for p, q in pins.items():
        if p.startswith('scan_out'): port_of[q['net']].append(p)
    def through_buffers(net):
        """The net and those behind buffers and inverters on it (port and hold buffers on a chain)."""
        found, todo = [], [net]
        while todo and len(found) < 4096:
            n = todo.pop(); found.append(n)
            for i, p in loads.get(n, []):
                if p == 'A' and re.match(r'^(BUF|INV|HB|CKINV)', comps[i]['master']):
                    out = by_pin.get((i, 'Y'))
                    if out and out not in found: todo.append(out)
        return found
    lockup_cells = {n for n, c in comps.items() if LOCKUP_CELLS.match(c['master'])}
    chains, seen = [], set()
    for k in range(a.chains):
        port = f"scan_in[{k}]"
        net = pins.get(port, {}).get('net')
        if net is None: miss(f"no port {port}"); continue
        chain, latch_after, ok = [], {}, False
        for _ in range(len(scan_flops) + len(lockup_cells) + 2):
            sis, latches, outs = [], [], []
            for n2 in through_buffers(net):
                sis += [(i, p) for i, p in loads.get(n2, []) if p == 'SI' and i in scan_flops]
                latches += [i for i, p in loads.get(n2, []) if p == 'D' and i in lockup_cells]
                outs += port_of.get(n2, [])
            if outs:
                if outs[0] != f"scan_out[{k}]": miss(f"chain from {port} ends at {outs[0]}")
                ok = True; break
            # a lockup latch passes the chain on from its Q
            if len(latches) == 1 and not sis and chain:
                inst = latches[0]
                if inst in seen: miss(f"lockup latch {unescape(inst)} is in two chains or loops"); break
                seen.add(inst); latch_after[len(chain)] = inst
                net = by_pin.get((inst, 'Q'))
                continue
            if len(sis) != 1 or latches:
                miss(f"chain from {port} breaks after {len(chain)} flops ({len(sis)} scan inputs and "
                     f"{len(latches)} lockup latches on net {net})"); break
            inst = sis[0][0]
            if inst in seen: miss(f"{unescape(inst)} is in two chains or loops"); break
            seen.add(inst); chain.append(inst)
            net = by_pin.get((inst, 'QN'))
        if ok: chains.append((chain, latch_after))
    if len(chains) != a.chains: miss(f"{len(chains)} complete scan chains, the plan has {a.chains}")
    left = scan_flops - seen
    if left: miss(f"{len(left)} scan flops are on no chain, e.g. {unescape(sorted(left)[0])}")
    stray = lockup_cells - seen
    if stray: miss(f"{len(stray)} latches are on no chain, e.g. {unescape(sorted(stray)[0])}")
    lens, mixed = [], 0
    for k, (chain, latch_after) in enumerate(chains):
        lens.append(len(chain))
        clocks = [clock_of(i) for i in chain]
        changes = 0
        for pos in range(1, len(chain)):
            earlier, later, latch = clocks[pos - 1], clocks[pos], latch_after.get(pos)
            if earlier == later:
                if latch: miss(f"chain {k} has lockup latch {unescape(latch)} between two {earlier} flops")
                continue
            changes += 1
            if not latch:
                miss(f"chain {k} changes clock from {earlier} to {later} without a lockup latch, after {unescape(chain[pos - 1])}")
                continue
            if clock_of(latch) != earlier:
                miss(f"chain {k} changes clock through lockup latch {unescape(latch)} on {clock_of(latch)}, not on {earlier}")
            if first_stage(chain[pos - 1], earlier):
                miss(f"chain {k} feeds lockup latch {unescape(latch)} from a synchronizer's first stage {unescape(chain[pos - 1])}")
        if changes > 1: miss(f"chain {k} changes clock {changes} times, more than once")
        if len(chain) in latch_after: miss(f"chain {k} ends on lockup latch {unescape(latch_after[len(chain)])}")
        if changes: mixed += 1
        if chain and first_stage(chain[-1], clocks[-1]): miss(f"chain {k} ends on a synchronizer's first stage {unescape(chain[-1])}")
    if lens:
        notes.append(f"scan: {len(lens)} chains of {min(lens)}..{max(lens)} flops, {mixed} of them change clock")
        if max(lens) > (1 + a.balance) * min(lens): miss(f"scan chains are {min(lens)}..{max(lens)} flops, not within {a.balance:.0%}")

if __name__ == '__main__':
    sys.exit(main())
