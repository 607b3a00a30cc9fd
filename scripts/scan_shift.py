# ==============================================================================
# scan_shift.py: scan shift simulation of a netlist
# ==============================================================================

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import time

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
MODEL_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "verilog", "stdcell")
FLAVOURS  = ("R", "L", "SL")
TESTBENCH = "tb/scan_shift_tb.sv"
TOP       = "ucm_slice"
CHAINS    = 8
THREADS   = 4
BUFFERS   = ("BUF", "HB")
INVERTERS = ("INV", "CKINVDC")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def fail(message):
    print(f"scan_shift: {message}")
    print("SCAN SHIFT FAIL")
    sys.exit(1)


# ==============================================================================
# Cell models
# ==============================================================================

def convert_model(module):
    """A kit model with its UDPs as processes and its timing section removed"""
    function = module[:module.rindex("endmodule")].partition("// Timing")[0]
    function = re.sub(r"^\s*altos_\w+_err\s*\([^;]*\);\n", "", function, flags=re.M)

    # Flip-flops take their input with a nonblocking assignment, so one behind
    # a clock gate or clock buffer still samples its neighbour's old value
    def flop(match):
        output, _, clock, data = [name.strip() for name in match.group(1).split(",")[:4]]
        return (f"\treg {output}_state;\n"
                f"\talways @(posedge {clock}) {output}_state <= {data};\n"
                f"\tassign {output} = {output}_state;\n")

    def latch(match):
        output, _, enable, data = [name.strip() for name in match.group(1).split(",")[:4]]
        return (f"\treg {output}_state;\n"
                f"\talways_latch if ({enable}) {output}_state = {data};\n"
                f"\tassign {output} = {output}_state;\n")

    function = re.sub(r"^\s*altos_dff\s*\(([^;]*)\);\n", flop, function, flags=re.M)
    function = re.sub(r"^\s*altos_latch\s*\(([^;]*)\);\n", latch, function, flags=re.M)
    if "altos_" in function:
        return None

    # The timing checks passed each input to its delayed copy
    delayed = sorted(set(re.findall(r"\bdelayed_([A-Za-z0-9]+)\b", function)))
    ports = "".join(f"\tassign delayed_{name} = {name};\n" for name in delayed)
    return function.rstrip() + "\n" + ports + "endmodule\n"


