import argparse
import sys

CAPACITANCE_TABLES = {"OVER", "UNDER", "DIAGUNDER", "OVERUNDER", "DIAGOVERUNDER"}
OTHER_TABLES = {"RESOVER"}


# Sign-off scales all capacitance of the kit's nominal extraction, ground and coupling, by one factor for
# each corner, so the copy for the layout flow scales the same columns and leaves resistance as it is.
def scale(lines, factor):
    out = []
    table = None
    rows = 0
    in_table = False
    for number, line in enumerate(lines, 1):
        words = line.split()
        if words[:1] == ["Metal"] and len(words) >= 3:
            table = words[2]
            if table not in CAPACITANCE_TABLES | OTHER_TABLES:
                sys.exit(f"scale_rules: line {number}: unknown table {table}")
        elif words[:1] == ["DIST"]:
            in_table = True
        elif words[:2] == ["END", "DIST"]:
            in_table = False
        elif in_table and words and table in CAPACITANCE_TABLES:
            if len(words) != 4:
                sys.exit(f"scale_rules: line {number}: expected distance, coupling, ground and resistance: {line.strip()}")
            distance, coupling, ground, resistance = words
            line = f"{distance} {float(coupling) * factor:.6g} {float(ground) * factor:.6g} {resistance}\n"
            rows += 1
        out.append(line)
    if in_table or rows == 0:
        sys.exit("scale_rules: no complete capacitance table found")
    return out, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rules", required=True)
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    with open(args.rules) as source:
        lines, rows = scale(source.readlines(), args.factor)
    with open(args.out, "w") as target:
        target.writelines(lines)
    print(f"scale_rules: {rows} capacitance rows scaled by {args.factor} into {args.out}")


if __name__ == "__main__":
    main()
