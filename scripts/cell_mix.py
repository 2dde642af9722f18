#!/usr/bin/env python3
import argparse
import re
import sys

from layout_files import LayoutError, read_def, read_lef

SLVT_LIMIT_PCT = 32.0    # at most
HOLD_LIMIT_PCT = 7.0     # under


def main():
    parser = argparse.ArgumentParser(
        description='SLVT share of the cells and hold-buffer share of the cell area of one level.')
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF of the level")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, and those of the level's macros")
    parser.add_argument("--name", default="cell_mix")
    parser.add_argument("--slvt-suffix", default="_ASAP7_75t_SL")
    parser.add_argument("--hold-prefix", default="hold",
                        help="name of the instances that hold repair inserts, before their number")
    parser.add_argument("--delay-cells", default="HB",
                        help="start of the names of the kit's delay cells, which only hold repair places")
    args = parser.parse_args()

    try:
        macros = read_lef(args.lef)
        design = read_def(args.def_file, want_nets=False)
    except (OSError, LayoutError, ValueError, IndexError) as error:
        print(f"CHECK {args.name} FAIL cannot read the layout: {error}")
        return 1

    # CELLS
    # Taps, fillers and decaps are left out, and so are macros such as the
    # SRAMs and hardened tiles, which are counted at their own level. Hold
    # repair also resizes port buffers into delay cells, which keep their
    # names, so delay cells count as hold buffers whatever their name.
    hold_name = re.compile(r"(^|[/.])" + re.escape(args.hold_prefix) + r"\d+$")
    cells = 0
    slvt = 0
    area = 0.0
    hold_area = 0.0
    hold_cells = 0
    missing = set()
    for component in design.components.values():
        macro = macros.get(component.master)
        if macro is None:
            missing.add(component.master)
            continue
        if not macro.kind.startswith("CORE") or "WELLTAP" in macro.kind or "SPACER" in macro.kind \
                or "ENDCAP" in macro.kind:
            continue
        cells += 1
        area += macro.area
        if component.master.endswith(args.slvt_suffix):
            slvt += 1
        if hold_name.search(component.name) or component.master.startswith(args.delay_cells):
            hold_cells += 1
            hold_area += macro.area
    if missing:
        print(f"CHECK {args.name} FAIL no LEF for {len(missing)} masters, such as {sorted(missing)[0]}")
        return 1
    if cells == 0 or area == 0.0:
        print(f"CHECK {args.name} FAIL no standard cells in {args.def_file}")
        return 1

    # SHARES
    slvt_pct = 100.0 * slvt / cells
    hold_pct = 100.0 * hold_area / area
    passed = slvt_pct <= SLVT_LIMIT_PCT and hold_pct < HOLD_LIMIT_PCT
    print(f"CHECK {args.name} {'PASS' if passed else 'FAIL'} "
          f"SLVT {slvt_pct:.1f}% of {cells} cells (limit {SLVT_LIMIT_PCT:g}%), "
          f"hold buffers {hold_pct:.2f}% of {area:.1f} um2 in {hold_cells} cells (limit under {HOLD_LIMIT_PCT:g}%)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
