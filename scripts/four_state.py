#!/usr/bin/env python3
# =============================================================================
# four_state.py: four-state reset simulation of the slice in Icarus
# =============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

TESTBENCH = ROOT / "tb" / "four_state_tb.sv"
MACROS    = ROOT / "tb" / "four_state_macros.sv"

COMPILE_SECONDS = 120
RUN_SECONDS     = 300


def fail(text):
    print(f"FOUR STATE FAIL: {text}")
    sys.exit(1)


def kit_cells(flow_home, sources, output):
    """Write the kit's cell models that the sources instantiate, renamed to their flavour.

    The kit has Verilog models for the RVT cells only, so each LVT or SLVT
    name is mapped onto the RVT model of the same cell.
    """
    used = set()
    for path in sources:
        used |= set(re.findall(r"\b(\w+_ASAP7_75t_(?:R|L|SL))\b", path.read_text()))

    models = sorted((flow_home / "platforms" / "asap7" / "verilog" / "stdcell").glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if not models:
        fail(f"no ASAP7 cell models under {flow_home}")
    text = "\n".join(path.read_text() for path in models)

    # Primitives, which every model file repeats, then each used cell's module
    parts = list({re.match(r"primitive\s+(\w+)", part).group(1): part
                  for part in re.findall(r"^primitive\b.*?^endprimitive\b", text, re.S | re.M)}.values())
    for cell in sorted(used):
        base = re.sub(r"_ASAP7_75t_(R|L|SL)$", "_ASAP7_75t_R", cell)
        found = re.search(rf"^module\s+{base}\b.*?^endmodule\b", text, re.S | re.M)
        if not found:
            fail(f"no model of {cell} in the kit")
        parts.append(found.group(0).replace(base, cell, 1))
    output.write_text("\n\n".join(parts) + "\n")
    return sorted(used)


def main():
    parser = argparse.ArgumentParser(description="Simulate the slice from unknown flip-flops in Icarus and fail on "
                                                 "any unknown control output after reset.")
    parser.add_argument("--out", default="build/four_state", help="folder for the run's files")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=OTHER",
                        help="simulate OTHER in place of the RTL file FILE")
    parser.add_argument("--netlist", help="simulate this synthesized netlist in place of the RTL")
    arguments = parser.parse_args()

    os.chdir(ROOT)
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")

    # Release 12 and older leave the delayed clocks of the cell models undriven
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout
    found = re.search(r"Icarus Verilog version (\d+)", version)
    if not found or int(found.group(1)) < 13:
        fail(f"Icarus Verilog 13 or later is needed, found: {version.splitlines()[0] if version else 'nothing'}")

    # Sources
    design = json.loads(Path(arguments.design).read_text())
    replacements = {}
    for item in arguments.replace:
        original, _, other = item.partition("=")
        if original not in design["files"] or not Path(other).is_file():
            fail(f"cannot replace {original} with {other}")
        replacements[original] = other
    if arguments.netlist:
        sources = [Path(arguments.netlist)]
    else:
        sources = [Path(replacements.get(name, name)) for name in design["files"]]
    for path in sources + [TESTBENCH, MACROS]:
        if not path.is_file():
            fail(f"{path} is missing")

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    cells = kit_cells(flow_home, sources, out / "kit_cells.v")

    # Compile
    program = out / "four_state.vvp"
    program.unlink(missing_ok=True)
    command = (["iverilog", "-g2012", "-Wno-timescale", "-o", str(program), "-s", "four_state_tb",
                str(out / "kit_cells.v"), str(MACROS)] + [str(path) for path in sources] + [str(TESTBENCH)])
    (out / "compile.cmd").write_text(" ".join(command) + "\n")
    try:
        compiled = subprocess.run(command, capture_output=True, text=True, timeout=COMPILE_SECONDS)
    except subprocess.TimeoutExpired:
        fail(f"compile took over {COMPILE_SECONDS} s")
    (out / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0 or not program.is_file():
        for line in (compiled.stdout + compiled.stderr).splitlines():
            if "error" in line.lower():
                print(line)
        fail(f"compile failed, see {out / 'compile.log'}")

    # Simulate
    start = time.monotonic()
    command = ["vvp", "-n", str(program), f"+seed={arguments.seed}"]
    (out / "run.cmd").write_text(" ".join(command) + "\n")
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        fail(f"simulation did not finish in {RUN_SECONDS} s")
    seconds = time.monotonic() - start
    log = run.stdout + run.stderr
    (out / "run.log").write_text(log)

    # Verdict
    verdicts = [line for line in log.splitlines() if line.startswith("FOUR STATE ")]
    for line in log.splitlines():
        if line.startswith(("ERROR", "FOUR STATE", "cycle", "four-state")) or "cycles:" in line:
            print(line)
    print(f"{'netlist ' + arguments.netlist if arguments.netlist else 'RTL'} with {len(cells)} kit cell models, "
          f"simulated in {seconds:.1f} s")
    if run.returncode != 0:
        fail(f"vvp exited with {run.returncode}")
    if verdicts != ["FOUR STATE PASS"] or "ERROR" in log:
        fail(f"see {out / 'run.log'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
