# ==============================================================================
# check_floorplan.py: placed slice against its floorplan and scan targets
# ==============================================================================

import argparse
import json
import sys

import odb

UTILIZATION           = 46.0    # percent, at the start of placement
UTILIZATION_TOLERANCE = 1.0     # percentage points
ASPECT                = 1.6
ASPECT_TOLERANCE      = 0.02    # relative
CHANNEL_MIN           = 14.0    # um, between the banks of a pair
ROUTING_LAYERS        = ("M2", "M7")
BAND_LAYER            = "M7"

BANK   = "fakeram7_256x256"
STORE  = "fakeram_256x128"
TABLE  = "fakeram7_256x32"
PLAIN_FLOP = "DFFHQNx1"
SCAN_FLOP  = "SDFHx1"

# Scan chains: 0 to 6 on the core clock, 7 on the AXI4-Lite clock
CHAINS      = 8
LITE_CHAIN  = 7
CORE_CLOCK  = "clk"
LITE_CLOCK  = "lite_clk"

# Pin edge and layer by interface
PIN_SIDES = [
    ("s_axis_req_", "west",  "M4"),
    ("m_axis_res_", "east",  "M4"),
    ("s_axil_",     "south", "M5"),
    ("scan_",       "south", "M5"),
]
CENTRE_PINS = ("clk", "lite_clk", "rst_n", "lite_rst_n")

failures = []


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def read_settings(path):
    settings = {}
    with open(path) as makefile:
        for line in makefile:
            words = line.split("#")[0].split("=", 1)
            if len(words) == 2:
                name = words[0].replace("export", "").strip(" ?:")
                settings[name] = words[1].strip()
    return settings


def load(path):
    db = odb.dbDatabase.create()
    db = odb.read_db(db, path)
    if db is None or db.getChip() is None:
        sys.exit(f"check_floorplan: cannot read {path}")
    return db, db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def middle_y(inst):
    box = inst.getBBox()
    return (box.yMin() + box.yMax()) / 2


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def macros_of(block, master):
    return sorted((i for i in block.getInsts() if i.getMaster().getName() == master),
                  key=lambda i: i.getName())


# ==============================================================================
# Outline and utilization
# ==============================================================================

