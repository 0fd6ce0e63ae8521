# The die is widened to 2.3 times its height, just over the 2.2:1 limit,
# with the core and every instance left where they are.
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set die [$block getDieArea]
set width [expr { int(2.3 * [$die dy]) }]
$block setDieArea [odb::Rect [$die xMin] [$die yMin] [expr { [$die xMin] + $width }] [$die yMax]]
puts [format "die widened from %.2f to %.2f um" [expr { double([$die dx]) / [$block getDbUnitsPerMicron] }] \
  [expr { double($width) / [$block getDbUnitsPerMicron] }]]
write_db $::env(CASE_OUTPUT)
