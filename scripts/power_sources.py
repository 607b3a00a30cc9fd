# ==============================================================================
# power_sources.py: IR feed points on the M7 straps
# ==============================================================================

# Run as: openroad -python -exit scripts/power_sources.py DATABASE OUTPUT
# The chip's M8 straps are assumed to cross the slice's M7 straps every
# 20 um, so each supply net is fed at those points for static IR analysis.

import sys

import odb

LAYER   = "M7"
SPACING = 20.0


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: power_sources.py DATABASE OUTPUT")
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    dbu   = block.getDbUnitsPerMicron()
    core  = block.getCoreArea()

    points = {}
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        if net is None:
            sys.exit(f"power_sources: no {name} net")
        straps = []
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer().getName() == LAYER and box.getDY() > box.getDX():
                    straps.append(box)
        if not straps:
            sys.exit(f"power_sources: {name} has no {LAYER} strap")
        points[name] = []
        for box in sorted(straps, key=lambda b: b.xMin()):
            x = (box.xMin() + box.xMax()) / 2 / dbu
            y = core.yMin() / dbu + SPACING / 2
            while y < core.yMax() / dbu:
                points[name].append((x, y))
                y += SPACING

    with open(sys.argv[2], "w") as output:
        output.write("# " + "=" * 78 + "\n")
        output.write("# ucm_slice.sources.toml: IR feed points, written by power_sources.py\n")
        output.write("# " + "=" * 78 + "\n\n")
        output.write("[power.sources]\n")
        for name, found in points.items():
            output.write(f"{name} = [\n")
            for x, y in found:
                output.write(f"  [\"{LAYER}\", {x:.3f}, {y:.3f}],\n")
            output.write("]\n")
    print(f"power_sources: {len(points['VDD'])} VDD and {len(points['VSS'])} VSS points")


if __name__ == "__main__":
    main()
