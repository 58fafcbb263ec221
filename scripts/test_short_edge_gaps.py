"""Test of the short-edge gap check (check_short_edge_gaps.py) on small drawn layouts.

A layout of M8 and M9 power straps with clean M1 to M3 wires must pass. On M8, two 70 nm pads
50 nm apart (rule S.4), the pads set corner to corner 30 nm apart in x and y so that no edge
projects on the other, or a pad 500 nm from a strap's long edge (rule S.8) must fail, each on the
rule it breaks. On M1 to M3, two wire ends 28 nm apart on one track (S.4), a wire end 22 nm from
another wire's side (S.2) and two wire corners 18 nm apart (S.6) must fail, and two wire ends on
neighbouring tracks whose corners lie 27 nm apart must pass. Two placed copies of a cell named
as the kit's, whose own M1 has two ends 28 nm apart, must fail with both markers counted inside
kit cells. A layout without M9 shapes must fail as unread.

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


def wires(cell, layout):
    """Clean 18 nm wires on M1 to M3: two long ones 18 nm apart, two ends 31 nm apart on a track."""
    for layer in (19, 20, 30):
        index = layout.layer(layer, 0)
        for box in [(0, 30000, 2000, 30018), (0, 30036, 2000, 30054),
                    (0, 30100, 500, 30118), (531, 30100, 1000, 30118)]:
            cell.shapes(index).insert(kdb.Box(*box))


def kit_cell(layout, cell):
    """A cell named as the kit's, whose own M1 has two wire ends 28 nm apart, placed twice."""
    kit = layout.create_cell("INVx1_ASAP7_75t_R")
    index = layout.layer(19, 0)
    kit.shapes(index).insert(kdb.Box(0, 0, 200, 18))
    kit.shapes(index).insert(kdb.Box(228, 0, 400, 18))
    for x in (0, 1000):
        cell.insert(kdb.CellInstArray(kit.cell_index(), kdb.Trans(x, 32000)))


def write(folder, name, pads, with_m9=True, small=()):
    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("TOP")
    straps(cell, layout, 80, vertical=False)
    if with_m9:
        straps(cell, layout, 90, vertical=True)
    wires(cell, layout)
    m8 = layout.layer(80, 0)
    for box in pads:
        cell.shapes(m8).insert(kdb.Box(*box))
    for layer, box in small:
        if layer == "kit":
            kit_cell(layout, cell)
        else:
            cell.shapes(layout.layer(layer, 0)).insert(kdb.Box(*box))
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
    # Wires on M1 to M3, 18 nm wide, in an empty place (y from 31000)
    small = [
        ("m2_tip_tip", [(20, (0, 31000, 500, 31018)), (20, (528, 31000, 1000, 31018))], 1, "M2.S.4"),
        ("m1_tip_side", [(19, (0, 31000, 2000, 31018)), (19, (500, 31040, 518, 31500))], 1, "M1.S.2"),
        ("m3_corner", [(30, (0, 31000, 500, 31018)), (30, (510, 31033, 1000, 31051))], 1, "M3.S.6"),
        ("m3_diagonal", [(30, (0, 31000, 500, 31018)), (30, (518, 31038, 1000, 31056))], 0, None),
        ("m1_kit_cell", [("kit", None)], 1, "M1.S.4"),
    ]
    cases = [(name, [], expected, rule, shapes) for name, shapes, expected, rule in small] + \
        [(name, pads, expected, rule, ()) for name, pads, expected, rule in cases]
    with tempfile.TemporaryDirectory() as folder:
        for name, pads, expected, rule, shapes in cases:
            status, text = run(write(folder, name, pads, small=shapes))
            broken = [line.split()[0] for line in text.splitlines() if line.endswith("FAIL") and line.startswith("  ")]
            good = status == expected and (rule is None or rule in broken)
            if name == "m1_kit_cell":
                good = good and "M1.S.4 gap under 31 nm: 2 (0 drawn by the flow, 2 inside kit cells)" in text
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
