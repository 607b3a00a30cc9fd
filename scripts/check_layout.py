# ==============================================================================
# check_layout.py: routed slice against its layout targets
# ==============================================================================

import argparse
import bisect
import itertools
import os
import re
import sys

import odb

BAND_LAYER      = "M7"
BAND_CENTRES    = (1, 3, 5, 7)      # eighths of the core width
BAND_WIDTH      = 1 / 12            # of the core width
RESERVED_SHARE  = 1 / 3             # of the M7 tracks over the core
HOLD_AREA_LIMIT = 10.0              # percent of standard-cell area
SLVT_LIMIT      = 28.0              # percent of standard cells

# OpenROAD's hold repair names every buffer that it inserts hold<N>
HOLD_BUFFER     = re.compile(r"hold\d+$")
PHYSICAL_ONLY   = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP")

failures = []


def figure(name, value):
    print(f"FIGURE {name} {value}")


def judge(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures.append(name)


def stop(message):
    print(f"check_layout: {message}")
    sys.exit(2)


def on_layer(box, layer):
    return box.getTechLayer() is not None and box.getTechLayer().getName() == layer


def touches(via, layer):
    return layer in (via.getBottomLayer().getName(), via.getTopLayer().getName())


# ==============================================================================
# Shapes on M7
# ==============================================================================

def strap_shapes(block):
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    if not touches(box.getTechVia() or box.getBlockVia(), BAND_LAYER):
                        continue
                    for part in box.getViaBoxes([]):
                        if on_layer(part, BAND_LAYER):
                            yield "via", net.getName(), part
                elif on_layer(box, BAND_LAYER):
                    yield "strap", net.getName(), box


def wire_shapes(block):
    paths = odb.dbWirePathItr()
    path  = odb.dbWirePath()
    step  = odb.dbWirePathShape()
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(step):
                shape = step.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    if not touches(via, BAND_LAYER):
                        continue
                    x, y = shape.getViaXY()
                    for part in via.getBoxes():
                        if on_layer(part, BAND_LAYER):
                            yield "via", net.getName(), odb.Rect(x + part.xMin(), y + part.yMin(),
                                                                 x + part.xMax(), y + part.yMax())
                elif on_layer(shape, BAND_LAYER):
                    yield "wire", net.getName(), shape


def other_shapes(block):
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if on_layer(box, BAND_LAYER):
                    yield "pin", bterm.getName(), box
    for fill in block.getFills():
        if on_layer(fill, BAND_LAYER):
            yield "fill", "fill", fill.getRect()

    # A cell drawn on M7 counts with its whole outline
    drawn = set()
    for lib in block.getDb().getLibs():
        for master in lib.getMasters():
            boxes = list(master.getObstructions())
            for mterm in master.getMTerms():
                for mpin in mterm.getMPins():
                    boxes += mpin.getGeometry()
            if any(on_layer(box, BAND_LAYER) for box in boxes):
                drawn.add(master.getName())
    for inst in block.getInsts():
        if inst.getMaster().getName() in drawn:
            yield "cell", inst.getName(), inst.getBBox()


# ==============================================================================
# Feedthrough bands
# ==============================================================================

# The band check sees only wires that exist, so an unrouted net fails here
def check_routed(block):
    unrouted = [net.getName() for net in block.getNets()
                if net.getSigType() not in ("POWER", "GROUND") and not net.isSpecial()
                and len(net.getITerms()) + len(net.getBTerms()) > 1 and net.getWire() is None]
    figure("unrouted_nets", len(unrouted))
    judge("routed", not unrouted, f"{len(unrouted)} signal nets without wires, none allowed"
          + (f" (first: {', '.join(unrouted[:3])})" if unrouted else ""))


def check_bands(block):
    layer = block.getDb().getTech().findLayer(BAND_LAYER)
    grid  = block.findTrackGrid(layer) if layer else None
    if grid is None:
        stop(f"no {BAND_LAYER} track grid")
    core  = block.getCoreArea()
    width = core.dx()
    bands = [(core.xMin() + width * (eighth / 8 - BAND_WIDTH / 2),
              core.xMin() + width * (eighth / 8 + BAND_WIDTH / 2)) for eighth in BAND_CENTRES]

    # A shape takes every track whose centre line it comes nearer than half
    # a wire width plus the spacing, since a wire there would break spacing
    reach = layer.getWidth() / 2 + layer.getSpacing()

    def near_bands(box):
        return any(box.xMin() < right + reach and box.xMax() > left - reach for left, right in bands)

    def in_band(box):
        return any(box.xMin() < right and box.xMax() > left for left, right in bands)

    tracks      = [x for x in grid.getGridX() if core.xMin() <= x <= core.xMax()]
    band_tracks = {i for i, x in enumerate(tracks) if any(left <= x <= right for left, right in bands)}

    taken = set()
    found = []
    for kind, owner, box in itertools.chain(strap_shapes(block), wire_shapes(block),
                                            other_shapes(block)):
        if not near_bands(box):
            continue
        if in_band(box):
            found.append(f"{kind} {owner}")
        first = bisect.bisect_right(tracks, box.xMin() - reach)
        last  = bisect.bisect_left(tracks, box.xMax() + reach)
        taken.update(range(first, last))

    free  = len(band_tracks - taken)
    share = free / len(tracks)
    figure("m7_tracks", len(tracks))
    figure("m7_band_tracks", len(band_tracks))
    figure("m7_band_free_tracks", free)
    figure("m7_free_share_pct", f"{100 * share:.2f}")
    figure("m7_band_shapes", len(found))

    judge("m7_band_shapes", not found,
          f"{len(found)} slice shapes on {BAND_LAYER} inside the bands, none allowed"
          + (f" (first: {', '.join(found[:5])})" if found else ""))

    # Band edges fall between tracks, so a band may hold one track less than
    # its twelfth of the width
    needed = len(tracks) * RESERVED_SHARE - len(bands)
    judge("m7_free_share", free >= needed,
          f"{free} free {BAND_LAYER} tracks inside the bands, at least {needed:.0f} required "
          f"(a third of {len(tracks)}, less one track a band)")


# ==============================================================================
# Hold buffers and SLVT share
# ==============================================================================

def check_cells(block):
    cells = [inst for inst in block.getInsts()
             if not inst.getMaster().isBlock() and not inst.getMaster().getType().startswith(PHYSICAL_ONLY)]
    if not cells:
        stop("no standard cells")

    def area(insts):
        return sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts)

    hold       = [inst for inst in cells if HOLD_BUFFER.match(inst.getName())]
    cell_area  = area(cells)
    hold_area  = area(hold)
    hold_share = 100 * hold_area / cell_area
    square     = block.getDbUnitsPerMicron() ** 2
    figure("standard_cells", len(cells))
    figure("standard_cell_area_um2", f"{cell_area / square:.1f}")
    figure("hold_buffers", len(hold))
    figure("hold_buffer_area_um2", f"{hold_area / square:.1f}")
    figure("hold_buffer_area_pct", f"{hold_share:.2f}")
    judge("hold_buffer_area", hold_share < HOLD_AREA_LIMIT,
          f"{hold_share:.2f}% of standard-cell area, under {HOLD_AREA_LIMIT:.0f}% required")

    flavours = {"L": 0, "R": 0, "SL": 0}
    for inst in cells:
        flavour = inst.getMaster().getName().rsplit("_", 1)[-1]
        if flavour not in flavours:
            stop(f"unknown flavour of {inst.getMaster().getName()}")
        flavours[flavour] += 1
    slvt_share = 100 * flavours["SL"] / len(cells)
    figure("slvt_cells", flavours["SL"])
    figure("slvt_share_pct", f"{slvt_share:.2f}")
    judge("slvt_share", slvt_share < SLVT_LIMIT,
          f"{slvt_share:.2f}% of standard cells, under {SLVT_LIMIT:.0f}% required")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help="routed database")
    args = parser.parse_args()

    if not os.path.isfile(args.database):
        stop(f"cannot find {args.database}")
    db = odb.read_db(odb.dbDatabase.create(), args.database)
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        stop(f"cannot read {args.database}")
    block = db.getChip().getBlock()

    check_routed(block)
    check_bands(block)
    check_cells(block)

    print(f"check_layout: {len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
