"""Take an ECO's routed nets out of the scratch session's DEF, or compare them.

  eco_splice_nets.py extract ROUTED.def EDIT.def NETS.txt OUT.def
      writes OUT.def, a DEF of the listed nets' entries alone (connections
      and wiring) with any via that ROUTED.def defines and EDIT.def does not,
      for read_def -floorplan_initialize on the ECO's database.
  eco_splice_nets.py compare OUT.def SPLICED.def NETS.txt
      fails unless every listed net's entry in SPLICED.def, the DEF written
      from the database after the splice, equals its entry in OUT.def.

Either fails when a listed net is missing or the DEF cannot be parsed.
"""

import re
import sys


def plain(name):
    return name.replace("\\", "")


def sections(path):
    """The header lines, the VIAS entries and the NETS entries of a DEF."""
    header = []
    vias = {}
    nets = {}
    section = None
    entry = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("VIAS", "NETS"):
                    section = words[0]
                elif words[0] in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS"):
                    header.append(line.rstrip("\n"))
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == section and entry is None:
                section = None
                continue
            if entry is None:
                if words[0] != "-" or len(words) < 2:
                    sys.exit("%s: cannot parse in %s: %s" % (path, section, line.strip()))
                entry = [plain(words[1]), []]
            entry[1].append(line.rstrip("\n"))
            if line.rstrip().endswith(";"):
                target = vias if section == "VIAS" else nets
                if entry[0] in target:
                    sys.exit("%s: %s %s twice" % (path, section, entry[0]))
                target[entry[0]] = entry[1]
                entry = None
    if section is not None or entry is not None:
        sys.exit("%s: ends inside %s" % (path, section))
    if len(header) != 5:
        sys.exit("%s: %d of 5 header lines" % (path, len(header)))
    return header, vias, nets


def listed(path):
    with open(path) as handle:
        names = [plain(line.strip()) for line in handle if line.strip()]
    if not names:
        sys.exit(path + ": no net listed")
    return names


def pick(nets, names, path):
    missing = [name for name in names if name not in nets]
    if missing:
        sys.exit("%s: nets missing: %s" % (path, " ".join(missing)))
    return [nets[name] for name in names]


def extract(routed, edit, names_file, out):
    names = listed(names_file)
    header, vias, nets = sections(routed)
    _, old_vias, _ = sections(edit)
    for name, lines in old_vias.items():
        if name in vias and vias[name] != lines:
            sys.exit("via %s differs between %s and %s" % (name, routed, edit))
    new_vias = [lines for name, lines in vias.items() if name not in old_vias]
    entries = pick(nets, names, routed)
    unrouted = [name for name, lines in zip(names, entries) if not any("ROUTED" in line for line in lines)]
    with open(out, "w") as handle:
        handle.write("\n".join(header) + "\n")
        if new_vias:
            handle.write("VIAS %d ;\n" % len(new_vias))
            for lines in new_vias:
                handle.write("\n".join(lines) + "\n")
            handle.write("END VIAS\n")
        handle.write("NETS %d ;\n" % len(entries))
        for lines in entries:
            handle.write("\n".join(lines) + "\n")
        handle.write("END NETS\nEND DESIGN\n")
    print("eco_splice_nets: %d nets, %d new vias to %s; without wiring: %s"
          % (len(entries), len(new_vias), out, " ".join(unrouted) or "none"))


def normal(lines):
    """An entry with its connections as a set, since odb writes them in any order."""
    text = " ".join(line.strip() for line in lines)
    head, plus, rest = text.partition(" + ")
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)), plus + rest


def compare(out, spliced, names_file):
    names = listed(names_file)
    _, _, wanted = sections(out)
    _, _, found = sections(spliced)
    differ = [name for name, a, b in zip(names, pick(wanted, names, out), pick(found, names, spliced))
              if normal(a) != normal(b)]
    if differ:
        sys.exit("eco_splice_nets: %d nets differ after the splice: %s" % (len(differ), " ".join(differ)))
    print("eco_splice_nets: all %d nets equal after the splice" % len(names))


def main():
    if len(sys.argv) == 6 and sys.argv[1] == "extract":
        extract(*sys.argv[2:])
    elif len(sys.argv) == 5 and sys.argv[1] == "compare":
        compare(*sys.argv[2:])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
