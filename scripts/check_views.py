#!/usr/bin/env python3
# ==============================================================================
# check_views.py: abstract LEF and Liberty models against the database
# ==============================================================================

import argparse
import bisect
import os
import re
import sys

# odb lives inside OpenROAD, so a plain Python run hands itself over to it.
try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-no_splash", "-python", "-exit", __file__] + sys.argv[1:])

TOP_SIGNAL_LAYER = "M7"
# Obstructions must cover this share of the outline on each signal layer.
MIN_COVER = 0.99
# The model's clock tree paths against the database's insertion delay (ps)
INSERTION_TOLERANCE = 1.0

# scan_en is held by case analysis in func, which leaves scan_in untimed too.
SHIFT_ONLY_PORTS = ("scan_en", "scan_in")


class Report:
    def __init__(self, path, title):
        self.path = path
        self.lines = [title, ""]
        self.failures = []

    def add(self, text=""):
        self.lines.append(text)

    def fail(self, text):
        self.failures.append(text)

    def finish(self, name, note=""):
        self.add("")
        for text in self.failures:
            self.add(f"FAIL: {text}")
        verdict = "FAIL" if self.failures else "PASS"
        self.add(f"{name}: {verdict}, {len(self.failures)} failures{note}")
        with open(self.path, "w") as out:
            out.write("\n".join(self.lines) + "\n")
        print("\n".join(self.lines))
        return 1 if self.failures else 0


def load_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def box_tuple(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def union_area(rectangles):
    # Area of a union of rectangles, by vertical slabs.
    edges = sorted({x for rect in rectangles for x in (rect[0], rect[2])})
    area = 0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rectangles if rect[0] <= left and rect[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


# ==============================================================================
# LEF
# ==============================================================================

def check_lef(args):
    report = Report(args.report, f"Abstract LEF {args.lef} against {os.path.basename(args.odb)}")
    db, block = load_block(args.odb)
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()

    library = odb.read_lef(db, args.lef)
    master = library.findMaster(block.getName()) if library else None
    if master is None:
        report.fail(f"the LEF holds no macro {block.getName()}")
        return report.finish("check_views lef")

    # ------------------------------------------------------------------------------
    # Outline
    # ------------------------------------------------------------------------------

    size = (master.getWidth(), master.getHeight())
    outline = (die.dx(), die.dy())
    report.add(f"size     LEF {size[0] / dbu:g} x {size[1] / dbu:g} um, database {outline[0] / dbu:g} x {outline[1] / dbu:g} um")
    if size != outline:
        report.fail("the LEF's size differs from the die")
    if master.getType() != "BLOCK":
        report.fail(f"the macro's class is {master.getType()}, not BLOCK")

    # ------------------------------------------------------------------------------
    # Pins
    # ------------------------------------------------------------------------------

    terms = {bterm.getName(): bterm for bterm in block.getBTerms()}
    pins = {mterm.getName(): mterm for mterm in master.getMTerms()}
    missing = sorted(set(terms) - set(pins))
    extra = sorted(set(pins) - set(terms))
    report.add(f"pins     LEF {len(pins)}, database {len(terms)}")
    for name in missing:
        report.fail(f"pin {name} of the database is missing from the LEF")
    for name in extra:
        report.fail(f"pin {name} of the LEF is not in the database")

    layers_used = {}
    pin_shapes = []
    for name in sorted(set(terms) & set(pins)):
        bterm, mterm = terms[name], pins[name]
        if bterm.getIoType() != mterm.getIoType() or bterm.getSigType() != mterm.getSigType():
            report.fail(f"pin {name} is {mterm.getIoType()} {mterm.getSigType()} in the LEF, "
                        f"{bterm.getIoType()} {bterm.getSigType()} in the database")
        drawn = sorted((box.getTechLayer().getName(), box_tuple(box))
                       for bpin in bterm.getBPins() for box in bpin.getBoxes())
        written = sorted((box.getTechLayer().getName(), box_tuple(box))
                         for mpin in mterm.getMPins() for box in mpin.getGeometry())
        if drawn != written:
            report.fail(f"pin {name} has {len(written)} shapes in the LEF that differ from the database's {len(drawn)}")
        for layer, shape in written:
            key = (mterm.getSigType(), layer)
            layers_used[key] = layers_used.get(key, 0) + 1
            pin_shapes.append((name, layer, shape))
    for (kind, layer), count in sorted(layers_used.items()):
        report.add(f"         {kind:<7} {layer}: {count} shapes")

    # ------------------------------------------------------------------------------
    # Obstructions
    # ------------------------------------------------------------------------------

    blocked = {}
    for box in master.getObstructions():
        blocked.setdefault(box.getTechLayer().getName(), []).append(box_tuple(box))
    top_level = tech.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
    area = die.dx() * die.dy()
    for layer in tech.getLayers():
        if layer.getType() != "ROUTING":
            continue
        name = layer.getName()
        rectangles = blocked.get(name, [])
        share = union_area(rectangles) / area if rectangles else 0.0
        report.add(f"obstruct {name:<4} {len(rectangles):5d} rectangles, {100 * share:6.2f}% of the outline")
        if layer.getRoutingLevel() <= top_level and share < MIN_COVER:
            report.fail(f"{name} is obstructed over {100 * share:.2f}% of the outline, under {100 * MIN_COVER:.0f}%")

    for name, layer, shape in pin_shapes:
        if any(overlaps(shape, rect) for rect in blocked.get(layer, [])):
            report.fail(f"pin {name} on {layer} lies under an obstruction")

    # Supply shapes above the signal layers must be pins or obstructions.
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia() or box.getTechLayer().getRoutingLevel() <= top_level:
                    continue
                layer = box.getTechLayer().getName()
                shape = box_tuple(box)
                held = list(blocked.get(layer, []))
                held += [pin_shape for _, pin_layer, pin_shape in pin_shapes if pin_layer == layer]
                if not any(contains(rect, shape) for rect in held):
                    report.fail(f"{net.getName()} shape on {layer} at {shape[0] / dbu:g} {shape[1] / dbu:g} "
                                "is neither pin nor obstruction")

    return report.finish("check_views lef")


# ==============================================================================
# Liberty
# ==============================================================================

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+)|(\\\n))', re.S)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise ValueError(f"unparsed Liberty text at offset {position}")
            return
        position = match.end()
        comment, string, punctuation, word, _ = match.groups()
        if comment or (string is None and punctuation is None and word is None):
            continue
        yield string[1:-1] if string is not None else (punctuation or word)


