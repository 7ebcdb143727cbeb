#!/usr/bin/env python3
# Pin sides and order of the LEF abstract

import argparse
import re

from check_common import CheckFailed, main_guard, need_file, open_text

SIDES = ("west", "east", "north", "south")
EDGE_TOLERANCE = 0.0005
SPAN_TOLERANCE = 0.0005
SHOWN_PER_SIDE = 20
NAME = re.compile(r"^([A-Za-z_][A-Za-z0-9_]*)(?:\[(\d+)(?::(\d+))?\])?$")


# Interface document

def section_lines(path, title):
    lines = open_text(path).read().splitlines()
    for index in range(len(lines) - 1):
        underline = lines[index + 1]
        if lines[index].strip() == title and underline and set(underline) <= set("-=~") \
                and len(underline) >= len(title):
            end = index + 2
            while end < len(lines):
                following = lines[end + 1] if end + 1 < len(lines) else ""
                if lines[end].strip() and following and set(following) <= set("-=") \
                        and len(following) >= len(lines[end].strip()) and not lines[end].startswith(" "):
                    break
                end += 1
            return lines[index + 2:end]
    raise CheckFailed(f"no section '{title}' in {path}")


def read_side_table(lines, path):
    """Return {side: (layer, low, high, count)} from the section's simple table."""
    borders = [index for index, line in enumerate(lines) if line.strip() and set(line.strip()) <= set("= ")]
    if len(borders) < 3:
        raise CheckFailed(f"no side table in the pin placement section of {path}")
    columns = [match.span() for match in re.finditer(r"=+", lines[borders[0]])]

    def cells(line):
        padded = line.ljust(columns[-1][1])
        return [padded[start:end if column < len(columns) - 1 else None].strip()
                for column, (start, end) in enumerate(columns)]

    heads = [head.lower() for head in cells(lines[borders[0] + 1])]
    wanted = {"side": None, "layer": None, "span (um)": None, "pins": None}
    for key in wanted:
        if key not in heads:
            raise CheckFailed(f"side table of {path} has no column '{key}'")
        wanted[key] = heads.index(key)

    table = {}
    for line in lines[borders[1] + 1:borders[2]]:
        if not line.strip():
            continue
        row = cells(line)
        side = row[wanted["side"]].lower()
        span = re.match(r"^(-?[\d.]+) to (-?[\d.]+)$", row[wanted["span (um)"]])
        if side not in SIDES or not span or not row[wanted["pins"]].isdigit() or side in table:
            raise CheckFailed(f"unparsed row of the side table in {path}: '{line.strip()}'")
        table[side] = (row[wanted["layer"]], float(span.group(1)), float(span.group(2)), int(row[wanted["pins"]]))
    if sorted(table) != sorted(SIDES):
        raise CheckFailed(f"side table of {path} has {', '.join(sorted(table)) or 'no sides'}, not all four")
    return table


def expand(token):
    match = NAME.match(token)
    if not match:
        raise CheckFailed(f"unparsed pin name or range '{token}'")
    base, first, last = match.groups()
    if first is None:
        return [base]
    if last is None:
        return [f"{base}[{first}]"]
    first, last = int(first), int(last)
    step = 1 if last >= first else -1
    return [f"{base}[{bit}]" for bit in range(first, last + step, step)]


def read_side_orders(lines, path):
    """Return {side: [pin, ...]} from the literal blocks that follow 'West side ...::' and the like."""
    orders = {}
    index = 0
    while index < len(lines):
        opening = re.match(r"^(West|East|North|South) side\b.*::\s*$", lines[index])
        index += 1
        if not opening:
            continue
        side = opening.group(1).lower()
        if side in orders:
            raise CheckFailed(f"two pin lists for the {side} side in {path}")
        pins = []
        while index < len(lines) and (not lines[index].strip() or lines[index].startswith(" ")):
            for token in lines[index].replace(",", " ").split():
                pins.extend(expand(token))
            index += 1
        if not pins:
            raise CheckFailed(f"empty pin list for the {side} side in {path}")
        orders[side] = pins
    if sorted(orders) != sorted(SIDES):
        raise CheckFailed(f"pin lists in {path} cover {', '.join(sorted(orders)) or 'no side'}, not all four")
    return orders


# LEF abstract

def lef_statements(path):
    """Yield the LEF file's statements as word lists, comments left out."""
    words = []
    with open_text(path) as handle:
        for line in handle:
            parts = line.split("#", 1)[0].split()
            if not parts:
                continue
            # block openings and ends stand alone on their lines, without a semicolon
            if not words and parts[0] in ("MACRO", "PIN", "PORT", "OBS", "END", "UNITS") and ";" not in line:
                yield parts
                continue
            for word in parts:
                if word == ";":
                    yield words
                    words = []
                elif word.endswith(";"):
                    words.append(word[:-1])
                    yield words
                    words = []
                else:
                    words.append(word)
    if words:
        raise CheckFailed(f"LEF {path} ends inside a statement: {' '.join(words[:6])}")


