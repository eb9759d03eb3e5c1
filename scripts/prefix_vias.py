# Run by klayout -zz -rd in_file=... -rd out_file=... -rd prefix=...
# A block's GDS with its via cells renamed, for merging into the top's GDS.
# The top's stream (the flow's def2stream.py) keeps the via cells that it
# makes from the top's DEF and merges the block's GDS into them by name, so
# a via that both levels name alike gets the shapes of both: in run r14
# every shared via of iw_pipe was drawn twice, and VIA_VIA56_3_2_66_58, a
# different via at each level, was drawn as the union of the two.
import klayout.db as db

layout = db.Layout()
layout.read(in_file)
renamed = 0
for cell in layout.each_cell():
    if cell.name.startswith("VIA"):
        cell.name = prefix + cell.name
        renamed += 1
# KLayout ends a script's sys.exit() with status 0, so a failure raises.
if renamed == 0:
    raise RuntimeError(f"prefix_vias: no via cell in {in_file}")
layout.write(out_file)
print(f"prefix_vias: {renamed} via cells of {in_file} renamed with {prefix}")
