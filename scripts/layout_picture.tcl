# openroad -no_init -exit scripts/layout_picture.tcl, with QT_QPA_PLATFORM=offscreen
# env: LAYOUT_DEF, LAYOUT_LEFS (macro and partition LEFs), LAYOUT_PNG, LAYOUT_RESOLUTION (um per pixel)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# the die alone, so that a pixel is LAYOUT_RESOLUTION um from its corner
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
save_image -area [list [expr { double([$die xMin]) / $dbu }] [expr { double([$die yMin]) / $dbu }] \
  [expr { double([$die xMax]) / $dbu }] [expr { double([$die yMax]) / $dbu }]] \
  -resolution $::env(LAYOUT_RESOLUTION) $::env(LAYOUT_PNG)
