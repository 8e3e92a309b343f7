#!/usr/bin/env python3
"""Workload power of sign-off runs, with leakage split by threshold-voltage flavour and macros.

    python3 tools/power_summary.py build/signoff/NAME [build/signoff/NAME ...]

Reads each run's report.json (figures) and power/instances.tsv (one row an instance, in watts) and
prints a reStructuredText table. A missing file or column stops it with an error.
"""

import csv
import json
import re
import sys
from pathlib import Path

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def summary(folder):
    report = folder / "report.json"
    table = folder / "power" / "instances.tsv"
    for path in (report, table):
        if not path.is_file():
            sys.exit(f"power_summary: {path} is missing")
    figures = json.loads(report.read_text())["figures"]
    if "power_mw" not in figures or "leakage_power_mw" not in figures:
        sys.exit(f"power_summary: {report} has no power figures")
    leakage = {"RVT": 0.0, "LVT": 0.0, "SLVT": 0.0, "macros": 0.0}
    with open(table) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or "leakage_w" not in rows[0]:
        sys.exit(f"power_summary: {table} has no leakage column")
    for row in rows:
        match = FLAVOUR.search(row["cell"])
        key = NAMES[match.group(1)] if match else "macros"
        leakage[key] += float(row["leakage_w"]) * 1e6
    return figures, leakage


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    header = ["Run", "Power (mW)", "Leakage (mW)", "RVT (uW)", "LVT (uW)", "SLVT (uW)", "Macros (uW)"]
    print("   * - " + "\n     - ".join(header))
    for name in sys.argv[1:]:
        folder = Path(name)
        figures, leakage = summary(folder)
        cells = [folder.name, f"{figures['power_mw']:.2f}", f"{figures['leakage_power_mw']:.3f}"]
        cells += [f"{leakage[key]:.1f}" for key in ("RVT", "LVT", "SLVT", "macros")]
        print("   * - " + "\n     - ".join(cells))


main()
