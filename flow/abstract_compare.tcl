source flow/abstract_keep.tcl

# The ECO lane's LEF (NEW_LEF), written from its layout by flow/abstract.tcl,
# against the frozen lane's (FROZEN_LEF), with which the top's ECO was built
# (its database holds the frozen lane's master). The pins and everything
# else outside the OBS section must be the same text; where every new
# obstruction lies within the frozen one on its layer, the frozen LEF is
# the ECO lane's abstract too, and its copy replaces the new file, so that
# the top's ECO and the lane's views agree. Anything else stops.
set new_lef $::env(NEW_LEF)
set frozen_lef $::env(FROZEN_LEF)
proc without_obstructions {lef} {
  set channel [open $lef]
  set text [read $channel]
  close $channel
  if {[regsub {\n\s*OBS\s*\n.*?\n\s*END\s*\n} $text "\n" text] != 1} {
    error "abstract: no OBS section in $lef"
  }
  return $text
}
if {[without_obstructions $new_lef] ne [without_obstructions $frozen_lef]} {
  error "abstract: $new_lef differs from $frozen_lef outside its obstructions"
}
if {![abstract_within $new_lef $frozen_lef]} {
  error "abstract: an obstruction of $new_lef reaches outside $frozen_lef's"
}
file copy -force $frozen_lef $new_lef
# The copy keeps the frozen file's date, which is older than the views'
# stamp, so it is dated anew: make would otherwise write the views again
# on every call.
file mtime $new_lef [clock seconds]
puts "abstract: $new_lef lies within $frozen_lef, whose copy it now is"
