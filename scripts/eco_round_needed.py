#!/usr/bin/env python3
"""usage: eco_round_needed.py REPORT_JSON [DRC_REPORT]

Exit 0 if the final report after an ECO round still shows a hold miss, a
slew, capacitance or fanout violation, or the round's router left
violations; exit 1 if it shows none; exit 2 if a figure is missing.
"""

import json
import pathlib
import re
import sys

LIMITS = [
    ("finish__timing__hold__ws", "hold slack", lambda value: value < 0),
    ("finish__timing__drv__max_slew", "slew violations", lambda value: value > 0),
    ("finish__timing__drv__max_cap", "capacitance violations", lambda value: value > 0),
    ("finish__timing__drv__max_fanout", "fanout violations", lambda value: value > 0),
]


def main(arguments):
    if len(arguments) not in (1, 2):
        print(__doc__)
        return 2
    metrics = json.loads(pathlib.Path(arguments[0]).read_text())
    reasons = []
    for key, title, failing in LIMITS:
        if key not in metrics:
            print(f"eco_round_needed: {key} missing from {arguments[0]}")
            return 2
        value = float(metrics[key])
        if failing(value):
            reasons.append(f"{title} {value:g}")
    if len(arguments) == 2:
        drc = pathlib.Path(arguments[1])
        if drc.exists():
            count = len(re.findall(r"^violation type:", drc.read_text(), re.MULTILINE))
            if count:
                reasons.append(f"{count} router violations")
    if reasons:
        print("eco_round_needed: another round: " + ", ".join(reasons))
        return 0
    print("eco_round_needed: no hold, slew, capacitance, fanout or router violation left")
    return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
