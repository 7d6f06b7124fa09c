#!/usr/bin/env python3
# ==============================================================================
# abstract_lef.py: block abstract with accessible pins
# ==============================================================================

import argparse
import os
import sys

# odb lives inside OpenROAD, so a plain Python run hands itself over to it.
try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-no_splash", "-python", "-exit", __file__] + sys.argv[1:])

# The top signal layer. Every routing layer up to it is obstructed whole, with
# a notch at each pin. Layers above carry the supply mesh, whose shapes are
# obstructed as drawn, apart from the supply pins.
TOP_SIGNAL_LAYER = "M7"


def covered(box, notches):
    # Decompose box minus the notches into rectangles, in vertical slabs.
    x0, y0, x1, y1 = box
    edges = {x0, x1}
    for nx0, ny0, nx1, ny1 in notches:
        edges.update((max(x0, min(x1, nx0)), max(x0, min(x1, nx1))))
    edges = sorted(edges)
    slabs = []
    for left, right in zip(edges, edges[1:]):
        if right <= left:
            continue
        gaps = sorted((ny0, ny1) for nx0, ny0, nx1, ny1 in notches if nx0 < right and nx1 > left)
        spans = []
        bottom = y0
        for gap_low, gap_high in gaps:
            if gap_low > bottom:
                spans.append((bottom, min(gap_low, y1)))
            bottom = max(bottom, gap_high)
        if bottom < y1:
            spans.append((bottom, y1))
        if slabs and slabs[-1][2] == spans and slabs[-1][1] == left:
            slabs[-1][1] = right
        else:
            slabs.append([left, right, spans])
    return [(left, low, right, high) for left, right, spans in slabs for low, high in spans]


def pin_shapes(block):
    shapes = {}
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer().getName()
                shapes.setdefault(layer, []).append(
                    (bterm.getSigType(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    return shapes


def supply_shapes(block, layers):
    shapes = {}
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia() or box.getTechLayer().getName() not in layers:
                    continue
                shapes.setdefault(box.getTechLayer().getName(), set()).add(
                    (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--raw", required=True, help="write_abstract_lef output")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    outline = (die.xMin(), die.yMin(), die.xMax(), die.yMax())

    routing = [layer for layer in tech.getLayers() if layer.getType() == "ROUTING"]
    top_level = tech.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
    signal_layers = [layer for layer in routing if layer.getRoutingLevel() <= top_level]
    upper_layers = [layer.getName() for layer in routing if layer.getRoutingLevel() > top_level]

    # ------------------------------------------------------------------------------
    # Tool's pins and outline
    # ------------------------------------------------------------------------------

    with open(args.raw) as raw:
        text = raw.read()
    head, found, tail = text.partition("\n  OBS\n")
    if not found or "\nEND " + block.getName() not in tail:
        sys.exit(f"abstract_lef: no obstruction section in {args.raw}")

    # ------------------------------------------------------------------------------
    # Obstructions
    # ------------------------------------------------------------------------------

    pins = pin_shapes(block)
    obstructions = []
    for layer in signal_layers:
        name = layer.getName()
        pitch = layer.getPitch()
        notches = [(x0 - pitch, y0 - pitch, x1 + pitch, y1 + pitch)
                   for kind, (x0, y0, x1, y1) in pins.get(name, []) if kind == "SIGNAL"]
        obstructions.append((name, covered(outline, notches)))

    mesh = supply_shapes(block, upper_layers)
    for name in upper_layers:
        supply_pins = {box for kind, box in pins.get(name, []) if kind in ("POWER", "GROUND")}
        drawn = sorted(mesh.get(name, set()) - supply_pins)
        if drawn:
            obstructions.append((name, drawn))

    lines = [head, "  OBS"]
    for name, rectangles in obstructions:
        lines.append(f"    LAYER {name} ;")
        for x0, y0, x1, y1 in rectangles:
            lines.append(f"     RECT  {x0 / dbu:g} {y0 / dbu:g} {x1 / dbu:g} {y1 / dbu:g} ;")
    lines.append("  END")
    lines.append(f"END {block.getName()}")
    lines.append("END LIBRARY")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")

    counts = ", ".join(f"{name} {len(rectangles)}" for name, rectangles in obstructions)
    print(f"abstract_lef: {args.out}: obstruction rectangles {counts}")


if __name__ == "__main__":
    main()