def check_outline(start, placed, plan):
    core = placed.getCoreArea()
    die  = placed.getDieArea()

    width  = microns(placed, core.dx())
    height = microns(placed, core.dy())
    aspect = width / height
    check(abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE,
          f"core {width:.3f} x {height:.3f} um, aspect {aspect:.3f} within "
          f"{100 * ASPECT_TOLERANCE:.0f}% of {ASPECT}")

    planned_die  = [float(v) for v in plan["DIE_AREA"].split()]
    planned_core = [float(v) for v in plan["CORE_AREA"].split()]
    actual_die   = [microns(placed, v) for v in (die.xMin(), die.yMin(), die.xMax(), die.yMax())]
    actual_core  = [microns(placed, v) for v in (core.xMin(), core.yMin(), core.xMax(), core.yMax())]
    check(all(abs(a - p) < 0.3 for a, p in zip(actual_die, planned_die)),
          f"die {actual_die} as planned {planned_die}")
    check(all(abs(a - p) < 0.3 for a, p in zip(actual_core, planned_core)),
          f"core {actual_core} as planned {planned_core}")

    # Starting utilization: cells after the scan swap and macros over the
    # core, from the floorplan before taps and placement buffers. The tie
    # cells that hold SI until the chains are stitched are left out.
    start_core = start.getCoreArea()
    cell_area  = 0
    macro_area = 0
    for inst in start.getInsts():
        master = inst.getMaster()
        area   = master.getWidth() * master.getHeight()
        if master.isBlock():
            macro_area += area
        elif master.getType() not in ("CORE_WELLTAP", "ENDCAP", "CORE_TIELOW", "CORE_TIEHIGH"):
            cell_area += area
    utilization = 100 * (cell_area + macro_area) / (start_core.dx() * start_core.dy())
    check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"starting utilization {utilization:.2f}% within {UTILIZATION_TOLERANCE} points of {UTILIZATION}%")

    planned = float(plan.get("FLOORPLAN_UTILIZATION", "nan"))
    check(abs(planned - UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"planned utilization {planned:.2f}% within {UTILIZATION_TOLERANCE} points of {UTILIZATION}%")


# ==============================================================================
# Macros
# ==============================================================================

def on_track(block, iterm, layer):
    grid = block.findTrackGrid(layer)
    box  = iterm.getBBox()
    centre = (box.yMin() + box.yMax()) // 2
    for index in range(grid.getNumGridPatternsY()):
        origin, count, step = grid.getGridPatternY(index)
        if (centre - origin) % step == 0 and origin <= centre <= origin + (count - 1) * step:
            return True
    return False


def check_macros(placed, settings):
    core   = placed.getCoreArea()
    tech   = placed.getDb().getTech()
    m4     = tech.findLayer("M4")
    row    = placed.getRows()[0]
    site_w = row.getSite().getWidth()
    site_h = row.getSite().getHeight()
    halo_x = round(float(settings["MACRO_ROWS_HALO_X"]) * placed.getDbUnitsPerMicron())
    halo_y = round(float(settings["MACRO_ROWS_HALO_Y"]) * placed.getDbUnitsPerMicron())

    macros = [i for i in placed.getInsts() if i.getMaster().isBlock()]
    check(len(macros) == 12, f"{len(macros)} macros, 12 expected")

    # Legal place
    outside, off_grid, loose, off_track, overlapping = [], [], [], [], []
    for inst in macros:
        box  = inst.getBBox()
        name = inst.getName()
        if not (core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and
                core.yMin() <= box.yMin() and box.yMax() <= core.yMax()):
            outside.append(name)
        if (box.xMin() - core.xMin()) % site_w or (box.yMin() - core.yMin()) % site_h:
            off_grid.append(name)
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            loose.append(name)
        clock = inst.findITerm("clk")
        if clock is None or not on_track(placed, clock, m4):
            off_track.append(name)
    for index, first in enumerate(macros):
        overlapping += [f"{first.getName()} and {second.getName()}" for second in macros[index + 1:]
                        if overlaps(first.getBBox(), second.getBBox())]
    for found, what in ((outside, "inside the core"), (off_grid, "on the placement grid"),
                        (loose, "fixed"), (off_track, "with pins on the M4 tracks"),
                        (overlapping, "clear of each other")):
        check(not found, f"macros {what}" + (f" (not: {', '.join(found)})" if found else ""))

    # Keep-outs: no cell within the row halo of a macro
    intruders = []
    for inst in placed.getInsts():
        if inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        for macro in macros:
            zone = macro.getBBox()
            grown = odb.Rect(zone.xMin() - halo_x, zone.yMin() - halo_y,
                             zone.xMax() + halo_x, zone.yMax() + halo_y)
            if overlaps(box, grown):
                intruders.append(f"{inst.getName()} by {macro.getName()}")
    check(not intruders, f"no cell inside a macro keep-out ({len(intruders)} found"
          + (f", first {intruders[0]})" if intruders else ")"))

    # Node banks: two rows of four as mirrored pairs around a pin channel,
    # north R0 and MY, south MX and R180, rd_out towards the band
    centre_y = (core.yMin() + core.yMax()) / 2
    banks = macros_of(placed, BANK)
    north = sorted((b for b in banks if middle_y(b) > centre_y), key=lambda b: b.getBBox().xMin())
    south = sorted((b for b in banks if middle_y(b) < centre_y), key=lambda b: b.getBBox().xMin())
    check(len(north) == 4 and len(south) == 4, f"banks {len(north)} north and {len(south)} south")
    for row_banks, facing in ((north, ("MY", "R0")), (south, ("R180", "MX"))):
        for west, east in zip(row_banks[0::2], row_banks[1::2]):
            pair = f"{west.getName()} and {east.getName()}"
            check((west.getOrient(), east.getOrient()) == facing,
                  f"{pair} oriented {west.getOrient()} {east.getOrient()}, {facing[0]} {facing[1]} expected")
            channel = microns(placed, east.getBBox().xMin() - west.getBBox().xMax())
            check(channel >= CHANNEL_MIN, f"{pair} channel {channel:.2f} um, at least {CHANNEL_MIN}")
    for top, bottom in zip(north, south):
        check(top.getBBox().yMax() >= core.yMax() - site_h and bottom.getBBox().yMin() <= core.yMin() + 4 * site_h,
              f"{top.getName()} and {bottom.getName()} on the north and south edges")

    # Key stores and start-node table west of the banks, result table east
    west_edge = min(b.getBBox().xMin() for b in banks)
    east_edge = max(b.getBBox().xMax() for b in banks)
    for store in macros_of(placed, STORE):
        upper = middle_y(store) > centre_y
        check(store.getBBox().xMax() <= west_edge, f"{store.getName()} at the west end")
        check(store.getOrient() in (("R0", "MY") if upper else ("MX", "R180")),
              f"{store.getName()} oriented {store.getOrient()}, rd_out towards the band")
    for table in macros_of(placed, TABLE):
        if "result" in table.getName().lower():
            check(table.getBBox().xMin() >= east_edge, f"{table.getName()} at the east end")
        else:
            check(table.getBBox().xMax() <= west_edge, f"{table.getName()} at the west end")

    return south


# ==============================================================================
# Pins and layers
# ==============================================================================

def pin_side(die, box):
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMin() <= die.yMin():
        return "south"
    if box.yMax() >= die.yMax():
        return "north"
    return "inside"


def check_pins(placed, settings, south_banks):
    die  = placed.getDieArea()
    tech = placed.getDb().getTech()
    low  = tech.findLayer(ROUTING_LAYERS[0]).getRoutingLevel()
    high = tech.findLayer(ROUTING_LAYERS[1]).getRoutingLevel()

    check(settings.get("MIN_ROUTING_LAYER") == ROUTING_LAYERS[0] and
          settings.get("MAX_ROUTING_LAYER") == ROUTING_LAYERS[1],
          f"routing layers {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}, "
          f"{ROUTING_LAYERS[0]} to {ROUTING_LAYERS[1]} expected")

    gap_left  = south_banks[1].getBBox().xMax() if len(south_banks) == 4 else die.xMin()
    gap_right = south_banks[2].getBBox().xMin() if len(south_banks) == 4 else die.xMax()
    misplaced = []
    for bterm in placed.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name  = bterm.getName()
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            misplaced.append(f"{name} unplaced")
            continue
        box   = boxes[0]
        side  = pin_side(die, box)
        layer = box.getTechLayer()
        if not low <= layer.getRoutingLevel() <= high:
            misplaced.append(f"{name} on {layer.getName()}")
        if name in CENTRE_PINS:
            expected = ("south", "M5")
            if not gap_left <= box.xMin() and box.xMax() <= gap_right:
                misplaced.append(f"{name} outside the south gap")
        else:
            expected = next(((edge, metal) for prefix, edge, metal in PIN_SIDES
                             if name.startswith(prefix)), None)
        if expected is None:
            misplaced.append(f"{name} belongs to no interface")
        elif (side, layer.getName()) != expected:
            misplaced.append(f"{name} on the {side} edge in {layer.getName()}, "
                             f"{expected[0]} in {expected[1]} expected")
    check(not misplaced, f"pin edges and layers by interface ({len(misplaced)} wrong"
          + (f", first {misplaced[0]})" if misplaced else ")"))


def check_bands(placed):
    core  = placed.getCoreArea()
    die   = placed.getDieArea()
    width = core.dx()
    bands = []
    for eighth in (1, 3, 5, 7):
        centre = core.xMin() + width * eighth / 8
        bands.append((centre - width / 24, centre + width / 24))

    obstructions = [o.getBBox() for o in placed.getObstructions()
                    if o.getBBox().getTechLayer().getName() == BAND_LAYER]
    for left, right in bands:
        covered = any(box.xMin() <= left and box.xMax() >= right and
                      box.yMin() <= die.yMin() and box.yMax() >= die.yMax() for box in obstructions)
        check(covered, f"M7 band {microns(placed, left):.2f} to {microns(placed, right):.2f} um obstructed")

    def in_band(box):
        return any(box.xMin() < right and box.xMax() > left for left, right in bands)

    shapes = []
    for net in placed.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    layers = [via.getTopLayer().getName(), via.getBottomLayer().getName()]
                else:
                    layers = [box.getTechLayer().getName()]
                if BAND_LAYER in layers and in_band(box):
                    shapes.append(net.getName())
    for bterm in placed.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getName() == BAND_LAYER and in_band(box):
                    shapes.append(bterm.getName())
    check(not shapes, f"no strap, via or pin on M7 inside the bands ({len(shapes)} found)")


# ==============================================================================
# Scan
# ==============================================================================

def is_buffer(master, inverting=False):
    name = master.getName()
    return name.startswith(("BUF", "HB")) or (inverting and name.startswith("INV"))


def registers_behind(net, seen=None):
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster()
        if master.getName().startswith("DFF") and iterm.getMTerm().getName() == "D":
            found.append(inst)
        elif is_buffer(master, inverting=True):
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    found += registers_behind(output.getNet())
    return found


def driven_by_port(net, port):
    while net is not None:
        if any(bterm.getName() == port for bterm in net.getBTerms()):
            return True
        drivers = [i for i in net.getITerms() if i.isOutputSignal()]
        if len(drivers) != 1 or not is_buffer(drivers[0].getInst().getMaster()):
            return False
        inputs = [i for i in drivers[0].getInst().getITerms() if i.isInputSignal()]
        net = inputs[0].getNet() if inputs else None
    return False


def check_scan(placed, design):
    ports = [design["reset"]["port"]] + [r["port"] for r in design.get("more_resets", [])]
    synchronizers = set()
    for port in ports:
        bterm = placed.findBTerm(port)
        first = registers_behind(bterm.getNet()) if bterm and bterm.getNet() else []
        second = [s for f in first for s in registers_behind(f.findITerm("QN").getNet())]
        check(len(first) == 1 and len(second) == 1,
              f"{port} feeds one two-stage synchronizer ({len(first)} and {len(second)} stages found)")
        synchronizers.update(inst.getName() for inst in first + second)

    plain = [i.getName() for i in placed.getInsts() if i.getMaster().getName().startswith(PLAIN_FLOP)]
    scan  = [i for i in placed.getInsts() if i.getMaster().getName().startswith(SCAN_FLOP)]
    left  = [name for name in plain if name not in synchronizers]
    check(not left, f"every {PLAIN_FLOP} swapped but the synchronizers ({len(scan)} scan flip-flops, "
          f"{len(left)} left" + (f", first {left[0]})" if left else ")"))
    unreached = [i.getName() for i in scan if not driven_by_port(i.findITerm("SE").getNet(), "scan_en")]
    check(not unreached, f"every scan enable on scan_en ({len(unreached)} not)")

    check_chains(placed, synchronizers)


# ==============================================================================
# Scan chains
# ==============================================================================

def clock_ports(net, known):
    if net.getName() in known:
        return known[net.getName()]
    ports = {bterm.getName() for bterm in net.getBTerms()}
    for driver in net.getITerms():
        if not driver.isOutputSignal():
            continue
        inst = driver.getInst()
        if inst.getMaster().findMTerm("GCLK") is not None:
            source = inst.findITerm("CLK")
        elif is_buffer(inst.getMaster(), inverting=True):
            source = next(i for i in inst.getITerms() if i.isInputSignal())
        else:
            ports.add(inst.getName())
            continue
        if source.getNet() is not None:
            ports |= clock_ports(source.getNet(), known)
    known[net.getName()] = ports
    return ports


def has_load(output):
    net = output.getNet()
    return net is not None and (len(net.getITerms()) > 1 or len(net.getBTerms()) > 0)


def chain_loads(net):
    """SI pins and scan outputs that a net reaches through buffers"""
    found = [bterm.getName() for bterm in net.getBTerms() if bterm.getName().startswith("scan_out")]
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if iterm.getMTerm().getName() == "SI":
            found.append(inst)
        elif is_buffer(inst.getMaster()):
            output = next((i for i in inst.getITerms() if i.isOutputSignal()), None)
            if output is not None and output.getNet() is not None:
                found += chain_loads(output.getNet())
    return found


def trace_chain(placed, chain):
    """Flip-flops from scan_in[chain] to scan_out[chain], and what broke the trace"""
    flops = []
    names = set()
    bterm = placed.findBTerm(f"scan_in[{chain}]")
    net = bterm.getNet() if bterm else None
    while net is not None:
        loads = chain_loads(net)
        if len(loads) != 1:
            return flops, f"{net.getName()} reaches {len(loads)} SI pins or scan outputs"
        if isinstance(loads[0], str):
            end = loads[0]
            return flops, None if end == f"scan_out[{chain}]" else f"ends at {end}"
        flop = loads[0]
        if flop.getName() in names:
            return flops, f"loops at {flop.getName()}"
        flops.append(flop)
        names.add(flop.getName())
        net = flop.findITerm("QN").getNet()
    return flops, "an open net"


def check_chains(placed, synchronizers):
    scan = {i.getName() for i in placed.getInsts() if i.getMaster().findMTerm("SI") is not None}

    chains = []
    known = {}
    for chain in range(CHAINS):
        flops, broken = trace_chain(placed, chain)
        domains = set()
        for flop in flops:
            domains |= clock_ports(flop.findITerm("CLK").getNet(), known)
        expected = {LITE_CLOCK} if chain == LITE_CHAIN else {CORE_CLOCK}
        check(broken is None, f"chain {chain} runs from scan_in[{chain}] to scan_out[{chain}] "
              f"({len(flops)} flip-flops" + (f", broken: {broken})" if broken else ")"))
        check(domains == expected, f"chain {chain} clocked from {' and '.join(sorted(domains)) or 'nothing'}, "
              f"{' '.join(expected)} expected")
        chains.append([flop.getName() for flop in flops])

    lengths = [len(flops) for chain, flops in enumerate(chains) if chain != LITE_CHAIN]
    check(max(lengths) - min(lengths) <= 1,
          f"core chains within one flip-flop of each other ({min(lengths)} to {max(lengths)})")

    on_chains = [name for flops in chains for name in flops]
    missing = scan - set(on_chains)
    twice = len(on_chains) - len(set(on_chains))
    check(not missing and not twice,
          f"every scan flip-flop on exactly one chain ({len(missing)} on none, {twice} on two)")

    # A synchronizer has no SI, but it could still drive a scan output
    ends = set()
    for chain in range(CHAINS):
        net = placed.findBTerm(f"scan_out[{chain}]").getNet()
        driver = None
        while net is not None:
            driver = next((i for i in net.getITerms() if i.isOutputSignal()), None)
            if driver is None or not is_buffer(driver.getInst().getMaster()):
                break
            net = next(i for i in driver.getInst().getITerms() if i.isInputSignal()).getNet()
        if driver is not None:
            ends.add(driver.getInst().getName())
    stages = (set(on_chains) | ends) & synchronizers
    check(not stages, f"no synchronizer stage on a chain or driving a scan output ({len(stages)} found)")

    unused = [i.getName() for i in placed.getInsts()
              if i.getMaster().getType() in ("CORE_TIELOW", "CORE_TIEHIGH")
              and not any(has_load(output) for output in i.getITerms() if output.isOutputSignal())]
    check(not unused, f"no tie cell without a load ({len(unused)} found"
          + (f", first {unused[0]})" if unused else ")"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="database after the floorplan's scan swap")
    parser.add_argument("--placed", required=True, help="placed database")
    parser.add_argument("--design", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--floorplan", required=True)
    args = parser.parse_args()

    with open(args.design) as design_file:
        design = json.load(design_file)
    settings = read_settings(args.config)
    plan     = read_settings(args.floorplan)
    _, start  = load(args.start)
    _, placed = load(args.placed)

    check_outline(start, placed, plan)
    south = check_macros(placed, settings)
    check_pins(placed, settings, south)
    check_bands(placed)
    check_scan(placed, design)

    print(f"check_floorplan: {len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
