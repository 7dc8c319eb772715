#!/usr/bin/env python3
"""Share of the spare gates and flip-flops in the standard-cell area of a routed DEF.

Exit status 0 at a share of 2% or more, 1 under it, 2 when an input cannot be read.
"""

import argparse
import re
import sys

from layout_files import Unreadable, expand_path, read_def, read_lef, read_settings, tcl_words

MINIMUM_SHARE = 0.02
STANDARD_CLASSES = ("CORE", "ENDCAP")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True, action="append",
                        help="flow settings; given again, a later file replaces the values of an earlier one")
    parser.add_argument("--used", help="change record whose spares are in use and no longer count as spares")
    args = parser.parse_args()

    try:
        settings = {}
        for path in args.settings:
            values = read_settings(path)
            if not values:
                raise Unreadable(f"{path} sets nothing")
            settings.update(values)
        absent = [name for name in ("spare_gates", "spare_flop", "fill_cells", "cell_lef", "sram_lef")
                  if name not in settings]
        if absent:
            raise Unreadable(f"settings lack {', '.join(absent)}")
        lef = read_lef([expand_path(settings["cell_lef"], settings), expand_path(settings["sram_lef"], settings)])
        design = read_def(args.def_path, ("COMPONENTS",))
    except (OSError, ValueError, Unreadable) as error:
        print(f"spare_share: cannot read the inputs: {error}")
        return 2

    used = set()
    if args.used:
        try:
            with open(args.used) as handle:
                rows = [line.strip().split(",") for line in handle if line.strip()]
        except OSError as error:
            print(f"spare_share: cannot read the inputs: {error}")
            return 2
        if not rows or "instance" not in rows[0]:
            print(f"spare_share: cannot read the inputs: {args.used} has no instance column")
            return 2
        column = rows[0].index("instance")
        used = {row[column] for row in rows[1:]}
        missing = sorted(used - set(design.components))
        if missing:
            print(f"spare_share: cannot read the inputs: used spares not in the DEF: {' '.join(missing)}")
            return 2

    spare_masters = set(tcl_words(settings["spare_gates"])) | {settings["spare_flop"]}
    fill_masters = set(tcl_words(settings["fill_cells"]))
    components = design.components
    unknown = sorted({component.master for component in components.values()} - set(lef))
    if unknown:
        print(f"spare_share: cannot read the inputs: masters without LEF: {' '.join(unknown)}")
        return 2
    unsized = sorted({component.master for component in components.values()
                      if lef[component.master].size is None or lef[component.master].macro_class is None})
    if unsized:
        print(f"spare_share: cannot read the inputs: masters without SIZE or CLASS: {' '.join(unsized)}")
        return 2

    # ties and other cells of a spare group count as cells, not as spares
    cell_area = spare_area = 0.0
    cells = spares = fill = 0
    groups = set()
    for name, component in components.items():
        macro = lef[component.master]
        if macro.macro_class.split()[0] not in STANDARD_CLASSES:
            continue
        if component.master in fill_masters:
            fill += 1
            continue
        area = macro.size[0] * macro.size[1]
        cell_area += area
        cells += 1
        if name.startswith("spare_") and component.master in spare_masters and name not in used:
            spare_area += area
            spares += 1
            group = re.match(r"spare_(\d+)_", name)
            groups.add(group.group(1) if group else name)
    if not spares:
        print(f"spare_share: cannot read the inputs: {args.def_path} holds no spare_* instance of "
              f"{' '.join(sorted(spare_masters))}")
        return 2

    share = spare_area / cell_area
    print(f"spare_share: {args.def_path}")
    print(f"spare_share: spare gates and flip-flops {spare_area:.0f} um2, {spares} cells in {len(groups)} groups"
          + (f", {len(used)} in use left out" if used else ""))
    print(f"spare_share: standard cells but fill {cell_area:.0f} um2, {cells} cells ({fill} fill cells left out)")
    if share < MINIMUM_SHARE:
        print(f"spare_share: FAIL, spares are {100 * share:.2f}% of cell area, under {100 * MINIMUM_SHARE:g}%")
        return 1
    print(f"spare_share: PASS, spares are {100 * share:.2f}% of cell area, at least {100 * MINIMUM_SHARE:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
