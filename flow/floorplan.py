# ==============================================================================
# floorplan.py: frozen outline and the starting utilization
# ==============================================================================

import argparse
import glob
import json
import math
import os
import re
import sys

UTILIZATION = 0.46
ASPECT      = 1.6
SITE_WIDTH  = 0.054

# The core was drawn at the starting utilization and aspect ratio from the
# netlist of RTL freeze, and the outline froze with it. A later netlist keeps
# this core and only changes the utilization it starts at.
FROZEN_CORE = (352.890, 220.320)

# Rows, sites and the M4 and M5 tracks all meet every 2.16 um, so the core
# origin and the macros' corners sit on that grid.
MACRO_GRID  = 2.16
CORE_MARGIN = MACRO_GRID

# The north macros are 84 um tall and stand on the 2.16 um grid. A core
# height of 84.24 um, which is 312 rows, plus a multiple of 2.16 um leaves
# less than a row above them.
NORTH_ROW   = 84.24

SCAN_FLOP   = "SDFHx1"
PLAIN_FLOP  = "DFFHQNx1"


def read_lef_sizes(lef_dir):
    sizes  = {}
    blocks = set()
    for path in sorted(glob.glob(os.path.join(lef_dir, "*.lef"))):
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif master and words[0] == "SIZE":
                    sizes[master] = float(words[1]) * float(words[3])
                elif master and words[:2] == ["CLASS", "BLOCK"]:
                    blocks.add(master)
                elif master and words[0] == "END" and words[1:] == [master]:
                    master = None
    return sizes, blocks


def read_instances(netlist):
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg"}
    masters  = []
    with open(netlist) as verilog:
        for line in verilog:
            match = instance.match(line)
            if match and match.group(1) not in keywords:
                masters.append(match.group(1))
    return masters


def snap(value, grid):
    return round(value / grid) * grid


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--lef-dir", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef"))
    args = parser.parse_args()

    sizes, blocks = read_lef_sizes(args.lef_dir)
    masters = read_instances(args.netlist)
    unknown = sorted({master for master in masters if master not in sizes})
    if unknown:
        sys.exit(f"floorplan.py: no LEF size for {', '.join(unknown)}")

    # Cell and macro area
    cell_area  = sum(sizes[m] for m in masters if m not in blocks)
    macro_area = sum(sizes[m] for m in masters if m in blocks)
    macros     = sum(1 for m in masters if m in blocks)

    # Scan swap: every plain flip-flop except the two synchronizer stages of
    # each reset becomes a scan flip-flop of the same flavour.
    with open(args.design) as design_file:
        design = json.load(design_file)
    resets = 1 + len(design.get("more_resets", []))
    flops  = [m for m in masters if m.startswith(PLAIN_FLOP + "_")]
    swapped = len(flops) - 2 * resets
    if swapped < 0:
        sys.exit("floorplan.py: fewer flip-flops than synchronizer stages")
    scan_growth = sum(sizes[m.replace(PLAIN_FLOP, SCAN_FLOP)] - sizes[m] for m in flops)
    scan_growth *= swapped / max(len(flops), 1)
    scan_area = cell_area + scan_growth

    # Core at the starting utilization and aspect ratio, against the frozen one
    core_area   = (scan_area + macro_area) / UTILIZATION
    drawn_height = NORTH_ROW + snap(math.sqrt(core_area / ASPECT) - NORTH_ROW, MACRO_GRID)
    drawn_width  = snap(core_area / drawn_height, SITE_WIDTH)
    core_width, core_height = FROZEN_CORE
    die_width   = core_width + 2 * CORE_MARGIN
    die_height  = core_height + 2 * CORE_MARGIN
    utilization = (scan_area + macro_area) / (core_width * core_height)

    summary = [
        ("FLOORPLAN_CELLS",       f"{len(masters) - macros}"),
        ("FLOORPLAN_FLOPS",       f"{len(flops)}"),
        ("FLOORPLAN_SCAN_FLOPS",  f"{swapped}"),
        ("FLOORPLAN_CELL_AREA",   f"{scan_area:.3f}"),
        ("FLOORPLAN_MACRO_AREA",  f"{macro_area:.3f}"),
        ("FLOORPLAN_UTILIZATION", f"{100 * utilization:.2f}"),
        ("FLOORPLAN_ASPECT",      f"{core_width / core_height:.4f}"),
    ]
    lines = [
        "# Frozen outline and the netlist's utilization, written by flow/floorplan.py",
        f"export DIE_AREA  = 0 0 {die_width:.3f} {die_height:.3f}",
        f"export CORE_AREA = {CORE_MARGIN:.3f} {CORE_MARGIN:.3f} "
        f"{CORE_MARGIN + core_width:.3f} {CORE_MARGIN + core_height:.3f}",
    ]
    lines += [f"{name:<22} = {value}" for name, value in summary]

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")

    print(f"cells {len(masters) - macros}, flip-flops {len(flops)}, scan flip-flops {swapped}")
    print(f"cell area {cell_area:.1f} um2, after the scan swap {scan_area:.1f} um2")
    print(f"macro area {macro_area:.1f} um2 in {macros} macros")
    print(f"core at {100 * UTILIZATION:.0f}% {drawn_width:.3f} x {drawn_height:.3f} um, "
          f"frozen core {core_width:.3f} x {core_height:.3f} um")
    print(f"core {core_width:.3f} x {core_height:.3f} um, die {die_width:.3f} x {die_height:.3f} um")
    print(f"utilization {100 * utilization:.2f}%, aspect {core_width / core_height:.4f}")


if __name__ == "__main__":
    main()