def numbers(words, where):
    try:
        return [float(word) for word in words]
    except ValueError:
        raise CheckFailed(f"unparsed coordinates in {where}: {' '.join(words)}")


def read_abstract(path, macro_name):
    """Return (width, height, {pin: (use, [(layer, x0, y0, x1, y1)])}) of one macro."""
    macros = {}
    macro = None
    pin = None
    in_port = False
    in_obs = False
    layer = None
    for words in lef_statements(path):
        if not words:
            continue
        key = words[0]
        if in_obs:
            in_obs = key != "END" or len(words) != 1
            continue
        if macro is None:
            if key == "MACRO" and len(words) == 2:
                macro = {"name": words[1], "size": None, "pins": {}}
            continue
        if pin is None:
            if key == "PIN" and len(words) == 2:
                pin = {"name": words[1], "use": "SIGNAL", "shapes": []}
            elif key == "OBS":
                in_obs = True
            elif key == "SIZE" and len(words) == 4 and words[2] == "BY":
                macro["size"] = tuple(numbers([words[1], words[3]], f"SIZE of {macro['name']}"))
            elif key == "ORIGIN" and numbers(words[1:], f"ORIGIN of {macro['name']}") != [0.0, 0.0]:
                raise CheckFailed(f"macro {macro['name']} has ORIGIN {' '.join(words[1:])}, not 0 0")
            elif key == "END" and words[1:] == [macro["name"]]:
                macros[macro["name"]] = macro
                macro = None
            elif key == "END":
                raise CheckFailed(f"unexpected '{' '.join(words)}' in macro {macro['name']} of {path}")
            continue
        where = f"pin {pin['name']} of {path}"
        if in_port:
            if key == "END" and len(words) == 1:
                in_port = False
            elif key == "LAYER" and len(words) >= 2:
                layer = words[1]
            elif key in ("RECT", "POLYGON", "PATH"):
                values = words[1:]
                if values[:1] == ["MASK"]:
                    values = values[2:]
                if key != "RECT" and values[:1] == ["ITERATE"] or len(values) < 4 or len(values) % 2:
                    raise CheckFailed(f"unparsed {key} in {where}: {' '.join(words)}")
                points = numbers(values, where)
                xs, ys = points[0::2], points[1::2]
                if layer is None:
                    raise CheckFailed(f"shape before any LAYER in {where}")
                pin["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
            elif key not in ("CLASS", "WIDTH", "VIA"):
                raise CheckFailed(f"unparsed statement in a PORT of {where}: {' '.join(words)}")
            continue
        if key == "PORT":
            in_port = True
            layer = None
        elif key == "USE" and len(words) == 2:
            pin["use"] = words[1]
        elif key == "END" and words[1:] == [pin["name"]]:
            if pin["name"] in macro["pins"]:
                raise CheckFailed(f"pin {pin['name']} appears twice in {path}")
            macro["pins"][pin["name"]] = (pin["use"], pin["shapes"])
            pin = None
        elif key == "END":
            raise CheckFailed(f"unexpected '{' '.join(words)}' in {where}")
    if macro is not None or pin is not None:
        raise CheckFailed(f"LEF {path} ends inside a MACRO or PIN")
    if macro_name not in macros:
        raise CheckFailed(f"no macro {macro_name} in {path} (found {', '.join(macros) or 'none'})")
    found = macros[macro_name]
    if found["size"] is None:
        raise CheckFailed(f"macro {macro_name} in {path} has no SIZE")
    return found["size"][0], found["size"][1], found["pins"]


def place_pin(shapes, width, height):
    """Return (side or a fault, position along the side, layers) of one pin."""
    x0 = min(shape[1] for shape in shapes)
    y0 = min(shape[2] for shape in shapes)
    x1 = max(shape[3] for shape in shapes)
    y1 = max(shape[4] for shape in shapes)
    layers = sorted({shape[0] for shape in shapes})
    touched = [side for side, hit in (("west", x0 <= EDGE_TOLERANCE), ("east", x1 >= width - EDGE_TOLERANCE),
                                      ("north", y1 >= height - EDGE_TOLERANCE), ("south", y0 <= EDGE_TOLERANCE)) if hit]
    if len(touched) != 1:
        return ("corner" if touched else "inside"), None, layers
    side = touched[0]
    along = (y0 + y1) / 2 if side in ("west", "east") else (x0 + x1) / 2
    return side, along, layers


# Comparison

def body(check):
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--doc", required=True)
    parser.add_argument("--section", default="Pin placement")
    parser.add_argument("--macro", default="upwind_xct")
    options = parser.parse_args()

    # Read the table and the lists of the document
    doc_path = need_file(options.doc, "interface document")
    check.say(f"reading section '{options.section}' of {doc_path}")
    lines = section_lines(doc_path, options.section)
    table = read_side_table(lines, doc_path)
    orders = read_side_orders(lines, doc_path)
    expected_side = {}
    for side in SIDES:
        layer, low, high, count = table[side]
        if len(orders[side]) != count:
            raise CheckFailed(f"the table gives {count} pins on the {side} side, its list names {len(orders[side])}")
        for name in orders[side]:
            if name in expected_side:
                raise CheckFailed(f"{name} is listed twice in {doc_path} ({expected_side[name]} and {side})")
            expected_side[name] = side
        check.say(f"table: {side:<5} {count:>4} pins on {layer}, {low:.3f} to {high:.3f} um along the side")

    # Read the abstract and put every pin on a side
    lef_path = need_file(options.lef, "LEF abstract")
    check.say(f"reading {lef_path}")
    width, height, pins = read_abstract(lef_path, options.macro)
    supplies = sorted(name for name, (use, _) in pins.items() if use in ("POWER", "GROUND"))
    signals = {name: shapes for name, (use, shapes) in pins.items() if use not in ("POWER", "GROUND")}
    check.say(f"macro {options.macro}: {width:.3f} x {height:.3f} um, {len(signals)} signal pins, "
              f"supply pins left out: {', '.join(supplies) or 'none'}")
    placed = {side: [] for side in SIDES}
    faults = {"missing": 0, "extra": 0, "wrong side": 0, "out of order": 0, "off its span or layer": 0}
    for name in sorted(signals):
        if not signals[name]:
            check.say(f"FAULT {name}: no shapes in the abstract")
            faults["off its span or layer"] += 1
            continue
        side, along, layers = place_pin(signals[name], width, height)
        if name not in expected_side:
            check.say(f"FAULT {name}: in the abstract ({side}), not in the table")
            faults["extra"] += 1
        elif side not in SIDES:
            check.say(f"FAULT {name}: {'at a corner' if side == 'corner' else 'not on an edge'}, "
                      f"the table has it on the {expected_side[name]} side")
            faults["wrong side"] += 1
        elif side != expected_side[name]:
            check.say(f"FAULT {name}: on the {side} side, the table has it on the {expected_side[name]} side")
            faults["wrong side"] += 1
        else:
            placed[side].append((along, name, layers))
    for name in sorted(set(expected_side) - set(signals)):
        check.say(f"FAULT {name}: in the table ({expected_side[name]}), not in the abstract")
        faults["missing"] += 1

    # Compare each side's order, span and layer with the table
    rows = []
    for side in SIDES:
        layer, low, high, count = table[side]
        found = sorted(placed[side])
        names = [name for _, name, _ in found]
        present = set(names)
        wanted = [name for name in orders[side] if name in present]
        shown = 0
        for position, (have, want) in enumerate(zip(names, wanted), 1):
            if have != want:
                faults["out of order"] += 1
                shown += 1
                if shown <= SHOWN_PER_SIDE:
                    check.say(f"FAULT {side} side, position {position} from its start: {have}, the table has {want}")
        if shown > SHOWN_PER_SIDE:
            check.say(f"FAULT {side} side: {shown - SHOWN_PER_SIDE} more positions out of order")
        for along, name, layers in found:
            if layers != [layer]:
                check.say(f"FAULT {name}: on {', '.join(layers)}, the table has {layer} for the {side} side")
                faults["off its span or layer"] += 1
            if not low - SPAN_TOLERANCE <= along <= high + SPAN_TOLERANCE:
                check.say(f"FAULT {name}: at {along:.3f} um, outside the {side} span {low:.3f} to {high:.3f} um")
                faults["off its span or layer"] += 1
        used_layers = ",".join(sorted({layer_name for _, _, layers in found for layer_name in layers})) or "-"
        start = f"{found[0][0]:.3f}" if found else "-"
        end = f"{found[-1][0]:.3f}" if found else "-"
        verdict = "as the table" if shown == 0 else f"{shown} positions differ"
        rows.append(f"{side:<6} {count:>6} {len(found):>6} {start:>9} {end:>9}  {used_layers:<6}  {verdict}")
    print(f"{'side':<6} {'table':>6} {'found':>6} {'from um':>9} {'to um':>9}  layers  order")
    print("\n".join(rows))

    total = sum(faults.values())
    if total:
        reason = ", ".join(f"{count} {kind}" for kind, count in faults.items() if count)
        return False, str(total), reason
    return True, f"{len(signals)} pins", ""


if __name__ == "__main__":
    main_guard("abstract", body)
