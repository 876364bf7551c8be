# Space beside wide TopMetal2 lines (TM2.bR of the SG13G2 layout rules, a recommended rule)
#
# A TopMetal2 line wider than 5.0 um needs 5.0 um to its neighbour over a parallel run of more
# than 50 um. Sizing down and up by half the width keeps only the wide parts, and every TopMetal2
# shape is then held 5.0 um from them. Inductor areas are left out, as the rule does.
#
# The check runs with shielding off. With KLayout's default shielding the wide parts' own edges
# hide the pair they sit on, so two plain 10 um lines 4 um apart give no marker. Each pair is then
# found from both sides, and the two are merged into one marker.

source($input, $top_cell)
report("TopMetal2 space beside wide lines", $report)
deep

topmetal2 = input(134, 0).not(input(27, 0))
wide = topmetal2.sized(-2.5.um).sized(2.5.um)
pairs = topmetal2.sep(wide, 5.0.um, projection_limits(50.001.um, nil), transparent)
pairs.polygons.merged.output("TM2.bR",
  "Min. space beside a TopMetal2 line wider than 5.0 um, over a parallel run of more than 50.0 um, is 5.0 um")
