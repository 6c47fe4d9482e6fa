#!/usr/bin/env python3
import argparse
import csv
import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from hold_loss import CLASSES, class_of  # noqa: E402


def read_losses(path):
    losses = {}
    with open(path, newline="") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            losses.setdefault(row["class"], []).append(float(row["loss"]))
    return losses


def main():
    parser = argparse.ArgumentParser(
        description="Hold buffers that a set of stage margins would insert, from the clock tree view's slack "
                    "without hold buffers and each stage's measured loss by class. Each endpoint is repaired by "
                    "whole buffers of one delay at the tree, at global route and in the ECO, in turn, with its "
                    "true slack moved by the loss of each view drawn at random from its class.")
    parser.add_argument("unbuffered", help="session of scripts/hold_loss.tcl without hold buffers, tree view")
    parser.add_argument("--losses", nargs=3, metavar=("TREE", "GLOBAL_ROUTE", "ECO"), required=True,
                        help="loss listings of scripts/hold_loss.py --losses, one for each stage's view")
    parser.add_argument("--margins", nargs=3, type=float, action="append", required=True,
                        metavar=("TREE", "GLOBAL_ROUTE", "ECO"), help="hold margins (ps), repeated for each set")
    parser.add_argument("--buffer-delay", type=float, default=11.0, help="hold gained by one buffer (ps)")
    parser.add_argument("--trials", type=int, default=20)
    args = parser.parse_args()

    endpoints = []
    path = pathlib.Path(args.unbuffered) / "endpoints.tsv"
    with open(path, newline="") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            if row["role"] == "hold" and class_of(row):
                endpoints.append((class_of(row), float(row["slack"])))
    losses = [read_losses(path) for path in args.losses]
    for stage in losses:
        for name, _ in CLASSES:
            if not stage.get(name):
                sys.exit(f"no loss is listed for the class {name}")

    delay = args.buffer_delay
    print(f"{len(endpoints)} hold endpoints, {delay:g} ps a buffer, {args.trials} draws of the losses")
    print(f"{'margins (ps)':>14} {'tree':>6} {'route':>6} {'ECO':>6} {'scan':>6} {'all':>6} {'misses':>7}")
    for margins in args.margins:
        totals = [0.0, 0.0, 0.0]
        scan = 0.0
        misses = 0.0
        generator = random.Random(1)
        for _ in range(args.trials):
            for name, view_slack in endpoints:
                # The tree's view is the one measured here; the truth lies its loss below it
                added = [0, 0, 0]
                slack = view_slack
                if slack < margins[0]:
                    added[0] = math.ceil((margins[0] - slack) / delay)
                true = slack + added[0] * delay - generator.choice(losses[0][name])
                for stage in (1, 2):
                    seen = true + generator.choice(losses[stage][name])
                    if seen < margins[stage]:
                        added[stage] = math.ceil((margins[stage] - seen) / delay)
                        true += added[stage] * delay
                for stage in range(3):
                    totals[stage] += added[stage]
                if name.startswith("scan"):
                    scan += sum(added)
                misses += true < 0
        totals = [total / args.trials for total in totals]
        label = "/".join(f"{margin:g}" for margin in margins)
        print(f"{label:>14} {totals[0]:6.0f} {totals[1]:6.0f} {totals[2]:6.0f} {scan / args.trials:6.0f} "
              f"{sum(totals):6.0f} {misses / args.trials:7.1f}")


if __name__ == "__main__":
    main()
