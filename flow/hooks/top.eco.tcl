# SETUP REPAIR WITHOUT BUFFER REMOVAL
# The routed ECO's setup repair stopped on the top of R92 (RSZ-0074, no
# global route joining all ten loads of u_table_2theta/_0274_, the net of
# the hold buffer _1294_). The top's setup repair therefore keeps every
# buffer: removing a hold buffer also costs hold, which the stage repairs
# after it. The wrapper adds the option to the stage's setup repair only.
rename repair_timing repair_timing_all_moves
proc repair_timing {args} {
  if {"-setup" in $args} {
    lappend args -skip_buffer_removal
  }
  uplevel 1 [list repair_timing_all_moves {*}$args]
}
