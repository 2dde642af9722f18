#!/usr/bin/env python3
import argparse
import re
import sys

ENTRY = re.compile(r"^\s*-\s+(\S+)")


def nets_section(lines, path):
    """Index range of the NETS section's entries and the entries by net name."""
    try:
        start = next(i for i, line in enumerate(lines) if re.match(r"^NETS\s+\d+\s*;", line))
        end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    except StopIteration:
        sys.exit(f"{path} has no NETS section")
    entries = {}
    name = None
    body = []
    for line in lines[start + 1:end]:
        found = ENTRY.match(line)
        if found and name is None:
            name = found.group(1)
            body = []
        if name is None:
            sys.exit(f"{path}: line outside a net entry: {line.rstrip()}")
        body.append(line)
        if line.rstrip().endswith(";"):
            entries[name] = body
            name = None
    if name is not None:
        sys.exit(f"{path}: the entry of {name} has no end")
    return start, end, entries


def connections(body):
    """The net's pins, which both files must give alike."""
    text = " ".join(line.strip() for line in body)
    text = re.split(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\b", text)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="DEF after the connection edit, changed nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the routing session")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    base = open(args.base).read().splitlines(keepends=True)
    routed = open(args.routed).read().splitlines(keepends=True)
    changed = [line.strip() for line in open(args.nets) if line.strip()]
    if not changed:
        sys.exit(f"{args.nets} names no net")

    start, end, base_entries = nets_section(base, args.base)
    _, _, routed_entries = nets_section(routed, args.routed)

    # CHANGED NETS
    replaced = 0
    for name in changed:
        if name not in base_entries:
            if name in routed_entries:
                sys.exit(f"{name} is routed but not in {args.base}")
            continue
        if name not in routed_entries:
            sys.exit(f"{name} is not an ordinary net in {args.routed}")
        if connections(base_entries[name]) != connections(routed_entries[name]):
            sys.exit(f"{name} has other pins in {args.routed} than in {args.base}")
        if not any("ROUTED" in line for line in routed_entries[name]) and len(connections(base_entries[name])) > 1:
            sys.exit(f"{name} has no wiring in {args.routed}")
        base_entries[name] = routed_entries[name]
        replaced += 1

    # OUTPUT
    # The base's order of nets and every other line are kept as they are.
    output = base[:start + 1]
    name = None
    for line in base[start + 1:end]:
        found = ENTRY.match(line)
        if found and name is None:
            name = found.group(1)
            output.extend(base_entries[name])
        if line.rstrip().endswith(";"):
            name = None
    output.extend(base[end:])
    with open(args.output, "w") as channel:
        channel.writelines(output)
    print(f"splice: {replaced} nets take their wiring from {args.routed}")


if __name__ == "__main__":
    main()
