import sys

import odb

# usage: openroad -python -exit scan_faults.py GOOD_DATABASE CHAIN_LIST BAD_DATABASE
# writes a copy of a stitched level in which chain 1 skips the flop before its middle one
good_path, chain_path, bad_path = sys.argv[-3:]

database = odb.dbDatabase.create()
odb.read_db(database, good_path)
block = database.getChip().getBlock()

chains = {}
current = None
with open(chain_path) as listing:
    for line in listing:
        if line.startswith("chain "):
            current = int(line.split()[1])
            chains[current] = []
        elif line.startswith("  ") and current is not None:
            chains[current].append(line.strip())

flops = chains[1]
middle = len(flops) // 2
skipped = block.findInst(flops[middle - 1])
bypassed = block.findInst(flops[middle])
feed = skipped.findITerm("SI").getNet()
scan_input = bypassed.findITerm("SI")
scan_input.disconnect()
scan_input.connect(feed)
print(f"chain 1: {bypassed.getName()} takes the scan input of {skipped.getName()}, so the chain has {len(flops) - 1} flops")

odb.write_db(database, bad_path)
