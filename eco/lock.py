# The router moves wires of nets that an ECO does not touch, the clock trunks among them, so the
# changed nets are routed in a scratch copy in which every other net is held as fixed wiring, and
# their wires are then copied into the base database with the same edits.
import os
import sys

import odb
from openroad import Design, Tech


def fail(message):
    print("eco: " + message)
    sys.exit(1)


def rows(path):
    with open(path) as handle:
        for line in handle:
            if line.strip() and not line.lstrip().startswith("#"):
                yield line.split()


def check_spares(block, path, report):
    dbu = block.getDbUnitsPerMicron()
    for fields in rows(path):
        name, master, x, y, orient = fields[:5]
        inst = block.findInst(name)
        if inst is None:
            fail("spare %s is missing" % name)
        if inst.getMaster().getName() != master:
            fail("spare %s is %s, the list says %s" % (name, inst.getMaster().getName(), master))
        here_x, here_y = inst.getLocation()
        if abs(here_x / dbu - float(x)) > 0.0005 or abs(here_y / dbu - float(y)) > 0.0005 or inst.getOrient() != orient:
            fail("spare %s is at %.3f %.3f %s, the list says %s %s %s" %
                 (name, here_x / dbu, here_y / dbu, inst.getOrient(), x, y, orient))
        if report:
            print("eco: spare %s %s at (%s, %s) %s, %s" % (name, master, x, y, orient, " ".join(fields[5:])))


def cells(block):
    return {inst.getName(): (inst.getMaster().getName(), inst.getLocation(), inst.getOrient(),
                             inst.getPlacementStatus()) for inst in block.getInsts()}


def apply_edits(block, path, report):
    """Connects each listed pin to its new net, and returns the nets whose pins changed."""
    changed = {}
    count = 0
    for name, pin, before, after in rows(path):
        inst = block.findInst(name)
        if inst is None:
            fail("no instance %s" % name)
        iterm = inst.findITerm(pin)
        if iterm is None:
            fail("%s has no pin %s" % (name, pin))
        net = iterm.getNet()
        now = net.getName() if net else "-"
        if now != before:
            fail("%s/%s is on %s, the list says %s" % (name, pin, now, before))
        target = block.findNet(after)
        if target is None:
            if not after.startswith("eco_"):
                fail("no net %s" % after)
            target = odb.dbNet.create(block, after)
        # spare gates and their tie nets are held (dont_touch), which odb enforces on connections too
        held = [(item, item.isDoNotTouch()) for item in (inst, net, target) if item]
        for item, _ in held:
            item.setDoNotTouch(False)
        iterm.disconnect()
        iterm.connect(target)
        for item, flag in held:
            item.setDoNotTouch(flag)
        for item in (net, target):
            if item:
                changed[item.getName()] = item
        count += 1
        if report:
            print("eco: %s/%s from %s to %s" % (name, pin, before, after))
    if report:
        print("eco: %d connections changed on %d nets" % (count, len(changed)))
    return changed


def hold(block, changed):
    """Turns the wiring of every other signal net into fixed special wiring."""
    held = 0
    for net in block.getNets():
        wire = net.getWire()
        if net.getName() in changed or net.isSpecial() or wire is None:
            continue
        special = odb.dbSWire.create(net, "FIXED")
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            shape = odb.dbWirePathShape()
            while paths.getNextShape(shape):
                box = shape.shape
                if box.isVia():
                    via = box.getTechVia()
                    if via is None:
                        fail("%s has a block via, which the hold does not copy" % net.getName())
                    x, y = shape.point.getX(), shape.point.getY()
                    odb.dbSBox.create(special, via, x, y, "NONE")
                else:
                    odb.dbSBox.create(special, box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "NONE")
        odb.dbWire.destroy(wire)
        net.setSpecial()
        held += 1
    # the global route of the base stays with the nets as guides, which the detailed router would
    # read for every net
    for net in block.getNets():
        net.clearGuides()
    return held


def connections(net):
    """The pins that a net's wire names, by instance and pin name."""
    found = []
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    while True:
        operation = decoder.next()
        if operation == odb.dbWireDecoder.END_DECODE:
            return found
        if operation == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            found.append((iterm.getInst().getName(), iterm.getMTerm().getName()))
        elif operation == odb.dbWireDecoder.BTERM:
            found.append(("PIN", decoder.getBTerm().getName()))


