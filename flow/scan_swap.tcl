# Every plain flop becomes its scan twin, with the same name and connections.
# The scan input stays open until the chains are stitched after global
# placement; the scan enable joins the scan_en port's net.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(DFFHQNx[0-9])_ASAP7_75t_(\w+)$} [$master getName] -> plain flavour]} continue
  set twin [[ord::get_db] findMaster [dict get $scan_twins $plain]_ASAP7_75t_$flavour]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set module [$inst getModule]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name 0 $module]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops"
