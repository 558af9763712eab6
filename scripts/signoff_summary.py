#!/usr/bin/env python3
"""usage: signoff_summary.py FOLDER...  (sign-off run folders, each with report.json)"""

import json
import pathlib
import sys

FIGURES = [
    ("setup_slack_ns", "setup ns"),
    ("hold_slack_ns", "hold ns"),
    ("utilisation_pct", "util %"),
    ("ir_drop_pct", "IR %"),
    ("power_mw", "power mW"),
    ("bench_slice_lookups_per_us", "lookups/us"),
    ("mutants_percent", "mutants %"),
]


def cell(figures, key):
    value = figures.get(key)
    return "-" if value is None else f"{value:.4g}"


def main(folders):
    if not folders:
        print(__doc__)
        return 2
    status = 0
    print(f"{'run':28} {'verdict':8} " + " ".join(f"{title:>11}" for _, title in FIGURES))
    for folder in folders:
        report = pathlib.Path(folder) / "report.json"
        if not report.exists():
            print(f"{folder:28} no report.json")
            status = 1
            continue
        data = json.loads(report.read_text())
        figures = data.get("figures", {})
        print(f"{data.get('name', folder):28} {data.get('verdict', '?'):8} "
              + " ".join(f"{cell(figures, key):>11}" for key, _ in FIGURES))
        if data.get("verdict") != "PASS":
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
