import csv
import datetime
import os
import re
import subprocess
import sys

STAGES = ["floorplan", "place", "cts", "groute", "route", "final"]
FIELDS = ["level", "run", "stage", "setup_wns_ps", "setup_tns_ps", "hold_wns_ps",
          "overflow", "drc", "cell_area_um2", "cells", "slvt_share", "date", "commit"]


def read_metrics(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            key, _, value = line.strip().partition(" ")
            values[key] = value
    return values


def main():
    level, run = sys.argv[1:3]
    build = os.path.join("build", level)
    reached = None
    for stage in STAGES:
        metrics = os.path.join(build, "reports", stage + ".metrics")
        if os.path.exists(metrics) and os.path.exists(os.path.join(build, stage + ".odb")):
            if reached and os.path.getmtime(metrics) < os.path.getmtime(reached[1]):
                break
            reached = (stage, metrics)
    if reached is None:
        sys.exit(f"record_run: no stage of {level} has metrics")
    stage, path = reached
    metrics = read_metrics(path)

    # overflow of the last global route, from the congestion table's total row
    overflow = ""
    log = os.path.join(build, "logs", "groute.log")
    if STAGES.index(stage) >= STAGES.index("groute") and os.path.exists(log):
        for line in open(log):
            if line.startswith("Total"):
                overflow = line.split()[-1]
    drc = ""
    report = os.path.join(build, "reports", "route_drc.rpt")
    # a level with a routed ECO is judged by the ECO's own routing
    if os.path.exists(os.path.join(build, "eco.odb")):
        report = os.path.join(build, "reports", "eco_drc.rpt")
    if STAGES.index(stage) >= STAGES.index("route") and os.path.exists(report):
        drc = str(sum(1 for line in open(report) if line.startswith("violation type")))

    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True,
                            text=True).stdout.strip()
    row = {
        "level": level, "run": run, "stage": stage,
        "setup_wns_ps": metrics.get("setup_wns", ""), "setup_tns_ps": metrics.get("setup_tns", ""),
        "hold_wns_ps": metrics.get("hold_wns", ""), "overflow": overflow, "drc": drc,
        "cell_area_um2": metrics.get("cell_area", ""), "cells": metrics.get("cells", ""),
        "slvt_share": metrics.get("slvt_share", ""),
        "date": datetime.date.today().isoformat(), "commit": commit,
    }
    table = "runs/runs.csv"
    new = not os.path.exists(table)
    with open(table, "a", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        if new:
            writer.writeheader()
        writer.writerow(row)
    print(",".join(row[field] for field in FIELDS))


if __name__ == "__main__":
    main()
