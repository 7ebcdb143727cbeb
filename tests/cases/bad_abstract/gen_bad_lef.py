#!/usr/bin/env python3
# Bad abstract for the pin check

import sys
from pathlib import Path

WIDTH, HEIGHT = 40.0, 30.0
PITCH = 0.192
SIDES = {
    # side: (layer, first position along the edge, pins in order, as the list writes them)
    "west": ("M4", 10.0, ["ct_tvalid", "ct_tlast", "ct_tready", "ct_tdata[0]", "ct_tdata[1]", "ct_tdata[2]",
                          "ct_tdata[3]"], "ct_tvalid ct_tlast ct_tready ct_tdata[0:3]"),
    "east": ("M4", 12.0, ["mb_tvalid", "mb_tready", "mb_tdata[1]", "mb_tdata[0]"], "mb_tvalid mb_tready mb_tdata[1:0]"),
    "north": ("M5", 20.0, ["apb_psel", "apb_penable", "irq"], "apb_psel apb_penable irq"),
    "south": ("M5", 21.0, ["core_clk", "core_rst_n", "scan_en"], "core_clk core_rst_n scan_en"),
}
TITLES = {"west": "West side", "east": "East side", "north": "North side", "south": "South side"}


def position(side, index):
    return SIDES[side][1] + index * PITCH


def rectangle(side, along):
    half = 0.012
    depth = 0.084
    if side == "west":
        return (0.0, along - half, depth, along + half)
    if side == "east":
        return (WIDTH - depth, along - half, WIDTH, along + half)
    if side == "north":
        return (along - half, HEIGHT - depth, along + half, HEIGHT)
    return (along - half, 0.0, along + half, depth)


def write_table(path):
    rows = []
    for side, (layer, _, pins, _) in SIDES.items():
        edge = {"west": "x = 0", "east": f"x = {WIDTH:g}", "north": f"y = {HEIGHT:g}", "south": "y = 0"}[side]
        span = f"{position(side, 0):.3f} to {position(side, len(pins) - 1):.3f}"
        rows.append(f"{side:<5}  {edge:<10}  {layer:<5}  {span:<18}  {len(pins)}")
    border = "=====  ==========  =====  ==================  ===="
    lines = ["Bad abstract", "============", "", "Pin placement", "-------------", "", border,
             "Side   Edge        Layer  Span (um)           Pins", border, *rows, border, ""]
    for side, (_, _, _, written) in SIDES.items():
        lines += [f"{TITLES[side]}::", "", f"    {written}", ""]
    Path(path).write_text("\n".join(lines))


def write_lef(path):
    placed = {side: list(pins) for side, (_, _, pins, _) in SIDES.items()}

    # swap two bits on the west side
    west = placed["west"]
    first, second = west.index("ct_tdata[1]"), west.index("ct_tdata[2]")
    west[first], west[second] = west[second], west[first]

    # move irq from the north side to the south side
    placed["north"].remove("irq")
    placed["south"].append("irq")

    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS", "    DATABASE MICRONS 1000 ;",
             "END UNITS", "", "MACRO upwind_xct", "  FOREIGN upwind_xct 0 0 ;", "  CLASS BLOCK ;",
             f"  SIZE {WIDTH:g} BY {HEIGHT:g} ;"]
    for side, pins in placed.items():
        layer = SIDES[side][0]
        for index, name in enumerate(pins):
            x0, y0, x1, y1 = rectangle(side, position(side, index))
            lines += [f"  PIN {name}", "    DIRECTION INPUT ;", "    USE SIGNAL ;", "    PORT", f"      LAYER {layer} ;",
                      f"        RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;", "    END", f"  END {name}"]
    lines += ["  PIN VDD", "    DIRECTION INOUT ;", "    USE POWER ;", "    PORT", "      LAYER M9 ;",
              f"        RECT  5.000 2.000 7.000 {HEIGHT - 2:.3f} ;", "    END", "  END VDD",
              "  OBS", "    LAYER M1 ;", f"      RECT  0.5 0.5 {WIDTH - 0.5:g} {HEIGHT - 0.5:g} ;", "  END",
              "END upwind_xct", "", "END LIBRARY", ""]
    Path(path).write_text("\n".join(lines))


if __name__ == "__main__":
    folder = Path(sys.argv[1] if len(sys.argv) > 1 else Path(__file__).parent)
    write_table(folder / "pins.rst")
    write_lef(folder / "bad.lef")
