#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(
        description='Copies a netlist with some output ports of its top turned into internal wires.')
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--ports", nargs="+", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.netlist) as netlist:
        text = netlist.read()
    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if header is None:
        print(f"strip_ports: no module {args.top} in {args.netlist}")
        return 1
    end = text.find("endmodule", header.end())
    body = text[header.end():end]

    ports = [port.strip() for port in header.group(1).split(",")]
    for name in args.ports:
        if name not in ports:
            print(f"strip_ports: {args.top} has no port {name}")
            return 1
        body, count = re.subn(r"(^|\n)(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;",
                              r"\1\2wire\3" + name + ";", body)
        if count != 1:
            print(f"strip_ports: {name} is not declared as a single output of {args.top}")
            return 1
    kept = ",\n    ".join(port for port in ports if port not in args.ports)
    text = text[:header.start()] + f"module {args.top} ({kept});" + body + text[end:]
    with open(args.output, "w") as output:
        output.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
