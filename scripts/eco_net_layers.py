import collections
import os
import sys

import odb

# LAYERS OF THE NETS THAT AN ECO ROUTED
# Every signal net's shapes, layer by layer, in the start and the final
# database. A net is rerouted when any of its shapes differs, and a layer is
# changed when any net's shapes on it differ, vias counted on their cut layer
# as well as on the metals that they join. A net whose shapes read the same
# and whose raw wire differs is listed with the layer "encoding".


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_block(path):
    if not os.path.isfile(path):
        fail(f"{path}: no such file")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None:
        fail(f"{path}: no design")
    return db.getChip().getBlock()


VIA_LAYERS = {}


def via_layers(via):
    name = via.getName()
    if name not in VIA_LAYERS:
        VIA_LAYERS[name] = sorted({box.getTechLayer().getName() for box in via.getBoxes()})
        if not VIA_LAYERS[name]:
            fail(f"via {name} has no boxes")
    return VIA_LAYERS[name]


# Segments, points, rectangles and vias of a net's wire, by layer, read with
# the wire decoder. A via counts on its cut and on both metals at its point.
def shapes_by_layer(net):
    found = collections.defaultdict(collections.Counter)
    wire = net.getWire()
    if wire is None:
        return found
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    last = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
            last = None
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = tuple(decoder.getPoint_ext() if op == odb.dbWireDecoder.POINT_EXT else decoder.getPoint())
            if layer is None:
                fail(f"net {net.getName()}: a point before any layer")
            found[layer][("point",) + point] += 1
            if last is not None:
                found[layer][("segment",) + last[:2] + point[:2]] += 1
            last = point
        elif op in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if op == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            if last is None:
                fail(f"net {net.getName()}: via {via.getName()} without a point")
            for name in via_layers(via):
                found[name][("via", via.getName()) + last[:2]] += 1
            layer = decoder.getLayer().getName()
        elif op == odb.dbWireDecoder.RECT:
            # The decoder gives no rectangle to Python: the patch counts at its
            # point, and a change of its size shows in the raw wire below
            found[layer][("rect",) + (last[:2] if last else ())] += 1
    return found


def raw_wire(net):
    wire = net.getWire()
    if wire is None:
        return ()
    return tuple((wire.getOpcode(index), wire.getData(index)) for index in range(wire.length()))


def signal_nets(block):
    return {net.getName(): net for net in block.getNets()
            if not net.isSpecial() and net.getSigType() not in ("POWER", "GROUND")}


if len(sys.argv) != 4:
    fail("usage: openroad -python eco_net_layers.py START_ODB FINAL_ODB OUT_TSV")
start_path, final_path, out_path = sys.argv[1:]
start = signal_nets(read_block(start_path))
final = signal_nets(read_block(final_path))
if not start or not final:
    fail("a database has no signal nets")

# NETS AND LAYERS
rows = []
changed_layers = collections.Counter()
for name in sorted(set(start) | set(final)):
    before = shapes_by_layer(start[name]) if name in start else {}
    after = shapes_by_layer(final[name]) if name in final else {}
    layers = sorted(set(before) | set(after))
    differ = [layer for layer in layers if before.get(layer, collections.Counter()) != after.get(layer, collections.Counter())]
    if not differ and name in start and name in final and raw_wire(start[name]) != raw_wire(final[name]):
        differ = ["encoding"]
    if not differ:
        continue
    kind = "new" if name not in start else "removed" if name not in final else "rerouted"
    for layer in differ:
        changed_layers[layer] += 1
    rows.append((name, kind, ",".join(sorted(before)), ",".join(sorted(after)), ",".join(differ)))

with open(out_path, "w") as out:
    out.write("net\tkind\tlayers before\tlayers after\tlayers changed\n")
    for row in rows:
        out.write("\t".join(row) + "\n")

kinds = collections.Counter(row[1] for row in rows)
print(f"Nets whose wires differ: {len(rows)} ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))})")
for layer, count in sorted(changed_layers.items()):
    print(f"Layer {layer}: shapes of {count} nets differ")
print(f"Nets in {out_path}")
