#!/usr/bin/env python3
"""Add a row for a run to runs/runs.csv from a level's reports."""

import argparse
import csv
import os
import re
import sys

COLUMNS = ["run", "level", "stage", "wns_ps", "tns_ps", "hold_ps", "overflow", "drc", "area_um2", "cells",
           "utilisation_pct", "slvt_pct", "note"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--stage", default="place")
    parser.add_argument("--build", required=True)
    parser.add_argument("--note", default="")
    parser.add_argument("--table", default="runs/runs.csv")
    arguments = parser.parse_args()

    summary_path = os.path.join(arguments.build, "reports", "place.txt")
    log_path = os.path.join(arguments.build, "logs", "report.log")
    for path in (summary_path, log_path):
        if not os.path.isfile(path):
            sys.exit(f"ERROR: no report {path}")
    figures = {}
    for line in open(summary_path):
        name, value = line.split()
        figures[name] = value
    for needed in ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "cells", "cell_area_um2", "utilisation_pct", "slvt_pct"):
        if needed not in figures:
            sys.exit(f"ERROR: {summary_path} has no {needed}")
    total = re.findall(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)", open(log_path).read(), re.M)
    if not total:
        sys.exit(f"ERROR: no congestion table in {log_path}")

    row = {
        "run": arguments.run,
        "level": arguments.level,
        "stage": arguments.stage,
        "wns_ps": figures["setup_wns_ps"],
        "tns_ps": figures["setup_tns_ps"],
        "hold_ps": figures["hold_wns_ps"],
        "overflow": total[-1][2],
        "drc": "not routed",
        "area_um2": figures["cell_area_um2"],
        "cells": figures["cells"],
        "utilisation_pct": figures["utilisation_pct"],
        "slvt_pct": figures["slvt_pct"],
        "note": arguments.note,
    }
    new_table = not os.path.isfile(arguments.table)
    with open(arguments.table, "a", newline="") as table:
        writer = csv.DictWriter(table, fieldnames=COLUMNS)
        if new_table:
            writer.writeheader()
        writer.writerow(row)
    print(", ".join(f"{name} {value}" for name, value in row.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
