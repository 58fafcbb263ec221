"""Measure the metal spacing rules that depend on edge length over a whole GDS.

The kit's design rule manual ties the minimum gap between two metal edges to the length of the
edges that face each other on M1 to M3 (rules S.1 to S.5 of its M1 to M3 table, with S.6 for
corners) and on M8 and M9 (rules S.1 to S.8 of its M8 and M9 table); its tables for M4 to M7 set
their gaps regardless of the edge lengths. Every gap under the largest limit of a layer is
measured here on the merged layer of the whole layout, with whole edges, so that an edge's
length is the length of the polygon's side, and each gap is held to every rule whose edge
lengths it meets. A gap inside one polygon (a notch) counts as a gap.

- M1 to M3: rules S.1 to S.5 name side-to-side, tip-to-side and tip-to-tip gaps, so they are
  measured between edges that face each other (the projection metric); gaps between edges that
  do not face each other are corner-to-corner gaps and are held to S.6 (20 nm), measured from
  corner to corner.
- M8 and M9: the table has no corner rule, so rules S.1 to S.8 are measured with the Euclidean
  metric, and a gap at the corner of a short edge counts as well as a gap along its length.

On M1 the standard cells' own drawing (cells of the kit's libraries, named *_ASAP7_75t_R, _L or
_SL) has gaps under these limits inside a single cell. Each M1 marker is reported as inside a
kit cell when the same marker is found in that cell's own layout, and as drawn by the flow
otherwise (between cells, or with a router's via pad). Both kinds count as markers.

usage: check_short_edge_gaps.py GDS [REPORT]

Exits 1 when any gap breaks a rule, and 2 when the layout or a layer cannot be read or holds no
shapes on a checked layer. The report lists each rule's count and the first markers, in um.
"""

import re
import sys

import klayout.db as kdb

M1_M3 = [
    # (rule, minimum gap in nm, test on the two edge lengths in nm), from the manual's wording
    ("S.1", 18, lambda a, b: a > 36 and b > 36),
    ("S.2", 25, lambda a, b: (a <= 36) != (b <= 36)),
    ("S.3", 27, lambda a, b: 24 <= a <= 36 and 24 <= b <= 36),
    ("S.4", 31, lambda a, b: a < 24 and b < 24),
    ("S.5", 31, lambda a, b: (24 <= a <= 36 and b < 24) or (24 <= b <= 36 and a < 24)),
]
M1_M3_CORNER = ("S.6", 20)
M8_M9 = [
    ("S.1", 40, lambda a, b: a >= 80 and b >= 80),
    ("S.2", 43, lambda a, b: (a < 80) != (b < 80)),
    ("S.3", 46, lambda a, b: a < 80 and b < 80),
    ("S.4", 60, lambda a, b: 60 <= a < 80 or 60 <= b < 80),
    ("S.5", 80, lambda a, b: 80 <= a < 120 or 80 <= b < 120),
    ("S.6", 120, lambda a, b: 120 <= a < 500 or 120 <= b < 500),
    ("S.7", 500, lambda a, b: 500 <= a < 1000 or 500 <= b < 1000),
    ("S.8", 1000, lambda a, b: a >= 1000 or b >= 1000),
]

# Each checked layer: GDS layer and datatype as the kit's layer map gives them, its edge rules,
# the metric of those rules, and its corner rule if any
LAYERS = {
    "M1": ((19, 0), M1_M3, "projection", M1_M3_CORNER),
    "M2": ((20, 0), M1_M3, "projection", M1_M3_CORNER),
    "M3": ((30, 0), M1_M3, "projection", M1_M3_CORNER),
    "M8": ((80, 0), M8_M9, "euclidean", None),
    "M9": ((90, 0), M8_M9, "euclidean", None),
}
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SHOWN = 10


def pair_key(pair):
    """A marker's place, independent of the order of its two edges and of their directions."""
    def ends(edge):
        return tuple(sorted([(edge.p1.x, edge.p1.y), (edge.p2.x, edge.p2.y)]))
    return tuple(sorted([ends(pair.first), ends(pair.second)]))


def markers(region, dbu_nm, rules, metric, corner):
    """[(rule, pair)] for every gap in region that breaks a rule."""
    found = []
    reach = max(limit for _, limit, _ in rules)
    if metric == "euclidean":
        pairs = region.space_check(int(round(reach / dbu_nm)), True, kdb.Metrics.Euclidian)
    else:
        pairs = region.space_check(int(round(reach / dbu_nm)), True, kdb.Metrics.Projection)
    for pair in pairs.each():
        first = round(pair.first.length() * dbu_nm, 3)
        second = round(pair.second.length() * dbu_nm, 3)
        gap = pair.distance() * dbu_nm
        for rule, limit, applies in rules:
            if gap < limit - 1e-6 and applies(first, second):
                found.append((rule, pair))
    if corner is not None:
        rule, limit = corner
        pairs = region.space_check(int(round(limit / dbu_nm)), True, kdb.Metrics.Euclidian)
        for pair in pairs.each():
            if not facing(pair):
                found.append((rule, pair))
    return found


