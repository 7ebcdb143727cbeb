# Layout picture by unit
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
def_path, png = sys.argv[1], sys.argv[2]

# read cell sizes and output pins from the LEFs
sizes = {}
outputs = {}
for name in sorted(os.listdir(platform)):
    if not name.endswith(".lef"):
        continue
    macro = pin = None
    with open(os.path.join(platform, name)) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                outputs.setdefault(macro, set()).add(pin)
print(f"layout_image: {len(sizes)} cell sizes", flush=True)

# colour by unit, in drawing order; cells that synthesis named by number take the unit of the cells they drive
units = [("lane 0", r"^g_lane\\?\[0\\?\]\.u_lane"), ("lane 1", r"^g_lane\\?\[1\\?\]\.u_lane"),
         ("input", r"^u_input"), ("crossbar", r"^u_xbar"), ("scheduler", r"^u_sched"),
         ("registers", r"^u_regs|reset"), ("staging and output", r"^u_output|u_stage"), ("neighbor lines", r"^u_nbr"),
         ("window", r"^u_window"), ("clock tree and gates", r"clk|cts|u_gate|xct_gate|xct_fold"),
         ("repair, hold and port buffers", r".")]
colours = [0x3b7dd8, 0x9a6324, 0xe0a020, 0x30a050, 0xa040c0, 0xd04040, 0x20b0b0, 0x909030, 0x707070, 0xffffff,
           0xb0b0b0]
buffers = re.compile(r"^(rebuffer|load_slew|split|wire|max_length|hold|input|output|clone|gain)\d")
numbered = re.compile(r"^_\d+_$")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("upwind_xct")
layers = [layout.layer(index + 1, 0) for index in range(len(units))]
macro_layer = layout.layer(50, 0)
die_layer = layout.layer(60, 0)

# read components and the pins of every net
scale = None
components = {}
loads = {}
pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
pin_pattern = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
with open(def_path) as handle:
    section = None
    net_pins = None
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            scale = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            top.shapes(die_layer).insert(db.DBox(numbers[0] / scale, numbers[1] / scale,
                                                  numbers[2] / scale, numbers[3] / scale))
        elif line.startswith(("COMPONENTS", "NETS")):
            section = line.split()[0]
        elif line.startswith("END "):
            section = None
        elif section == "COMPONENTS":
            match = pattern.match(line)
            if match and match.group(2) in sizes:
                name, master, x, y, orient = match.groups()
                components[name] = (master, int(x) / scale, int(y) / scale, orient)
        elif section == "NETS":
            stripped = line.strip()
            if stripped.startswith("- "):
                net_pins = []
                stripped = stripped[2:]
            if net_pins is None:
                continue
            if stripped.startswith("+") or stripped.startswith("NEW") or stripped == ";":
                drivers = [c for c, p in net_pins if c in components and p in outputs.get(components[c][0], ())]
                sinks = [c for c, p in net_pins if c in components and p not in outputs.get(components[c][0], ())]
                for driver in drivers:
                    loads.setdefault(driver, []).extend(sinks)
                net_pins = None
                continue
            net_pins.extend(pin_pattern.findall(stripped))
print(f"layout_image: {len(components)} components, {len(loads)} drivers", flush=True)

# attribute each cell to a unit
unit_of = {}
for name, (master, *_ ) in components.items():
    plain = name.replace("\\", "")
    if master.startswith(("fakeram", "TAPCELL", "FILLER", "DECAP")) or numbered.match(plain) or buffers.match(plain):
        continue
    unit_of[name] = next(number for number, (_, expression) in enumerate(units) if re.search(expression, plain))
pending = [name for name, (master, *_ ) in components.items()
           if name not in unit_of and numbered.match(name)]
for _ in range(64):
    left = []
    for name in pending:
        found = [unit_of[load] for load in loads.get(name, ()) if load in unit_of]
        if found:
            unit_of[name] = max(set(found), key=found.count)
        else:
            left.append(name)
    if len(left) == len(pending):
        break
    pending = left
print(f"layout_image: {len(unit_of)} cells attributed, {len(pending)} numbered cells left unattributed", flush=True)

# place every cell as its outline
count = 0
for name, (master, x0, y0, orient) in components.items():
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.DBox(x0, y0, x0 + width, y0 + height)
    if master.startswith("fakeram"):
        top.shapes(macro_layer).insert(box)
        continue
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    top.shapes(layers[unit_of.get(name, len(units) - 1)]).insert(box)
    count += 1
print(f"layout_image: {count} cells drawn", flush=True)

# draw it
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "upwind_xct"
for number, colour in enumerate(colours):
    props = lay.LayerPropertiesNode()
    props.source = f"{number + 1}/0@1"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
for source, colour in (("50/0@1", 0x202020), ("60/0@1", 0x000000)):
    props = lay.LayerPropertiesNode()
    props.source = source
    props.frame_color = colour
    props.fill_color = 0xd8d8d8 if source.startswith("50") else colour
    props.dither_pattern = 0 if source.startswith("50") else 1
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(png, 900, 620)
print(f"layout_image: wrote {png}; colours: " + ", ".join(unit for unit, _ in units), flush=True)
