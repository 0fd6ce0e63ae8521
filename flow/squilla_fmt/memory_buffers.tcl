# The vector memories' address pins allow a slew of 0.38 ns at the fast
# corner and 0.60 ns at the slow one, and the address counters reach them
# over long nets (0.63 ns at sign-off on one pin, which the router had read
# as passing). Each address pin gets its own buffer in the second row off
# its pin edge, below a macro whose pins face south and above one whose pins
# face north.
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set dbu [$block getDbUnitsPerMicron]
set buffers 0

foreach memory [$block getInsts] {
  if { ![string match RM_IHPSG13_* [[$memory getMaster] getName]] } {
    continue
  }
  set outline [$memory getBBox]
  foreach iterm [$memory getITerms] {
    if { ![string match A_ADDR* [[$iterm getMTerm] getName]] || [$iterm getNet] == "NULL" } {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr { double([$pin xMin] + [$pin xMax]) / 2 / $dbu }]
    if { [$pin yMin] + [$pin yMax] > [$outline yMin] + [$outline yMax] } {
      set y [expr { double([$outline yMax] + $row_height) / $dbu }]
    } else {
      set y [expr { double([$outline yMin] - 2 * $row_height) / $dbu }]
    }
    set pin [sta::find_pin "[$memory getName]/[[$iterm getMTerm] getName]"]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $pin] -location [list $x $y] \
      -buffer_name memory_address_buffer -net_name memory_address
    incr buffers
  }
}
utl::info FLW 945 "$buffers buffers at the memories' address pins"
