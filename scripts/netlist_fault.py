#!/usr/bin/env python3
# Faulty netlist copies

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.DOTALL | re.MULTILINE)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "p2c"}
BUFFER = re.compile(r"^sg13g2_(buf|dlygate4sd[123])_\d+$")
FLOP = re.compile(r"^sg13g2_s?dfrbpq?_\d+$")


def fail(message):
    print(f"netlist_fault: FAIL {message}")
    sys.exit(1)


def read_instances(text):
    instances = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = dict(PIN.findall(body))
        instances[name] = (cell, pins, match.span(3))
    return instances


def drivers_of(instances):
    drivers = {}
    for name, (cell, pins, _) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = name
    return drivers


# replace one pin's net inside one instance and nowhere else
def reconnect(text, instances, name, pin, value):
    cell, pins, (start, end) = instances[name]
    if pin not in pins:
        fail(f"{name} ({cell}) has no pin {pin}")
    body = text[start:end]
    edited, count = re.subn(r"\." + pin + r"\(\s*[^()]*?\s*\)", f".{pin}({value})", body)
    if count != 1:
        fail(f"{name} connects {pin} {count} times")
    print(f"netlist_fault: {name} ({cell}) pin {pin} moved from {pins[pin]} to {value}")
    return text[:start] + edited + text[end:]


# Cut one chain by tying a flop's scan data pin low, so that the flops
# after it never see the marker.
def cut_chain(text, instances, arguments):
    wanted = f"chain {arguments.chain} flop {arguments.position} "
    name = None
    with open(arguments.order) as handle:
        for line in handle:
            if line.startswith(wanted):
                name = line[len(wanted):].strip()
    if name is None:
        fail(f"no flop {arguments.position} on chain {arguments.chain} in {arguments.order}")
    # the tracer prints names as the database holds them, with escapes
    candidates = [name, "\\" + name.replace("\\", "")]
    for candidate in candidates:
        if candidate in instances:
            return reconnect(text, instances, candidate, "SCD", "1'b0")
    fail(f"flop {name} is not in the netlist")


# Take the reset off the register behind an output pad, through the
# buffers that repair put in front of the pad.
def drop_reset(text, instances, arguments):
    drivers = drivers_of(instances)
    pad = f"u_pad_{arguments.port}"
    if pad not in instances:
        fail(f"no pad instance {pad}")
    net = instances[pad][1].get("c2p")
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None:
            fail(f"net {net} in front of {pad} has no driver")
        cell, pins, _ = instances[driver]
        if FLOP.match(cell):
            print(f"netlist_fault: {arguments.port} is driven by {driver} ({cell})")
            return reconnect(text, instances, driver, "RESET_B", "1'b1")
        if not BUFFER.match(cell):
            fail(f"{arguments.port} is driven by {driver} ({cell}), not by a register")
        net = pins.get("A")
    fail(f"no register found in front of {pad}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    commands = parser.add_subparsers(dest="command", required=True)
    cut = commands.add_parser("cut-chain")
    cut.add_argument("--order", required=True)
    cut.add_argument("--chain", type=int, required=True)
    cut.add_argument("--position", type=int, required=True)
    reset = commands.add_parser("drop-reset")
    reset.add_argument("--port", required=True)
    arguments = parser.parse_args()

    print(f"netlist_fault: reading {arguments.netlist}")
    with open(arguments.netlist) as handle:
        text = handle.read()
    instances = read_instances(text)
    print(f"netlist_fault: {len(instances)} instances")
    if arguments.command == "cut-chain":
        text = cut_chain(text, instances, arguments)
    else:
        text = drop_reset(text, instances, arguments)
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"netlist_fault: wrote {arguments.out}")


if __name__ == "__main__":
    main()
