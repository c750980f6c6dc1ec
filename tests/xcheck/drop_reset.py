#!/usr/bin/env python3
"""Usage: drop_reset.py NETLIST OUT [PORT]

Writes a copy of NETLIST in which the flop behind PORT (default ras0_valid)
takes its own QN as D, so it keeps its power-up value through reset.
"""

import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L"}


def main():
    netlist, out = sys.argv[1:3]
    port = sys.argv[3] if len(sys.argv) > 3 else "ras0_valid"

    with open(netlist) as source:
        text = source.read()

    # Driver of every net
    instances = {}
    driver = {}
    pattern = r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);"
    for match in re.finditer(pattern, text, re.M | re.S):
        cell, name = match.group(1), match.group(2).strip()
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
        instances[name] = (cell, pins, match)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = name

    # Back through buffers and inverters to the flop
    net = port
    path = []
    while True:
        if net not in driver:
            sys.exit(f"no driver of {net} found")
        name = driver[net]
        cell, pins, match = instances[name]
        path.append(cell)
        if re.match(r"(SDFH|DFFH)", cell):
            break
        if not re.match(r"(BUF|INV|HB)", cell) or "A" not in pins:
            sys.exit(f"{port} is driven through {cell} {name}, not a buffer or inverter")
        net = pins["A"]

    # D from the flop's own output
    block = match.group(0)
    edited, count = re.subn(r"\.D\([^()]*\)", lambda _: f".D({pins['QN']} )", block)
    if count != 1:
        sys.exit(f"{name}: no D connection found")
    text = text[:match.start()] + edited + text[match.end():]

    with open(out, "w") as target:
        target.write(text)
    print(f"{port}: D of {name} tied to its QN {pins['QN']}, through {' '.join(reversed(path))}")


if __name__ == "__main__":
    main()
