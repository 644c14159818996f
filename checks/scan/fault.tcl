proc chain_flops {report chain} {
  set flops {}
  set inside 0
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[regexp {^chain ([0-9]+) } $line -> index]} {
      set inside [expr {$index == $chain}]
    } elseif {$inside && [string trim $line] ne ""} {
      lappend flops [string trim $line]
    }
  }
  close $channel
  return $flops
}

proc scan_input {name} {
  return [[[ord::get_db_block] findInst $name] findITerm SI]
}

# MOVE ONE SCAN INPUT
set fault $::env(SCAN_FAULT)
set victims [chain_flops $chain_report 1]
set victim [scan_input [lindex $victims [expr {[llength $victims] / 2}]]]
switch $fault {
  cut {
    # scan_en is constant during shift
    set source [[$block findBTerm scan_en] getNet]
  }
  short {
    # skips eight flops
    set source [[scan_input [lindex $victims [expr {[llength $victims] / 2 - 8}]]] getNet]
  }
  cross {
    # joins chain 2 at its middle
    set others [chain_flops $chain_report 2]
    set source [[scan_input [lindex $others [expr {[llength $others] / 2}]]] getNet]
  }
  default {
    error "scan fault: unknown fault $fault (cut, short or cross)"
  }
}
puts "scan fault: $fault, [[$victim getInst] getName]/SI of chain 1 now on [$source getName]"
$victim disconnect
$victim connect $source

# The faulty copy stays beside its netlist.
write_db $work/${design}_$fault.odb
