"""Route an ECO's nets with every other net held, in a scratch session.

Run as: openroad -python scripts/eco_held_route.py --threads N --def EDIT.def --nets NETS.txt
        --out ROUTED.def --drc DRC.rpt --lef LEF... [--release NET...] [--reroute NET...] [--end-iter N]

The session reads the ECO's edited DEF, in which the nets to route have no
wires. Every other signal and clock net becomes a special net whose shapes,
segments, patches and vias, are special wires, so that the global and the
detailed router see them as fixed and route the listed nets only. A net named
by --release keeps its regular wires and may be rerouted too. The listed
nets' wiring is then written to ROUTED.def, with every held net's shapes
taken off again, for flow/eco_splice.tcl to read into the ECO's database.

The script fails when a listed net is missing, when a listed net is left
without wires, and when the detailed router leaves a marker.
"""

import argparse
import re
import sys

import odb
from openroad import Design, Tech


def held_shapes(net):
    """Turn a net's wire into special wires and make it special."""
    wire = net.getWire()
    count = 0
    if wire is not None:
        swire = odb.dbSWire_create(net, "ROUTED")
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                box = shape.shape
                if box.isVia():
                    via = box.getTechVia() or box.getVia()
                    point = shape.point
                    odb.dbSBox_create(swire, via, point.x(), point.y(), "NONE")
                else:
                    odb.dbSBox_create(swire, box.getTechLayer(), box.xMin(), box.yMin(),
                                      box.xMax(), box.yMax(), "NONE")
                count += 1
        odb.dbWire_destroy(wire)
    net.setSpecial()
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--drc", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--signal-layers", required=True)
    parser.add_argument("--clock-layers", required=True)
    parser.add_argument("--release", nargs="*", default=[])
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--end-iter", type=int, default=None)
    parser.add_argument("--reroute", nargs="*", default=[])
    args = parser.parse_args()

    with open(args.nets) as handle:
        names = [line.strip() for line in handle if line.strip()]
    if not names:
        sys.exit("eco_held_route: no net to route in " + args.nets)

    tech = Tech()
    for lef in args.lef:
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(args.def_file)
    block = design.getBlock()

    routed = set(names)
    released = set(args.release)
    missing = [name for name in sorted(routed | released) if block.findNet(name) is None]
    if missing:
        sys.exit("eco_held_route: nets not in the DEF: " + " ".join(missing))
    for name in names:
        if block.findNet(name).getWire() is not None:
            sys.exit("eco_held_route: net " + name + " to route still has wires")

    # A net named by --reroute loses its wires and is routed with the listed
    # nets, for a neighbour that the router would not move off a new pin
    for name in args.reroute:
        net = block.findNet(name)
        if net is None:
            sys.exit("eco_held_route: net to reroute not in the DEF: " + name)
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        if name not in routed:
            names.append(name)
            routed.add(name)

    held = []
    shapes = 0
    for net in block.getNets():
        name = net.getName()
        if net.isSpecial() or name in routed or name in released:
            continue
        shapes += held_shapes(net)
        held.append(net)
    print("eco_held_route: %d nets held as special wiring, %d shapes; %d nets to route, %d released"
          % (len(held), shapes, len(routed), len(released)))

    # The routing layers and global-route adjustments of flow/global_route.tcl
    for command in (
        "set_thread_count %d" % args.threads,
        "set_routing_layers -signal %s -clock %s" % (args.signal_layers, args.clock_layers),
        "set_global_routing_layer_adjustment M2 0.5",
        "set_global_routing_layer_adjustment M3 0.4",
        "set_global_routing_layer_adjustment M4 0.25",
        "set_global_routing_layer_adjustment M5-M7 0.1",
        "global_route -verbose",
        "detailed_route -output_drc %s -verbose 1%s" % (
            args.drc, "" if args.end_iter is None else " -droute_end_iter %d" % args.end_iter),
    ):
        print("eco_held_route: " + command)
        design.evalTclString(command)

    # An empty report is the only clean one: any text in it is a marker
    with open(args.drc) as handle:
        text = handle.read()
    markers = len(re.findall(r"^\s*violation type", text, re.M))
    print("eco_held_route: %d markers in %s" % (markers, args.drc))
    if text.strip() and not markers:
        sys.exit("eco_held_route: " + args.drc + " holds text but no marker line")

    unrouted = [name for name in names if block.findNet(name).getWire() is None]
    # A net with a single pin, such as a tie net left with one load, needs no wire
    unrouted = [name for name in unrouted if len(block.findNet(name).getITerms()) + len(block.findNet(name).getBTerms()) > 1]

    # The held nets' shapes stay out of the routed DEF
    for net in held:
        net.destroySWires()
    odb.write_def(block, args.out)
    print("eco_held_route: wrote " + args.out)

    if unrouted:
        sys.exit("eco_held_route: nets left without wires: " + " ".join(unrouted))
    if markers:
        sys.exit("eco_held_route: the detailed router left %d markers" % markers)


if __name__ == "__main__":
    main()
