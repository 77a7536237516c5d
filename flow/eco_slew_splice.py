"""Splice step of the slew ECO (see eco_slew.tcl).

Copies the wires of the changed nets, and of the nets that the routing step
freed and routed again, from the routing step's scratch database
(5_slew_scratch.odb) into the prep step's database (5_slew_unrouted.odb), and
writes the result as 5_slew_unchecked.odb. Run with openroad -python.

Both databases read the same technology LEF first, so a wire's layer and via
numbers mean the same in both; the step checks that, and decodes every copied
wire again to compare it with its source, op by op, by layer and via name.
"""

import os
import sys

import odb

FLOW_OUT = os.environ.get("FLOW_OUT", "build/flow")
D = odb.dbWireDecoder


def fail(message):
    print(f"eco: {message}", flush=True)
    sys.exit(1)


def read(name):
    db = odb.dbDatabase.create()
    odb.read_db(db, f"{FLOW_OUT}/{name}")
    return db


def decoded(wire):
    """The wire's ops with their layers, points and vias, by name."""
    ops = []
    decoder = D()
    decoder.begin(wire)
    while True:
        op = decoder.next()
        if op == D.END_DECODE:
            return ops
        if op in (D.PATH, D.JUNCTION, D.SHORT, D.VWIRE):
            item = (op, decoder.getLayer().getName(), str(decoder.getWireType()))
            if op != D.PATH:
                item += (decoder.getJunctionValue(),)
        elif op == D.POINT:
            item = (op, tuple(decoder.getPoint()))
        elif op == D.POINT_EXT:
            item = (op, tuple(decoder.getPoint_ext()))
        elif op == D.VIA:
            item = (op, decoder.getVia().getName())
        elif op == D.TECH_VIA:
            item = (op, decoder.getTechVia().getName())
        elif op == D.RULE:
            item = (op, decoder.getRule().getName())
        elif op == D.RECT:
            # the bindings cannot read a rectangle, so take its four numbers
            # from the raw data that the op starts
            index = decoder.getJunctionId()
            item = (op, decoder.getLayer().getName(),
                    tuple(wire.getData(index + k) for k in range(4)))
        else:
            # terminal ops: the router writes none
            fail(f"wire op {op} of net {wire.getNet().getName()} is not handled")
        ops.append(item)


main = read("5_slew_unrouted.odb")
scratch = read("5_slew_scratch.odb")
for kind in ("getLayers", "getVias"):
    main_names = [obj.getName() for obj in getattr(main.getTech(), kind)()]
    scratch_names = [obj.getName() for obj in getattr(scratch.getTech(), kind)()]
    if main_names != scratch_names:
        fail(f"the two databases' technologies differ in {kind[3:].lower()}")

main_block = main.getChip().getBlock()
scratch_block = scratch.getChip().getBlock()
with open(f"{FLOW_OUT}/5_slew_nets.txt") as listing:
    names = [line.strip() for line in listing if line.strip()]
# nets that the routing step freed and routed again, whose old wires go
with open(f"{FLOW_OUT}/5_slew_freed.txt") as listing:
    freed = [line.strip() for line in listing if line.strip()]

copied = 0
for name in names + freed:
    target = main_block.findNet(name)
    source = scratch_block.findNet(name)
    if target is None or source is None:
        fail(f"changed net {name} is missing from a database")
    if target.getWire() is not None:
        if name not in freed:
            fail(f"changed net {name} already has a wire in 5_slew_unrouted.odb")
        odb.dbWire.destroy(target.getWire())
    wire = source.getWire()
    if wire is None:
        if len(target.getITerms()) + len(target.getBTerms()) > 1:
            fail(f"changed net {name} has no route in 5_slew_scratch.odb")
        continue
    copy = odb.dbWire.create(target)
    copy.append(wire)
    if decoded(copy) != decoded(wire):
        fail(f"the copy of net {name}'s wire differs from its source")
    copied += 1

print(f"eco: copied the wires of {copied} of {len(names)} changed and {len(freed)} freed nets", flush=True)
odb.write_db(main, f"{FLOW_OUT}/5_slew_unchecked.odb")
print(f"eco: wrote {FLOW_OUT}/5_slew_unchecked.odb", flush=True)
