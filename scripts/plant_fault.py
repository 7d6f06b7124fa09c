#!/usr/bin/env python3
# ==============================================================================
# plant_fault.py: a copy of a database with one planted layout fault
# ==============================================================================

import os
import sys

# odb lives inside OpenROAD, so a plain Python run hands itself over to it.
try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-no_splash", "-python", "-exit", __file__] + sys.argv[1:])

FAULTS = ("turned_macro", "slvt_cells", "broken_chain")


def turned_macro(block, db):
    macro = next(inst for inst in block.getInsts() if inst.getMaster().isBlock())
    macro.setPlacementStatus("PLACED")
    macro.setOrient("R180")
    return f"{macro.getName()} turned to R180"


def slvt_cells(block, db):
    count = 0
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if not name.endswith("_L") or inst.getMaster().isBlock():
            continue
        twin = db.findMaster(name[:-2] + "_SL")
        if twin is not None:
            inst.swapMaster(twin)
            count += 1
    return f"{count} cells swapped to SLVT"


def broken_chain(block, db):
    flop = next(inst for inst in block.getInsts()
                if inst.getMaster().getName().startswith("SDF") and inst.findITerm("SI").getNet() is not None)
    flop.findITerm("SI").disconnect()
    return f"{flop.getName()}/SI disconnected"


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in FAULTS:
        sys.exit(f"usage: plant_fault.py {{{'|'.join(FAULTS)}}} IN.odb OUT.odb")
    fault, source, target = sys.argv[1:]
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    print(f"plant_fault: {globals()[fault](block, db)}")
    odb.write_db(db, target)


if __name__ == "__main__":
    main()
