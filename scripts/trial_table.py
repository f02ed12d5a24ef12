#!/usr/bin/env python3
"""Port slack of the integration trial by edge, flat against the hand-off models, from the runs' slack tables."""
import argparse
import csv
import os
import sys

EDGES = ["west_inputs", "west_output", "east_outputs", "east_input", "north_scan", "north_ring"]
CHECKS = ["setup", "hold"]
COLUMNS = ["outline", "period_ns", "corner", "edge", "check", "ports", "flat_ns", "model_ns", "difference_ns",
           "flat_failing", "derate_share_ns", "model_derate_ns"]


def read_run(path):
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        return {(row["edge"], row["check"]): row for row in csv.DictReader(handle, delimiter="\t")}


def number(text):
    return None if text in ("none", "-", "") else float(text)


def difference(first, second):
    if first is None or second is None:
        return "-"
    return f"{first - second:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--outline", required=True)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--periods", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = []
    failures = []
    for period in args.periods:
        for corner in args.corners:
            runs = {}
            for kind in ("flat", "model"):
                runs[kind] = read_run(os.path.join(args.dir, f"{period}_{corner}_{kind}", "slack.tsv"))
                if runs[kind] is None:
                    failures.append(f"{kind} run at {corner}, {period} ns did not finish")
            if None in runs.values():
                continue
            for edge in EDGES:
                for check in CHECKS:
                    flat = runs["flat"].get((edge, check))
                    model = runs["model"].get((edge, check))
                    if flat is None or model is None:
                        failures.append(f"{edge} {check} at {corner}, {period} ns is missing from a run")
                        continue
                    flat_slack = number(flat["worst_ns"])
                    model_slack = number(model["worst_ns"])
                    failing = int(flat["failing"])
                    if flat_slack is None:
                        failures.append(f"{edge} {check} at {corner}, {period} ns is not timed in the flat run")
                    elif failing:
                        failures.append(f"{edge} {check} at {corner}, {period} ns: {failing} of {flat['ports']} ports"
                                        f" miss their budget, worst {flat_slack:.3f} ns")
                    rows.append({
                        "outline": args.outline, "period_ns": period, "corner": corner, "edge": edge, "check": check,
                        "ports": flat["ports"], "flat_ns": flat["worst_ns"], "model_ns": model["worst_ns"],
                        "difference_ns": difference(model_slack, flat_slack), "flat_failing": failing,
                        "derate_share_ns": difference(number(flat["underated_ns"]), flat_slack),
                        "model_derate_ns": difference(number(model["underated_ns"]), model_slack),
                    })

    with open(args.out, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)

    widths = {column: max([len(column)] + [len(str(row[column])) for row in rows]) for column in COLUMNS}
    print("  ".join(column.ljust(widths[column]) for column in COLUMNS))
    for row in rows:
        print("  ".join(str(row[column]).ljust(widths[column]) for column in COLUMNS))
    print(f"written to {args.out}")
    for failure in failures:
        print(f"FAIL: trial timing, {args.outline}: {failure}")
    if failures:
        sys.exit(1)
    print(f"trial timing, {args.outline}: every port meets its budget in the flat runs")


if __name__ == "__main__":
    main()
