#!/usr/bin/env python3
# ==============================================================================
# closure_met.py: whether a closure round's routed result meets its limits
# ==============================================================================
# Reads the figures that flow/closure_finish.tcl prints after a round's
# detailed routing (the 'closure: after' lines of 6_0_closure_result.log)
# and exits with
#   0  when setup at SS and hold at FF have no failing endpoint and no pin
#      misses its slew limit (and, with --data-slew, no data net is over
#      90 ps at SS, the ECO revision's limit),
#   1  when one of them misses, which asks for one more round,
#   2  when the log is missing or a figure cannot be read: a round whose
#      figures cannot be read is never taken as met,
#   3  with --repair-log, when the round misses but its repair session
#      changed no cell, so a further pass on its result would repeat it.
# The figures are the stage's own, from its extraction with the sign-off's
# settings; the sign-off judges the final database again.
import argparse
import re
import sys

FIGURES = {
    "setup": re.compile(r"^closure: after\s+setup WNS\s+(-?[\d.]+) ps, TNS\s+(-?[\d.]+) ps, (\d+) endpoints at SS$"),
    "hold": re.compile(r"^closure: after\s+hold WNS\s+(-?[\d.]+) ps at SS,\s+(-?[\d.]+) ps at FF, (\d+) endpoints$"),
    "slew": re.compile(r"^closure: after\s+(\d+) slew misses, (\d+) data nets over 90 ps at SS$"),
    "routing": re.compile(r"^closure: (\d+) violations after detailed routing$"),
}

CHANGES = {
    "inserted": re.compile(r"^closure: (\d+) cells inserted$"),
    "resized": re.compile(r"^closure: (\d+) cells resized$"),
    "moved": re.compile(r"^closure: (\d+) base cells moved$"),
    "removed": re.compile(r"^closure: (\d+) base cells removed$"),
}


def changed_cells(path):
    """Cells that the round's repair session changed, or None when unreadable"""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        print(f"closure met: cannot read {path}: {error}")
        return None
    found = {}
    for line in lines:
        for name, pattern in CHANGES.items():
            match = pattern.match(line.strip())
            if match:
                if name in found:
                    print(f"closure met: two '{name}' lines in {path}")
                    return None
                found[name] = int(match.group(1))
    missing = [name for name in CHANGES if name not in found]
    if missing:
        print(f"closure met: no count of cells {', '.join(missing)} in {path}")
        return None
    return sum(found.values())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="6_0_closure_result.log of the round")
    parser.add_argument("--data-slew", action="store_true",
                        help="also require every data net under 90 ps at SS")
    parser.add_argument("--repair-log",
                        help="6_0_closure.log of the round, whose change counts tell whether "
                             "a further pass could differ")
    args = parser.parse_args()

    try:
        lines = open(args.log).read().splitlines()
    except OSError as error:
        print(f"closure met: cannot read {args.log}: {error}")
        return 2

    found = {}
    for line in lines:
        for name, pattern in FIGURES.items():
            match = pattern.match(line.strip())
            if match:
                if name in found:
                    print(f"closure met: two '{name}' lines in {args.log}")
                    return 2
                found[name] = match.groups()
    missing = [name for name in FIGURES if name not in found]
    if missing:
        print(f"closure met: no {', '.join(missing)} figures in {args.log}")
        return 2

    misses = []
    setup_wns, _, setup_endpoints = found["setup"]
    if int(setup_endpoints) or float(setup_wns) < 0:
        misses.append(f"setup {setup_wns} ps at SS, {setup_endpoints} endpoints")
    _, hold_ff, hold_endpoints = found["hold"]
    if int(hold_endpoints) or float(hold_ff) < 0:
        misses.append(f"hold {hold_ff} ps at FF, {hold_endpoints} endpoints")
    slew_misses, slow_nets = found["slew"]
    if int(slew_misses):
        misses.append(f"{slew_misses} slew misses")
    if args.data_slew and int(slow_nets):
        misses.append(f"{slow_nets} data nets over 90 ps")
    if int(found["routing"][0]):
        misses.append(f"{found['routing'][0]} routing violations")

    if misses:
        print(f"closure met: no, {'; '.join(misses)} ({args.log})")
        if args.repair_log:
            changed = changed_cells(args.repair_log)
            if changed is None:
                return 2
            if changed == 0:
                print("closure met: the round changed no cell, so a further pass would repeat it")
                return 3
        return 1
    print(f"closure met: yes, setup {setup_wns} ps at SS, hold {hold_ff} ps at FF, "
          f"no slew miss ({args.log})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
