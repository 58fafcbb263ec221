"""Test of the short-edge gap check (check_short_edge_gaps.py) on small drawn layouts.

A layout of power straps alone must pass; the same straps with two 70 nm pads 50 nm apart
(rule S.4), with the pads set corner to corner 30 nm apart in x and y so that no edge projects on
the other, or with a pad 500 nm from a strap's long edge (rule S.8) must fail, each on the rule it
breaks; a layout without M9 shapes must fail as unread.

usage: test_short_edge_gaps.py
"""

import os
import subprocess
import sys
import tempfile

import klayout.db as kdb

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "check_short_edge_gaps.py")


def straps(cell, layout, layer, vertical):
    """Three 2 um straps 1.125 um apart, 20 um long."""
    index = layout.layer(layer, 0)
    for number in range(3):
        low = number * 3125
        if vertical:
            cell.shapes(index).insert(kdb.Box(low, 0, low + 2000, 20000))
        else:
            cell.shapes(index).insert(kdb.Box(0, low, 20000, low + 2000))


def write(folder, name, pads, with_m9=True):
    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("TOP")
    straps(cell, layout, 80, vertical=False)
    if with_m9:
        straps(cell, layout, 90, vertical=True)
    m8 = layout.layer(80, 0)
    for box in pads:
        cell.shapes(m8).insert(kdb.Box(*box))
    path = os.path.join(folder, name + ".gds")
    layout.write(path)
    return path


def run(path):
    result = subprocess.run([sys.executable, CHECK, path], capture_output=True, text=True, check=False)
    return result.returncode, result.stdout


def main():
    failures = 0
    # Pads in the 1.125 um gap between the first two straps (y 2000 to 3125) lie within 1 um of a
    # strap, so the clean layouts keep their pads above the last strap, from y 9250 on.
    cases = [
        ("straps", [], 0, None),
        ("s4_facing", [(5000, 10500, 5070, 10540), (5000, 10590, 5070, 10630)], 1, "M8.S.4"),
        ("s4_corner", [(5000, 10500, 5070, 10540), (5100, 10570, 5170, 10610)], 1, "M8.S.4"),
        ("s4_clear", [(5000, 10500, 5070, 10540), (5000, 10600, 5070, 10640)], 0, None),
        ("s8_strap", [(5000, 8750, 5200, 8790)], 1, "M8.S.8"),
    ]
    with tempfile.TemporaryDirectory() as folder:
        for name, pads, expected, rule in cases:
            status, text = run(write(folder, name, pads))
            broken = [line.split()[0] for line in text.splitlines() if line.endswith("FAIL") and line.startswith("  ")]
            good = status == expected and (rule is None or rule in broken)
            print(f"{'ok' if good else 'WRONG'}: {name}: status {status} (expected {expected}), rules broken {broken}")
            if not good:
                print(text)
                failures += 1
        status, text = run(write(folder, "no_m9", [], with_m9=False))
        good = status == 2
        print(f"{'ok' if good else 'WRONG'}: no_m9: status {status} (expected 2)")
        failures += 0 if good else 1
    print(f"test_short_edge_gaps: {'PASS' if failures == 0 else 'FAIL'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
