# TopMetal2 space beside wide lines (TM2.bR of the kit's layout rules,
# TopMetal2 section): a TopMetal2 line wider than 5.0 um needs 5.0 um of
# space to a line that runs beside it for more than 50.0 um. The rule is not
# checked within inductor regions.
#
# The kit's deck reads this rule with shielding between the line and its own
# wide part, so it finds no such pair (two lines 6.0 um wide and 2.0 um
# apart over 100 um pass it); the check here measures the pairs without
# shielding. TopMetal2's own minimum space (2.0 um) and width (2.0 um) leave
# no room for a third line within 5.0 um of both, so no pair is hidden by
# another. Each gap is one marker: the two edge pairs that face across it
# are merged.
#
# The sign-off command runs it on each layout, with $input and $top_cell set.
source($input, $top_cell)
report("TopMetal2 space beside wide lines", $report)
deep

topmetal2 = input(134, 0)
inductor = input(27, 0)

checked = topmetal2 - inductor
# what remains of a line after taking 2.5 um off each side: lines of 5.0 um
# and less vanish, wider ones come back whole
wide = checked.sized(-2.5.um).sized(2.5.um)
gaps = checked.sep(wide, 5.0.um, projection_limits(50.001.um, nil), transparent)
gaps.polygons.merged.output("TM2.bR", "Min. space beside a TopMetal2 line wider than 5.0 um, over a run of more than 50.0 um, is 5.0 um")
