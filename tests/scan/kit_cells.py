#!/usr/bin/env python3
"""Usage: kit_cells.py OUT LIBERTY... LEF...

Writes Verilog models of the kit cells that yosys read_liberty leaves out:
clock gates, whose Liberty describes them by a statetable, and cells whose
LEF has supply pins alone (fill, decap, taps), which become empty modules.
"""

import gzip
import itertools
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as source:
        return source.read()


def blocks(text, keyword):
    """Yields (name, body) for every 'keyword (name) { ... }' group."""
    for match in re.finditer(r"(?<!\w)" + keyword + r"\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", text):
        depth = 1
        position = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            depth += 1 if brace.group(0) == "{" else -1
            position = brace.end()
        yield match.group(1), text[match.end():position - 1]


def attribute(body, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^;\"]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


# LIBERTY EXPRESSIONS
def verilog_expression(function):
    if "'" in function:
        sys.exit(f"postfix negation in '{function}' is not handled")
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!&|^+*()]|\S", function)
    out = []
    for index, token in enumerate(tokens):
        if token == "+":
            token = "|"
        elif token == "*":
            token = "&"
        out.append(token)

        # Liberty writes AND as a space between operands
        if index + 1 < len(tokens):
            following = tokens[index + 1]
            if (token[0].isalnum() or token == ")") and (following[0].isalnum() or following in "!("):
                out.append("&")
    return " ".join(out).replace("! ", "!")


# CLOCK GATES
def prime_cover(names, onset):
    """Sum of all prime implicants, which also gives exact results for X inputs."""
    cubes = []
    for cube in itertools.product((0, 1, None), repeat=len(names)):
        points = [point for point in itertools.product((0, 1), repeat=len(names))
                  if all(c is None or c == p for c, p in zip(cube, point))]
        if all(point in onset for point in points):
            cubes.append(cube)
    primes = [cube for cube in cubes
              if not any(other != cube and all(o is None or o == c for o, c in zip(other, cube))
                         for other in cubes)]
    if not primes:
        return "1'b0"
    terms = []
    for cube in primes:
        literals = [("" if value else "!") + name for name, value in zip(names, cube) if value is not None]
        terms.append(" & ".join(literals) if literals else "1'b1")
    return " | ".join(terms)


def clock_gate(name, body):
    pins = {}
    for pin, pin_body in blocks(body, "pin"):
        pins[pin] = pin_body

    header = re.search(r"statetable\s*\(\s*\"([^\"]*)\"\s*,\s*\"([^\"]*)\"\s*\)", body)
    table = re.search(r"(?<!\w)table\s*:\s*\"([^\"]*)\"", body[header.end():]) if header else None
    if not table:
        sys.exit(f"{name}: no statetable")
    inputs = header.group(1).split()
    node = header.group(2).strip()
    rows = [row.replace("\\", " ").split() for row in table.group(1).split(",")]

    # Next state for every input combination, from the table's rows
    next_state = {}
    for row in rows:
        values, state, result = " ".join(row).split(":")
        values = values.split()
        if state.strip() != "-" or len(values) != len(inputs):
            sys.exit(f"{name}: statetable row '{' '.join(row)}' is not handled")
        choices = [(0, 1) if value == "-" else ((1,) if value == "H" else (0,)) for value in values]
        for point in itertools.product(*choices):
            next_state[point] = result.strip()
    if len(next_state) != 2 ** len(inputs):
        sys.exit(f"{name}: statetable does not cover every input")

    # The node holds on one level of the clock pin alone and follows the other inputs on the other
    clock = next(pin for pin, pin_body in pins.items() if attribute(pin_body, "clock_gate_clock_pin") == "true")
    position = inputs.index(clock)
    holding = {point[position] for point, result in next_state.items() if result == "N"}
    loading = {point[position] for point, result in next_state.items() if result != "N"}
    if len(holding) != 1 or len(loading) != 1 or holding & loading:
        sys.exit(f"{name}: the hold condition is not one level of {clock}")
    others = [pin for pin in inputs if pin != clock]
    onset = {tuple(v for i, v in enumerate(point) if i != position)
             for point, result in next_state.items() if result == "H"}
    load = prime_cover(others, onset)
    level = "" if loading.pop() else "!"

    ports = []
    outputs = []
    for pin, pin_body in pins.items():
        direction = attribute(pin_body, "direction")
        if direction == "input":
            ports.append(f"input {pin}")
        elif direction == "output":
            ports.append(f"output {pin}")
            function = attribute(pin_body, "state_function") or attribute(pin_body, "function")
            if not function:
                sys.exit(f"{name}: output {pin} has no function")
            outputs.append(f"  assign {pin} = {verilog_expression(function)};")
    lines = [f"module {name} ({', '.join(ports)});",
             f"  logic {node};",
             f"  always_latch if ({level}{clock}) {node} = {load};"]
    return "\n".join(lines + outputs + ["endmodule"])


# SUPPLY-ONLY CELLS
def supply_only_macros(text):
    for match in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
        uses = []
        for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", match.group(2), re.M | re.S):
            use = re.search(r"^\s*USE\s+(\w+)", pin.group(2), re.M)
            uses.append(use.group(1) if use else "SIGNAL")
        if uses and all(use in ("POWER", "GROUND") for use in uses):
            yield match.group(1)


def main():
    out = sys.argv[1]
    libraries = [path for path in sys.argv[2:] if ".lib" in path]
    lefs = [path for path in sys.argv[2:] if path.endswith(".lef")]
    if not libraries or not lefs:
        sys.exit("usage: kit_cells.py OUT LIBERTY... LEF...")

    gates = []
    described = set()
    for path in libraries:
        for name, body in blocks(read_text(path), "cell"):
            described.add(name)
            if attribute(body, "clock_gating_integrated_cell"):
                gates.append((name, clock_gate(name, body)))
    if not gates:
        sys.exit("no clock gate found in the Liberty files")

    empty = []
    for path in lefs:
        empty += [name for name in supply_only_macros(read_text(path)) if name not in described]

    sections = ["// Generated by tests/scan/kit_cells.py from the kit's Liberty and LEF files; do not edit.",
                "",
                "// CLOCK GATES",
                "// Each latch follows its Liberty statetable, and GCLK its state_function."]
    sections += ["\n" + model for _, model in sorted(gates)]
    sections += ["", "// CELLS WITH SUPPLY PINS ALONE"]
    sections += [f"module {name} ();\nendmodule" for name in sorted(empty)]
    with open(out, "w") as target:
        target.write("\n".join(sections) + "\n")
    print(f"kit_cells.py: {len(gates)} clock gates, {len(empty)} supply-only cells")


if __name__ == "__main__":
    main()
