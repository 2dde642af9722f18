#!/usr/bin/env python3
import argparse
import re
import sys

from netlist import Flat, NetlistError, read_modules
from scan_harness import BUFFER, SPARE, check_spares_on_chains, read_used_spares, scan_flops_of, trace

CLOCK_GATE = re.compile(r"^ICG")
CLOCK_INVERTER = re.compile(r"^(INV|CKINV)")


def index_of(bit):
    found = re.search(r"\[(\d+)\]$", bit)
    return int(found.group(1)) if found else 0


def loads_of(flat):
    loads = {}
    for path, master, pins in flat.cells:
        for pin, nets in pins.items():
            for net in nets:
                loads.setdefault(flat.find(net), []).append((path, master, pin, pins))
    return loads


def spread(loads, flat, start, through_gates):
    """Nets reached from a port through buffers and inverters (and clock gates), with their inversion."""
    reached = {start: False}
    pending = [start]
    while pending:
        net = pending.pop()
        for _, master, pin, pins in loads.get(net, []):
            if BUFFER.match(master) and pin == "A":
                output, inverted = pins["Y"][0], reached[net]
            elif CLOCK_INVERTER.match(master) and pin == "A":
                output, inverted = pins["Y"][0], not reached[net]
            elif through_gates and CLOCK_GATE.match(master) and pin == "CLK":
                output, inverted = pins["GCLK"][0], reached[net]
            else:
                continue
            output = flat.find(output)
            if output not in reached:
                reached[output] = inverted
                pending.append(output)
    return reached


def segments_of(flops, blocks):
    segments = []
    for flop in flops:
        owner = next((block for block in blocks if flop.startswith(block + "/")), "top")
        if segments and segments[-1][0] == owner:
            segments[-1][1] += 1
        else:
            segments.append([owner, 1])
    return segments


def describe_segments(segments):
    # Runs of tiles in index order with equal counts are written as one range.
    parts = []
    position = 0
    while position < len(segments):
        owner, count = segments[position]
        match = re.match(r"^(.*)\[(\d+)\](.*)$", owner)
        end = position
        if match:
            prefix, first, suffix = match.group(1), int(match.group(2)), match.group(3)
            while end + 1 < len(segments):
                following = segments[end + 1]
                expected = f"{prefix}[{first + end + 1 - position}]{suffix}"
                if following[0] != expected or following[1] != count:
                    break
                end += 1
        if end - position >= 2:
            last = first + end - position
            parts.append(f"``{prefix}[{first}]{suffix}`` to ``{prefix}[{last}]{suffix}``, {count} each")
            position = end + 1
            continue
        name = "top" if owner == "top" else f"``{owner}``"
        parts.append(f"{name} {count}")
        position += 1
    return ", then ".join(parts)


