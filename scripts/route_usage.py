# ==============================================================================
# route_usage.py: global-route usage over macro rows and band
# ==============================================================================

# Run as: openroad -python -exit scripts/route_usage.py DATABASE GUIDES [CONGESTION_REPORT]
# Usage is the guides' track length on a layer against its free track length,
# from the layer pitch less the macros' obstructions, so it is an estimate
# that leaves out the router's own capacity adjustment.

import re
import sys

import odb

NODE_BANK = "fakeram7_256x256"
LAYERS    = ["M2", "M3", "M4", "M5", "M6", "M7"]


def fail(message):
    print(f"route_usage: {message}")
    sys.exit(1)


def overlap(a, b):
    width  = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return (width, height) if width > 0 and height > 0 else None


def regions_of(block):
    banks = [i.getBBox() for i in block.getInsts() if i.getMaster().getName() == NODE_BANK]
    if len(banks) != 8:
        fail(f"{len(banks)} node banks found, 8 expected")
    middle = (block.getCoreArea().yMin() + block.getCoreArea().yMax()) / 2
    south  = [b for b in banks if b.yMax() < middle]
    north  = [b for b in banks if b.yMin() > middle]
    left   = min(b.xMin() for b in banks)
    right  = max(b.xMax() for b in banks)
    south_top    = max(b.yMax() for b in south)
    north_bottom = min(b.yMin() for b in north)
    return {
        "north row": (left, north_bottom, right, max(b.yMax() for b in north)),
        "band":      (left, south_top, right, north_bottom),
        "south row": (left, min(b.yMin() for b in south), right, south_top),
    }


def blockages(block, layer_name):
    boxes = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        transform = inst.getTransform()
        for obstruction in master.getObstructions():
            if obstruction.getTechLayer() is None or obstruction.getTechLayer().getName() != layer_name:
                continue
            corners = [odb.Point(obstruction.xMin(), obstruction.yMin()),
                       odb.Point(obstruction.xMax(), obstruction.yMax())]
            for corner in corners:
                transform.apply(corner)
            xs = [corner.x() for corner in corners]
            ys = [corner.y() for corner in corners]
            boxes.append((min(xs), min(ys), max(xs), max(ys)))
    return boxes


def read_guides(path):
    guides = {layer: [] for layer in LAYERS}
    pattern = re.compile(r"^(-?\d+) (-?\d+) (-?\d+) (-?\d+) (\S+)$")
    with open(path) as file:
        for line in file:
            line = line.strip()
            match = pattern.match(line)
            if match:
                if match.group(5) in guides:
                    guides[match.group(5)].append(tuple(int(match.group(i)) for i in range(1, 5)))
            elif line not in ("(", ")") and not re.match(r"^\S+$", line):
                fail(f"unreadable guide line '{line}'")
    return guides


def overflow_markers(path):
    if path is None:
        return None
    markers = []
    with open(path) as file:
        text = file.read()
    for layer, box in re.findall(r"layer\s*:?\s*(M\d+).*?bbox\s*=\s*\(([^)]*)\)", text, re.S):
        markers.append((layer, [float(v) for v in re.findall(r"-?\d+\.?\d*", box)]))
    if text.strip() and not markers:
        fail(f"{path} is not empty, but no overflow marker in it could be read")
    return markers


def main():
    if len(sys.argv) not in (3, 4):
        fail("usage: route_usage.py DATABASE GUIDES [CONGESTION_REPORT]")
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    tech  = db.getTech()
    dbu   = block.getDbUnitsPerMicron()
    guides  = read_guides(sys.argv[2])
    markers = overflow_markers(sys.argv[3] if len(sys.argv) == 4 else None)
    gcell = None
    for boxes in guides.values():
        for box in boxes:
            size = min(box[2] - box[0], box[3] - box[1])
            gcell = size if gcell is None else min(gcell, size)
    if not gcell:
        fail("no guides on M2 to M7")

    regions = regions_of(block)
    print(f"{'region':10} {'layer':5} {'free tracks um':>15} {'guides um':>12} {'usage %':>8} {'overflow':>8}")
    for name, region in regions.items():
        for layer_name in LAYERS:
            layer = tech.findLayer(layer_name)
            horizontal = layer.getDirection() == "HORIZONTAL"
            pitch = layer.getPitch()
            along, across = (2, 3) if horizontal else (3, 2)
            length = (region[2] - region[0]) if horizontal else (region[3] - region[1])
            extent = (region[3] - region[1]) if horizontal else (region[2] - region[0])
            capacity = length * extent / pitch
            for blocked in blockages(block, layer_name):
                area = overlap(region, blocked)
                if area:
                    capacity -= area[0] * area[1] / pitch
            demand = 0.0
            for box in guides[layer_name]:
                area = overlap(region, box)
                if area:
                    run, width = (area[0], area[1]) if horizontal else (area[1], area[0])
                    demand += run * width / gcell
            usage = 100.0 * demand / capacity if capacity > 0 else float("nan")
            overflow = "not read"
            if markers is not None:
                overflow = str(sum(1 for layer, box in markers if layer == layer_name and len(box) == 4 and
                                   overlap(region, [v * dbu for v in box])))
            print(f"{name:10} {layer_name:5} {capacity / dbu:15.0f} {demand / dbu:12.0f} {usage:8.1f} {overflow:>8}")


if __name__ == "__main__":
    main()
