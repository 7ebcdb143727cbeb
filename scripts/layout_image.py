# Layout picture by unit
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
def_path, png = sys.argv[1], sys.argv[2]

# read cell sizes from the LEFs
sizes = {}
for name in sorted(os.listdir(platform)):
    if not name.endswith(".lef"):
        continue
    macro = None
    with open(os.path.join(platform, name)) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
print(f"layout_image: {len(sizes)} cell sizes", flush=True)

# colour by unit, in drawing order
units = [("lane", r"g_lane"), ("input", r"u_input"), ("crossbar", r"u_xbar"), ("scheduler", r"u_sched"),
         ("registers", r"u_regs"), ("output", r"u_output|u_stage"), ("neighbor", r"u_nbr"),
         ("window", r"u_window"), ("clock", r"clk|cts|u_gate|xct_gate"), ("repair and hold buffers", r".")]
colours = [0x3b7dd8, 0xe0a020, 0x30a050, 0xa040c0, 0xd04040, 0x20b0b0, 0x909030, 0x707070, 0xffffff, 0xb0b0b0]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("upwind_xct")
layers = [layout.layer(index + 1, 0) for index in range(len(units))]
macro_layer = layout.layer(50, 0)
die_layer = layout.layer(60, 0)

# place every component as its outline
scale = None
count = 0
pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
with open(def_path) as handle:
    in_components = False
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            scale = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            top.shapes(die_layer).insert(db.DBox(numbers[0] / scale, numbers[1] / scale,
                                                  numbers[2] / scale, numbers[3] / scale))
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = pattern.match(line)
            if not match or match.group(2) not in sizes:
                continue
            name, master, x, y, orient = match.groups()
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x0, y0 = int(x) / scale, int(y) / scale
            box = db.DBox(x0, y0, x0 + width, y0 + height)
            if master.startswith("fakeram"):
                top.shapes(macro_layer).insert(box)
                continue
            if master.startswith(("TAPCELL", "FILLER", "DECAP")):
                continue
            index = next(number for number, (_, expression) in enumerate(units) if re.search(expression, name))
            top.shapes(layers[index]).insert(box)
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
