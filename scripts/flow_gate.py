#!/usr/bin/env python3
"""Hold a level's last flow stage to zero router DRC and non-negative slack.

Reads build/LEVEL/reports/STAGE_summary.txt, where the flow writes one line
per corner ("ss  setup WNS  18.8 ps  TNS ... hold WNS ...") and a line
"router DRC markers N" after routing, which counts the detailed router's own
check alone; markers of other kinds, such as global-route congestion, stand on
lines "other markers NAME N" and are not gated. A placement summary gives
"worst slack max N" and "worst slack min N" instead. A miss passes only when signoff/pending
lists it under the key flow-LEVEL-ITEM (ITEM: setup, hold, drc).
"""
import re
import sys
from pathlib import Path

CORNER_LINE = re.compile(
    r"^(\w+)\s+setup WNS\s+(-?[\d.]+) ps\s+TNS\s+(-?[\d.]+) ps\s+hold WNS\s+(-?[\d.]+) ps")
DRC_LINE = re.compile(r"^router DRC markers (\d+)")
PLACED_LINE = re.compile(r"^worst slack (max|min) (-?[\d.]+)$")


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def main():
    if len(sys.argv) not in (3, 4):
        print("usage: flow_gate.py LEVEL STAGE [SUMMARY]")
        return 2
    level, stage = sys.argv[1], sys.argv[2]
    summary = Path("build") / level / "reports" / f"{stage}_summary.txt"
    if len(sys.argv) == 4:
        summary = Path(sys.argv[3])
    if not summary.exists():
        print(f"CHECK flow-{level}-{stage} FAIL no summary at {summary}")
        return 1

    corners = {}
    placed = {}
    drc = None
    for line in summary.read_text().splitlines():
        match = PLACED_LINE.match(line.strip())
        if match:
            placed[match.group(1)] = float(match.group(2))
        match = CORNER_LINE.match(line.strip())
        if match:
            corners[match.group(1)] = (float(match.group(2)), float(match.group(4)))
        match = DRC_LINE.match(line.strip())
        if match:
            drc = int(match.group(1))
    if not corners and len(placed) == 2:
        corners["placed"] = (placed["max"], placed["min"])
    if not corners:
        print(f"CHECK flow-{level}-{stage} FAIL no corner line in {summary}")
        return 1
    if stage in ("route", "final") and drc is None:
        print(f"CHECK flow-{level}-{stage} FAIL no router DRC count in {summary}")
        return 1

    pending = pending_keys(Path("signoff/pending"))
    misses = []
    setup = min(value[0] for value in corners.values())
    hold = min(value[1] for value in corners.values())
    if setup < 0:
        misses.append(("setup", f"setup WNS {setup} ps"))
    if hold < 0:
        misses.append(("hold", f"hold WNS {hold} ps"))
    if drc:
        misses.append(("drc", f"{drc} router DRC markers"))

    failed = [text for item, text in misses if f"flow-{level}-{item}" not in pending]
    listed = [text for item, text in misses if f"flow-{level}-{item}" in pending]
    figure = f"setup {setup} ps, hold {hold} ps, DRC {drc if drc is not None else 'n/a'}"
    if failed:
        print(f"CHECK flow-{level}-{stage} FAIL {figure}; not in signoff/pending: {'; '.join(failed)}")
        return 1
    note = f" (pending: {'; '.join(listed)})" if listed else ""
    print(f"CHECK flow-{level}-{stage} PASS {figure}{note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
