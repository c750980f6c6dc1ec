#!/usr/bin/env python3
import json
import sys


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: design_clock.py DESIGN OUTPUT PERIOD_NS CONFIG SDC")
    source, output, period, config, sdc = sys.argv[1:]
    with open(source) as stream:
        design = json.load(stream)

    clocks = design.get("clocks") or []
    if len(clocks) != 1:
        sys.exit(f"{source}: {len(clocks)} clocks, expected one")
    clocks[0]["period_ns"] = float(period)
    clocks[0]["target_ns"] = float(period)
    design["flow"] = {"config": config, "sdc": [sdc]}

    with open(output, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")
    print(f"{output}: {clocks[0]['port']} at {period} ns")


if __name__ == "__main__":
    main()