def write_cells(path):
    """Kit models of every flavour, and the pin directions of each cell"""
    sources = sorted(glob.glob(os.path.join(MODEL_DIR, "asap7sc7p5t_*_RVT_TT_*.v")))
    sources.append(os.path.join(MODEL_DIR, "empty.v"))
    if len(sources) < 6 or not all(os.path.exists(source) for source in sources):
        fail(f"cell models missing in {MODEL_DIR}")
    text = "".join(open(source).read() + "\n" for source in sources)

    models, directions = [], {}
    for module in re.finditer(r"\bmodule\s+(\w+).*?\bendmodule\b", text, flags=re.S):
        model = convert_model(module.group(0))
        if model is None:
            continue
        pins = {}
        for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", model, flags=re.M):
            for name in names.split(","):
                pins[name.strip()] = direction
        for flavour in FLAVOURS:
            models.append(model.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
            directions[module.group(1).replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}")] = pins

    with open(path, "w") as library:
        library.write("\n".join(models))

    # Macros are never simulated, but their outputs are known as drivers
    for source in glob.glob(os.path.join(MODEL_DIR, "..", "*.v")):
        text = open(source).read()
        name = re.search(r"\bmodule\s+(\w+)", text).group(1)
        directions[name] = {pin: direction for direction, pin in
                            re.findall(r"^\s*(input|output)\b[^;]*?(\w+)\s*;", text, flags=re.M)}
    return directions


# ==============================================================================
# Netlist
# ==============================================================================

def net_names(tokens):
    """Nets of one pin connection: a name, a bit of a bus or a concatenation"""
    names = []
    for part in " ".join(tokens).strip("{} ").split(","):
        name = part.replace(" ", "")
        if name:
            names.append(name.lstrip("\\"))
    return names


def read_netlist(path):
    """Port declarations, instances with their cells and pins, and assigns"""
    text = re.sub(r"//[^\n]*", "", open(path).read())
    ports, cells, pins, assigns = [], {}, {}, []
    statement = []
    for token in TOKEN.findall(text):
        if token != ";":
            statement.append(token)
            continue
        head = statement[0] if statement else ""
        if head in ("input", "output"):
            ports.append(" ".join(statement))
        elif head == "assign":
            equal = statement.index("=")
            assigns.append((net_names(statement[1:equal])[0], net_names(statement[equal + 1:])[0]))
        elif head not in ("", "module", "endmodule", "inout", "wire"):
            name = statement[1].lstrip("\\")
            cells[name] = head
            pins[name] = {}
            index = 3
            while index < len(statement) and statement[index] == ".":
                depth, end = 0, index + 2
                while True:
                    depth += {"(": 1, ")": -1}.get(statement[end], 0)
                    if depth == 0:
                        break
                    end += 1
                pins[name][statement[index + 1]] = net_names(statement[index + 3:end])
                index = end + 2 if statement[end + 1] == "," else end + 1
        statement = []
        if head == "endmodule":
            break
    return ports, cells, pins, assigns


class Netlist:
    def __init__(self, path, directions):
        self.ports, self.cells, self.pins, self.assigns = read_netlist(path)
        self.directions = directions
        self.loads, self.driver = {}, {}
        for inst, cell in self.cells.items():
            cell_pins = directions.get(cell)
            if cell_pins is None:
                fail(f"no simulation model for cell {cell} of {inst}")
            for pin, nets in self.pins[inst].items():
                for net in nets:
                    if cell_pins.get(pin) == "input":
                        self.loads.setdefault(net, []).append((inst, pin))
                    elif cell_pins.get(pin) == "output":
                        self.driver[net] = inst
        self.outputs_of = {}
        for target, source in self.assigns:
            self.outputs_of.setdefault(source, []).append(target)

    def output(self, inst):
        return next(nets[0] for pin, nets in self.pins[inst].items()
                    if self.directions[self.cells[inst]].get(pin) == "output")

    def is_scan_flop(self, inst):
        return "SI" in self.directions[self.cells[inst]]

    def is_macro(self, inst):
        return "_ASAP7_75t_" not in self.cells[inst]

    # With SE high a scan flip-flop ignores D and a clock gate its enable
    def ignored(self, inst, pin):
        directions = self.directions[self.cells[inst]]
        return (pin == "D" and "SI" in directions) or (pin == "ENA" and "GCLK" in directions)


# ==============================================================================
# Chains
# ==============================================================================

def reached(netlist, net, inverters, depth=0):
    """SI pins and scan outputs that a net reaches through buffers and
    inverters, each with the number of inverters passed"""
    found = [(name, inverters) for name in [net] + netlist.outputs_of.get(net, [])
             if name.startswith("scan_out[")]
    for inst, pin in netlist.loads.get(net, []):
        cell = netlist.cells[inst]
        if pin == "SI":
            found.append((inst, inverters))
        elif cell.startswith(BUFFERS) and depth < 100:
            found += reached(netlist, netlist.output(inst), inverters, depth + 1)
        elif cell.startswith(INVERTERS) and depth < 100:
            found += reached(netlist, netlist.output(inst), inverters + 1, depth + 1)
    return found


def trace_chains(netlist):
    """Length and output polarity of each chain, from scan_in to scan_out"""
    chains, on_chains = [], set()
    for chain in range(CHAINS):
        net, inversions, length = f"scan_in[{chain}]", 0, 0
        while True:
            found = reached(netlist, net, inversions)
            if len(found) != 1:
                fail(f"chain {chain} cannot be traced: {net} reaches {len(found)} SI pins or scan outputs")
            target, inversions = found[0]
            if target.startswith("scan_out["):
                if target != f"scan_out[{chain}]":
                    fail(f"chain {chain} cannot be traced: it ends at {target}")
                break
            if target in on_chains:
                fail(f"chain {chain} cannot be traced: it reaches {target} a second time")
            on_chains.add(target)
            length += 1
            if "QN" in netlist.pins[target]:
                inversions += 1
                net = netlist.pins[target]["QN"][0]
            else:
                net = netlist.pins[target]["Q"][0]
        chains.append((length, inversions % 2))
        print(f"scan_shift: chain {chain}, {length} flip-flops, output " + ("inverted" if inversions % 2 else "true"))

    missing = {inst for inst in netlist.cells if netlist.is_scan_flop(inst)} - on_chains
    if missing:
        fail(f"{len(missing)} scan flip-flops on no chain, first {sorted(missing)[0]}")
    return chains


# ==============================================================================
# Shift cone
# ==============================================================================

def shift_cone(netlist):
    """Every cell that a chain, its clocks or scan_en passes through. The pins
    that shift ignores are left open, so their logic is not simulated."""
    cone, pending = set(), [source for _, source in netlist.assigns]

    # Repair buffers can drive a scan output straight from the port's net
    pending += [f"scan_out[{chain}]" for chain in range(CHAINS)]
    for inst in netlist.cells:
        if netlist.is_scan_flop(inst):
            pending += [net for pin, nets in netlist.pins[inst].items() for net in nets
                        if not netlist.ignored(inst, pin)]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen or net not in netlist.driver:
            continue
        seen.add(net)
        inst = netlist.driver[net]
        if netlist.is_macro(inst):
            fail(f"the shift path passes through macro {inst}")
        cone.add(inst)
        directions = netlist.directions[netlist.cells[inst]]
        pending += [net for pin, nets in netlist.pins[inst].items() for net in nets
                    if directions.get(pin) == "input" and not netlist.ignored(inst, pin)]
    return cone


def write_cone(netlist, cone, path):
    port_names = set()
    for declaration in netlist.ports:
        port_names.add(declaration.split()[-1].lstrip("\\"))

    def reference(net):
        if re.fullmatch(r"\d+'[bBhHdD]\w+", net) or net.split("[")[0] in port_names:
            return net
        return f"\\{net} "

    wires = set()
    with open(path, "w") as out:
        names = ", ".join(sorted(port_names))
        out.write(f"module {TOP} ({names});\n")
        for declaration in netlist.ports:
            out.write(f"  {declaration};\n")
        body = []
        for inst in sorted(cone):
            connections = []
            for pin, nets in netlist.pins[inst].items():
                if netlist.ignored(inst, pin) or not nets:
                    continue
                wires.update(net for net in nets if reference(net).startswith("\\"))
                joined = ", ".join(reference(net) for net in nets)
                connections.append(f".{pin}({joined if len(nets) == 1 else '{' + joined + '}'})")
            body.append(f"  {netlist.cells[inst]} \\{inst}  ({', '.join(connections)});\n")
        for target, source in netlist.assigns:
            wires.update(net for net in (target, source) if reference(net).startswith("\\"))
            body.append(f"  assign {reference(target)} = {reference(source)};\n")
        for wire in sorted(wires):
            out.write(f"  wire \\{wire} ;\n")
        out.writelines(body)
        out.write("endmodule\n")


# ==============================================================================
# Simulation
# ==============================================================================

def simulate(folder, chains):
    if shutil.which("verilator") is None:
        fail("verilator is not installed")

    # Optimizing the generated C++ costs more build time than it saves in
    # a run of a few seconds
    build_log = os.path.join(folder, "build.log")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-j", str(THREADS), "--output-split", "5000",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--Mdir", os.path.join(folder, "obj_dir"), "-o", "scan_shift",
               "--top-module", "scan_shift_tb", TESTBENCH,
               os.path.join(folder, "shift_cone.v"), os.path.join(folder, "cells.v")]
    with open(build_log, "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            fail(f"verilator failed, see {build_log}")

    plusargs = []
    for chain, (length, invert) in enumerate(chains):
        plusargs += [f"+length{chain}={length}", f"+invert{chain}={invert}"]
    run_log = os.path.join(folder, "run.log")
    with open(run_log, "w") as log:
        result = subprocess.run([os.path.join(folder, "obj_dir", "scan_shift")] + plusargs,
                                stdout=log, stderr=subprocess.STDOUT)
    lines = open(run_log).read().splitlines()
    for line in lines:
        if line.startswith(("chain ", "SCAN SHIFT")):
            print(line)
    return result.returncode == 0 and "SCAN SHIFT PASS" in lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="gate-level netlist of ucm_slice")
    parser.add_argument("--out", required=True, help="folder for the models, build and logs")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    start = time.time()

    directions = write_cells(os.path.join(args.out, "cells.v"))
    netlist = Netlist(args.netlist, directions)
    chains = trace_chains(netlist)
    cone = shift_cone(netlist)
    write_cone(netlist, cone, os.path.join(args.out, "shift_cone.v"))
    print(f"scan_shift: {len(cone)} of {len(netlist.cells)} cells in the shift cone")
    traced = time.time()

    passed = simulate(args.out, chains)
    print(f"scan_shift: traced in {traced - start:.0f} s, built and simulated in {time.time() - traced:.0f} s")
    if not passed:
        fail(f"the simulation did not pass, see {args.out}/run.log")
    print("SCAN SHIFT PASS")


if __name__ == "__main__":
    main()