def facing(pair):
    """True when the two edges' projections on each other overlap over a length."""
    first, second = pair.first, pair.second
    if first.dx() == 0 and second.dx() == 0:
        low = max(min(first.p1.y, first.p2.y), min(second.p1.y, second.p2.y))
        high = min(max(first.p1.y, first.p2.y), max(second.p1.y, second.p2.y))
        return high > low
    if first.dy() == 0 and second.dy() == 0:
        low = max(min(first.p1.x, first.p2.x), min(second.p1.x, second.p2.x))
        high = min(max(first.p1.x, first.p2.x), max(second.p1.x, second.p2.x))
        return high > low
    return True


def kit_cell_markers(layout, top, index, dbu_nm, rules, metric, corner):
    """Keys of the markers that lie inside one kit cell's own drawing, placed at every instance."""
    own = {}
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or not KIT_CELL.search(cell.name):
            continue
        region = kdb.Region(cell.begin_shapes_rec(index))
        region.merge()
        if region.is_empty():
            continue
        found = markers(region, dbu_nm, rules, metric, corner)
        if found:
            own[cell.cell_index()] = found
    keys = set()
    if not own:
        return keys
    walk = top.begin_instances_rec()
    while not walk.at_end():
        instance = walk.current_inst_element()
        target = instance.cell_inst().cell_index
        if target in own:
            placement = walk.trans() * instance.specific_cplx_trans()
            for _, pair in own[target]:
                keys.add(pair_key(pair.transformed(placement)))
        walk.next()
    return keys


def measure(layout, top, layer_name):
    """Return ({rule: [(gap nm, x um, y um, edge lengths, kind)]}, polygon count)."""
    dbu_nm = layout.dbu * 1000.0
    (number, datatype), rules, metric, corner = LAYERS[layer_name]
    index = layout.find_layer(number, datatype)
    if index is None:
        return None, 0
    region = kdb.Region(top.begin_shapes_rec(index))
    region.merge()
    polygons = region.count()
    if polygons == 0:
        return None, 0
    inside = kit_cell_markers(layout, top, index, dbu_nm, rules, metric, corner) if layer_name == "M1" else set()
    names = [rule for rule, _, _ in rules] + ([corner[0]] if corner else [])
    found = {rule: [] for rule in names}
    for rule, pair in markers(region, dbu_nm, rules, metric, corner):
        box = pair.bbox()
        kind = "kit cell" if pair_key(pair) in inside else "flow"
        found[rule].append((pair.distance() * dbu_nm, box.center().x * layout.dbu, box.center().y * layout.dbu,
                            pair.first.length() * dbu_nm, pair.second.length() * dbu_nm, kind))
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
    lines = [f"short-edge gaps of {gds} (top cell {top.name}), whole layout, whole edges"]
    broken = 0
    unread = 0
    for layer_name, (source, rules, metric, corner) in LAYERS.items():
        found, polygons = measure(layout, top, layer_name)
        if found is None:
            lines.append(f"{layer_name}: no shapes on {source}: not checked")
            unread += 1
            continue
        lines.append(f"{layer_name}: {polygons} merged polygons, {metric} metric")
        limits = {rule: limit for rule, limit, _ in rules}
        if corner:
            limits[corner[0]] = corner[1]
        for rule, limit in limits.items():
            found_rule = sorted(found[rule], key=lambda marker: (marker[1], marker[2]))
            verdict = "FAIL" if found_rule else "pass"
            kit = sum(1 for marker in found_rule if marker[5] == "kit cell")
            split = f" ({len(found_rule) - kit} drawn by the flow, {kit} inside kit cells)" if layer_name == "M1" else ""
            lines.append(f"  {layer_name}.{rule} gap under {limit} nm: {len(found_rule)}{split} {verdict}")
            shown = [marker for marker in found_rule if marker[5] == "flow"][:SHOWN]
            shown += [marker for marker in found_rule if marker[5] != "flow"][:SHOWN - len(shown)]
            for gap, x, y, first, second, kind in shown:
                lines.append(f"    gap {gap:.1f} nm at ({x:.3f}, {y:.3f}) um, edges {first:.0f} and {second:.0f} nm"
                             + (f", {kind}" if layer_name == "M1" else ""))
            if len(found_rule) > len(shown):
                lines.append(f"    ... {len(found_rule) - len(shown)} more")
            broken += len(found_rule)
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
