import argparse
import re
import sys

import numpy as np

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]


def read_def_wires(path):
    """Length of each routed net on each layer, in um, and its count of vias."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    nets = {}
    for block in text[start:end].split("\n    - ")[1:]:
        name = block.split(None, 1)[0].replace("\\", "")
        if "ROUTED" not in block:
            continue
        clock = "+ USE CLOCK" in block
        lengths = dict.fromkeys(LAYERS, 0.0)
        vias = 0
        for statement in re.split(r"\+ ROUTED|\bNEW\b", block)[1:]:
            words = statement.replace("(", " ( ").replace(")", " ) ").split()
            if not words or words[0] not in lengths and not words[0].startswith("TopMetal"):
                continue
            layer = words[0]
            points = []
            index = 1
            while index < len(words):
                word = words[index]
                if word == "(":
                    x, y = words[index + 1], words[index + 2]
                    if points:
                        x = points[-1][0] if x == "*" else float(x)
                        y = points[-1][1] if y == "*" else float(y)
                    else:
                        x, y = float(x), float(y)
                    points.append((x, y))
                    index += words.index(")", index) - index + 1
                elif word == "RECT":
                    break
                elif word in (";", "+") or word.startswith("+"):
                    break
                else:
                    vias += 1
                    index += 1
            if layer in lengths:
                for (x1, y1), (x2, y2) in zip(points, points[1:]):
                    lengths[layer] += (abs(x2 - x1) + abs(y2 - y1)) / units
        nets[name] = (lengths, vias, clock)
    return nets


def read_spef_totals(path):
    """Total capacitance in pF and total resistance in ohms of each net."""
    names = {}
    totals = {}
    scale = 1.0
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                words = line.split()
                scale = float(words[1]) * {"PF": 1.0, "FF": 1e-3}[words[2].upper()]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif section == "names" and line.startswith("*") and not line.startswith("*D_NET") and len(line.split()) == 2:
                key, value = line.split()
                names[key] = value.replace("\\", "")
            elif line.startswith("*D_NET"):
                words = line.split()
                net = names.get(words[1], words[1])
                totals[net] = [float(words[2]) * scale, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
            elif section == "res" and line.strip():
                totals[net][1] += float(line.split()[3])
    return totals


def average(fit, lengths, vias):
    """Value per um of a typical wire of the given mix of layers, its vias included."""
    total = sum(lengths)
    return (sum(value * length for value, length in zip(fit, lengths)) + fit[-1] * vias) / total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--fast-factor", type=float, required=True)
    parser.add_argument("--min-length", type=float, default=50.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    wires = read_def_wires(args.def_file)
    totals = read_spef_totals(args.spef)
    rows, capacitance, resistance, kinds = [], [], [], []
    for name, (lengths, vias, clock) in wires.items():
        if name not in totals or sum(lengths.values()) < args.min_length:
            continue
        rows.append([lengths[layer] for layer in LAYERS] + [vias])
        capacitance.append(totals[name][0])
        resistance.append(totals[name][1])
        kinds.append(clock)
    if len(rows) < 1000:
        sys.exit(f"fit_layer_rc: only {len(rows)} nets matched between the DEF and the SPEF")
    matrix = np.array(rows)
    used = matrix[:, :-1].sum(axis=0) > 0
    columns = np.append(used, True)
    fit_c = np.zeros(len(LAYERS) + 1)
    fit_r = np.zeros(len(LAYERS) + 1)
    fit_c[columns], *_ = np.linalg.lstsq(matrix[:, columns], np.array(capacitance), rcond=None)
    fit_r[columns], *_ = np.linalg.lstsq(matrix[:, columns], np.array(resistance), rcond=None)
    if (fit_c[columns] <= 0).any() or (fit_r[columns] <= 0).any():
        sys.exit(f"fit_layer_rc: a fitted value is not positive: {fit_c} {fit_r}")
    error = np.abs(matrix @ fit_c - capacitance) / np.array(capacitance)
    print(f"fit_layer_rc: {len(rows)} nets, median capacitance error {100 * np.median(error):.1f}%")

    kinds = np.array(kinds)
    lines = [f"# generated by scripts/fit_layer_rc.py from the routed layout of run {args.run} and sign-off's",
             "# slow-corner extraction of it; values in kohm and pF per um, vias in kohm",
             "# nets of 50 um and more: " + f"{len(rows)}, median capacitance error {100 * np.median(error):.1f}%"]
    for corner, factor in (("slow", 1.0), ("fast", args.fast_factor)):
        lines.append(f"dict set layer_rc {corner} {{")
        for layer, c, r, length in zip(LAYERS, fit_c, fit_r, matrix.sum(axis=0)):
            if length > 0:
                lines.append(f"    {layer} {{{r * 1e-3:.5e} {c * factor:.5e}}}")
        for kind, mask in (("signal", ~kinds), ("clock", kinds)):
            lengths = matrix[mask, :-1].sum(axis=0)
            vias = matrix[mask, -1].sum()
            lines.append(f"    {kind} {{{average(fit_r, lengths, vias) * 1e-3:.5e} "
                         f"{average(fit_c, lengths, vias) * factor:.5e}}}")
        lines.append("}")
    lines.append(f"set via_resistance {fit_r[-1] * 1e-3:.5e}")
    open(args.out, "w").write("\n".join(lines) + "\n")
    for layer, c, r, length in zip(LAYERS + ["via"], fit_c, fit_r, matrix.sum(axis=0)):
        print(f"fit_layer_rc: {layer:6s} {1e3 * c:8.4f} fF {r:8.4f} ohm per um or via, {length:10.0f} in all")


if __name__ == "__main__":
    main()
