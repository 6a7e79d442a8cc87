import re
import sys

lef_in, netlist_in, lef_out, netlist_out = sys.argv[1:5]

with open(lef_in) as channel:
    lef = channel.read()

# the last vssd1 port of a single shape is an SRAM ring side; the straps share one port of many shapes
supply = re.search(r"\n  PIN vssd1\n.*?\n  END vssd1\n", lef, re.S)
ports = list(re.finditer(r"\n    PORT\n      LAYER met4 ;\n        RECT [^\n]*\n    END", supply.group(0)))
if not ports:
    sys.exit("break_abstract: no single-shape vssd1 port")
last = ports[-1]
pin = supply.group(0)[:last.start()] + supply.group(0)[last.end():]
lef = lef[:supply.start()] + pin + lef[supply.end():]

# rpt_valid 5 um inside the right edge
report = re.search(r"(\n  PIN rpt_valid\n.*?RECT\s+)(\S+) (\S+) (\S+) (\S+)", lef, re.S)
x0, y0, x1, y1 = (float(value) for value in report.group(2, 3, 4, 5))
moved = f"{x0 - 5:.3f} {y0:.3f} {x1 - 5:.3f} {y1:.3f}"
lef = lef[:report.start(2)] + moved + lef[report.end(5):]

with open(lef_out, "w") as channel:
    channel.write(lef)

# the first SRAM's ground pin on vccd1
with open(netlist_in) as channel:
    netlist = channel.read()
sram = re.search(r"\n sky130_sram_\S+ \\?\S+\s*\(.*?\);", netlist, re.S)
changed = sram.group(0).replace(".vssd1(vssd1)", ".vssd1(vccd1)")
if changed == sram.group(0):
    sys.exit("break_abstract: no vssd1 connection on the first SRAM")
netlist = netlist[:sram.start()] + changed + netlist[sram.end():]
with open(netlist_out, "w") as channel:
    channel.write(netlist)

print(f"break_abstract: dropped vssd1 port {last.group(0).split('RECT')[1].strip()}, rpt_valid moved to {moved}, "
      f"{sram.group(0).split()[1]} vssd1 on vccd1")
