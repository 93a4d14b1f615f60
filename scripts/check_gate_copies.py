#!/usr/bin/env python3
# Counter macro clock gate copies

import argparse
import re
import sys

BUFFERS = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "p2c"}
COPY_SUFFIX = "_sram"


def fail(message):
    print(f"check_gate_copies: FAIL {message}")
    sys.exit(1)


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    cells = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name.lstrip("\\")] = (cell, pins)
    if not cells:
        fail(f"no cell instances read from {path}")
    return cells


def index_nets(cells):
    drivers = {}
    loads = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUTS:
                drivers[net] = name
            else:
                loads.setdefault(net, []).append((name, pin))
    return drivers, loads


def source(net, cells, drivers):
    # follow buffers and delay cells back to the net that feeds them
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None:
            return net
        cell, pins = cells[driver]
        if not BUFFERS.match(cell):
            return net
        net = pins["A"]
    fail(f"buffer chain without an end behind {net}")


def sinks(net, cells, loads):
    # follow buffers forward to the pins that the net finally reaches
    found = []
    pending = [net]
    while pending:
        net = pending.pop()
        for name, pin in loads.get(net, []):
            cell, pins = cells[name]
            if BUFFERS.match(cell):
                pending.append(pins["X"])
            else:
                found.append((name, cell, pin))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    args = parser.parse_args()

    print(f"check_gate_copies: reading {args.netlist}")
    cells = read_netlist(args.netlist)
    drivers, loads = index_nets(cells)
    copies = sorted(name for name, (cell, _) in cells.items()
                    if cell == "sg13g2_slgcp_1" and name.endswith(COPY_SUFFIX))
    print(f"check_gate_copies: {len(cells)} cells, {len(copies)} clock gate copies")
    if len(copies) != 8:
        fail(f"expected a clock gate copy for each of the 8 counter macros, found {len(copies)}")

    failures = 0
    for copy in copies:
        original = copy[: -len(COPY_SUFFIX)]
        if original not in cells or cells[original][0] != "sg13g2_slgcp_1":
            print(f"FAIL {copy}: no clock gate {original}")
            failures += 1
            continue
        copy_pins = cells[copy][1]
        original_pins = cells[original][1]
        problems = []

        # compare enables and clock through buffers
        for pin in ("GATE", "SCE", "CLK"):
            mine = source(copy_pins[pin], cells, drivers)
            theirs = source(original_pins[pin], cells, drivers)
            if mine != theirs:
                problems.append(f"{pin} from {mine}, the original's from {theirs}")

        # the copy clocks its own bank's counter macro and nothing else
        bank = original.split(".g_set[")[0]
        reached = sinks(copy_pins["GCLK"], cells, loads)
        if not reached:
            problems.append("GCLK drives nothing")
        for name, cell, pin in reached:
            if not (cell.startswith("RM_IHPSG13_1P_1024x64") and pin in ("A_CLK", "A_BIST_CLK") and name.startswith(bank + ".")):
                problems.append(f"GCLK reaches {name}/{pin} ({cell})")

        if problems:
            print(f"FAIL {copy}: " + "; ".join(problems))
            failures += 1
        else:
            macros = sorted({name for name, _, _ in reached})
            print(f"PASS {copy}: enables and clock as {original}, clocks {', '.join(macros)}")

    if failures:
        fail(f"{failures} of {len(copies)} clock gate copies differ from their originals")
    print(f"check_gate_copies: PASS {len(copies)} clock gate copies match their originals")


if __name__ == "__main__":
    main()
