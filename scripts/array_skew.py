#!/usr/bin/env python3
import argparse
import re
import sys

SKEW_LIMIT_PS = 120.0

# REPORT FORMAT
# The top flow writes the report from a flat timing run (tile netlists and
# parasitics read under their instances) at the slow corner, with propagated
# clocks. Blank lines and lines starting with # are skipped. Times are in ps.
#
#   clock clk
#   pin g_tile[0].u_tile/u_chain.pat_valid_q/CLK 402.1 381.7
#   pin u_collector/link_valid_q/CLK 398.5 378.0
#
# Each pin line holds a register clock pin, its late rising arrival and its
# early rising arrival. The flow can write it with:
#
#   puts $report "clock clk"
#   foreach pin [get_pins -hierarchical */CLK] {
#       if {![get_property $pin is_register_clock]} continue
#       puts $report [format "pin %s %.1f %.1f" [get_full_name $pin] \
#           [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
#   }
#
# The skew judged is the spread of the late arrivals. The spread from the
# earliest early arrival to the latest late one adds the 5% OCV on the clock
# network and is printed beside it.


def main():
    parser = argparse.ArgumentParser(
        description='Clock skew at the register pins of the whole array, from a flat timing report.')
    parser.add_argument("report")
    parser.add_argument("--match", default=".", help="regular expression selecting the pins of the array")
    parser.add_argument("--name", default="array_skew")
    args = parser.parse_args()

    def fail(message):
        print(f"CHECK {args.name} FAIL {message}")
        return 1

    # READ
    clock = None
    pins = []
    try:
        with open(args.report) as report:
            for number, line in enumerate(report, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if words[0] == "clock" and len(words) == 2 and clock is None:
                    clock = words[1]
                elif words[0] == "pin" and len(words) == 4:
                    pins.append((words[1], float(words[2]), float(words[3])))
                else:
                    return fail(f"line {number} of {args.report} is not in the report format")
    except OSError as error:
        return fail(f"cannot read the report: {error}")
    except ValueError:
        return fail(f"line {number} of {args.report} has a time that is not a number")
    if clock is None:
        return fail(f"{args.report} names no clock")

    selected = [pin for pin in pins if re.search(args.match, pin[0])]
    if len(selected) < 2:
        return fail(f"{len(selected)} register pins of {clock} match {args.match!r}")

    # SKEW
    latest = max(selected, key=lambda pin: pin[1])
    earliest = min(selected, key=lambda pin: pin[1])
    skew = latest[1] - earliest[1]
    with_ocv = latest[1] - min(pin[2] for pin in selected)
    passed = skew <= SKEW_LIMIT_PS
    print(f"CHECK {args.name} {'PASS' if passed else 'FAIL'} {skew:.1f} ps on {clock} over {len(selected)} "
          f"register pins (limit {SKEW_LIMIT_PS:g} ps, {with_ocv:.1f} ps with OCV), "
          f"latest {latest[0]}, earliest {earliest[0]}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
