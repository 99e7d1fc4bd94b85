# Routed wire length per layer of the clock nets, split into nets that drive a register, clock gate or
# SRAM clock pin (leaves) and the rest (port nets, the tree above the leaves). A report, not a check.
# Usage: ODB=build/wrangel_tlc/final.odb openroad -python -exit scripts/clock_layers.py
import collections
import os

import odb
from openroad import Design, Tech
tech = Tech()
design = Design(tech)
design.readDb(os.environ["ODB"])  # raises if ODB is unset or unreadable
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
length = {"leaf": collections.Counter(), "upper": collections.Counter()}
count = collections.Counter()
for net in block.getNets():
    if net.getSigType() != "CLOCK":
        continue
    wire = net.getWire()
    if wire is None:
        continue
    kind = "leaf" if any(it.getInst().getMaster().isSequential() and it.getIoType() == "INPUT" for it in net.getITerms()) else "upper"
    count[kind] += 1
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    last = None
    op = decoder.next()
    while op != odb.dbWireDecoder.END_DECODE:
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            last = None
        elif op == odb.dbWireDecoder.POINT or op == odb.dbWireDecoder.POINT_EXT:
            p = decoder.getPoint() if op == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            layer = decoder.getLayer().getName()
            if last is not None and last[2] == layer:
                length[kind][layer] += (abs(p[0]-last[0]) + abs(p[1]-last[1])) / dbu
            last = (p[0], p[1], layer)
        elif op == odb.dbWireDecoder.VIA or op == odb.dbWireDecoder.TECH_VIA:
            last = None if last is None else (last[0], last[1], decoder.getLayer().getName())
        op = decoder.next()
for kind in ("upper", "leaf"):
    total = sum(length[kind].values())
    print(f"clock_layers: {kind} {count[kind]} nets, {total:.0f} um: " + ", ".join(f"{l} {v:.0f}" for l, v in sorted(length[kind].items())))