def parse_group(stream):
    # Returns the statements of one group: (name, args, body) for groups,
    # (name, value, None) for attributes.
    statements = []
    for token in stream:
        if token == "}":
            return statements
        name = token
        token = next(stream)
        if token == ":":
            value = []
            for token in stream:
                if token == ";":
                    break
                value.append(token)
            statements.append((name, " ".join(value), None))
        elif token == "(":
            args = []
            for token in stream:
                if token == ")":
                    break
                if token != ",":
                    args.append(token)
            token = next(stream)
            if token == "{":
                statements.append((name, args, parse_group(stream)))
            elif token == ";":
                statements.append((name, args, None))
            else:
                raise ValueError(f"unexpected '{token}' after {name}(...)")
        else:
            raise ValueError(f"unexpected '{token}' after {name}")
    return statements


def numbers(args):
    return [float(value) for arg in args for value in arg.replace(",", " ").split()]


def table_value(group, load):
    index = []
    values = []
    for name, args, body in group:
        if name == "index_1":
            index = numbers(args)
        elif name == "values":
            values = numbers(args)
    if not index:
        return values[0]
    position = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    low, high = index[position - 1], index[position]
    fraction = (load - low) / (high - low)
    return values[position - 1] + fraction * (values[position] - values[position - 1])


def liberty_pins(path):
    with open(path) as source:
        text = source.read()
    statements = parse_group(tokens(text + "\n}"))
    libraries = [body for name, args, body in statements if name == "library"]
    if len(libraries) != 1:
        raise ValueError("no single library group")
    cells = [(args, body) for name, args, body in libraries[0] if name == "cell"]
    if len(cells) != 1:
        raise ValueError("no single cell group")
    pins = {}
    groups = list(cells[0][1])
    while groups:
        name, args, body = groups.pop()
        if name == "bus":
            groups.extend(statement for statement in body if statement[0] == "pin")
        elif name == "pin":
            pins[args[0]] = body
    return cells[0][0][0], pins


