# ==============================================================================
# check_views.py: hand-off views against the layout and budgets
# ==============================================================================

import argparse
import bisect
import os
import re
import sys

import klayout.db

CORNERS     = ("ss", "tt", "ff")
MODES       = ("func", "shift")
TOLERANCE   = 2.0               # ps between the Liberty view and flat timing
PORT_SKEW   = 20.0              # ps between the clock ports, both ways

BAND_LAYER   = "M7"
BAND_CENTRES = (1, 3, 5, 7)     # eighths of the core width
BAND_WIDTH   = 1 / 12           # of the core width

# Port groups as views_timing.tcl reports them
GROUPS = {
    "request_in":  ("input",  ("s_axis_req_",)),
    "request_out": ("output", ("s_axis_req_",)),
    "result_in":   ("input",  ("m_axis_res_",)),
    "result_out":  ("output", ("m_axis_res_",)),
    "lite_in":     ("input",  ("s_axil_",)),
    "lite_out":    ("output", ("s_axil_",)),
    "scan_in":     ("input",  ("scan_in", "scan_en")),
    "scan_out":    ("output", ("scan_out",)),
}

failures = []


def figure(name, value):
    print(f"FIGURE {name} {value}")


def judge(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures.append(name)


def stop(message):
    print(f"check_views: {message}")
    sys.exit(2)


def read(path):
    if not os.path.isfile(path):
        stop(f"missing {path}")
    with open(path) as handle:
        return handle.read()


def group_of(port, direction):
    for group, (group_direction, prefixes) in GROUPS.items():
        if direction == group_direction and port.startswith(prefixes):
            return group
    return None


# ==============================================================================
# Liberty
# ==============================================================================

TOKEN = re.compile(r'\s*(?:(?P<open>[\w.]+)\s*\((?P<group>[^()]*)\)\s*\{'
                   r'|(?P<complex>[\w.]+)\s*\((?P<values>[^()]*)\)\s*;'
                   r'|(?P<simple>[\w.]+)\s*:\s*(?P<value>[^;]*?)\s*;'
                   r'|(?P<close>\})'
                   r'|/\*.*?\*/)', re.S)


def parse_liberty(path):
    text = read(path)
    root = {"type": "root", "name": "", "attrs": {}, "complex": {}, "children": []}
    stack = [root]
    position = 0
    while position < len(text):
        if text[position:].strip() == "":
            break
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            stop(f"{path}: line {line} not understood")
        if match.group("open"):
            group = {"type": match.group("open"), "name": match.group("group").strip().strip('"'),
                     "attrs": {}, "complex": {}, "children": []}
            stack[-1]["children"].append(group)
            stack.append(group)
        elif match.group("complex"):
            stack[-1]["complex"][match.group("complex")] = match.group("values")
        elif match.group("simple"):
            stack[-1]["attrs"][match.group("simple")] = match.group("value").strip('"')
        elif match.group("close"):
            stack.pop()
            if not stack:
                stop(f"{path}: unbalanced braces")
        position = match.end()
    if len(stack) != 1:
        stop(f"{path}: unclosed group")
    return root


def numbers(text):
    return [float(value) for value in text.replace('"', "").replace("\\", "").split(",") if value.strip()]


def table(group):
    values = numbers(group["complex"]["values"])
    index = numbers(group["complex"]["index_1"]) if "index_1" in group["complex"] else None
    return index, values


def at_load(entry, load):
    index, values = entry
    if index is None:
        return values[0]
    if load <= index[0]:
        lower = 0
    elif load >= index[-1]:
        lower = len(index) - 2
    else:
        lower = bisect.bisect_right(index, load) - 1
    x0, x1 = index[lower], index[lower + 1]
    y0, y1 = values[lower], values[lower + 1]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def liberty_pins(path):
    """{pin: {"direction": d, "arcs": [(related, type, {table: entry})]}}"""
    root = parse_liberty(path)
    libraries = [group for group in root["children"] if group["type"] == "library"]
    if len(libraries) != 1:
        stop(f"{path}: {len(libraries)} libraries")
    cells = [group for group in libraries[0]["children"] if group["type"] == "cell"]
    if len(cells) != 1 or cells[0]["name"] != "ucm_slice":
        stop(f"{path}: no single cell ucm_slice")
    pins = {}

    def visit(group, direction):
        for child in group["children"]:
            if child["type"] == "bus":
                visit(child, child["attrs"].get("direction", direction))
            elif child["type"] == "pin":
                arcs = []
                for timing in child["children"]:
                    if timing["type"] != "timing":
                        continue
                    tables = {entry["type"]: table(entry) for entry in timing["children"]}
                    arcs.append((timing["attrs"].get("related_pin", ""),
                                 timing["attrs"]["timing_type"], tables))
                pins[child["name"]] = {"direction": child["attrs"].get("direction", direction),
                                       "capacitance": float(child["attrs"].get("capacitance", 0)),
                                       "arcs": arcs}

    visit(cells[0], None)
    return pins


def arc_value(arc, names, load):
    return max(at_load(arc[2][name], load) for name in names if name in arc[2])


# ==============================================================================
# SDC written by write_sdc
# ==============================================================================

CLOCK       = re.compile(r"create_clock -name (\S+) -period ([\d.]+) ")
UNCERTAINTY = re.compile(r"set_clock_uncertainty -(setup|hold) ([\d.]+) (\S+)$")
BETWEEN     = re.compile(r"set_clock_uncertainty -rise_from \[get_clocks \{(\S+)\}\] "
                         r"-rise_to \[get_clocks \{(\S+)\}\]\s+-(setup|hold) ([\d.]+)$")
PORT_DELAY  = re.compile(r"set_(input|output)_delay (-?[\d.]+) -clock \[get_clocks \{(\S+)\}\]"
                         r"(?: -(min|max))? -add_delay(?: -reference_pin \[get_pins \{.+\}\])?"
                         r" \[get_ports \{(\S+)\}\]$")
LOAD        = re.compile(r"set_load -pin_load ([\d.]+) \[get_ports \{(\S+)\}\]$")


def parse_sdc(path):
    sdc = {"periods": {}, "uncertainty": {}, "delays": {}, "loads": {}}
    for line in read(path).splitlines():
        if line.startswith("create_clock"):
            match = CLOCK.match(line)
            if not match:
                stop(f"{path}: not understood: {line}")
            sdc["periods"][match.group(1)] = float(match.group(2))
        elif line.startswith("set_clock_uncertainty"):
            match = UNCERTAINTY.match(line)
            between = BETWEEN.match(line)
            if match:
                sdc["uncertainty"][(match.group(3), match.group(3), match.group(1))] = float(match.group(2))
            elif between:
                key = (between.group(1), between.group(2), between.group(3))
                sdc["uncertainty"][key] = float(between.group(4))
            elif "-fall_from" not in line and "-fall_to" not in line:
                stop(f"{path}: not understood: {line}")
        elif line.startswith(("set_input_delay", "set_output_delay")):
            match = PORT_DELAY.match(line)
            if not match:
                stop(f"{path}: not understood: {line}")
            kind, value, clock, side, port = match.groups()
            for one in ((side,) if side else ("min", "max")):
                sdc["delays"][(port, one)] = (clock, float(value))
        elif line.startswith("set_load"):
            match = LOAD.match(line)
            if not match:
                stop(f"{path}: not understood: {line}")
            sdc["loads"][match.group(2)] = float(match.group(1))
    if not sdc["periods"] or not sdc["delays"]:
        stop(f"{path}: no clock or no port delay")
    return sdc


def relationship(sdc, launch, capture):
    """Setup relationship of aligned rising edges, with the capture clock a multiple of the launch clock"""
    return min(sdc["periods"][launch], sdc["periods"][capture])


def uncertainty(sdc, launch, capture, side):
    key = (launch, capture, side)
    if key not in sdc["uncertainty"]:
        stop(f"no {side} uncertainty from {launch} to {capture}")
    return sdc["uncertainty"][key]


# ==============================================================================
# Port slack from the Liberty view
# ==============================================================================

def load(pin, port, sdc, external):
    """Net capacitance on an output: its own wire in the view, and the SDC's load where external"""
    return pin["capacitance"] + (sdc["loads"].get(port, 0.0) if external else 0.0)


def view_slacks(pins, sdc, latencies, external):
    """{(group, setup|hold): worst slack} as the Liberty view and the SDC give it

    latencies: {(clock, min|max): arrival at the reference register}"""
    worst = {}

    def keep(group, check, slack):
        key = (group, check)
        worst[key] = min(worst.get(key, slack), slack)

    for port, pin in pins.items():
        group = group_of(port, pin["direction"])
        if group is None:
            continue
        for related, kind, tables in pin["arcs"]:
            if kind in ("setup_rising", "hold_rising"):
                side = "max" if kind == "setup_rising" else "min"
                clock, budget = sdc["delays"][(port, side)]
                reference = latencies[(clock, side)]
                margin = arc_value((related, kind, tables), ("rise_constraint", "fall_constraint"), 0)
                if kind == "setup_rising":
                    slack = (relationship(sdc, clock, related) - uncertainty(sdc, clock, related, "setup")
                             - budget - reference - margin)
                    keep(group, "setup", slack)
                else:
                    slack = reference + budget - margin - uncertainty(sdc, clock, related, "hold")
                    keep(group, "hold", slack)
            elif kind == "rising_edge":
                delay = arc_value((related, kind, tables), ("cell_rise", "cell_fall"), load(pin, port, sdc, external))
                clock, budget = sdc["delays"][(port, "max")]
                reference = latencies[(clock, "max")]
                slack = (relationship(sdc, related, clock) + reference - budget
                         - uncertainty(sdc, related, clock, "setup") - delay)
                keep(group, "setup", slack)
                # An upper bound, since the view has only the late clock-to-output
                clock, budget = sdc["delays"][(port, "min")]
                slack = delay - latencies[(clock, "min")] + budget - uncertainty(sdc, related, clock, "hold")
                keep(group, "hold", slack)
    return worst


def arc_figures(pins, sdc):
    """{(group, kind): largest arc value}, clock-to-output at the SDC's load"""
    largest = {}
    for port, pin in pins.items():
        group = group_of(port, pin["direction"])
        for arc in pin["arcs"]:
            if group is None or arc[1] not in ("setup_rising", "hold_rising", "rising_edge"):
                continue
            if arc[1] == "rising_edge":
                value = arc_value(arc, ("cell_rise", "cell_fall"), load(pin, port, sdc, True))
            else:
                value = arc_value(arc, ("rise_constraint", "fall_constraint"), 0)
            key = (group, arc[1])
            largest[key] = max(largest.get(key, value), value)
    return largest


def read_figures(path):
    figures = {}
    for line in read(path).splitlines():
        fields = line.split("\t")
        if len(fields) != 2:
            stop(f"{path}: not understood: {line}")
        figures[fields[0]] = fields[1]
    return figures


# ==============================================================================
# Netlist and LEF
# ==============================================================================

def netlist_ports(path):
    text = read(path)
    start = text.find("module ucm_slice (")
    end = text.find("endmodule", start)
    if start < 0 or end < 0:
        stop(f"{path}: no module ucm_slice")
    ports = set()
    declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", text[start:end], re.M)
    for direction, width, names in declarations:
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(value) for value in width.strip("[]").split(":"))
                ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                ports.add(name)
    if not ports:
        stop(f"{path}: no ports in ucm_slice")
    return ports, declarations


