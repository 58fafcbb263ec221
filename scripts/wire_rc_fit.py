#!/usr/bin/env python3
"""Fit each routing layer's resistance and capacitance per um to a sign-off SPEF."""

import argparse
import numpy

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]


def read_lengths(path):
    lengths = {}
    for line in open(path):
        name, pairs = line.rstrip("\n").split("\t")
        words = pairs.split()
        if words:
            lengths[name] = {words[i]: int(words[i + 1]) / 1000.0 for i in range(0, len(words), 2)}
    return lengths


def read_spef(path, wanted):
    # Total capacitance from each net's D_NET line, resistance summed over its RES section
    names = {}
    caps = {}
    resistances = {}
    section = None
    net = None
    in_map = False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map and line.startswith("*") and line.split()[0][1:].isdigit():
                key, value = line.split(None, 1)
                value = value.strip().replace("\\", "")
                if value in wanted:
                    names[key] = value
                continue
            in_map = False
            if line.startswith("*D_NET"):
                _, key, cap = line.split()
                net = names.get(key)
                if net:
                    caps[net] = float(cap) * 1000.0
                    resistances[net] = 0.0
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = "other"
            elif line.startswith("*END"):
                net = None
            elif net and section == "res":
                words = line.split()
                if len(words) == 4:
                    resistances[net] += float(words[3])
    return caps, resistances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lengths", help="output of scripts/wire_rc_fit.tcl")
    parser.add_argument("spef", help="a sign-off run's parasitics/CORNER.spef (pF, ohm)")
    args = parser.parse_args()
    lengths = read_lengths(args.lengths)
    caps, resistances = read_spef(args.spef, set(lengths))
    rows, cap_column, res_column = [], [], []
    for net, cap in caps.items():
        row = [lengths[net].get(layer, 0.0) for layer in LAYERS]
        if sum(row) < 20.0:
            continue
        rows.append(row)
        cap_column.append(cap)
        res_column.append(resistances[net])
    if len(rows) < 10 * len(LAYERS):
        raise SystemExit(f"wire_rc_fit: only {len(rows)} nets of 20 um or more, too few to fit")
    matrix = numpy.array(rows)
    cap_fit = numpy.linalg.lstsq(matrix, numpy.array(cap_column), rcond=None)[0]
    res_fit = numpy.linalg.lstsq(matrix, numpy.array(res_column), rcond=None)[0]
    print(f"wire_rc_fit: {len(rows)} nets of 20 um or more")
    for layer, res, cap, total in zip(LAYERS, res_fit, cap_fit, matrix.sum(axis=0)):
        print(f"wire_rc_fit: {layer} {res:6.2f} ohm/um {cap:.4f} fF/um over {total:.0f} um")


if __name__ == "__main__":
    main()
