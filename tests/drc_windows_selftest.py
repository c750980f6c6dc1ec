"""Self-test of flow/scripts/drc_windows.py on small layouts that this script writes.

A die of 210 by 180 um (a grid of 21 by 18 windows of 10 um) in a base GDS, and a changed GDS
with two more shapes: an M2 wire in window (3, 2) and a V2 cut in window (7, 1). One drawn
window, placed by a V2 cut at (35, 25), covers window (3, 2) only. The listing must name both
changed windows, mark (3, 2) drawn and (7, 1) not drawn, and count one window not drawn. With no
base ("-"), every window of the die counts, and the listing must name (7, 1) and not (3, 2) among
377 windows not drawn of 378. The script must stop on a run folder with no drawn window and on two
equal layouts.

usage: drc_windows_selftest.py WORK_DIR
"""
import os
import shutil
import subprocess
import sys

import klayout.db as db

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(HERE, "..", "flow", "scripts", "drc_windows.py")

OUTLINE = (235, 0)
M2 = (15, 0)
V2 = (25, 0)


def write(path, boxes):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("par")
    for (layer, datatype), box in boxes:
        top.shapes(layout.layer(layer, datatype)).insert(db.DBox(*box))
    layout.write(path)


def run(*arguments):
    result = subprocess.run([sys.executable, SCRIPT] + list(arguments), capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main(work):
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(os.path.join(work, "drawn", "drc"))
    os.makedirs(os.path.join(work, "empty", "drc"))
    die = (OUTLINE, (0, 0, 210, 180))
    common = [die, (M2, (100.0, 100.0, 104.0, 100.018))]
    changed = common + [(M2, (32.0, 22.0, 36.0, 22.018)), (V2, (72.0, 12.0, 72.018, 12.018))]
    base_path = os.path.join(work, "base.gds")
    changed_path = os.path.join(work, "changed.gds")
    write(base_path, common)
    write(changed_path, changed)
    # A drawn window as the check clips it: the die's outline, a long wire kept whole, and a cut.
    write(os.path.join(work, "drawn", "drc", "window0.gds"),
          [die, (M2, (10.0, 25.0, 50.0, 25.018)), (V2, (35.0, 25.0, 35.018, 25.018))])

    failures = []
    code, text = run(base_path, changed_path, os.path.join(work, "drawn"))
    print(text, end="")
    expected = [
        "changed shapes 2 in 2 windows; 1 windows drawn in 1 runs",
        "   3  2  (  30.0,   20.0)      1  yes",
        "   7  1  (  70.0,   10.0)      1  no",
        "windows with a change not drawn: 1 of 2",
    ]
    if code != 0:
        failures.append("listing stopped with %d" % code)
    for line in expected:
        if line not in text.splitlines():
            failures.append("missing line: %r" % line)

    code, text = run("-", changed_path, os.path.join(work, "drawn"))
    lines = text.splitlines()
    if code != 0:
        failures.append("whole-layout listing stopped with %d" % code)
    for line in ["whole layout in 378 windows; 1 windows drawn in 1 runs", "   7  1  (  70.0,   10.0)",
                 "windows not drawn: 377 of 378"]:
        if line not in lines:
            failures.append("missing line in the whole-layout listing: %r" % line)
    if "   3  2  (  30.0,   20.0)" in lines:
        failures.append("the drawn window (3, 2) is listed as not drawn")

    code, text = run(base_path, changed_path, os.path.join(work, "empty"))
    if code == 0 or "no drawn window" not in text:
        failures.append("a run folder with no drawn window did not stop the listing")

    code, text = run(base_path, base_path, os.path.join(work, "drawn"))
    if code == 0 or "no shape differs" not in text:
        failures.append("two equal layouts did not stop the listing")

    for failure in failures:
        print("FAIL: %s" % failure)
    print("drc_windows self-test: %s" % ("FAILED" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    sys.exit(main(sys.argv[1]))
