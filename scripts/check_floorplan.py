#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py: placed design against the floorplan and scan targets
# ==============================================================================

import argparse
import os
import pathlib
import re
import sys

# odb lives inside OpenROAD, so a plain Python run hands itself over to it.
try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-no_splash", "-python", "-exit", __file__] + sys.argv[1:])

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))
import floorplan as plan  # noqa: E402

# Utilization is cells, taps and macros over the core, as sign-off counts it.
UTILIZATION_TOLERANCE = 2.0
# A macro is flush with an edge when it lies within one lattice step of it.
FLUSH_TOLERANCE = plan.LATTICE_Y
# Chains are near-equal when their lengths differ by at most this many flops.
CHAIN_SPREAD = 1

# Cells that a chain may pass between two flops: buffers and the HB delay
# cells of hold repair, each from its A pin to its Y pin.
CHAIN_BUFFERS = ("BUF", "HB")

ALLOWED_ORIENTATIONS = {"R0", "MY"}
# SLVT cells as a share of the standard cells, taps and fill aside
SLVT_LIMIT = 28.0


class Check:
    def __init__(self, block, settings):
        self.block = block
        self.settings = settings
        self.dbu = block.getDbUnitsPerMicron()
        core = block.getCoreArea()
        self.core = [core.xMin(), core.yMin(), core.xMax(), core.yMax()]
        self.x0, self.y0, self.x1, self.y1 = (value / self.dbu for value in self.core)
        self.die = block.getDieArea()
        self.macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
        self.violations = []
        self.notes = []

    def fail(self, text):
        self.violations.append(text)

    def um(self, value):
        return value / self.dbu

    # --------------------------------------------------------------------------
    # Utilization
    # --------------------------------------------------------------------------

    def utilization(self):
        area = 0
        for inst in self.block.getInsts():
            master = inst.getMaster()
            if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL") or master.getName().startswith(("FILLER", "DECAP")):
                continue
            area += master.getWidth() * master.getHeight()
        core_area = (self.core[2] - self.core[0]) * (self.core[3] - self.core[1])
        percent = 100.0 * area / core_area
        target = float(self.settings.get("UTILIZATION_TARGET", "46"))
        self.notes.append(f"utilization {percent:.1f} % (target {target:.0f} +- {UTILIZATION_TOLERANCE:.0f})")
        if abs(percent - target) > UTILIZATION_TOLERANCE:
            self.fail(f"utilization {percent:.1f} % is outside {target:.0f} +- {UTILIZATION_TOLERANCE:.0f} %")

    def slvt_share(self):
        cells = 0
        slvt = 0
        for inst in self.block.getInsts():
            master = inst.getMaster()
            name = master.getName()
            if master.isBlock() or name.startswith(("TAPCELL", "FILLER", "DECAP")):
                continue
            cells += 1
            slvt += name.endswith("_SL")
        percent = 100.0 * slvt / max(cells, 1)
        self.notes.append(f"SLVT share {percent:.1f} % of {cells} cells (limit {SLVT_LIMIT:.0f})")
        if percent > SLVT_LIMIT:
            self.fail(f"SLVT share {percent:.1f} % is over {SLVT_LIMIT:.0f} %")

    # --------------------------------------------------------------------------
    # Macros
    # --------------------------------------------------------------------------

    def on_lattice(self, value, grid):
        steps = value / grid
        return abs(steps - round(steps)) < 1e-6

    def region(self, name):
        start, end = plan.regions(self.x1 - self.x0)[name]
        return self.x0 + start, self.x0 + end

    def macro_placement(self):
        expected = {"fakeram_256x128": 4, "fakeram_256x64": 4, "fakeram7_128x64": 1, "fakeregfile_128x64": 1}
        for master, count in expected.items():
            found = sum(1 for inst in self.macros if inst.getMaster().getName() == master)
            if found != count:
                self.fail(f"{found} instances of {master}, {count} expected")

        halo = float(self.settings.get("MACRO_ROWS_HALO_X", "2"))
        for inst in self.macros:
            name = inst.getName()
            box = inst.getBBox()
            x_min, y_min, x_max, y_max = (self.um(v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            orient = inst.getOrient()
            if orient not in ALLOWED_ORIENTATIONS:
                self.fail(f"{name} is {orient}; its pins face one side only, so R0 or MY")
            if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
                self.fail(f"{name} is {inst.getPlacementStatus()}, not fixed by the floorplan")
            if not (self.on_lattice(x_min, plan.LATTICE_X) and self.on_lattice(y_min, plan.LATTICE_Y)):
                self.fail(f"{name} at ({x_min:.3f}, {y_min:.3f}) is off the {plan.LATTICE_X} x {plan.LATTICE_Y} um "
                          "lattice of rows, sites and M4 tracks")
            if x_min < self.x0 or y_min < self.y0 or x_max > self.x1 or y_max > self.y1:
                self.fail(f"{name} lies outside the core")
            flush_north = self.y1 - y_max <= FLUSH_TOLERANCE
            flush_south = y_min - self.y0 <= 1e-6
            if not (flush_north or flush_south):
                self.fail(f"{name} is flush with neither the north nor the south core edge")
            macro_halo = inst.getHalo()
            if macro_halo is None or min(self.um(macro_halo.xMin()), self.um(macro_halo.yMin())) < halo:
                self.fail(f"{name} has no keep-out halo of {halo} um")
            self.regions(inst, x_min, x_max, flush_north, flush_south)

        for index, first in enumerate(self.macros):
            for second in self.macros[index + 1:]:
                a = first.getBBox()
                b = second.getBBox()
                if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
                    self.fail(f"{first.getName()} overlaps {second.getName()}")

    def regions(self, inst, x_min, x_max, flush_north, flush_south):
        master = inst.getMaster().getName()
        name = inst.getName()
        slack = plan.LATTICE_X + 0.5
        planned = {
            "fakeram_256x128": ("cache", "north"),
            "fakeram7_128x64": ("cache", "south"),
            "fakeregfile_128x64": ("west", "south"),
            "fakeram_256x64": ("psum", None),
        }
        if master not in planned:
            return
        region, edge = planned[master]
        start, end = self.region(region)
        if x_min < start - slack or x_max > end + slack:
            self.fail(f"{name} at x {x_min:.2f} to {x_max:.2f} leaves the {region} region "
                      f"({start:.2f} to {end:.2f})")
        if edge == "north" and not flush_north:
            self.fail(f"{name} is not flush with the north edge")
        if edge == "south" and not flush_south:
            self.fail(f"{name} is not flush with the south edge")

    # --------------------------------------------------------------------------
    # Channels and blockages
    # --------------------------------------------------------------------------

    def pin_side(self, inst):
        # The SRAM pins are on the master's west edge: R0 keeps them west, MY turns them east.
        return "west" if inst.getOrient() == "R0" else "east"

    def channels(self):
        soft = [b for b in self.block.getBlockages() if b.isSoft()]
        pairs = 0
        for left in self.macros:
            if self.pin_side(left) != "east":
                continue
            lbox = left.getBBox()
            facing = [right for right in self.macros
                      if self.pin_side(right) == "west" and right.getBBox().xMin() >= lbox.xMax()
                      and right.getBBox().yMin() < lbox.yMax() and lbox.yMin() < right.getBBox().yMax()]
            if not facing:
                continue
            right = min(facing, key=lambda inst: inst.getBBox().xMin())
            rbox = right.getBBox()
            pairs += 1
            width = self.um(rbox.xMin() - lbox.xMax())
            if width < plan.MIN_CHANNEL - 1e-6:
                self.fail(f"channel between {left.getName()} and {right.getName()} is {width:.2f} um, "
                          f"under {plan.MIN_CHANNEL} um")
            y_min = max(lbox.yMin(), rbox.yMin())
            y_max = min(lbox.yMax(), rbox.yMax())
            covered = any(b.getBBox().xMin() <= lbox.xMax() and b.getBBox().xMax() >= rbox.xMin()
                          and b.getBBox().yMin() <= y_min and b.getBBox().yMax() >= y_max for b in soft)
            if not covered:
                self.fail(f"no soft blockage covers the channel between {left.getName()} and {right.getName()}")
        self.notes.append(f"{pairs} macro pairs face a channel, {len(soft)} soft blockages")
        if pairs != 4:
            self.fail(f"{pairs} macro pairs face a channel, 4 planned (two cache, two partial-sum)")

    # --------------------------------------------------------------------------
    # Ports
    # --------------------------------------------------------------------------

    def ports(self):
        west = self.die.xMin()
        east = self.die.xMax()
        for bterm in self.block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            name = bterm.getName()
            box = bterm.getBBox()
            if bterm.getFirstPinPlacementStatus() == "NONE":
                self.fail(f"port {name} is not placed")
                continue
            on_west = box.xMin() == west
            on_east = box.xMax() == east
            if name.startswith("e_"):
                if not on_east:
                    self.fail(f"port {name} is not on the east edge")
            elif name.startswith(("w_", "scan_")) or name in ("clk", "rst_n"):
                if not on_west:
                    self.fail(f"port {name} is not on the west edge")
            else:
                self.fail(f"port {name} has no edge prefix")
            layers = {pin_box.getTechLayer().getName() for pin in bterm.getBPins() for pin_box in pin.getBoxes()}
            if not layers <= {"M4", "M6"}:
                self.fail(f"port {name} is on {', '.join(sorted(layers))}, not M4 or M6")

    # --------------------------------------------------------------------------
    # Scan chains
    # --------------------------------------------------------------------------

    def next_si(self, net, depth=0):
        # SI pins reached from a net, through buffers and hold delay cells
        # (HB*) that repair may have added.
        found = []
        if net is None or depth > 8:
            return found
        for iterm in net.getITerms():
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if master.startswith("SDF") and pin == "SI":
                found.append(inst)
            elif master.startswith(CHAIN_BUFFERS) and pin == "A":
                found += self.next_si(inst.findITerm("Y").getNet(), depth + 1)
        return found

    def reaches_port(self, net, port, depth=0):
        if net is None or depth > 8:
            return False
        if any(bterm.getName() == port for bterm in net.getBTerms()):
            return True
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if inst.getMaster().getName().startswith(CHAIN_BUFFERS) and iterm.getMTerm().getName() == "A":
                if self.reaches_port(inst.findITerm("Y").getNet(), port, depth + 1):
                    return True
        return False

    def scan_chains(self):
        flops = [inst for inst in self.block.getInsts() if inst.getMaster().getName().startswith("SDF")]
        plain = [inst for inst in self.block.getInsts() if re.match(r"DFF", inst.getMaster().getName())]
        if plain:
            self.fail(f"{len(plain)} flops have no scan mux, for example {plain[0].getName()}")
        if not flops:
            self.fail("no scan flops")
            return
        stitched = [inst for inst in flops if inst.findITerm("SI").getNet() is not None]
        if not stitched:
            self.notes.append(f"{len(flops)} scan flops, chains not stitched yet")
            return

        expected = int(self.settings.get("SCAN_CHAINS", "16"))
        visited = set()
        lengths = []
        for chain in range(expected):
            port_in = self.block.findBTerm(f"scan_in[{chain}]")
            if port_in is None:
                self.fail(f"no port scan_in[{chain}]")
                continue
            length = 0
            net = port_in.getNet()
            while True:
                following = self.next_si(net)
                if len(following) != 1:
                    break
                flop = following[0]
                if flop.getName() in visited:
                    self.fail(f"chain {chain} meets {flop.getName()} a second time")
                    break
                visited.add(flop.getName())
                length += 1
                net = flop.findITerm("QN").getNet()
            if len(following) > 1:
                self.fail(f"chain {chain} forks after {length} flops")
            if not self.reaches_port(net, f"scan_out[{chain}]"):
                self.fail(f"chain {chain} from scan_in[{chain}] does not end at scan_out[{chain}]")
            lengths.append(length)
        missing = len(flops) - len(visited)
        if missing:
            self.fail(f"{missing} scan flops are on no chain")
        if lengths:
            self.notes.append(f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops")
            if max(lengths) - min(lengths) > CHAIN_SPREAD:
                self.fail(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than {CHAIN_SPREAD}")

    # --------------------------------------------------------------------------
    # Layers
    # --------------------------------------------------------------------------

    def layers(self):
        top = self.settings.get("MAX_ROUTING_LAYER")
        if top != "M7":
            self.fail(f"MAX_ROUTING_LAYER is {top}, and signals end at M7")
        tech = self.block.getDataBase().getTech()
        top_level = tech.findLayer("M7").getRoutingLevel()
        for net in self.block.getNets():
            if net.getSigType() in ("POWER", "GROUND"):
                continue
            wire = net.getWire()
            if wire is None:
                continue
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while decoder.next() != odb.dbWireDecoder.END_DECODE:
                layer = decoder.getLayer()
                if layer is not None and layer.getRoutingLevel() > top_level:
                    self.fail(f"net {net.getName()} is routed on {layer.getName()}")
                    break

        for name in ("VDD", "VSS"):
            net = self.block.findNet(name)
            if net is None:
                self.fail(f"no supply net {name}")
                continue
            layers = set()
            for swire in net.getSWires():
                for box in swire.getWires():
                    if box.getTechLayer() is not None:
                        layers.add(box.getTechLayer().getName())
            for layer in ("M8", "M9"):
                if layer not in layers:
                    self.fail(f"{name} has no {layer} straps")
            pin_layers = {box.getTechLayer().getName() for bterm in net.getBTerms()
                          for pin in bterm.getBPins() for box in pin.getBoxes()}
            if pin_layers != {"M9"}:
                self.fail(f"{name} pins are on {', '.join(sorted(pin_layers)) or 'no layer'}, not M9")


def read_settings(path):
    settings = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", default=str(ROOT / "flow" / "config.mk"))
    parser.add_argument("--odb", dest="database_option")
    parser.add_argument("database", nargs="?")
    args = parser.parse_args()
    args.database = args.database_option or args.database
    if not args.database or not pathlib.Path(args.database).is_file():
        parser.error(f"no database {args.database}")

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    check = Check(db.getChip().getBlock(), read_settings(args.config))
    check.utilization()
    check.slvt_share()
    check.macro_placement()
    check.channels()
    check.ports()
    check.scan_chains()
    check.layers()

    print(f"check_floorplan: {args.database}")
    for note in check.notes:
        print(f"  {note}")
    for violation in check.violations:
        print(f"VIOLATION: {violation}")
    if check.violations:
        print(f"check_floorplan: FAIL, {len(check.violations)} violations")
        sys.exit(1)
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()
