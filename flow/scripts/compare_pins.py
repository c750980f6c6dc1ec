#!/usr/bin/env python3
import re
import sys


def lef_parts(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M)
    if macro is None:
        sys.exit(f"{path}: no MACRO section")
    body = macro.group(2)
    header = body.split("  PIN ", 1)[0]
    outline = [line.strip() for line in header.splitlines() if re.match(r"\s*(CLASS|ORIGIN|SIZE|SYMMETRY|SITE)\b", line)]
    pins = dict(re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", body, re.S | re.M))
    if not pins:
        sys.exit(f"{path}: no PIN section")
    return outline, pins


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: compare_pins.py BASE_LEF NEW_LEF BASE_PINS NEW_PINS")
    base_lef, new_lef, base_pins, new_pins = sys.argv[1:]
    faults = []
    base_outline, base = lef_parts(base_lef)
    new_outline, new = lef_parts(new_lef)
    if base_outline != new_outline:
        faults.append(f"outline differs: {base_outline} against {new_outline}")
    for name in sorted(set(base) | set(new)):
        if name not in new:
            faults.append(f"pin {name} missing")
        elif name not in base:
            faults.append(f"pin {name} added")
        elif base[name] != new[name]:
            faults.append(f"pin {name} differs")
    base_order = open(base_pins).read().splitlines()
    new_order = open(new_pins).read().splitlines()
    if len(base_order) < 2:
        faults.append(f"{base_pins}: no pin rows")
    for index, (old, now) in enumerate(zip(base_order, new_order)):
        if old != now:
            faults.append(f"pin order line {index + 1}: '{old}' against '{now}'")
    if len(base_order) != len(new_order):
        faults.append(f"pin order has {len(new_order)} lines against {len(base_order)}")
    print(f"LEF pins compared      {len(base)}")
    print(f"outline lines compared {len(base_outline)}")
    print(f"pin order rows         {len(base_order) - 1}")
    print(f"differences            {len(faults)}")
    for fault in faults[:20]:
        print(f"  {fault}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
