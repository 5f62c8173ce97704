# TopMetal2 space beside wide lines, an own deck of sign-off's drc check
#
# The kit's rule TM2.bR (the layout rules, table 5.25): TopMetal2 lines that run side by side
# for more than 50.0 um, one of them wider than 5.0 um, are 5.0 um apart at least. The kit's
# deck judges it between separate shapes. This deck judges every space, within one shape too:
# a slot between two stripes that a bridge joins elsewhere is a space beside a wide line.
# Sign-off passes $input, $top_cell and $report. A marker is the space between the two edges.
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
