"""Splice of the held-wire route"""

import os
import sys
import time

import odb

WORK = os.environ["ECO_ROUTE_WORK"]
D = odb.dbWireDecoder


def fail(message):
    print(f"held_splice: {message}", flush=True)
    sys.exit(1)


def read_db(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db


def read_names(path):
    if not os.path.exists(path):
        return []
    with open(path) as listing:
        return [line.strip() for line in listing if line.strip()]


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
            # The bindings cannot read a rectangle, so its four numbers come
            # from the raw data that the op starts.
            index = decoder.getJunctionId()
            item = (op, decoder.getLayer().getName(),
                    tuple(wire.getData(index + k) for k in range(4)))
        else:
            fail(f"wire op {op} of net {wire.getNet().getName()} is not handled")
        ops.append(item)


def raw(wire):
    """The wire's encoded data and op codes, for an exact comparison."""
    if wire is None:
        return None
    count = wire.length()
    return ([wire.getData(i) for i in range(count)],
            [wire.getOpcode(i) for i in range(count)])


start = time.time()
source_path = os.environ["ECO_ROUTE_IN"]
main = read_db(source_path)
scratch = read_db(f"{WORK}/scratch.odb")
print(f"held_splice: read {source_path} and {WORK}/scratch.odb", flush=True)

# Check that layers and vias have the same numbers in both databases,
# because a wire refers to them by number.
for kind in ("getLayers", "getVias"):
    main_names = [item.getName() for item in getattr(main.getTech(), kind)()]
    scratch_names = [item.getName() for item in getattr(scratch.getTech(), kind)()]
    if main_names != scratch_names:
        fail(f"the technologies differ in {kind[3:].lower()}")
main_block = main.getChip().getBlock()
scratch_block = scratch.getChip().getBlock()
if [via.getName() for via in main_block.getVias()] != [via.getName() for via in scratch_block.getVias()]:
    fail("the router made block vias that the input does not have")

# Copy the wires of the routed nets, and decode each copy again.
listed = read_names(os.environ["ECO_ROUTE_NETS"])
freed = read_names(f"{WORK}/freed.txt")
copied = 0
for name in listed + freed:
    target = main_block.findNet(name)
    source = scratch_block.findNet(name)
    if target is None or source is None:
        fail(f"net {name} is missing from a database")
    if target.getWire() is not None:
        if name not in freed:
            fail(f"listed net {name} already has a wire in the input")
        odb.dbWire.destroy(target.getWire())
    wire = source.getWire()
    if wire is None:
        if len(target.getITerms()) + len(target.getBTerms()) > 1:
            fail(f"net {name} has no route in the scratch database")
        continue
    copy = odb.dbWire.create(target)
    copy.append(wire)
    if decoded(copy) != decoded(wire):
        fail(f"the copy of net {name}'s wire differs from its source")
    copied += 1
print(f"held_splice: copied {copied} wires of {len(listed)} listed and {len(freed)} freed nets,"
      " each equal to its source", flush=True)

# Compare every wire with the input's, and list the nets that differ.
original_block = read_db(source_path).getChip().getBlock()
changed = []
for net in main_block.getNets():
    original = original_block.findNet(net.getName())
    if original is None:
        fail(f"net {net.getName()} is not in the input")
    if raw(net.getWire()) != raw(original.getWire()):
        changed.append(net.getName())
with open(f"{WORK}/changed.txt", "w") as listing:
    listing.write("".join(f"{name}\n" for name in changed))
stray = sorted(set(changed) - set(listed) - set(freed))
if stray:
    fail(f"{len(stray)} wires changed that were neither listed nor freed: {stray[:10]}")
print(f"held_splice: {len(changed)} wires differ from the input, all of listed or freed nets;"
      f" listed in {WORK}/changed.txt", flush=True)

# Every signal net with two pins or more has a wire.
unrouted = [net.getName() for net in main_block.getNets()
            if not net.isSpecial() and net.getSigType() not in ("POWER", "GROUND")
            and net.getWire() is None and len(net.getITerms()) + len(net.getBTerms()) > 1]
if unrouted:
    fail(f"{len(unrouted)} signal nets have no wire: {unrouted[:10]}")

odb.write_db(main, os.environ["ECO_ROUTE_SPLICED"])
print(f"held_splice: wrote {os.environ['ECO_ROUTE_SPLICED']} in {time.time() - start:.1f} s", flush=True)
