# TM2.bR WITHIN ONE SHAPE
# The kit's deck gives no TM2.bR marker at a slot between two stripes that are joined
# elsewhere. This deck judges every space of the merged layer and keeps those beside a part
# wider than the rule's width.
source($input, $top_cell)
report("TopMetal2 space beside wide lines", $report)

space = 5.0
width = 5.0
run = 50.0

topmetal2 = polygons(134, 0)
wide = topmetal2.sized(-(width / 2).um).sized((width / 2).um)
pairs = topmetal2.space(space.um, projection, projection_limits((run + 0.001).um, nil))
pairs.polygons.interacting(wide).output("TM2.bR",
  "TopMetal2 space beside a line wider than #{width} um, over a run of more than #{run} um: #{space} um at least")
