#!/usr/bin/env python3
import csv
import os
import sys

MODES = ("func", "shift", "mbist")
CORNERS = (("slow", "SS"), ("fast", "FF"))
CHECKS = (("setup", "max"), ("hold", "min"))
COUNT = 20


def signoff_slacks(path, side):
    slacks = {}
    with open(path) as facts:
        for line in facts:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != side:
                continue
            if len(fields) < 6:
                raise SystemExit(f"{path}: unparsed slack line: {line.strip()}")
            endpoint = fields[5]
            slack = float(fields[4]) * 1000.0
            start = fields[6] if len(fields) > 6 else ""
            if endpoint not in slacks or slack < slacks[endpoint][0]:
                slacks[endpoint] = (slack, start)
    if not slacks:
        raise SystemExit(f"{path}: no {side} slack lines")
    return slacks


def flow_slacks(path):
    slacks = {}
    with open(path) as report:
        for line in report:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise SystemExit(f"{path}: unparsed line: {line.strip()}")
            slacks[fields[1]] = (float(fields[0]), fields[2])
    if not slacks:
        raise SystemExit(f"{path}: empty")
    return slacks


def main(argv):
    if len(argv) < 4:
        raise SystemExit("usage: compare_final_timing.py SIGNOFF_TIMING_DIR OUT.csv LABEL=FLOW_REPORT_DIR...")
    signoff_dir, out_path = argv[1], argv[2]
    flows = [item.split("=", 1) for item in argv[3:]]
    rows = []
    for mode in MODES:
        for corner, signoff_corner in CORNERS:
            facts = os.path.join(signoff_dir, mode, signoff_corner, "sta.tsv")
            for check, side in CHECKS:
                reference = signoff_slacks(facts, side)
                lists = {}
                for label, folder in flows:
                    name = f"final_timing_{mode}_{corner}_{check}_endpoints.rpt"
                    lists[label] = flow_slacks(os.path.join(folder, name))
                worst = sorted(reference, key=lambda endpoint: reference[endpoint][0])[:COUNT]
                endpoints = list(worst)
                for slacks in lists.values():
                    endpoints += [endpoint for endpoint in slacks if endpoint not in endpoints]
                endpoints.sort(key=lambda endpoint: reference.get(endpoint, (float("inf"),))[0])
                for endpoint in endpoints:
                    signoff_slack, start = reference.get(endpoint, (None, ""))
                    row = {
                        "mode": mode,
                        "corner": signoff_corner,
                        "check": check,
                        "signoff_rank": worst.index(endpoint) + 1 if endpoint in worst else "",
                        "endpoint": endpoint,
                        "startpoint": start,
                        "signoff_ps": "" if signoff_slack is None else f"{signoff_slack:.2f}",
                    }
                    for label, slacks in lists.items():
                        flow = slacks.get(endpoint)
                        row[f"{label}_ps"] = "" if flow is None else f"{flow[0]:.2f}"
                        row[f"{label}_minus_signoff_ps"] = (
                            "" if flow is None or signoff_slack is None else f"{flow[0] - signoff_slack:.2f}")
                    rows.append(row)
    with open(out_path, "w", newline="") as out:
        writer = csv.DictWriter(out, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)

    # worst figures and the largest difference among sign-off's twenty
    print("mode,corner,check,signoff_ps," + ",".join(f"{label}_ps,{label}_max_abs_diff_ps,{label}_missing" for label, _ in flows))
    for mode in MODES:
        for _, signoff_corner in CORNERS:
            for check, _ in CHECKS:
                selected = [row for row in rows if row["mode"] == mode and row["corner"] == signoff_corner
                            and row["check"] == check]
                ranked = [row for row in selected if row["signoff_rank"] != ""]
                line = [mode, signoff_corner, check, min(float(row["signoff_ps"]) for row in ranked)]
                for label, _ in flows:
                    values = [float(row[f"{label}_ps"]) for row in selected if row[f"{label}_ps"] != ""]
                    diffs = [abs(float(row[f"{label}_minus_signoff_ps"])) for row in ranked
                             if row[f"{label}_minus_signoff_ps"] != ""]
                    missing = sum(1 for row in ranked if row[f"{label}_ps"] == "")
                    line += [f"{min(values):.2f}", f"{max(diffs):.2f}" if diffs else "", missing]
                print(",".join(str(item) for item in line))


if __name__ == "__main__":
    main(sys.argv)
