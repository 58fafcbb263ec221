"""Measure the M8 and M9 spacing rules that depend on edge length over a whole GDS.

The kit's design rule manual ties the minimum gap between two M8 edges, and between two M9 edges,
to the length of the edges that face each other (rules S.1 to S.8 of each layer). Every gap under
the largest limit is measured here on the merged layer of the whole layout, with whole edges and
the Euclidean metric, so that a gap at the corner of a short edge counts as well as a gap along
its length, and each gap is held to every rule whose edge lengths it meets. A gap inside one
polygon (a notch) counts as a gap.

usage: check_short_edge_gaps.py GDS [REPORT]

Exits 1 when any gap breaks a rule, and 2 when the layout or a layer cannot be read or holds no
shapes on a checked layer. The report lists each rule's count and the first markers, in um.
"""

import sys

import klayout.db as kdb

# GDS layer and datatype of each checked layer, as the kit's layer map gives them
LAYERS = {"M8": (80, 0), "M9": (90, 0)}

# (rule, minimum gap in nm, test on the two edge lengths in nm), from the design rule manual's
# wording: "when both edges are ...", "when one of the edges is ..."
RULES = [
    ("S.1", 40, lambda a, b: a >= 80 and b >= 80),
    ("S.2", 43, lambda a, b: (a < 80) != (b < 80)),
    ("S.3", 46, lambda a, b: a < 80 and b < 80),
    ("S.4", 60, lambda a, b: 60 <= a < 80 or 60 <= b < 80),
    ("S.5", 80, lambda a, b: 80 <= a < 120 or 80 <= b < 120),
    ("S.6", 120, lambda a, b: 120 <= a < 500 or 120 <= b < 500),
    ("S.7", 500, lambda a, b: 500 <= a < 1000 or 500 <= b < 1000),
    ("S.8", 1000, lambda a, b: a >= 1000 or b >= 1000),
]
SHOWN = 20


def measure(layout, top, layer_name):
    """Return {rule: [(gap nm, x um, y um, edge lengths)]} and the layer's polygon count."""
    dbu_nm = layout.dbu * 1000.0
    index = layout.find_layer(*LAYERS[layer_name])
    if index is None:
        return None, 0
    region = kdb.Region(top.begin_shapes_rec(index))
    region.merge()
    polygons = region.count()
    if polygons == 0:
        return None, 0
    reach = int(round(max(limit for _, limit, _ in RULES) / dbu_nm))
    pairs = region.space_check(reach, True, kdb.Metrics.Euclidian)
    found = {rule: [] for rule, _, _ in RULES}
    for pair in pairs.each():
        first = pair.first.length() * dbu_nm
        second = pair.second.length() * dbu_nm
        gap = pair.distance() * dbu_nm
        box = pair.bbox()
        x = box.center().x * layout.dbu
        y = box.center().y * layout.dbu
        for rule, limit, applies in RULES:
            if gap < limit - 1e-6 and applies(round(first, 3), round(second, 3)):
                found[rule].append((gap, x, y, first, second))
    return found, polygons


def main(argv):
    if len(argv) not in (2, 3):
        print(__doc__)
        return 2
    gds = argv[1]
    layout = kdb.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        print(f"short-edge gaps: cannot read {gds}: {error}")
        return 2
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"short-edge gaps: {gds} has {len(tops)} top cells, expected one")
        return 2
    top = tops[0]
    lines = [f"short-edge gaps of {gds} (top cell {top.name}), whole layout, Euclidean metric"]
    broken = 0
    unread = 0
    for layer_name in LAYERS:
        found, polygons = measure(layout, top, layer_name)
        if found is None:
            lines.append(f"{layer_name}: no shapes on {LAYERS[layer_name]}: not checked")
            unread += 1
            continue
        lines.append(f"{layer_name}: {polygons} merged polygons")
        for rule, limit, _ in RULES:
            markers = sorted(found[rule], key=lambda marker: (marker[1], marker[2]))
            verdict = "FAIL" if markers else "pass"
            lines.append(f"  {layer_name}.{rule} gap under {limit} nm: {len(markers)} {verdict}")
            for gap, x, y, first, second in markers[:SHOWN]:
                lines.append(f"    gap {gap:.1f} nm at ({x:.3f}, {y:.3f}) um, edges {first:.0f} and {second:.0f} nm")
            if len(markers) > SHOWN:
                lines.append(f"    ... {len(markers) - SHOWN} more")
            broken += len(markers)
    status = 2 if unread else (1 if broken else 0)
    lines.append(f"short-edge gaps: {broken} markers, {'PASS' if status == 0 else 'FAIL'}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if len(argv) == 3:
        with open(argv[2], "w", encoding="utf-8") as handle:
            handle.write(text)
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv))
