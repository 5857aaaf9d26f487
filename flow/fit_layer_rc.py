#!/usr/bin/env python3
# ============================================================================
# fit_layer_rc.py : layer R and C fitted to routed layouts
# ============================================================================
import argparse
import collections
import re
import sys
from pathlib import Path

import numpy

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
VIAS = ["VIA12", "VIA23", "VIA34", "VIA45", "VIA56", "VIA67"]
SEGMENT = re.compile(r"(?:ROUTED|NEW) (M\d+)\s+\( (-?\d+) (-?\d+)(?: -?\d+)? \)\s*"
                     r"(?:\( (\*|-?\d+) (\*|-?\d+)(?: -?\d+)? \))?\s*(\S+)?")


# ============================================================================
# Readers
# ============================================================================
def read_def(path, kind):
    """Routed length by layer (um) and via count by cut of the signal or the clock nets."""
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        sys.exit(f"fit_layer_rc: {path} has no UNITS line")
    dbu = int(units.group(1))
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"fit_layer_rc: {path} has no NETS section")
    nets = {}
    for block in text[start:end].split("\n    - ")[1:]:
        name = block.split(None, 1)[0].replace("\\", "")
        use = re.search(r"\+ USE (\w+)", block)
        use = use.group(1) if use else "SIGNAL"
        if "+ ROUTED" not in block or use != kind:
            continue
        lengths = collections.Counter()
        cuts = collections.Counter()
        for line in block.splitlines():
            match = SEGMENT.search(line)
            if not match:
                continue
            layer, x1, y1, x2, y2, word = match.groups()
            if x2 is not None:
                x2 = int(x1) if x2 == "*" else int(x2)
                y2 = int(y1) if y2 == "*" else int(y2)
                lengths[layer] += (abs(x2 - int(x1)) + abs(y2 - int(y1))) / dbu
            if word and word not in ("RECT", ";"):
                cut = next((via for via in VIAS if word.upper().startswith(via)), None)
                if cut is None:
                    sys.exit(f"fit_layer_rc: unknown via {word} on net {name}")
                cuts[cut] += 1
        nets[name] = (lengths, cuts)
    return nets


def read_spef(path):
    """Total capacitance (fF) and summed resistance (ohm) of every net."""
    names = {}
    totals = {}
    net = None
    section = None
    scale_c = scale_r = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale_c = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                scale_r = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*D_NET"):
                fields = line.split()
                net = names.get(fields[1], fields[1]).replace("\\", "")
                totals[net] = [float(fields[2]) * scale_c, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CONN") or line.startswith("*CAP"):
                section = None
            elif line.startswith("*END"):
                net = None
            elif net is None and re.match(r"^\*\d+ \S+$", line.strip()):
                key, value = line.split()
                names[key] = value
            elif section == "res" and net is not None:
                fields = line.split()
                if len(fields) >= 4:
                    totals[net][1] += float(fields[3]) * scale_r
    if scale_c is None or scale_r is None:
        sys.exit(f"fit_layer_rc: {path} has no C_UNIT or R_UNIT")
    return totals


# ============================================================================
# Fit
# ============================================================================
def fit(layouts, kind):
    rows, caps, resistances = [], [], []
    for def_path, spef_path in layouts:
        nets = read_def(def_path, kind)
        totals = read_spef(spef_path)
        matched = 0
        for name, (lengths, cuts) in nets.items():
            if name not in totals or sum(lengths.values()) < 1.0:
                continue
            rows.append([lengths.get(layer, 0.0) for layer in LAYERS] + [cuts.get(via, 0) for via in VIAS])
            caps.append(totals[name][0])
            resistances.append(totals[name][1])
            matched += 1
        if matched < 0.5 * len(nets):
            sys.exit(f"fit_layer_rc: only {matched} of {len(nets)} nets of {def_path} found in {spef_path}")
        print(f"# {def_path}: {matched} routed {kind.lower()} nets")
    matrix = numpy.array(rows)
    caps = numpy.array(caps)
    resistances = numpy.array(resistances)

    # Capacitance by layer alone: the via terms come out below the noise
    # and of either sign. Resistance by layer and by cut.
    capacitance, *_ = numpy.linalg.lstsq(matrix[:, :len(LAYERS)], caps, rcond=None)
    resistance, *_ = numpy.linalg.lstsq(matrix, resistances, rcond=None)
    lengths = matrix[:, :len(LAYERS)].sum(axis=0)
    residual = (caps - matrix[:, :len(LAYERS)] @ capacitance) / caps
    folded = (resistances.sum() / lengths.sum(), caps.sum() / lengths.sum())
    return capacitance, resistance, lengths, residual, folded, len(caps)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layouts", nargs="+", help="DEF=SPEF pairs of routed layouts")
    parser.add_argument("--clock", action="store_true", help="fit the clock nets in place of the signal nets")
    args = parser.parse_args()
    pairs = []
    for item in args.layouts:
        if "=" not in item:
            sys.exit(f"fit_layer_rc: {item} is not DEF=SPEF")
        pairs.append(tuple(item.split("=", 1)))
    capacitance, resistance, lengths, residual, folded, count = fit(pairs, "CLOCK" if args.clock else "SIGNAL")
    # M1 carries only pin stubs, too short to fit; the set-up keeps its value.
    if (capacitance[1:] <= 0).any() or (resistance[1:len(LAYERS)] <= 0).any():
        sys.exit("fit_layer_rc: a fitted layer value is not positive")

    share = lengths / lengths.sum()
    print(f"# {count} nets, capacitance residual mean {100 * residual.mean():+.1f}%, "
          f"standard deviation {100 * residual.std():.1f}%")
    print(f"{'layer':6} {'share':>6} {'R (ohm/um)':>11} {'C (fF/um)':>10}")
    for index, layer in enumerate(LAYERS):
        if layer == "M1":
            continue
        print(f"{layer:6} {share[index]:6.3f} {resistance[index]:11.3f} {capacitance[index]:10.4f}")
    for index, via in enumerate(VIAS):
        print(f"{via:6} {'':6} {resistance[len(LAYERS) + index]:11.3f}")
    print(f"{'wire':6} {1.0:6.3f} {folded[0]:11.3f} {folded[1]:10.4f}")
    print("# wire: every net's resistance and capacitance over its routed length, vias included")


if __name__ == "__main__":
    main()
