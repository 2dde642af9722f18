#!/usr/bin/env python3
import argparse
import sys

from layout_files import LayoutError, pin_center, read_def, read_lef

MARGIN_UM = 2.0


def main():
    parser = argparse.ArgumentParser(
        description='Longest net between two neighbouring tiles of the array, against its channel plus 2 um.')
    parser.add_argument("--def", dest="def_file", required=True, help="the top's placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF holding the tile's abstract")
    parser.add_argument("--tile", default="psu_tile", help="master name of the tile")
    parser.add_argument("--name", default="intertile_nets")
    args = parser.parse_args()

    def fail(message):
        print(f"CHECK {args.name} FAIL {message}")
        return 1

    try:
        macros = read_lef(args.lef)
        design = read_def(args.def_file)
    except (OSError, LayoutError, ValueError, IndexError) as error:
        return fail(f"cannot read the layout: {error}")
    macro = macros.get(args.tile)
    if macro is None or macro.width <= 0:
        return fail(f"no LEF macro {args.tile} with a size")

    # TILES AND ROWS
    tiles = {name: component for name, component in design.components.items()
             if component.master == args.tile}
    if len(tiles) < 2:
        return fail(f"{len(tiles)} instances of {args.tile} in {args.def_file}")
    unplaced = [name for name, tile in tiles.items() if not tile.placed]
    if unplaced:
        return fail(f"tile {unplaced[0]} is not placed")
    rows = {}
    for name, tile in tiles.items():
        rows.setdefault(round(tile.y, 3), []).append(name)
    row_of = {}
    neighbours = set()
    for y, names in rows.items():
        names.sort(key=lambda name: tiles[name].x)
        for name in names:
            row_of[name] = y
        for west, east in zip(names, names[1:]):
            neighbours.add((west, east))

    # NETS BETWEEN TILES
    # The east turn joins the two rows and the links to the top join one tile
    # to top cells (the chain ends and each tile's clock), so neither is held
    # to the channel limit. A net on more than two tiles (the clock before its
    # tree is built) is no link. All three are counted in the result line.
    checked = []
    turns = 0
    top_links = 0
    shared = 0
    faults = []
    for net in design.nets.values():
        tile_pins = [(component, pin) for component, pin in net.pins if component in tiles]
        joined = sorted({component for component, _ in tile_pins}, key=lambda name: tiles[name].x)
        if not joined:
            continue
        if len(joined) == 1:
            top_links += 1
            continue
        if len(joined) > 2:
            shared += 1
            continue
        if len(tile_pins) != len(net.pins):
            faults.append(f"{net.name} joins two tiles and {len(net.pins) - len(tile_pins)} other pins")
            continue
        west, east = joined
        if row_of[west] != row_of[east]:
            turns += 1
            continue
        if (west, east) not in neighbours:
            faults.append(f"{net.name} joins {west} and {east}, which are not neighbours")
            continue
        channel = tiles[east].x - (tiles[west].x + macro.width)
        if net.routed:
            length = net.wire_length
            one_layer = len(net.layers) == 1 and net.vias == 0
        else:
            try:
                points = [pin_center(tiles[component], macro, pin) for component, pin in tile_pins]
            except LayoutError as error:
                return fail(str(error))
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            length = max(xs) - min(xs) + max(ys) - min(ys)
            one_layer = None
        checked.append((length - channel - MARGIN_UM, length, channel, net.name, one_layer))

    if not checked:
        return fail("no net joins two neighbouring tiles")

    # RESULT
    checked.sort(reverse=True)
    excess, length, channel, name, _ = checked[0]
    routed = all(item[4] is not None for item in checked)
    split = [item[3] for item in checked if item[4] is False]
    too_long = [item for item in checked if item[0] > 0]
    exceptions = len({item[3] for item in too_long} | set(split)) + len(faults)
    figure = (f"longest {length:.2f} um ({name}) against {channel:.2f} + {MARGIN_UM:g} um, "
              f"{len(checked)} nets checked, left out by rule {turns} east-turn nets and {top_links} top links")
    if shared:
        figure += f" and {shared} nets on more than two tiles"
    if routed:
        figure += f", {len(split)} not on one layer"
    else:
        figure += ", placed only: lengths are pin to pin and layers unchecked"
    figure += f", {exceptions} exceptions"
    passed = not exceptions
    print(f"CHECK {args.name} {'PASS' if passed else 'FAIL'} {figure}")
    for item in too_long[:10]:
        print(f"  too long: {item[3]} {item[1]:.2f} um over a {item[2]:.2f} um channel")
    for net_name in split[:10]:
        print(f"  not on one layer: {net_name}")
    for fault in faults[:10]:
        print(f"  {fault}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
