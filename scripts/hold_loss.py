#!/usr/bin/env python3
import argparse
import csv
import pathlib
import sys

CLASSES = (
    ("scan, one leaf", "shift"),
    ("scan, across leaves", "shift"),
    ("functional", "func"),
    ("SRAM input", "func"),
    ("from an input port", "func"),
)


def read_endpoints(folder):
    path = pathlib.Path(folder) / "endpoints.tsv"
    if not path.is_file():
        sys.exit(f"{path} is missing")
    rows = {}
    with open(path, newline="") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            if row["role"] != "hold":
                continue
            row["slack"] = float(row["slack"])
            rows[row["endpoint"]] = row
    if not rows:
        sys.exit(f"{path} holds no hold endpoint")
    return rows


# A path is the same when its pins, cells and net connections are. Places
# are left out, since legalisation after a repair moves cells that it did not
# change.
def read_paths(folder):
    path = pathlib.Path(folder) / "paths.tsv"
    if not path.is_file():
        sys.exit(f"{path} is missing")
    paths = {}
    with open(path) as table:
        for line in table:
            if not line.strip():
                continue
            endpoint, signature = line.rstrip("\n").split("\t", 1)
            items = [" ".join(item.split(" ")[:2]) if not item.startswith("net ") else item
                     for item in signature.split("|")]
            paths[endpoint] = "|".join(items)
    return paths


# Port paths count from the register nearest the mean clock arrival, which
# moves with the view's clock estimate, so they are a class of their own
def class_of(row):
    if "/" not in row["startpoint"]:
        return "from an input port"
    if row["kind"] == "scan":
        return "scan, one leaf" if row["launch_leaf"] == row["capture_leaf"] else "scan, across leaves"
    if row["kind"] == "macro":
        return "SRAM input"
    if row["kind"] == "data":
        return "functional"
    return None


def percentile(values, fraction):
    values = sorted(values)
    position = fraction * (len(values) - 1)
    low = int(position)
    high = min(low + 1, len(values) - 1)
    return values[low] + (values[high] - values[low]) * (position - low)


def main():
    parser = argparse.ArgumentParser(
        description="Hold loss of a repair stage's view against sign-off, by class of endpoint. Each folder is one "
                    "session of scripts/hold_loss.tcl, and loss is the view's slack less the sign-off view's, so a "
                    "positive loss means that the view was optimistic.")
    parser.add_argument("--func", nargs=2, metavar=("VIEW", "REFERENCE"), required=True,
                        help="sessions of the func mode: the stage's view and the sign-off view")
    parser.add_argument("--shift", nargs=2, metavar=("VIEW", "REFERENCE"), required=True,
                        help="sessions of the shift mode, for the scan inputs")
    parser.add_argument("--limit", type=float, default=40.0,
                        help="endpoints under this sign-off slack (ps) are counted")
    parser.add_argument("--unchanged", action="store_true",
                        help="count only endpoints whose data path is the same in both databases")
    parser.add_argument("--losses", help="write every counted endpoint's loss to this file")
    args = parser.parse_args()

    sessions = {"func": args.func, "shift": args.shift}
    losses = {name: [] for name, _ in CLASSES}
    changed = {name: 0 for name, _ in CLASSES}
    missing = 0
    listing = []
    for name, mode in CLASSES:
        view_folder, reference_folder = sessions[mode]
        view = read_endpoints(view_folder)
        reference = read_endpoints(reference_folder)
        if args.unchanged:
            view_paths = read_paths(view_folder)
            reference_paths = read_paths(reference_folder)
        for endpoint, row in reference.items():
            if class_of(row) != name or row["slack"] >= args.limit:
                continue
            if endpoint not in view:
                missing += 1
                continue
            if args.unchanged and view_paths.get(endpoint) != reference_paths.get(endpoint):
                changed[name] += 1
                continue
            loss = view[endpoint]["slack"] - row["slack"]
            losses[name].append(loss)
            listing.append((name, endpoint, row["startpoint"], view[endpoint]["slack"], row["slack"], loss))

    print(f"endpoints under {args.limit:g} ps of hold slack at sign-off, loss = view less sign-off (ps)")
    header = f"{'class':22} {'count':>6} {'median':>7} {'p95':>7} {'p99':>7} {'max':>7} {'min':>7}"
    if args.unchanged:
        header += f" {'changed':>8}"
    print(header)
    for name, _ in CLASSES:
        values = losses[name]
        if not values:
            line = f"{name:22} {0:6d}" + " " * 40
        else:
            line = f"{name:22} {len(values):6d} {percentile(values, 0.5):7.1f} {percentile(values, 0.95):7.1f} " \
                   f"{percentile(values, 0.99):7.1f} {max(values):7.1f} {min(values):7.1f}"
        if args.unchanged:
            line += f" {changed[name]:8d}"
        print(line)
    if missing:
        print(f"{missing} endpoints of the reference are not in the view")

    if args.losses:
        with open(args.losses, "w") as out:
            out.write("class\tendpoint\tstartpoint\tview\tsignoff\tloss\n")
            for entry in sorted(listing, key=lambda entry: -entry[5]):
                out.write("%s\t%s\t%s\t%.3f\t%.3f\t%.3f\n" % entry)


if __name__ == "__main__":
    main()
