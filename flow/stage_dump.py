# instances, nets and routed wires of one database, one line each, in the
# database's own order (DUMP_ODB in, DUMP_OUT out)
import os

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["DUMP_ODB"])
block = design.getBlock()

lines = []
for inst in block.getInsts():
    x, y = inst.getLocation()
    lines.append(f"inst {inst.getName()} {inst.getMaster().getName()} {x} {y} "
                 f"{inst.getOrient()} {inst.getPlacementStatus()}")

for net in block.getNets():
    pins = [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()]
    pins += [bterm.getName() for bterm in net.getBTerms()]
    lines.append(f"net {net.getName()} {net.getSigType()} {' '.join(sorted(pins))}")
    wire = net.getWire()
    if wire is not None:
        # the wire's encoding: opcodes and coordinates in routing order
        codes = " ".join(f"{wire.getOpcode(i)}:{wire.getData(i)}" for i in range(wire.count()))
        lines.append(f"wire {net.getName()} {wire.getLength()} {codes}")

with open(os.environ["DUMP_OUT"], "w") as out:
    out.write("\n".join(lines) + "\n")
