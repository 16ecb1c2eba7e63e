"""Signal wiring above Metal5 in a routed hte_chip database.

Run as: openroad -python -no_splash -exit scripts/top_layer_check.py ODB [--add-bad-wire]

Every signal and clock net's routed wire and special wire must stay on Metal1 to Metal5 and
their vias. A port pin may stand on a higher layer only where it is a bond pad's own pin: the
kit's bond pads are TopMetal2 and meet their I/O cell's pad pin by abutment, with no wire.
--add-bad-wire first adds a TopMetal1 segment to one signal net in memory, to show that the
check fails.
"""
import sys

import odb

ALLOWED = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4", "Cont"}
BOND_PAD = "bondpad_70x70"


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def main(argv):
    args = [a for a in argv if not a.startswith("--")]
    if len(args) != 1:
        print("usage: top_layer_check.py ODB [--add-bad-wire]", file=sys.stderr)
        return 2
    db = odb.dbDatabase.create()
    if odb.read_db(db, args[0]) is None:
        print(f"error: cannot read {args[0]}", file=sys.stderr)
        return 2
    block = db.getChip().getBlock()
    tech = db.getTech()

    if "--add-bad-wire" in argv:
        net = next(n for n in block.getNets() if n.getSigType() == "SIGNAL" and n.getWire() is not None)
        wire = odb.dbWire.create(net) if net.getWire() is None else net.getWire()
        encoder = odb.dbWireEncoder()
        encoder.append(wire)
        encoder.newPath(tech.findLayer("TopMetal1"), "ROUTED")
        encoder.addPoint(1000000, 1000000)
        encoder.addPoint(1000000, 1010000)
        encoder.end()

    nets = 0
    bad = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        nets += 1
        wire = net.getWire()
        if wire is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            op = decoder.next()
            while op != odb.dbWireDecoder.END_DECODE:
                if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
                    layer = decoder.getLayer().getName()
                    if layer not in ALLOWED:
                        bad.append(f"{net.getName()}: wire on {layer}")
                        break
                elif op == odb.dbWireDecoder.TECH_VIA:
                    via = decoder.getTechVia()
                    top = via.getTopLayer().getName()
                    if top not in ALLOWED:
                        bad.append(f"{net.getName()}: via {via.getName()} to {top}")
                        break
                op = decoder.next()
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechVia().getTopLayer().getName() if box.isVia() else box.getTechLayer().getName()
                if layer not in ALLOWED:
                    bad.append(f"{net.getName()}: special wire on {layer}")
                    break
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    layer = box.getTechLayer().getName()
                    if layer in ALLOWED:
                        continue
                    on_bond_pad = any(
                        iterm.getInst().getMaster().getName() == BOND_PAD
                        and overlaps(iterm.getInst().getBBox(), box)
                        for iterm in net.getITerms())
                    if not on_bond_pad:
                        bad.append(f"{net.getName()}: port pin on {layer} away from a bond pad")

    print(f"top_layer_nets {nets}")
    print(f"top_layer_violations {len(bad)}")
    for line in bad[:20]:
        print(f"  {line}")
    if nets == 0:
        print("top_layer FAIL: no signal nets read")
        return 1
    print("top_layer " + ("PASS" if not bad else "FAIL"))
    return 0 if not bad else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
