#!/usr/bin/env python3
"""Fit each routing layer's wire capacitance (fF/um) to an extracted SPEF.

Usage: fit_layer_rc.py ROUTED.def EXTRACTED.spef [CAP_SCALE]

Every net's routed length per layer is read from the DEF and its total capacitance from the SPEF
(divided by CAP_SCALE when the SPEF is one of sign-off's scaled corners). A least-squares fit over
the nets of at least 20 um then gives the capacitance per um of each layer. The values feed
flow/snowbell/layer_rc.tcl.
"""
import re
import sys
from collections import Counter

import numpy as np

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def routed_lengths(path):
    lengths = {}
    units = 1000
    in_nets = False
    net = None
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if line.startswith("NETS "):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if not in_nets:
            continue
        text = line.strip()
        if text.startswith("- "):
            net = text.split()[1].replace("\\", "")
            lengths[net] = Counter()
            continue
        match = re.match(r"(?:\+ ROUTED|NEW)\s+(\S+)\s+(.*)", text)
        if not match or net is None:
            continue
        layer = match.group(1)
        last = None
        points = []
        for x, y in POINT.findall(match.group(2)):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            last = (x, y)
            points.append(last)
        for a, b in zip(points, points[1:]):
            lengths[net][layer] += (abs(a[0] - b[0]) + abs(a[1] - b[1])) / units
    return lengths


def net_capacitance(path):
    names = {}
    caps = {}
    unit = 1.0
    for line in open(path):
        if line.startswith("*C_UNIT"):
            unit = float(line.split()[1])
        elif line.startswith("*D_NET"):
            _, name, cap = line.split()
            caps[names.get(name, name).replace("\\", "")] = float(cap) * unit * 1000.0
        elif line.startswith("*") and not caps:
            fields = line.split()
            if len(fields) == 2 and fields[0][1:].isdigit():
                names[fields[0]] = fields[1]
    return caps


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    scale = float(sys.argv[3]) if len(sys.argv) == 4 else 1.0
    lengths = routed_lengths(sys.argv[1])
    caps = net_capacitance(sys.argv[2])
    layers = sorted({layer for counts in lengths.values() for layer in counts})
    rows = []
    targets = []
    for net, counts in lengths.items():
        if net in caps and sum(counts.values()) >= 20.0:
            rows.append([counts.get(layer, 0.0) for layer in layers])
            targets.append(caps[net] / scale)
    if len(rows) < 10 * len(layers):
        sys.exit(f"fit_layer_rc: only {len(rows)} nets matched between the DEF and the SPEF")
    lengths_array = np.array(rows)
    fitted, *_ = np.linalg.lstsq(lengths_array, np.array(targets), rcond=None)
    print(f"nets fitted: {len(rows)}")
    for layer, value, total in zip(layers, fitted, lengths_array.sum(axis=0)):
        print(f"{layer:10s} {value:.4f} fF/um  ({total / 1000.0:.0f} mm routed)")


if __name__ == "__main__":
    main()
