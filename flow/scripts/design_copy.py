#!/usr/bin/env python3
import json
import os
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: design_copy.py COPY OUTPUT")
    copy, output = sys.argv[1:]
    with open(os.path.join(copy, "design.json")) as stream:
        design = json.load(stream)

    moved = []
    missing = []

    def place(path):
        if os.path.exists(os.path.join(copy, path)):
            moved.append(path)
            return os.path.join(copy, path)
        if not os.path.exists(path):
            missing.append(path)
        return path

    def place_list(table, key):
        if table.get(key):
            table[key] = [place(path) for path in table[key]]

    # Paths named at the top and in the bench
    for key in ("files", "inc", "verilog"):
        place_list(design, key)
    for key in ("spec", "model"):
        if design.get(key):
            design[key] = place(design[key])
    bench = design.get("bench") or {}
    for key in ("files", "inc", "data"):
        place_list(bench, key)
    flow = design.get("flow") or {}
    if flow.get("config"):
        flow["config"] = place(flow["config"])
    place_list(flow, "sdc")

    if missing:
        sys.exit(f"{output}: not in {copy} nor in the project: {', '.join(missing)}")

    with open(output, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")
    print(f"{output}: {len(moved)} paths taken from {copy}")


if __name__ == "__main__":
    main()
