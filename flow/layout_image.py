# ==============================================================================
# layout_image.py: PNG of a layout from its DEF
# ==============================================================================

import os
import re
from collections import Counter, defaultdict

import pya

platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
lef = f"{platform}/lef"
macros = ["fakeram_256x128", "fakeram_256x64", "fakeram7_128x64", "fakeregfile_128x64"]
cell_lefs = [f"{lef}/asap7sc7p5t_28_L_1x_220121a.lef", f"{lef}/asap7sc7p5t_28_SL_1x_220121a.lef"]


def layer_image():
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [f"{lef}/asap7_tech_1x_201209.lef"] + cell_lefs + [f"{lef}/{name}.lef" for name in macros]
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_placement_blockages = True
    config.placement_blockage_layer = "PLACEMENT_BLK"

    view = pya.LayoutView()
    view.load_layout(def_file, options, True)
    view.max_hier()

    # The placement view keeps cell and macro outlines, blockages and pins.
    if globals().get("view_name") == "placement":
        layout = view.cellview(0).layout()
        shown = ("OUTLINE", "PLACEMENT_BLK", "M4.PIN", "M6.PIN", "M4.LABEL")
        node = view.begin_layers()
        while not node.at_end():
            properties = node.current()
            info = layout.get_info(properties.layer_index()) if properties.layer_index() >= 0 else None
            name = (info.name or str(info)) if info else ""
            properties.visible = any(name.startswith(prefix) or prefix in str(info) for prefix in shown)
            node.next()

    # The final view hides the cell outlines, which fill cells turn into one
    # colour, and shows the wiring and the macros.
    if globals().get("view_name") == "final":
        layout = view.cellview(0).layout()
        hidden = ("OUTLINE", "PLACEMENT_BLK")
        node = view.begin_layers()
        while not node.at_end():
            properties = node.current()
            info = layout.get_info(properties.layer_index()) if properties.layer_index() >= 0 else None
            name = (info.name or str(info)) if info else ""
            properties.visible = not any(name.startswith(prefix) for prefix in hidden)
            node.next()

    view.zoom_fit()
    view.save_image(png_file, 2000, 1050)


# ==============================================================================
# Overview: die, macros, units and pin edges
# ==============================================================================

# Units in data-flow order: legend name, colour, macro label, and the instance
# name prefixes of their registers. Flattening names a module's output
# registers after the top-level net, hence the net prefixes beside u_*.
units = [
    ("Ingress",           "#4e79a7", "",      ("u_ingress", "fill_", "bypass_", "w_in_", "bad_")),
    ("Configuration",     "#f28e2b", "",      ("u_config", "cfg_", "rb_", "layer_")),
    ("Stationary FIFO",   "#e15759", "FIFO",  ("u_stationary", "chunk_", "pass_", "bound_")),
    ("Streamed cache",    "#76b7b2", "cache", ("u_cache", "w_req_", "cache_")),
    ("Distribution",      "#59a14f", "",      ("u_distribution",)),
    ("Lanes",             "#edc948", "",      ("lanes", "lane_")),
    ("Reduce/merge tree", "#b07aa1", "",      ("u_tree", "tree_")),
    ("Root",              "#ff9da7", "",      ("u_root",)),
    ("Partial sums",      "#9c755f", "psum",  ("u_psum", "psum_")),
    ("Egress",            "#1f3f6e", "",      ("u_egress", "e_out_")),
]
unit_colour = {name: colour for name, colour, _, _ in units}
other_colour = "#c8c8c8"
clock_colour = "#7f7f7f"
macro_colour = "#3c3c3c"

physical_prefixes = ("FILLER", "TAP", "PHY_")
clock_prefixes = ("clkbuf", "clkload", "delaybuf", "sram_clkbuf")

# Nets wider than this (clock, reset and scan enable trees) would pull every
# cell towards the unit that owns their driver.
widest_net = 32


def unit_of(name):
    for index, (_, _, _, prefixes) in enumerate(units):
        if name.startswith(prefixes):
            return index
    return None


