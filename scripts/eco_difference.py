#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys

FILL = re.compile(r"^(FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$")


def sections(path):
    """Components and nets of a DEF, each statement as one string."""
    components = {}
    nets = {}
    section = None
    statement = []
    with open(path) as definition:
        for line in definition:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            words = text.split()
            if words[0] != "-":
                raise ValueError(f"{path}: cannot read '{text[:80]}'")
            if section == "COMPONENTS":
                place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
                components[words[1]] = (words[2], place.groups()[1:] if place else None)
            else:
                connections, _, routing = text.partition(" + ")
                nets[words[1]] = (connections, hashlib.blake2b(routing.encode(), digest_size=16).hexdigest())
    if not components or not nets:
        raise ValueError(f"{path} has no components or no nets")
    return components, nets


def main():
    parser = argparse.ArgumentParser(
        description="Compares the layout of an ECO with the released one, cell by cell and net by net.")
    parser.add_argument("--before", required=True, help="DEF of the released layout")
    parser.add_argument("--after", required=True, help="DEF of the ECO layout")
    parser.add_argument("--patch", required=True, help="the patch stage's report")
    parser.add_argument("--chains-before", required=True)
    parser.add_argument("--chains-after", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        before_cells, before_nets = sections(args.before)
        after_cells, after_nets = sections(args.after)
        with open(args.patch) as report:
            patch = report.read().splitlines()
        chains = {}
        for path, key in ((args.chains_before, 0), (args.chains_after, 1)):
            with open(path) as report:
                for line in report:
                    port, clock, length = line.split()
                    chains.setdefault(port, [clock, None, None])[key + 1] = int(length)
    except (OSError, ValueError, AttributeError) as error:
        print(f"CHECK eco_difference FAIL cannot read the layouts: {error}")
        return 1

    # CELLS
    def split(cells):
        fill = {name for name, (master, _) in cells.items() if FILL.match(master)}
        return fill, set(cells) - fill

    before_fill, before_logic = split(before_cells)
    after_fill, after_logic = split(after_cells)
    added = sorted(after_logic - before_logic)
    removed = sorted(before_logic - after_logic)
    kept = sorted(before_logic & after_logic)
    resized = [name for name in kept if before_cells[name][0] != after_cells[name][0]]
    moved = [name for name in kept if before_cells[name][1] != after_cells[name][1]]
    fill_removed = sorted(name for name in before_fill
                          if name not in after_fill or before_cells[name] != after_cells[name])
    fill_added = sorted(name for name in after_fill
                        if name not in before_fill or before_cells[name] != after_cells[name])

    # NETS
    net_added = sorted(set(after_nets) - set(before_nets))
    net_removed = sorted(set(before_nets) - set(after_nets))
    rerouted = sorted(name for name in set(before_nets) & set(after_nets)
                      if before_nets[name][1] != after_nets[name][1])
    reconnected = sorted(name for name in set(before_nets) & set(after_nets)
                         if before_nets[name][0] != after_nets[name][0])
    patched = {line.split()[1] for line in patch if line.startswith("rerouted ")}
    neighbours = sorted(set(rerouted) - set(reconnected) - patched)

    # REPORT
    def listing(title, names, describe=lambda name: name):
        return ["", f"{title} ({len(names)})"] + [f"  {describe(name)}" for name in names]

    def why(name):
        if name in reconnected:
            return "pins changed"
        return "rerouted by the patch" if name in patched else "moved to make way"

    lines = [
        f"released layout {args.before}",
        f"ECO layout      {args.after}",
        "",
        f"cells_added    {len(added)}",
        f"cells_removed  {len(removed)}",
        f"cells_resized  {len(resized)}",
        f"cells_moved    {len(moved)}",
        f"nets_rerouted  {len(rerouted) + len(net_added) + len(net_removed)}",
        f"  released nets rerouted {len(rerouted)}, {len(neighbours)} of them only moved by the router to make way",
        f"  nets added {len(net_added)}, nets removed {len(net_removed)}",
        f"fill cells     {len(fill_removed)} released ones removed or replaced, {len(fill_added)} placed anew",
    ]
    lines += listing("added cells", added, lambda name: f"{name:44s} {after_cells[name][0]}")
    lines += listing("removed cells", removed, lambda name: f"{name:44s} {before_cells[name][0]}")
    lines += listing("resized cells", resized,
                     lambda name: f"{name:44s} {before_cells[name][0]} -> {after_cells[name][0]}")
    lines += listing("moved cells", moved)
    lines += listing("rerouted released nets", rerouted, lambda name: f"{name:44s} {why(name)}")
    lines += listing("removed nets", net_removed)
    lines += ["", "new registers"]
    lines += [f"  {line}" for line in patch if line.startswith(("clock of", "chain", "scan enable of"))]
    lines += ["", "scan chains (flops before and after)"]
    lines += [f"  {port:12s} {clock:5s} {first} -> {second}" for port, (clock, first, second) in chains.items()]
    with open(args.output, "w") as report:
        report.write("\n".join(lines) + "\n")

    figures = (f"{len(added)} cells added, {len(removed)} removed, {len(resized)} resized, {len(moved)} moved, "
               f"{len(rerouted) + len(net_added) + len(net_removed)} nets rerouted")
    if moved:
        print(f"CHECK eco_difference FAIL {figures}: released cells moved, such as {moved[0]}")
        return 1
    print(f"CHECK eco_difference PASS {figures}; report in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
