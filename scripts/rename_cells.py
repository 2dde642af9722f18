#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="netlist to rename in place")
    parser.add_argument("--map", required=True, help="'OLD NEW' a line, '#' comments")
    args = parser.parse_args()

    pairs = []
    for line in open(args.map):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) != 2:
            sys.exit(f"{args.map}: '{line.strip()}' is not 'OLD NEW'")
        pairs.append(words)
    if not pairs:
        sys.exit(f"{args.map} names no cell")

    text = open(args.netlist).read()
    for old, new in pairs:
        instance = re.compile(r"(\n\s*\S+\s+)" + re.escape(old) + r"(\s*\()")
        found = len(instance.findall(text))
        if found != 1:
            sys.exit(f"{args.netlist} has {found} instances named {old}")
        escaped = "\\" + new + " " if re.search(r"[^A-Za-z0-9_]", new) else new
        text = instance.sub(lambda match: match.group(1) + escaped + match.group(2), text)
    with open(args.netlist, "w") as channel:
        channel.write(text)
    print(f"renamed {len(pairs)} cells in {args.netlist}")


if __name__ == "__main__":
    main()
