# A level's database (placed unless STAGE names another) as boxes for
# flow/image.py: the die, every cell, every macro or partition, and the M6
# and M7 straps.
source flow/common.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "5_place"}]
read_db $build/$stage.odb
set block [ord::get_db_block]
set channel [open $build/image_boxes.txt w]
set die [$block getDieArea]
puts $channel "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
  puts $channel "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ni {M6 M7}} continue
      puts $channel "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $channel
