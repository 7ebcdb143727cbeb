#!/usr/bin/env python3
"""Generates bad.def: a small placed UPWIND-XCT-like layout that breaks the floorplan and scan targets on
purpose (deliberate test input for scripts/check_floorplan.py): a window bank in R0 in the south row, an
ct_ pin on the north edge, a cell in a macro keep-out, and five scan chains (the plan has 16). Chain 0 changes
clock without a lockup latch, chain 2 through a proper one (no miss), chain 3 changes clock twice and chain 4
through a latch on the later clock."""
import sys
U = 1000
die = (0, 0, 366 * U, 244 * U)
comps = [
    # (name, master, x, y, orient)
    ('u_window.g_bank\\[0\\].u_sram.u_macro', 'fakeram_256x128', 49.0, 2.16, 'N'),   # south row wants S (R180)
    ('u_window.g_bank\\[1\\].u_sram.u_macro', 'fakeram_256x128', 78.72, 2.16, 'FS'),
    ('u_core_reset.s\\[0\\]', 'DFFASRHQNx1_ASAP7_75t_L', 240.0, 120.0, 'N'),
    ('ff_core_a', 'SDFHx1_ASAP7_75t_L', 150.0, 120.06, 'N'),
    ('ff_core_b', 'SDFHx1_ASAP7_75t_L', 152.0, 120.06, 'N'),
    ('ff_apb_a', 'SDFHx1_ASAP7_75t_L', 240.0, 200.07, 'N'),
    ('ff_core_c', 'SDFHx1_ASAP7_75t_L', 154.0, 120.06, 'N'),
    ('ff_apb_d', 'SDFHx1_ASAP7_75t_L', 242.0, 200.07, 'N'),
    ('xct_lockup_2', 'DLLx1_ASAP7_75t_L', 244.0, 200.07, 'N'),
    ('ff_core_d', 'SDFHx1_ASAP7_75t_L', 156.0, 120.06, 'N'),
    ('ff_apb_e', 'SDFHx1_ASAP7_75t_L', 246.0, 200.07, 'N'),
    ('xct_lockup_3', 'DLLx1_ASAP7_75t_L', 248.0, 200.07, 'N'),
    ('ff_core_e', 'SDFHx1_ASAP7_75t_L', 158.0, 120.06, 'N'),
    ('xct_lockup_3_1', 'DLLx1_ASAP7_75t_L', 160.0, 120.06, 'N'),
    ('ff_apb_f', 'SDFHx1_ASAP7_75t_L', 250.0, 200.07, 'N'),
    ('ff_apb_g', 'SDFHx1_ASAP7_75t_L', 252.0, 200.07, 'N'),
    ('xct_lockup_4', 'DLLx1_ASAP7_75t_L', 162.0, 120.06, 'N'),
    ('ff_core_f', 'SDFHx1_ASAP7_75t_L', 164.0, 120.06, 'N'),
    ('intruder', 'INVx1_ASAP7_75t_L', 66.5, 40.02, 'N'),                                # inside bank 0's keep-out
]
pins = [  # name, net, dir, layer, x, y
    ('core_clk', 'core_clk', 'INPUT', 'M5', 240.0, 0.0), ('apb_clk', 'apb_clk', 'INPUT', 'M5', 241.0, 0.0),
    ('scan_in[0]', 'si0', 'INPUT', 'M5', 238.0, 0.0), ('scan_out[0]', 'so0', 'OUTPUT', 'M5', 239.0, 0.0),
    ('scan_in[1]', 'si1', 'INPUT', 'M5', 242.0, 0.0), ('scan_out[1]', 'so1', 'OUTPUT', 'M5', 243.0, 0.0),
    ('scan_in[2]', 'si2', 'INPUT', 'M5', 244.0, 0.0), ('scan_out[2]', 'so2', 'OUTPUT', 'M5', 245.0, 0.0),
    ('scan_in[3]', 'si3', 'INPUT', 'M5', 246.0, 0.0), ('scan_out[3]', 'so3', 'OUTPUT', 'M5', 247.0, 0.0),
    ('scan_in[4]', 'si4', 'INPUT', 'M5', 248.0, 0.0), ('scan_out[4]', 'so4', 'OUTPUT', 'M5', 249.0, 0.0),
    ('ct_tvalid', 'ctv', 'INPUT', 'M5', 100.0, 244.0),                                  # ct_ belongs west
]
nets = {
    'core_clk': [('PIN', 'core_clk'), ('ff_core_a', 'CLK'), ('ff_core_b', 'CLK'), ('ff_core_c', 'CLK'), ('ff_core_d', 'CLK'),
                 ('ff_core_e', 'CLK'), ('xct_lockup_3_1', 'CLK'), ('xct_lockup_4', 'CLK'), ('ff_core_f', 'CLK')],
    'apb_clk': [('PIN', 'apb_clk'), ('ff_apb_a', 'CLK'), ('ff_apb_d', 'CLK'), ('xct_lockup_2', 'CLK'), ('ff_apb_e', 'CLK'),
                ('xct_lockup_3', 'CLK'), ('ff_apb_f', 'CLK'), ('ff_apb_g', 'CLK')],
    'si0': [('PIN', 'scan_in[0]'), ('ff_core_a', 'SI')], 'q0': [('ff_core_a', 'QN'), ('ff_apb_a', 'SI')],
    'so0': [('ff_apb_a', 'QN'), ('PIN', 'scan_out[0]')],                                # chain 0 mixes clocks
    'si1': [('PIN', 'scan_in[1]'), ('ff_core_b', 'SI')], 'q1': [('ff_core_b', 'QN'), ('ff_core_c', 'SI')],
    'so1': [('ff_core_c', 'QN'), ('PIN', 'scan_out[1]')],
    'si2': [('PIN', 'scan_in[2]'), ('ff_apb_d', 'SI')], 'q2a': [('ff_apb_d', 'QN'), ('xct_lockup_2', 'D')],
    'q2b': [('xct_lockup_2', 'Q'), ('ff_core_d', 'SI')], 'so2': [('ff_core_d', 'QN'), ('PIN', 'scan_out[2]')],
    'si3': [('PIN', 'scan_in[3]'), ('ff_apb_e', 'SI')], 'q3a': [('ff_apb_e', 'QN'), ('xct_lockup_3', 'D')],
    'q3b': [('xct_lockup_3', 'Q'), ('ff_core_e', 'SI')], 'q3c': [('ff_core_e', 'QN'), ('xct_lockup_3_1', 'D')],
    'q3d': [('xct_lockup_3_1', 'Q'), ('ff_apb_f', 'SI')], 'so3': [('ff_apb_f', 'QN'), ('PIN', 'scan_out[3]')],
    'si4': [('PIN', 'scan_in[4]'), ('ff_apb_g', 'SI')], 'q4a': [('ff_apb_g', 'QN'), ('xct_lockup_4', 'D')],
    'q4b': [('xct_lockup_4', 'Q'), ('ff_core_f', 'SI')], 'so4': [('ff_core_f', 'QN'), ('PIN', 'scan_out[4]')],
}
out = open(sys.argv[1] if len(sys.argv) > 1 else 'bad.def', 'w')
out.write('VERSION 5.8 ;\nDIVIDERCHAR "/" ;\nBUSBITCHARS "[]" ;\nDESIGN upwind_xct ;\nUNITS DISTANCE MICRONS %d ;\n' % U)
out.write('DIEAREA ( %d %d ) ( %d %d ) ;\n' % die)
out.write('COMPONENTS %d ;\n' % len(comps))
for n, m, x, y, o in comps:
    out.write('    - %s %s + PLACED ( %d %d ) %s ;\n' % (n, m, round((x + 3) * U), round((y + 2) * U), o))
out.write('END COMPONENTS\nPINS %d ;\n' % len(pins))
for n, net, d, layer, x, y in pins:
    out.write('    - %s + NET %s + DIRECTION %s + USE SIGNAL\n      + LAYER %s ( -24 0 ) ( 24 48 )\n      + PLACED ( %d %d ) N ;\n'
              % (n, net, d, layer, round(x * U) + (3 * U if y not in (0.0, 244.0) else 0), round(y * U)))
out.write('END PINS\nNETS %d ;\n' % len(nets))
for n, conns in nets.items():
    out.write('    - %s %s ;\n' % (n, ' '.join('( %s %s )' % c for c in conns)))
out.write('END NETS\nEND DESIGN\n')