def copy_wire(source, target):
    """Copies a net's wire from the scratch database. The encoding names layers, vias and pins by
    their index, which the two databases share, since both are the base with the same edits."""
    wire = odb.dbWire.create(target)
    wire.append(source.getWire())
    if connections(target) != connections(source):
        fail("the copy of %s joins other pins" % source.getName())


def main():
    top_layer = os.environ["TOP_LAYER"]
    tech = Tech()
    design = Design(tech)
    # The scratch copy is read from the base's DEF, since the router stops with a crash when it
    # writes its pin access back into a database read from the .odb.
    for lef in os.environ["LEFS"].split():
        design.evalTclString("read_lef %s" % lef)
    design.evalTclString("read_def %s" % os.environ["INPUT_DEF"])
    scratch = design.getBlock()
    before = cells(scratch)

    # the scratch copy: edits, every other net held, the changed nets routed alone
    check_spares(scratch, os.environ["SPARES"], True)
    changed = apply_edits(scratch, os.environ["EDITS"], True)
    if cells(scratch) != before:
        fail("the edits changed a cell")
    for name, net in sorted(changed.items()):
        if net.getWire() is not None:
            odb.dbWire.destroy(net.getWire())
        print("eco: net %s, %d pins, routed again" % (name, len(net.getITerms())))
    print("eco: %d other nets held as fixed wiring" % hold(scratch, changed))

    # The held nets' wires are plain shapes to the router, so it leaves via landings closer to
    # their corners than the rule check of the routed database allows. At each such place found in
    # an earlier round, the cut layers next to the metal are blocked (V1 aside, which reaches the
    # cells' pins), so that the changed net's via moves away and its metal runs on as a wire.
    dbu = scratch.getDbUnitsPerMicron()
    margin = float(os.environ.get("BLOCKAGE_MARGIN", "0.03"))
    blockages = os.environ.get("BLOCKAGES", "")
    if blockages and os.path.isfile(blockages):
        for layer_name, x1, y1, x2, y2 in rows(blockages):
            level = int(layer_name[1:])
            for cut in ("V%d" % (level - 1), "V%d" % level):
                if cut == "V1" or cut == "V0":
                    continue
                layer = tech.getDB().getTech().findLayer(cut)
                box = [round((float(value) + sign * margin) * dbu) for value, sign in
                       ((x1, -1), (y1, -1), (x2, 1), (y2, 1))]
                odb.dbObstruction.create(scratch, layer, *box)
                print("eco: blockage on %s at %s %s %s %s um" % (cut, x1, y1, x2, y2))

    design.evalTclString("set_routing_layers -signal M2-%s" % top_layer)
    design.evalTclString("global_route -verbose")
    design.evalTclString("detailed_route -output_drc %s -verbose 1" % os.environ["DRC_REPORT"])
    for name, net in sorted(changed.items()):
        if net.getWire() is None and len(net.getITerms()) > 1:
            fail("net %s was not routed" % name)

    # the base database with the same edits and the new wires
    database = odb.dbDatabase.create()
    odb.read_db(database, os.environ["INPUT"])
    block = database.getChip().getBlock()
    base_cells = cells(block)
    check_spares(block, os.environ["SPARES"], False)
    edited = apply_edits(block, os.environ["EDITS"], False)
    if sorted(edited) != sorted(changed):
        fail("the edits changed other nets the second time")
    for name, net in sorted(edited.items()):
        net.clearGuides()
        if net.getWire() is not None:
            odb.dbWire.destroy(net.getWire())
        if changed[name].getWire() is not None:
            copy_wire(changed[name], net)
    if cells(block) != base_cells:
        fail("the ECO changed a cell")
    os.makedirs(os.path.dirname(os.path.abspath(os.environ["OUTPUT"])), exist_ok=True)
    odb.write_db(database, os.environ["OUTPUT"])
    if not os.path.isfile(os.environ["OUTPUT"]):
        fail("%s was not written" % os.environ["OUTPUT"])
    with open(os.path.splitext(os.environ["OUTPUT"])[0] + ".nets", "w") as handle:
        handle.write("\n".join(sorted(changed)) + "\n")
    print("eco: %d nets routed again, written to %s" % (len(changed), os.environ["OUTPUT"]))


main()