def cell_sizes(files):
    sizes = {}
    for path in files:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                    master = None
    return sizes


def read_def(path):
    design = ""
    die = None
    dbu = 1000
    cells = {}
    pins = []
    nets = []
    section = None
    statement = ""
    members = None
    placed = re.compile(r"^- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    pin_layer = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
    pin_place = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
    member = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                if text.startswith("DESIGN "):
                    design = text.split()[1]
                elif text.startswith("UNITS DISTANCE MICRONS"):
                    dbu = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                    die = numbers[:4]
                elif text.split(" ")[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = text.split(" ")[0]
                continue
            if text.startswith("END " + section):
                section = None
                continue

            if section == "NETS":
                if text.startswith("- "):
                    members = []
                    nets.append(members)
                    text = text.split(" ", 2)[2] if text.count(" ") >= 2 else ""
                elif members is None or not text.startswith("("):
                    members = None
                    continue
                connections, _, rest = text.partition("+")
                members.extend(name for name, _ in member.findall(connections) if name != "PIN")
                if rest:
                    members = None
                continue

            statement = f"{statement} {text}" if statement else text
            if not statement.endswith(";"):
                continue
            if section == "COMPONENTS":
                match = placed.match(statement)
                if match and not match.group(1).startswith(physical_prefixes):
                    name, master, x, y, orient = match.groups()
                    cells[name] = (master, int(x), int(y), orient)
            elif section == "PINS":
                layer = pin_layer.search(statement)
                place = pin_place.search(statement)
                if layer and place and "+ USE SIGNAL" in statement:
                    name = statement.split()[1]
                    pins.append((name, layer.group(1), int(place.group(1)), int(place.group(2))))
            statement = ""
    return design, dbu, die, cells, pins, nets


# Registers carry their unit in the name; other cells take the unit that most
# of their neighbours on narrow nets have, round by round.
def assign_units(cells, nets):
    labels = {}
    for name in cells:
        if name.startswith(clock_prefixes):
            labels[name] = "clock"
        else:
            unit = unit_of(name)
            if unit is not None:
                labels[name] = unit
    neighbours = defaultdict(list)
    narrow = [members for members in nets if 1 < len(members) <= widest_net]
    for members in narrow:
        for name in members:
            neighbours[name].append(members)
    open_cells = [name for name in cells if name not in labels]
    for _ in range(30):
        found = {}
        for name in open_cells:
            votes = Counter()
            for members in neighbours[name]:
                for other in members:
                    label = labels.get(other)
                    if label is not None and label != "clock":
                        votes[label] += 1
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            break
        labels.update(found)
        open_cells = [name for name in open_cells if name not in found]
    return labels


def colour_value(text):
    return int(text.lstrip("#"), 16)


def overview():
    design, dbu, die, cells, pins, nets = read_def(def_file)
    if die is None or not cells or not pins:
        raise RuntimeError(f"layout_image: no die, cells or pins read from {def_file}")
    sizes = cell_sizes(cell_lefs + [f"{lef}/{name}.lef" for name in macros])
    unknown = sorted({master for master, _, _, _ in cells.values() if master not in sizes})
    if unknown:
        raise RuntimeError(f"layout_image: no LEF size for {', '.join(unknown)}")
    labels = assign_units(cells, nets)

    layout = pya.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("overview")
    layer_of = {}
    styles = []

    def layer(key, fill, frame=None, width=0):
        if key not in layer_of:
            layer_of[key] = layout.layer(len(layer_of) + 1, 0)
            styles.append((layer_of[key], fill, frame or fill, width))
        return layer_of[key]

    # The default font's capitals are 0.7 um tall at magnification 1.
    def text(key, string, x, y, height, colour, rotate=False, anchor="left", length=None):
        generator = pya.TextGenerator.default_generator()
        region = generator.text(string, layout.dbu, height / 0.7)
        box = region.bbox()
        if length and box.width() > length * dbu:
            region = generator.text(string, layout.dbu, height / 0.7 * length * dbu / box.width())
            box = region.bbox()
        shift_x = {"left": 0, "center": -box.width() // 2, "right": -box.width()}[anchor]
        region.move(shift_x, -box.height() // 2)
        if rotate:
            region.transform(pya.Trans(pya.Trans.R90))
        region.move(int(x * dbu), int(y * dbu))
        top.shapes(layer((key, colour), colour)).insert(region)

    # Layers are drawn in the order of their creation, later ones on top.
    for index, (_, colour, _, _) in enumerate(units):
        layer(("unit", index), colour)
    layer("other", other_colour)
    layer("clock", clock_colour)
    layer("macro", macro_colour, "#000000", 1)
    layer("die", None, "#000000", 2)

    x0, y0, x1, y1 = die
    west, south, east, north = (value / dbu for value in die)
    die_width = east - west
    die_height = north - south
    top.shapes(layer_of["die"]).insert(pya.Box(x0, y0, x1, y1))

    # Cells and macros
    macro_boxes = []
    counts = Counter()
    for name, (master, x, y, orient) in cells.items():
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = pya.Box(x, y, x + int(round(width * dbu)), y + int(round(height * dbu)))
        if master in macros:
            top.shapes(layer_of["macro"]).insert(box)
            macro_boxes.append((name, box))
            continue
        label = labels.get(name)
        key = "clock" if label == "clock" else ("other" if label is None else ("unit", label))
        counts[key] += 1
        top.shapes(layer_of[key]).insert(box)

    for name, box in macro_boxes:
        clean = name.replace("\\", "")
        unit = unit_of(clean)
        words = [units[unit][2]] if unit is not None and units[unit][2] else []
        bank = re.search(r"\[(\d+)\]", clean)
        if bank:
            words.append(bank.group(1))
        if "tag" in clean:
            words = ["tags"]
        centre = box.center()
        long_side = max(box.width(), box.height()) / dbu
        text("macro text", " ".join(words), centre.x / dbu, centre.y / dbu, 5.0, "#ffffff",
             rotate=box.height() > box.width(), anchor="center", length=long_side - 3.0)

    # Pin edges: a bar along each bus, scan and single pins as nubs, and the
    # labels in columns outside the die
    groups = defaultdict(list)
    for name, _, x, y in pins:
        bus = re.sub(r"\[\d+\]$", "", name)
        index = re.search(r"\[(\d+)\]$", name)
        side = "west" if x - x0 < (x1 - x0) / 2 else "east"
        if bus in ("w_in_data", "e_out_data"):
            half = int(index.group(1)) >= (256 if bus == "w_in_data" else 64)
            bus = f"{bus} {'high' if half else 'low'}"
        elif bus.startswith(("w_in", "e_out", "w_req_valid", "w_req_credit")):
            bus = f"{side} control"
        groups[(side, bus)].append(y / dbu)

    #              group              colour                          label                 column  anchor
    bus_styles = {"w_req_data":      (unit_colour["Streamed cache"], "w_req",              1,      "left"),
                  "west control":    (unit_colour["Ingress"],        "",                   0,      ""),
                  "w_in_data low":   (unit_colour["Ingress"],        "w_in_data[255:0]",   1,      "center"),
                  "w_in_data high":  (unit_colour["Ingress"],        "w_in_data[511:256]", 1,      "center"),
                  "e_out_data low":  (unit_colour["Egress"],         "e_out_data[63:0]",   1,      "center"),
                  "e_out_data high": (unit_colour["Egress"],         "e_out_data[127:64]", 1,      "center"),
                  "east control":    (unit_colour["Egress"],         "e_out control",      2,      "center")}
    singles = ("clk", "rst_n", "scan_en")
    bar = 3.0
    column_step = 6.5
    for colour, _, _, _ in bus_styles.values():
        layer(("pins", colour), colour)
    layer("scan pins", "#000000")
    layer("single pins", "#d62728")

    def column_x(side, column):
        if side == "west":
            return west - bar - column * column_step + 2.0
        return east + bar + column * column_step - 2.0

    for (side, bus), ys in sorted(groups.items()):
        low, high = min(ys), max(ys)
        x = west - bar if side == "west" else east
        if bus in ("scan_in", "scan_out"):
            for y in ys:
                top.shapes(layer_of["scan pins"]).insert(
                    pya.DBox(x - 2.0, y - 0.45, x + bar + 2.0, y + 0.45).to_itype(layout.dbu))
            continue
        if bus in singles:
            top.shapes(layer_of["single pins"]).insert(
                pya.DBox(x - 2.0, low - 0.9, x + bar + 2.0, low + 0.9).to_itype(layout.dbu))
            continue
        if bus not in bus_styles:
            raise RuntimeError(f"layout_image: no style for the pins of {bus}")
        colour, label, column, anchor = bus_styles[bus]
        top.shapes(layer_of[("pins", colour)]).insert(pya.DBox(x, low - 0.3, x + bar, high + 0.3).to_itype(layout.dbu))
        if label:
            y = low if anchor == "left" else (low + high) / 2
            text("pin text", label, column_x(side, column), y, 4.0, "#000000", rotate=True, anchor=anchor)

    single_ys = [groups[("west", bus)][0] for bus in singles if ("west", bus) in groups]
    if single_ys:
        text("pin text", ", ".join(singles), column_x("west", 2), sum(single_ys) / len(single_ys), 4.0, "#d62728",
             rotate=True, anchor="center")
    text("edge text", "WEST", column_x("west", 3) - 1.0, die_height / 2, 6.0, "#000000", rotate=True, anchor="center")
    text("edge text", "EAST", column_x("east", 3) + 1.0, die_height / 2, 6.0, "#000000", rotate=True, anchor="center")
    text("edge text", f"{design}: die {die_width:.3f} x {die_height:.3f} um, north up", west, north + 5.0, 5.0,
         "#000000")

    # Legend below the die
    entries = [(unit_name, colour) for unit_name, colour, _, _ in units]
    entries += [("SRAM macro", macro_colour), ("Clock tree", clock_colour), ("Other logic", other_colour),
                ("Scan pins", "#000000")]
    columns = 5
    column_width = (die_width + 30.0) / columns
    for index, (entry, colour) in enumerate(entries):
        column, row = index % columns, index // columns
        x = west - 15.0 + column * column_width
        y = south - 12.0 - row * 9.0
        top.shapes(layer(("legend", colour), colour)).insert(
            pya.DBox(x, y - 2.5, x + 5.0, y + 2.5).to_itype(layout.dbu))
        text("legend text", entry, x + 7.0, y, 4.5, "#000000")

    for key, count in sorted(counts.items(), key=str):
        name = units[key[1]][0] if isinstance(key, tuple) else key
        print(f"layout_image: {name:18} {count:7} cells")
    print(f"layout_image: {len(macro_boxes)} macros, {len(pins)} pins")

    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(False)
    view.active_cellview_index = index
    cellview = view.cellview(index)
    cellview.layout().assign(layout)
    cellview.cell = cellview.layout().top_cell()
    for layer_index, fill, frame, width in styles:
        properties = pya.LayerPropertiesNode()
        properties.source_layer_index = layer_index
        properties.source_cellview = index
        properties.dither_pattern = 0 if fill else 1
        if fill:
            properties.fill_color = colour_value(fill)
        properties.frame_color = colour_value(frame)
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    # About 900 px across, with room for the labels and the legend
    frame = pya.DBox(west - 26.0, south - 12.0 - 9.0 * ((len(entries) - 1) // columns) - 6.0, east + 26.0,
                     north + 10.0)
    width = 900
    height = int(round(width * frame.height() / frame.width()))
    view.save_image_with_options(png_file, width, height, 1, 3, 0, frame, False)
    print(f"layout_image: {png_file}, {width} x {height} px")


if globals().get("view_name") == "overview":
    overview()
else:
    layer_image()