def write_wrapper(path, declarations):
    names = [name.strip() for _, _, names in declarations for name in names.split(",")]
    lines = [f"module ucm_slice_wrapper ({', '.join(names)});"]
    for direction, width, group in declarations:
        lines.append(f"  {direction} {width + ' ' if width else ''}{group.strip()};")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines += ["", f"  ucm_slice u_slice (\n    {connections});", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def parse_lef(path):
    text = read(path)
    macro = re.search(r"^MACRO ucm_slice\n(.*?)^END ucm_slice", text, re.S | re.M)
    if not macro:
        stop(f"{path}: no macro ucm_slice")
    body = macro.group(1)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
    if not size:
        stop(f"{path}: no SIZE")
    pins = {}
    shapes = []
    section = None
    layer = None
    for line in body.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            section = words[1]
            pins[section] = None
        elif words[0] == "USE" and section in pins:
            pins[section] = words[1]
        elif words[0] == "OBS":
            section = "OBS"
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            shapes.append((section, layer, tuple(float(value) for value in words[1:5])))
    return (float(size.group(1)), float(size.group(2))), pins, shapes


def bands(core):
    x0, _, x1, _ = core
    width = x1 - x0
    return [(x0 + width * (centre / 8 - BAND_WIDTH / 2), x0 + width * (centre / 8 + BAND_WIDTH / 2))
            for centre in BAND_CENTRES]


# ==============================================================================
# Checks
# ==============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", help="folder written by make views")
    views = parser.parse_args().views

    layout = {}
    for line in read(f"{views}/reports/layout.tsv").splitlines():
        name, *edges = line.split("\t")
        layout[name] = tuple(float(edge) for edge in edges)
    if set(layout) != {"die", "core", "instances"}:
        stop("layout.tsv: die, core and instances expected")

    # Ports of every view
    netlist, declarations = netlist_ports(f"{views}/verilog/ucm_slice.v")
    write_wrapper(f"{views}/reports/wrapper.v", declarations)
    size, lef_pins, shapes = parse_lef(f"{views}/lef/ucm_slice.lef")
    signals = {name for name, use in lef_pins.items() if use not in ("POWER", "GROUND")}
    supplies = sorted(name for name, use in lef_pins.items() if use in ("POWER", "GROUND"))
    judge("lef_pins", signals == netlist,
          f"{len(signals)} signal pins, {len(netlist)} netlist ports, supplies {', '.join(supplies) or 'none'}"
          + (f", differing {sorted(signals ^ netlist)[:6]}" if signals != netlist else ""))
    die = layout["die"]
    judge("lef_size", abs(size[0] - (die[2] - die[0])) < 0.001 and abs(size[1] - (die[3] - die[1])) < 0.001,
          f"{size[0]:.3f} x {size[1]:.3f} um against the die's {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")

    inside = [(section, box) for section, layer, box in shapes if layer == BAND_LAYER
              and any(box[0] < east and box[2] > west for west, east in bands(layout["core"]))]
    judge("lef_m7_bands", not inside,
          f"{len(inside)} {BAND_LAYER} shapes inside the feedthrough bands"
          + (f", first {inside[0][0]} {inside[0][1]}" if inside else ""))

    # Layout: the SRAMs are abstracts in the kit, so their cells stay empty
    gds = klayout.db.Layout()
    gds.read(f"{views}/gds/ucm_slice.gds")
    tops = [cell.name for cell in gds.top_cells()]
    box = gds.top_cells()[0].dbbox() if len(tops) == 1 else None
    judge("gds_top", tops == ["ucm_slice"] and box is not None
          and all(abs(a - b) < 0.001 for a, b in zip((box.left, box.bottom, box.right, box.top), die)),
          f"top cells {tops}, extent {box}")
    empty = sorted(cell.name for cell in gds.each_cell() if cell.is_empty())
    macros = sorted({name for name in empty if name.startswith("fakeram")})
    judge("gds_cells", empty == macros, f"empty cells {', '.join(empty) or 'none'}")

    libraries = {}
    for mode in MODES:
        for corner in CORNERS:
            path = f"{views}/lib/ucm_slice_{mode}_{corner}.lib"
            libraries[(mode, corner)] = liberty_pins(path)
            pins = libraries[(mode, corner)]
            ports = set(pins) - set(supplies)
            # write_timing_model gives the supplies plain pins without arcs
            timed = sorted(name for name in supplies if name in pins and pins[name]["arcs"])
            judge(f"liberty_pins_{mode}_{corner}", ports == netlist and not timed,
                  f"{len(ports)} signal pins" + (f", differing {sorted(ports ^ netlist)[:6]}" if ports != netlist else "")
                  + (f", supplies with arcs {timed}" if timed else ""))

    sdcs = {mode: parse_sdc(f"{views}/sdc/ucm_slice_{mode}.sdc") for mode in MODES}

    # Corners in order: a view written with the slow corner also loaded gets
    # the slow clock-to-output
    for mode in MODES:
        inverted = []
        for port, pin in libraries[(mode, "ss")].items():
            for arc in pin["arcs"]:
                if arc[1] not in ("rising_edge", "max_clock_tree_path", "min_clock_tree_path"):
                    continue
                names = ("cell_rise", "cell_fall")
                values = []
                for corner in CORNERS:
                    match = [other for other in libraries[(mode, corner)][port]["arcs"] if other[:2] == arc[:2]]
                    values.append(arc_value(match[0], names, 10.0) if match else None)
                if None in values or not values[0] > values[1] > values[2]:
                    inverted.append(f"{port} {arc[1]} {arc[0]}")
        judge(f"corner_order_{mode}", not inverted,
              f"{len(inverted)} clock-to-output or clock tree arcs not slower at SS than TT than FF"
              + (f", first {inverted[0]}" if inverted else ""))

    # Port slack from the views, against flat timing and the budgets. Items of
    # the shift mode carry its name.
    for mode, corner in ((mode, corner) for mode in MODES for corner in CORNERS):
        sdc = sdcs[mode]
        report = f"timing_{mode}_{corner.upper()}.tsv"
        figures = read_figures(f"{views}/reports/{report}")
        latencies = {}
        for clock in sdc["periods"]:
            for side in ("min", "max"):
                key = f"{clock}_reference_{side}"
                if key not in figures:
                    stop(f"{report}: no {key}")
                latencies[(clock, side)] = float(figures[key])
        pins = libraries[(mode, corner)]
        prefix = "" if mode == "func" else f"{mode}_"

        # Flat timing is taken without the output loads, as the view is written
        alone = view_slacks(pins, sdc, latencies, False)
        worst = view_slacks(pins, sdc, latencies, True)

        if mode == "func":
            for clock in ("clk", "lite_clk"):
                tree = {arc[1]: arc_value(arc, ("cell_rise",), 0)
                        for arc in pins[clock]["arcs"] if arc[1].endswith("clock_tree_path")}
                if len(tree) != 2:
                    stop(f"ucm_slice_func_{corner}.lib: {clock} has no clock tree arcs")
                figure(f"{clock}_insertion_{corner}",
                       f"{tree['min_clock_tree_path']:.1f} {tree['max_clock_tree_path']:.1f}")
            for (group, kind), value in sorted(arc_figures(pins, sdc).items()):
                figure(f"arc_{group}_{kind}_{corner}", f"{value:.1f}")

            # The crossings carry the port skew in their uncertainty, so the
            # skew allowed is that plus the worst slack on each side
            crossing = {}
            for path in ("clk_to_lite_clk", "lite_clk_to_clk"):
                for check in ("setup", "hold"):
                    key = f"{path}_{check}"
                    if key not in figures:
                        stop(f"{report}: no {key}")
                    crossing[key] = float(figures[key])
            late = PORT_SKEW + min(crossing["clk_to_lite_clk_hold"], crossing["lite_clk_to_clk_setup"])
            early = PORT_SKEW + min(crossing["lite_clk_to_clk_hold"], crossing["clk_to_lite_clk_setup"])
            judge(f"port_skew_{corner}", late >= PORT_SKEW and early >= PORT_SKEW,
                  f"lite_clk may reach its port {early:.1f} ps before to {late:.1f} ps after clk")

        for group in GROUPS:
            for check in ("setup", "hold"):
                flat = figures.get(f"{group}_{check}_plain")
                if flat is None:
                    stop(f"{report}: no {group}_{check}_plain")
                view = alone.get((group, check))
                budget = worst.get((group, check))
                name = f"{prefix}{group}_{check}_{corner}"
                if view is None or flat == "none":
                    judge(f"view_{name}", view is None and flat == "none",
                          f"view {'none' if view is None else f'{view:.1f}'}, flat {flat}")
                    continue
                flat = float(flat)
                figure(f"slack_{name}", f"{budget:.1f}")
                if group.endswith("_out") and check == "hold":
                    # The view has only the late clock-to-output
                    judge(f"view_{name}", view >= flat - TOLERANCE,
                          f"view {view:.1f} ps from the late clock-to-output, flat {flat:.1f} ps")
                    judge(f"budget_{name}", flat >= 0, f"flat {flat:.1f} ps without the load")
                else:
                    judge(f"view_{name}", abs(view - flat) <= TOLERANCE, f"view {view:.1f} ps, flat {flat:.1f} ps")
                    judge(f"budget_{name}", budget >= 0, f"{budget:.1f} ps")

    print(f"check_views: {len(failures)} failed" + (f": {', '.join(failures)}" if failures else ""))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