def shift_clocks(sdc_path):
    periods = {}
    cases = []
    with open(sdc_path) as sdc:
        for line in sdc:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "create_clock":
                name = words[words.index("-name") + 1]
                periods[name] = float(words[words.index("-period") + 1])
            elif words[0] == "set_case_analysis":
                cases.append(" ".join(words[1:]))
    if not periods:
        raise NetlistError(f"no create_clock in {sdc_path}")
    return periods, cases


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(
        description="Writes the scan description of a level from its routed netlist and those of its blocks.")
    parser.add_argument("netlists", nargs="+", help="the level's netlist, then those of its blocks")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clocks", nargs="+", default=["clk", "pclk"])
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--shift-sdc", required=True, help="the level's shift constraints")
    parser.add_argument("--used-spares", help="spare cells that an ECO uses, one instance name first on a line; "
                        "their flops count as scan flops")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    def fail(message):
        print(f"scan_description: {message}")
        return 1

    try:
        periods, cases = shift_clocks(args.shift_sdc)
        modules = read_modules(args.netlists)
        flat = Flat(modules, args.top)
        top = modules[args.top]
        for port in [args.scan_enable, args.scan_in, args.scan_out, *args.clocks]:
            if port not in top.directions:
                raise NetlistError(f"{args.top} has no port {port}")
        for clock in args.clocks:
            if clock not in periods:
                raise NetlistError(f"{args.shift_sdc} creates no clock {clock}")
        blocks = sorted(name for master, name, _ in top.instances if master in modules)
        block_masters = sorted({master for master, _, _ in top.instances if master in modules})
        loads = loads_of(flat)

        # CLOCK AND ENABLE NETS
        clock_of = {}
        for clock in args.clocks:
            for net in spread(loads, flat, flat.find(flat.top_nets[clock]), True):
                if net in clock_of and clock_of[net] != clock:
                    raise NetlistError(f"a clock net is reached from both {clock_of[net]} and {clock}")
                clock_of[net] = clock
        enable = spread(loads, flat, flat.find(flat.top_nets[args.scan_enable]), False)
        used = read_used_spares(args.used_spares) if args.used_spares else {}
        chain_members = scan_flops_of(flat, used)
        scan_flops = [(path, pins) for path, master, pins in flat.cells if path in chain_members]
        gates = [(path, pins) for path, master, pins in flat.cells if CLOCK_GATE.match(master)]
        for kind, cells, pin in (("scan flop", scan_flops, "SE"), ("clock gate", gates, "SE")):
            for path, pins in cells:
                net = flat.find(pins[pin][0])
                if enable.get(net) is not False:
                    raise NetlistError(f"{pin} of {kind} {path} does not follow {args.scan_enable}")

        # CHAINS
        chain_outs = {flat.find(flat.top_nets[bit]): bit for bit in top.bits(args.scan_out)}
        chains = []
        flop_pins = {path: pins for path, _, pins in flat.cells}
        for bit in sorted(top.bits(args.scan_in), key=index_of):
            flops, end, inverted = trace(flat, flat.find(flat.top_nets[bit]), chain_outs)
            if not flops:
                raise NetlistError(f"the chain from {bit} holds no scan flop")
            clocks = {clock_of.get(flat.find(flop_pins[flop]["CLK"][0])) for flop in flops}
            if None in clocks:
                raise NetlistError(f"a flop of the chain from {bit} takes no clock from {', '.join(args.clocks)}")
            if len(clocks) != 1:
                raise NetlistError(f"the chain from {bit} mixes the clocks {', '.join(sorted(clocks))}")
            chains.append((bit, end, clocks.pop(), flops, inverted))
    except (OSError, NetlistError, KeyError, ValueError, IndexError) as error:
        return fail(f"cannot trace the chains: {error}")

    try:
        check_spares_on_chains({bit: flops for bit, _, _, flops, _ in chains}, chain_members)
    except NetlistError as error:
        return fail(str(error))

    in_chains = sum(len(flops) for _, _, _, flops, _ in chains)
    if in_chains != len(scan_flops):
        return fail(f"{in_chains} of {len(scan_flops)} scan flops are on the chains")

    # DOCUMENT
    def period(clock):
        value = periods[clock]
        return f"{value / 1000:g} ns" if value >= 1000 else f"{value:g} ps"

    chain_rows = [(index_of(bit), f"``{bit}``", f"``{end}``", f"``{clock}``", f"{len(flops):,}",
                   "yes" if inverted else "no") for bit, end, clock, flops, inverted in chains]
    segment_rows = [(index_of(bit), describe_segments(segments_of(flops, blocks)))
                    for bit, _, _, flops, _ in chains]
    setup_rows = [(f"``{args.scan_enable}``", "1 for every shift cycle")]
    setup_rows += [(f"``{clock}``", f"runs at {period(clock)}") for clock in args.clocks]
    setup_rows.append(("other inputs", "any value; the shift simulation holds them at 0"))
    sources = ", ".join(f"``{path}``" for path in args.netlists)
    lines = [
        f".. Generated by scripts/scan_description.py from {', '.join(args.netlists)}.",
        "",
        "Scan chains",
        "===========",
        "",
        f"``{args.top}`` has {len(chains)} scan chains holding all {len(scan_flops):,} of its scan flops, "
        f"those of its {len(blocks)} blocks ({', '.join(f'``{name}``' for name in block_masters) or 'none'}) "
        f"included. They were traced through the routed netlists {sources}. Chain n runs from "
        f"``{args.scan_in}[n]`` to ``{args.scan_out}[n]`` and stays within one clock domain.",
        "",
    ]
    spares = sorted(flop for flop in chain_members if SPARE.search(flop))
    if spares:
        lines += [
            f"The count includes {len(spares)} spare flops that an ECO has put to use "
            f"({', '.join(f'``{flop}``' for flop in spares)}), as listed in ``{args.used_spares}``. "
            "The other spare flops are left off the chains.",
            "",
        ]
    lines += [
        table(("chain", "scan in", "scan out", "clock", "flops", "inverts"), chain_rows),
        "",
        "A chain of L flops shows at its scan output the bit shifted in L rising edges earlier. The "
        "SDFH flops have only an inverted output, so a chain marked as inverting gives that bit inverted, "
        "once for each flop and each inverter on the way.",
        "",
        "Segment order",
        "-------------",
        "",
        "Each chain passes through these parts in shift order, from its scan input to its scan output, "
        "with the number of flops in each.",
        "",
        table(("chain", "segments"), segment_rows),
        "",
        "Shift setup",
        "-----------",
        "",
        table(("signal", "in shift"), setup_rows),
        "",
        f"``{args.scan_enable}`` reaches the SE pin of every scan flop ({len(scan_flops):,}) and the test "
        f"enable of every clock gate ({len(gates)}) through buffers and an even number of inverters, so every "
        "gated register is "
        "clocked while it is 1. The chains pass only through scan inputs, buffers and inverters, so no "
        "other input needs a constant. The resets need not be held, because no scan flop has an "
        "asynchronous reset.",
        "",
    ]
    if cases:
        lines += [f"For timing in shift, ``{args.shift_sdc}`` sets these constants:", ""]
        lines += [f"- ``set_case_analysis {case}``" for case in cases]
        lines.append("")
    with open(args.output, "w") as document:
        document.write("\n".join(lines))
    print(f"scan_description: {len(chains)} chains of {min(len(chain[3]) for chain in chains)} to "
          f"{max(len(chain[3]) for chain in chains)} flops, {in_chains} scan flops, written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
