"""Floorplan picture of the tile from a placed or routed DEF.

Draws the outline with its notch, the SRAM macros with their names, the standard cells coloured by the
unit that holds them, and the pins coloured by bus; wiring and physical-only cells are left out.

usage: floorplan_picture.py DEF LEF_DIR OUT.png [WIDTH_PX] [CAPTION]
The cell and macro sizes come from the LEF files in LEF_DIR.
"""
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# unit of a standard cell, by the first name of its instance path; the first match wins
UNITS = [
    ("update unit", r"u_update\b", "#d62728"),
    ("alignment network", r"u_align\b", "#1f77b4"),
    ("derivative lane 0", r"g_lane\[0\]", "#2ca02c"),
    ("derivative lane 1", r"g_lane\[1\]", "#98df8a"),
    ("window banks", r"g_bank\[", "#9467bd"),
    ("write-copy rows", r"g_row\[", "#c5b0d5"),
    ("control", r"u_ctrl\b", "#ff7f0e"),
    ("stream in", r"u_stream_in\b", "#17becf"),
    ("stream out", r"u_stream_out\b", "#e377c2"),
    ("register port, resets", r"(u_reg_port|u_reset|u_reg_reset)\b", "#bcbd22"),
    ("clock tree, gates, repair", r"", "#7f7f7f"),
]
# pins by bus
BUSES = [
    ("plane_in", r"plane_in_", "#0000ff"),
    ("plane_out", r"plane_out_", "#ff0000"),
    ("register port", r"reg_(req|we|addr|wdata|ack|rdata)", "#008000"),
    ("scan, test", r"(scan_|test_mode)", "#8c564b"),
    ("clocks, resets", r"(clk|reg_clk|rst_n|reg_rst_n)$", "#000000"),
]
SUPPLIES = {"VDD", "VSS"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO_FILL = "#d9d9d9"


def read_sizes(lef_dir):
    sizes = {}
    for path in sorted(glob.glob(os.path.join(lef_dir, "*.lef"))):
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Outline, components and pins of a DEF, in microns."""
    units = 1000.0
    outline = []
    components = []
    pins = []
    section = None
    pin = None
    with open(path) as handle:
        statement = ""
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = float(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [float(v) for v in re.findall(r"-?\d+", stripped)]
                    outline = [(numbers[i] / units, numbers[i + 1] / units) for i in range(0, len(numbers), 2)]
                elif stripped.startswith("COMPONENTS "):
                    section = "components"
                elif stripped.startswith("PINS "):
                    section = "pins"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END PINS"):
                section = None
                statement = ""
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            text, statement = statement, ""
            if section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
                if match:
                    name, master, x, y, orient = match.groups()
                    components.append((unescape(name), master, float(x) / units, float(y) / units, orient))
            else:
                match = re.match(r"\s*-\s+(\S+)", text)
                if not match:
                    continue
                placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                if placed:
                    pins.append((unescape(match.group(1)), float(placed.group(1)) / units, float(placed.group(2)) / units))
    if not outline or not components:
        sys.exit(f"floorplan_picture: no outline or components in {path}")
    if len(outline) == 2:
        (x0, y0), (x1, y1) = outline
        outline = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    return outline, components, pins


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    def_path, lef_dir, out = sys.argv[1:4]
    width = int(sys.argv[4]) if len(sys.argv) > 4 else 900
    caption = sys.argv[5] if len(sys.argv) > 5 else os.path.basename(def_path)
    sizes = read_sizes(lef_dir)
    outline, components, pins = read_def(def_path)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("floorplan")
    layers = {}

    def layer(key, number):
        if key not in layers:
            layers[key] = layout.layer(number, 0)
        return layers[key]

    def box(x0, y0, x1, y1):
        return db.DBox(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))

    outline_layer = layer("outline", 1)
    top.shapes(outline_layer).insert(db.DPolygon([db.DPoint(x, y) for x, y in outline]))
    macro_layer = layer("macro", 2)
    text_layer = layer("text", 3)
    unit_layers = [layer(("unit", i), 10 + i) for i in range(len(UNITS))]
    bus_layers = [layer(("bus", i), 30 + i) for i in range(len(BUSES))]
    unit_patterns = [re.compile(pattern) for _, pattern, _ in UNITS]
    counts = [0] * len(UNITS)
    missing = set()

    for name, master, x, y, orient in components:
        if PHYSICAL.match(master):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        shape = box(x, y, x + w, y + h)
        if master.startswith("fakeram"):
            top.shapes(macro_layer).insert(shape)
            label = re.sub(r"^g_bank\[(\d)\]\.u_bank\.g_macro\[(\d)\]\.u_sram\.macro$", r"bank \1 macro \2", name)
            label = label.replace("u_update.u_index.macro", "index").replace("u_update.u_table.macro", "table")
            # names run along the long side of the macro
            rotation = db.DTrans.R90 if h > w else db.DTrans.R0
            text = db.DText(label, db.DTrans(rotation, db.DVector(x + w / 2, y + h / 2)))
            text.size = 4.0
            text.halign = db.HAlign.HAlignCenter
            text.valign = db.VAlign.VAlignCenter
            top.shapes(text_layer).insert(text)
            continue
        for index, pattern in enumerate(unit_patterns):
            if pattern.match(name):
                top.shapes(unit_layers[index]).insert(shape)
                counts[index] += 1
                break
    if missing:
        sys.exit(f"floorplan_picture: no LEF size for {sorted(missing)[:5]}")

    marker = 1.2
    for name, x, y in pins:
        if name in SUPPLIES:
            continue
        for index, (_, pattern, _) in enumerate(BUSES):
            if re.match(pattern, name):
                top.shapes(bus_layers[index]).insert(box(x - marker, y - marker, x + marker, y + marker))
                break
        else:
            sys.exit(f"floorplan_picture: pin {name} belongs to no bus")

    # legend in the notch, when the outline has one, else to the right of the die
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    side = max(xs) - min(xs)
    notch = len(outline) == 6
    legend_x = min(xs) + side * (0.54 if notch else 1.05)
    legend_y = max(ys) - 8.0
    step = 7.5

    def legend(text, layer_index, color_box=True):
        nonlocal legend_y
        if color_box:
            top.shapes(layer_index).insert(box(legend_x, legend_y - 2.5, legend_x + 5.0, legend_y + 2.5))
        entry = db.DText(text, db.DTrans(db.DVector(legend_x + 8.0, legend_y)))
        entry.size = 4.0
        entry.valign = db.VAlign.VAlignCenter
        top.shapes(text_layer).insert(entry)
        legend_y -= step

    legend(caption, text_layer, False)
    for index, (label, _, _) in enumerate(UNITS):
        legend(f"{label} ({counts[index]} cells)", unit_layers[index])
    legend("SRAM macro", macro_layer)
    for index, (label, _, _) in enumerate(BUSES):
        legend(f"pins: {label}", bus_layers[index])

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "2")
    view.set_config("default-text-size", "4")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-lazy-rendering", "false")
    cellview = view.create_layout(True)
    view.cellview(cellview).layout().assign(layout)
    view.select_cell(view.cellview(cellview).layout().cell("floorplan").cell_index(), cellview)

    def style(layer_index, fill, frame, pattern=0, width=1):
        info = layout.get_info(layer_index)
        props = lay.LayerPropertiesNode()
        props.source = f"{info.layer}/{info.datatype}@1"
        props.fill_color = int(fill.lstrip("#"), 16)
        props.frame_color = int(frame.lstrip("#"), 16)
        props.dither_pattern = pattern
        props.width = width
        view.insert_layer(view.end_layers(), props)

    for index, (_, _, color) in enumerate(UNITS):
        style(unit_layers[index], color, color)
    style(macro_layer, MACRO_FILL, "#404040", 0, 1)
    for index, (_, _, color) in enumerate(BUSES):
        style(bus_layers[index], color, color)
    style(outline_layer, "#000000", "#000000", 1, 2)
    style(text_layer, "#000000", "#000000")
    view.max_hier()
    view.zoom_box(db.DBox(min(xs) - 4, min(ys) - 4, max(xs) + (4 if notch else side * 0.6), max(ys) + 4))
    height = int(width * (max(ys) - min(ys) + 8) / ((max(xs) - min(xs)) + (8 if notch else side * 0.6 + 4)))
    view.save_image(out, width, height)
    print(f"floorplan_picture: {out} from {def_path}, {sum(counts)} cells, {len(pins)} pins")


if __name__ == "__main__":
    main()
