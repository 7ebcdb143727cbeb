#!/usr/bin/env python3
# Hold buffer area of the final layout

import argparse
import re
from collections import Counter

from check_common import (CheckFailed, is_physical_only, main_guard, need_file, platform_lefs,
                          read_def_components, read_lef_sizes)

LIMIT_PERCENT = 7.0


def body(check):
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--pattern", default=r"^hold\d*")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT)
    options = parser.parse_args()

    # Read cell sizes and placed instances
    lefs = platform_lefs(options.platform) + [need_file(path, "LEF") for path in options.lef]
    sizes = read_lef_sizes(lefs)
    check.say(f"{len(sizes)} LEF macros from {len(lefs)} files")
    def_path = need_file(options.def_path, "final DEF")
    check.say(f"reading {def_path}")
    _, _, components = read_def_components(def_path)
    check.say(f"{len(components)} components")

    # Add up standard-cell and hold-buffer area
    pattern = re.compile(options.pattern)
    cell_area = 0.0
    hold_area = 0.0
    hold_cells = Counter()
    missing = Counter()
    for instance, cell, _ in components:
        if cell not in sizes:
            missing[cell] += 1
            continue
        width, height, kind = sizes[cell]
        if is_physical_only(cell) or kind.startswith("BLOCK"):
            continue
        area = width * height
        cell_area += area
        if pattern.search(instance):
            hold_area += area
            hold_cells[cell] += 1
    if missing:
        names = ", ".join(sorted(missing)[:5])
        raise CheckFailed(f"{sum(missing.values())} instances of cells missing from the LEF ({names})")
    if cell_area <= 0.0:
        raise CheckFailed("no standard-cell area in the DEF")

    # Report
    count = sum(hold_cells.values())
    check.say(f"instances matching {options.pattern}: {count}")
    for cell, number in hold_cells.most_common(8):
        print(f"    {cell:<28} {number:>7}")
    unexpected = [cell for cell in hold_cells if not re.match(r"(BUF|HB|INV|CKINV)", cell)]
    if unexpected:
        raise CheckFailed(f"instances named as hold buffers are not buffers: {', '.join(sorted(unexpected)[:5])}")
    share = 100.0 * hold_area / cell_area
    print(f"hold buffer area    {hold_area:12.3f} um2")
    print(f"standard-cell area  {cell_area:12.3f} um2 (macros, taps, fillers and decaps left out)")
    print(f"share               {share:12.3f} %")

    figure = f"{share:.2f}%"
    if share >= options.limit:
        return False, figure, f"hold buffers reach {options.limit:g}% of standard-cell area"
    return True, figure, ""


if __name__ == "__main__":
    main_guard("hold_share", body)
