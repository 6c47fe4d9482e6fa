"""Name the held nets that the scratch session's router left markers against.

Run as: python3 scripts/eco_scratch_neighbours.py DRC.rpt ROUTED.def NETS.txt OUT.txt [RELEASED...]

DRC.rpt is the detailed router's report of the held routing's scratch
session (scripts/eco_held_route.py), ROUTED.def its output and NETS.txt the
nets that it routed. Every held net that a marker names beside a routed or
released net is written to OUT.txt, one a line, clock nets marked 'clock'.
The script fails on a marker that names no routed or released net, names
anything but nets, or cannot be read, since releasing a net cannot cure it.
"""

import re
import sys


def markers(path):
    found = []
    marker = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text:
                continue
            if text.startswith("violation type:"):
                marker = {"type": text.split(":", 1)[1].strip(), "sources": None, "box": None}
                found.append(marker)
            elif text.startswith("srcs:") and marker is not None:
                marker["sources"] = text.split(":", 1)[1].split()
            elif text.startswith("bbox =") and marker is not None:
                marker["box"] = text.split("=", 1)[1].strip()
            else:
                sys.exit("eco_scratch_neighbours: unread line in %s: %s" % (path, text))
    for marker in found:
        if marker["sources"] is None or marker["box"] is None:
            sys.exit("eco_scratch_neighbours: a %s marker without sources or box" % marker["type"])
    return found


def clock_nets(path):
    clocks = set()
    in_nets = False
    name = None
    with open(path) as handle:
        for line in handle:
            if re.match(r"\s*NETS\s+\d+", line):
                in_nets = True
                continue
            if in_nets and line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            start = re.match(r"\s*-\s+(\S+)", line)
            if start:
                name = start.group(1).replace("\\", "")
            if name and "+ USE CLOCK" in line:
                clocks.add(name)
    return clocks


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    report, routed_def, nets_file, out = sys.argv[1:5]
    with open(nets_file) as handle:
        changed = {line.strip() for line in handle if line.strip()}
    changed |= set(sys.argv[5:])
    clocks = clock_nets(routed_def)

    neighbours = {}
    for marker in markers(report):
        names = []
        for source in marker["sources"]:
            if not source.startswith("net:"):
                sys.exit("eco_scratch_neighbours: %s marker at %s names %s, not a net"
                         % (marker["type"], marker["box"], source))
            names.append(source[4:].replace("\\", ""))
        if not any(name in changed for name in names):
            sys.exit("eco_scratch_neighbours: %s marker at %s names no changed net: %s"
                     % (marker["type"], marker["box"], " ".join(names)))
        for name in names:
            if name not in changed:
                neighbours[name] = "clock" if name in clocks else "signal"
    with open(out, "w") as handle:
        for name in sorted(neighbours):
            handle.write("%s\t%s\n" % (name, neighbours[name]))
    print("eco_scratch_neighbours: %d held nets named, %d of them clock nets"
          % (len(neighbours), sum(1 for kind in neighbours.values() if kind == "clock")))


if __name__ == "__main__":
    main()
