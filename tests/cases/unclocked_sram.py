import re
import sys

# usage: python3 unclocked_sram.py GOOD.v BAD.v
# writes a copy of a netlist whose first SRAM has its clock pin left open
good_path, bad_path = sys.argv[1:3]

with open(good_path) as good:
    netlist = good.read()

sram = re.search(r"\bfakeram7_\w+\s+\S+\s*\(", netlist)
if not sram:
    sys.exit(f"no SRAM instance in {good_path}")
clock = re.compile(r"\.clk\([^)]*\)").search(netlist, sram.end())
if not clock:
    sys.exit(f"no clk connection after {sram.group(0)}")

with open(bad_path, "w") as bad:
    bad.write(netlist[:clock.start()] + ".clk()" + netlist[clock.end():])
print(f"clk opened on {sram.group(0)[:-1].split()[-1]}")
