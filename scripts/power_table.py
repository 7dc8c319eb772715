#!/usr/bin/env python3
"""Power of a sign-off instance table by cell class and, for the flip-flops, by register bank, in mW.

Every row of the table must read; a missing file or column, a short, unparsed or duplicated row, or a
DEF that names other instances than the table ends the script with exit status 1.
"""

import argparse
import fnmatch
import math
import re
import sys

from layout_files import Unreadable, read_def

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")

# cell classes after the flip-flops and the clock cells, the first that matches wins
FLOP_CELLS = ("sg13g2_*dfr*", "sg13g2_*sdf*")
GATE_CELLS = ("sg13g2_*lgcp*",)
CLASSES = (
    ("clock gates", GATE_CELLS),
    ("SRAMs", ("RM_IHPSG13_*",)),
    ("hold delay cells", ("sg13g2_dlygate*",)),
    ("other buffers and inverters", ("sg13g2_buf*", "sg13g2_inv*")),
    ("fill, tie and antenna cells", ("sg13g2_fill*", "sg13g2_decap*", "sg13g2_tie*", "sg13g2_antenna*")),
)
OTHER_LOGIC = "other logic"
TRUNK = "clock trunk (root and taps)"
TREE = "clock tree buffers and inverters"
CLOCK_NAMES = ("clkbuf_*", "clk_*", "*_clock_buffer")
TRUNK_NAMES = ("clk_trunk_*", "clk_tap_*")
CLOCK_OUTPUTS = ("X", "Y")
CLOCK_DRIVERS = ("sg13g2_buf*", "sg13g2_inv*", "sg13g2_dlygate*")
CLASS_ORDER = ("flip-flops", TREE, TRUNK, "clock gates", "SRAMs", "other buffers and inverters",
               "hold delay cells", OTHER_LOGIC, "fill, tie and antenna cells")

# register banks of the flip-flops, matched on the register name without bit indices, the first wins
BANKS = (
    ("u_power_iter.y_re, y_im", ("u_power_iter.y_re", "u_power_iter.y_im")),
    ("u_power_iter.weights", ("u_power_iter.weights",)),
    ("u_combiner.active_weights", ("u_combiner.active_weights",)),
    ("u_combiner.g_weight.shadow", ("u_combiner.g_weight.shadow",)),
    ("u_cdc.result_*", ("u_cdc.result_*",)),
    ("u_cdc.cfg_*", ("u_cdc.cfg_*",)),
    ("u_delay_line.delay", ("u_delay_line.delay",)),
    ("u_ahb_regs.xfer_*", ("u_ahb_regs.xfer_*",)),
    ("u_ahb_regs.delay", ("u_ahb_regs.delay",)),
    ("u_delay_line.valid_history, clip_history", ("u_delay_line.valid_history", "u_delay_line.clip_history")),
    ("u_delay_line.u_dl*.rdata", ("u_delay_line.u_dl*.rdata",)),
    ("u_correlator.u_cv*.rdata", ("u_correlator.u_cv*.rdata",)),
    ("u_correlator.bank_din", ("u_correlator.bank_din",)),
    ("u_snap_in.g_lane.sample", ("u_snap_in.g_lane.sample",)),
    ("u_capture.g_slot.g_lane.captured", ("u_capture.g_slot.g_lane.captured",)),
    ("spare_*", ("spare_*",)),
)
OTHER_FLOPS = "other flip-flops"

# A flip-flop whose output net takes under this share of what its own clocking takes barely switches,
# so nearly all of its power comes from the clock.
QUIET_SHARE = 0.025


class Total:
    def __init__(self):
        self.count = 0
        self.power = 0.0
        self.quiet_count = 0
        self.quiet_power = 0.0


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def register_name(instance):
    return re.sub(r"\[\d+\]", "", instance).split("$", 1)[0]


def read_table(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"cannot read {path}: {getattr(error, 'strerror', None) or error}")
    if not lines:
        raise Unreadable(f"{path} is empty")
    header = lines[0].split("\t")
    absent = [column for column in COLUMNS if column not in header]
    if absent:
        raise Unreadable(f"{path} has no column {', '.join(absent)}")
    index = [header.index(column) for column in COLUMNS]
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise Unreadable(f"{path}:{number}: {len(fields)} fields, not {len(header)}: '{line[:80]}'")
        instance, cell, *numbers = (fields[position] for position in index)
        try:
            internal, switching, leakage, total = (float(value) for value in numbers)
        except ValueError:
            raise Unreadable(f"{path}:{number}: cannot read the power of '{line[:80]}'")
        values = (internal, switching, leakage, total)
        if not instance or not cell or not all(math.isfinite(value) and value >= 0.0 for value in values):
            raise Unreadable(f"{path}:{number}: cannot read '{line[:80]}'")
        # the tool adds the parts in single precision
        if abs(internal + switching + leakage - total) > 1e-6 * total + 1e-18:
            raise Unreadable(f"{path}:{number}: the total of {instance} is not the sum of its parts")
        if instance in rows:
            raise Unreadable(f"{path}:{number}: {instance} stands twice")
        rows[instance] = (cell, internal, switching, total)
    if not rows:
        raise Unreadable(f"{path} has no rows")
    return rows


