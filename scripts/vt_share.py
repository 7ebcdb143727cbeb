#!/usr/bin/env python3
# Threshold-voltage mix of the final layout

import argparse
from collections import Counter

from check_common import CheckFailed, is_physical_only, main_guard, need_file, read_def_components, threshold_of

LIMIT_SLVT_PERCENT = 28.0


def body(check):
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--limit", type=float, default=LIMIT_SLVT_PERCENT)
    options = parser.parse_args()

    # Read the placed instances
    def_path = need_file(options.def_path, "final DEF")
    check.say(f"reading {def_path}")
    _, _, components = read_def_components(def_path)
    check.say(f"{len(components)} components")

    # Sort standard cells by threshold
    counts = Counter()
    skipped = Counter()
    unknown = Counter()
    for _, cell, _ in components:
        if is_physical_only(cell):
            skipped["physical"] += 1
            continue
        threshold = threshold_of(cell)
        if threshold is None:
            if cell.startswith("fakeram"):
                skipped["macro"] += 1
            else:
                unknown[cell] += 1
            continue
        counts[threshold] += 1
    if unknown:
        names = ", ".join(sorted(unknown)[:5])
        raise CheckFailed(f"{sum(unknown.values())} instances of cells with no ASAP7 threshold suffix ({names})")
    total = sum(counts.values())
    if total == 0:
        raise CheckFailed("no standard cells in the DEF")
    check.say(f"left out: {skipped['physical']} taps, fillers and decaps, {skipped['macro']} macros")

    # Report each threshold
    share = {vt: 100.0 * counts[vt] / total for vt in ("SL", "L", "R", "SRAM")}
    print(f"{'threshold':<10} {'cells':>8} {'share':>8}")
    for vt, label in (("SL", "SLVT"), ("L", "LVT"), ("R", "RVT"), ("SRAM", "SRAM")):
        print(f"{label:<10} {counts[vt]:>8} {share[vt]:>7.2f}%")
    print(f"{'all':<10} {total:>8}")

    figure = f"{share['SL']:.2f}%"
    if share["SL"] > options.limit:
        return False, figure, f"SLVT share above {options.limit:g}%"
    return True, figure, ""


if __name__ == "__main__":
    main_guard("vt_share", body)