def arcs(body, load):
    found = {}
    capacitance = 0.0
    for name, args, group in body:
        if name == "capacitance":
            capacitance = float(args)
    for name, args, group in body:
        if name != "timing":
            continue
        attributes = {key: value for key, value, sub in group if sub is None}
        kind = attributes.get("timing_type", "combinational")
        values = [table_value(sub, load + capacitance) for key, value, sub in group
                  if key in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")]
        found.setdefault(kind, []).extend(values)
    return found


def sdc_budgets(path):
    with open(path) as source:
        text = source.read()
    table = re.search(r"set mode_table \{(.*?)\n\}", text, re.S)
    if not table:
        raise ValueError(f"no mode_table in {path}")
    modes = {}
    for match in re.finditer(r"^\s*(\w+)\s+\{([\d.\s]+)\}", table.group(1), re.M):
        period, west, east = (float(value) for value in match.group(2).split())
        modes[match.group(1)] = {"period": period, "west": west, "east": east}
    setup = re.search(r"set_clock_uncertainty -setup ([\d.]+)", text)
    hold = re.search(r"set_clock_uncertainty -hold ([\d.]+)", text)
    loads = dict((edge, float(value)) for value, edge in re.findall(r"set_load ([\d.]+)\s+\$(west|east)_outputs", text))
    if not (setup and hold and "func" in modes and "shift" in modes and len(loads) == 2):
        raise ValueError(f"clock uncertainty, loads or modes not found in {path}")
    return modes, float(setup.group(1)), float(hold.group(1)), loads


def read_figures(path):
    figures = {}
    with open(path) as source:
        for line in source:
            key, _, value = line.strip().partition(" ")
            figures[key] = value.strip()
    return figures


def check_liberty(args):
    report = Report(args.report, f"Liberty model {args.liberty} against {os.path.basename(args.odb)} and {args.sdc}")
    try:
        modes, setup_margin, hold_margin, loads = sdc_budgets(args.sdc)
        figures = read_figures(args.clock)
        mean = float(figures["register_mean_ps"])
        cell, pins = liberty_pins(args.liberty)
    except (OSError, KeyError, ValueError, StopIteration) as error:
        report.fail(f"can't read the inputs: {error}")
        return report.finish("check_views liberty")

    db, block = load_block(args.odb)
    if cell != block.getName():
        report.fail(f"the model's cell is {cell}, not {block.getName()}")
    edges = {}
    with open(args.pins) as source:
        for line in source:
            fields = line.strip().split(",")
            if len(fields) == 4 and fields[1] in ("west", "east"):
                edges[fields[0]] = fields[1]

    # ------------------------------------------------------------------------------
    # Clock insertion delay
    # ------------------------------------------------------------------------------

    clock_pins = [block.findBTerm(name) for name in pins if block.findBTerm(name) and pins[name]
                  and any(key == "clock" and value == "true" for key, value, sub in pins[name])]
    if len(clock_pins) != 1:
        report.fail(f"the model has {len(clock_pins)} clock pins, not 1")
        return report.finish("check_views liberty")
    clock = clock_pins[0].getName()
    tree = arcs(pins[clock], 0.0)
    report.add(f"corner {figures.get('corner')}, clock {clock}, insertion delay without derates (ps)")
    report.add(f"  {'':<10} {'model':>9} {'database':>9}")
    for kind, key in (("min_clock_tree_path", "insertion_min_ps"), ("max_clock_tree_path", "insertion_max_ps")):
        database = float(figures[key])
        if kind not in tree:
            report.fail(f"the model has no {kind} on {clock}")
            continue
        # The rising edge is the active one.
        model = tree[kind][0]
        report.add(f"  {kind[:3]:<10} {model:9.1f} {database:9.1f}")
        if abs(model - database) > INSERTION_TOLERANCE:
            report.fail(f"{kind} {model:.1f} ps differs from the database's {database:.1f} ps "
                        f"by more than {INSERTION_TOLERANCE} ps")
    report.add(f"  {'mean':<10} {'':>9} {mean:9.1f}   registers' mean, the port budgets' reference")

    # ------------------------------------------------------------------------------
    # Port arcs against the budgets
    # ------------------------------------------------------------------------------

    # Slack from the model: an input arrives its budget after the registers'
    # mean clock and must meet the model's setup; an output must be out its
    # budget before the next mean clock.
    for name in sorted(pins):
        if block.findBTerm(name) is None:
            report.fail(f"port {name} of the model is not in the database")

    worst = {}
    misses = []
    constant = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() != "SIGNAL" or name == clock:
            continue
        if name not in pins:
            report.fail(f"port {name} is missing from the model")
            continue
        edge = edges.get(name)
        if edge is None:
            report.fail(f"port {name} has no edge in {args.pins}")
            continue
        direction = "input" if bterm.getIoType() == "INPUT" else "output"
        found = arcs(pins[name], loads[edge] if direction == "output" else 0.0)
        port_modes = ["shift"] if name.split("[")[0] in SHIFT_ONLY_PORTS else ["func", "shift"]
        drivers = {iterm.getInst().getMaster().getName() for iterm in bterm.getNet().getITerms()
                   if iterm.isOutputSignal()}
        if direction == "output" and drivers and all(master.startswith("TIE") for master in drivers):
            constant.append(name)
            if found:
                report.fail(f"constant output {name} has arcs in the model")
            continue
        checks = ("setup_rising", "hold_rising") if direction == "input" else ("rising_edge",)
        for kind in checks:
            if kind not in found:
                report.fail(f"{direction} {name} has no {kind} arc")
                continue
            value = max(found[kind])
            for mode in port_modes:
                period, budget = modes[mode]["period"], modes[mode][edge]
                if kind == "setup_rising":
                    slack, check = period - setup_margin - budget - mean - value, "setup"
                elif kind == "hold_rising":
                    slack, check = mean - hold_margin - value, "hold"
                else:
                    slack, check = period - setup_margin - budget + mean - value, "setup"
                key = (mode, edge, direction, check)
                if key not in worst or slack < worst[key][0]:
                    worst[key] = (slack, name, value)
                if slack < 0:
                    worst.setdefault(key + ("misses",), [0])[0] += 1
                    misses.append((mode, check, name, value, slack))
    report.add("")
    report.add(f"port budgets (setup uncertainty {setup_margin:g} ps, hold {hold_margin:g} ps, "
               f"loads west {loads['west']:g} fF, east {loads['east']:g} fF)")
    report.add(f"  {'mode':<6} {'edge':<5} {'port':<7} {'check':<6} {'budget':>7} {'arc ps':>8} "
               f"{'slack ps':>9} {'misses':>7}  worst port")
    for key in sorted(k for k in worst if len(k) == 4):
        mode, edge, direction, check = key
        slack, name, value = worst[key]
        count = worst.get(key + ("misses",), [0])[0]
        budget = modes[mode][edge] if check == "setup" else 0.0
        report.add(f"  {mode:<6} {edge:<5} {direction:<7} {check:<6} {budget:7g} {value:8.1f} "
                   f"{slack:9.1f} {count:7d}  {name}")
    report.add(f"  constant outputs without arcs: {len(constant)}")
    report.add("  output hold is not checked: the model holds the late clock-to-output only")
    report.add("")
    report.add(f"budget misses by the model: {len(misses)} (without derates or a driving cell; sign-off times the ports)")
    for mode, check, name, value, slack in sorted(misses, key=lambda miss: miss[4]):
        report.add(f"  MISS {mode:<6} {check:<6} {name:<16} arc {value:7.1f} ps, slack {slack:7.1f} ps")
    return report.finish(f"check_views liberty {figures.get('corner')}", f", {len(misses)} port budget misses listed")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    lef = commands.add_parser("lef")
    lef.add_argument("--odb", required=True)
    lef.add_argument("--lef", required=True)
    lef.add_argument("--report", required=True)
    liberty = commands.add_parser("liberty")
    liberty.add_argument("--odb", required=True)
    liberty.add_argument("--liberty", required=True)
    liberty.add_argument("--clock", required=True, help="insertion figures of flow/write_model.tcl")
    liberty.add_argument("--sdc", required=True)
    liberty.add_argument("--pins", required=True, help="pin order of scripts/pin_order.py")
    liberty.add_argument("--report", required=True)
    args = parser.parse_args()
    status = check_lef(args) if args.command == "lef" else check_liberty(args)
    sys.exit(status)


if __name__ == "__main__":
    main()
