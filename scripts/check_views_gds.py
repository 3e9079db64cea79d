# GDS view check
# Run as: klayout -zz -r scripts/check_views_gds.py -rd gds=GDS -rd lef=LEF

import re
import sys

import pya

SRAM = "fakeram7_64x256"
SRAM_COUNT = 6


def finish(failed):
    for text in failed:
        print("check_views_gds: " + text)
    print("VIEWS GDS " + ("FAIL" if failed else "PASS"))
    sys.exit(1 if failed else 0)


failed = []
layout = pya.Layout()
layout.read(gds)
tops = layout.top_cells()
if [cell.name for cell in tops] != ["orinoco_qrd"]:
    finish(["top cells %s, not orinoco_qrd alone" % [cell.name for cell in tops]])
top = tops[0]

# Count the references below the top
references = {}
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    references[name] = references.get(name, 0) + instance.size()
print("check_views_gds: %d cells, %d references in orinoco_qrd to %d of them"
      % (layout.cells(), sum(references.values()), len(references)))

# Keep the SRAMs as references, left empty for the top to fill in
# The platform has no SRAM layout, so the flow streams an empty cell of its name, which
# the top replaces with the SRAM's GDS when it merges.
sram = layout.cell_by_name(SRAM) if layout.has_cell(SRAM) else None
if sram is None:
    failed.append("no cell %s" % SRAM)
else:
    count = references.get(SRAM, 0)
    print("check_views_gds: %d references to %s, %s" % (count, SRAM, "empty" if layout.cell(sram).is_empty() else "with shapes"))
    if count != SRAM_COUNT:
        failed.append("%d references to %s, not %d" % (count, SRAM, SRAM_COUNT))
    if not layout.cell(sram).is_empty():
        failed.append("%s has shapes of its own, so the top's merge would clash with them" % SRAM)
for name, count in references.items():
    if name != SRAM and name.startswith("fakeram"):
        failed.append("unexpected SRAM cell %s" % name)

# Compare the outline with the abstract
text = open(lef).read()
size = re.search(r"\n  SIZE ([0-9.]+) BY ([0-9.]+) ;", text)
if not size:
    finish(failed + ["no size in %s" % lef])
width, height = float(size.group(1)), float(size.group(2))
box = top.dbbox()
print("check_views_gds: extent %.3f x %.3f um from (%.3f, %.3f), abstract %.3f x %.3f um"
      % (box.width(), box.height(), box.left, box.bottom, width, height))
if box.left < -0.001 or box.bottom < -0.001 or box.right > width + 0.001 or box.top > height + 0.001:
    failed.append("shapes outside the abstract's outline")

finish(failed)
