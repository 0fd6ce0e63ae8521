source [file join [file dirname [info script]] .. common spares.tcl]

# Six columns and seven rows of groups over the core put every row within
# 124 um of a group, the rows beside the tables included. The centres on
# the two table pairs are left out.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
spare_groups [spare_grid [expr { double([$core xMin]) / $dbu }] [expr { double([$core yMin]) / $dbu }] \
  [expr { double([$core xMax]) / $dbu }] [expr { double([$core yMax]) / $dbu }] 6 7]
