# Clock wire by class

import collections
import os
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["CLOCK_WIRE_ODB"])
block = database.getChip().getBlock()
dbu = database.getTech().getDbUnitsPerMicron()

# Read the class of each clock network cell from make clock-power's table
classes = {}
with open(os.environ["CLOCK_WIRE_CELLS"]) as table:
    header = next(table).rstrip("\n").split("\t")
    if header[:2] != ["cell", "class"]:
        sys.exit("[wire] FAIL: unexpected header in " + os.environ["CLOCK_WIRE_CELLS"])
    for line in table:
        fields = line.rstrip("\n").split("\t")
        classes[fields[0]] = fields[1]
if not classes:
    sys.exit("[wire] FAIL: no clock network cell listed")

# Sum the routed length and the loads of each net a class drives
length = collections.Counter()
nets = collections.Counter()
loads = collections.Counter()
registers = collections.Counter()
for name, kind in classes.items():
    inst = block.findInst(name)
    if inst is None:
        sys.exit("[wire] FAIL: %s is not in the database" % name)
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if not iterm.isOutputSignal() or net is None:
            continue
        wire = net.getWire()
        if wire is None:
            sys.exit("[wire] FAIL: net %s of %s has no routed wire" % (net.getName(), name))
        length[kind] += wire.getLength() / dbu
        nets[kind] += 1
        for load in net.getITerms():
            if load.isOutputSignal():
                continue
            loads[kind] += 1
            sink = load.getInst()
            if sink.getMaster().isSequential() and sink.getName() not in classes:
                registers[kind] += 1

print("[wire] %-22s %6s %10s %7s %9s %8s" % ("class", "nets", "wire_um", "loads", "registers", "um_a_net"))
for kind in sorted(length):
    print("[wire] %-22s %6d %10.0f %7d %9d %8.1f" % (kind, nets[kind], length[kind], loads[kind],
                                                    registers[kind], length[kind] / nets[kind]))
print("[wire] %-22s %6d %10.0f" % ("clock network", sum(nets.values()), sum(length.values())))