def clock_cells_of_def(path, rows):
    """Buffers and inverters that drive a clock net of the DEF, which must name the table's instances."""
    design = read_def(path, ("COMPONENTS", "NETS"))
    if set(design.components) != set(rows):
        only_def = sorted(set(design.components) - set(rows))
        only_table = sorted(set(rows) - set(design.components))
        raise Unreadable(f"{path} and the table name different instances: {len(only_def)} only in the DEF "
                         f"({' '.join(only_def[:3])}), {len(only_table)} only in the table ({' '.join(only_table[:3])})")
    cells = set()
    for net in design.nets.values():
        if net.use != "CLOCK":
            continue
        for instance, pin in net.terminals:
            if pin in CLOCK_OUTPUTS and matches(design.components[instance].master, CLOCK_DRIVERS):
                cells.add(instance)
    if not cells:
        raise Unreadable(f"{path} has no buffer or inverter on a clock net")
    return cells


def cell_class(instance, cell, clock_cells):
    if matches(cell, FLOP_CELLS):
        return "flip-flops"
    if instance in clock_cells and not matches(cell, GATE_CELLS):
        return TRUNK if matches(instance, TRUNK_NAMES) else TREE
    for name, patterns in CLASSES:
        if matches(cell, patterns):
            return name
    return OTHER_LOGIC


def summarize(rows, clock_cells, quiet_share):
    classes = {name: Total() for name in CLASS_ORDER}
    banks = {name: Total() for name, _ in BANKS}
    banks[OTHER_FLOPS] = Total()
    for instance, (cell, internal, switching, total) in rows.items():
        kind = cell_class(instance, cell, clock_cells)
        classes[kind].count += 1
        classes[kind].power += total
        if kind != "flip-flops":
            continue
        register = register_name(instance)
        bank = next((name for name, patterns in BANKS if matches(register, patterns)), OTHER_FLOPS)
        banks[bank].count += 1
        banks[bank].power += total
        if switching < quiet_share * internal:
            banks[bank].quiet_count += 1
            banks[bank].quiet_power += total
    return classes, banks


def table(header, rows, rst):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]

    def line(row):
        cells = [str(value).ljust(width) if column == 0 else str(value).rjust(width)
                 for column, (value, width) in enumerate(zip(row, widths))]
        return "  ".join(cells).rstrip()

    if rst:
        rule = "  ".join("=" * width for width in widths)
        return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])
    rule = "  ".join("-" * width for width in widths)
    return "\n".join([line(header), rule] + [line(row) for row in rows])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="instance table of sign-off's power check (instances.tsv)")
    parser.add_argument("--def", dest="def_path",
                        help="routed DEF of the same layout, whose clock nets give the clock cells; without it "
                             "the clock cells are found by the names that the tree builder and the trunk give")
    parser.add_argument("--quiet-share", type=float, default=QUIET_SHARE,
                        help="a flip-flop is quiet when its switching power is under this share of its internal power")
    parser.add_argument("--rst", action="store_true", help="reStructuredText tables")
    args = parser.parse_args()

    try:
        rows = read_table(args.table)
        if args.def_path:
            clock_cells = clock_cells_of_def(args.def_path, rows)
        else:
            clock_cells = {instance for instance in rows if matches(instance, CLOCK_NAMES)}
    except Unreadable as error:
        print(f"power_table: {error}")
        return 1

    classes, banks = summarize(rows, clock_cells, args.quiet_share)
    total = sum(entry.power for entry in classes.values())
    mw = lambda watts: f"{watts * 1e3:.2f}"

    class_rows = [(name, f"{entry.count:,}", mw(entry.power)) for name, entry in classes.items()]
    class_rows.append(("total", f"{sum(entry.count for entry in classes.values()):,}", mw(total)))
    print(table(("cell class", "cells", "mW"), class_rows, args.rst))
    print()

    bank_rows = [(name, f"{entry.count:,}", mw(entry.power), f"{entry.quiet_count:,}", mw(entry.quiet_power))
                 for name, entry in banks.items()]
    flops = list(banks.values())
    bank_rows.append(("flip-flops", f"{sum(entry.count for entry in flops):,}", mw(sum(entry.power for entry in flops)),
                      f"{sum(entry.quiet_count for entry in flops):,}", mw(sum(entry.quiet_power for entry in flops))))
    print(table(("register bank", "flip-flops", "mW", "quiet", "quiet mW"), bank_rows, args.rst))
    print()
    print(f"quiet: switching power under {args.quiet_share:.1%} of internal power; clock cells from "
          f"{'the clock nets of ' + args.def_path if args.def_path else 'their names'}; "
          f"{len(rows):,} rows, {total * 1e3:.2f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
