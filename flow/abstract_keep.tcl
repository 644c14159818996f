# THE PARTITION'S ABSTRACT THROUGH THE KIT-UPDATE ECO
# The top's ECO is built on the frozen top's database, whose lane master is
# the frozen lane's abstract (LEF): pins, and one obstruction rectangle a
# layer, the box of the lane's own shapes. The lane's ECO must stay within
# that abstract, or the top was routed against an abstract that no longer
# covers the lane. The kit route of R78 put an M2 wire of u_fir/net1422 at
# y = 71.199 um, above the frozen obstruction's top at 71.171 um, and the
# ECO lane's LEF grew to 71.213 um on every layer (sign-off macros check of
# the top ECO, R81). The procedures below find such wires after the mend
# and give the stage that routes them again the boxes to keep them out of
# (flow/kit_keep.tcl), and compare the ECO lane's new abstract with the
# frozen one (flow/abstract_compare.tcl).

# The OBS rectangles of a LEF: {layer x1 y1 x2 y2 ...} in microns
proc lef_obstructions {lef} {
  set channel [open $lef]
  set text [read $channel]
  close $channel
  if {![regexp {\n\s*OBS\s*\n(.*?)\n\s*END\s*\n} $text -> section]} {
    error "abstract: no OBS section in $lef"
  }
  set rectangles {}
  set layer ""
  foreach line [split $section \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} continue
    if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
      if {$layer eq ""} { error "abstract: RECT before LAYER in $lef" }
      lappend rectangles [list $layer $x1 $y1 $x2 $y2]
      continue
    }
    if {[string trim $line] ne ""} { error "abstract: unread OBS line in $lef: '$line'" }
  }
  return $rectangles
}

# Routing layers of the frozen abstract's obstructions below the layer that
# holds the partition's pins (M5, whose pin wires reach the die edge
# outside the obstruction): {layer box} with each box in database units
proc kept_boxes {lef} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set tech [[ord::get_db] getTech]
  set kept {}
  foreach rectangle [lef_obstructions $lef] {
    lassign $rectangle layer x1 y1 x2 y2
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer eq "NULL"} { error "abstract: no layer $layer" }
    if {[$tech_layer getType] ne "ROUTING" || [$tech_layer getRoutingLevel] >= 5} continue
    if {[dict exists $kept $layer]} { error "abstract: two obstructions on $layer in $lef" }
    dict set kept $layer [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $units)}}]
  }
  if {![dict size $kept]} { error "abstract: no routing obstruction in $lef" }
  return $kept
}

# Signal nets whose wire has a point on a kept layer outside that layer's
# box (the pins are on M5, which is not kept): {net x1 y1 x2 y2 ...} with
# the box of the net's wire points in database units. Points are the
# wire's centre lines and vias (the layer that the decoder gives).
proc abstract_escapes {kept} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set escapes {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set escaped 0
    set box {}
    while {1} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} break
      if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
          $odb::dbWireDecoder_VWIRE]} {
        set layer [[$decoder getLayer] getName]
        continue
      }
      if {$op in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
        set layer [[$decoder getLayer] getName]
      }
      if {$op ni [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} continue
      lassign [$decoder getPoint] x y
      if {![llength $box]} {
        set box [list $x $y $x $y]
      } else {
        lassign $box bx1 by1 bx2 by2
        set box [list [expr {min($bx1, $x)}] [expr {min($by1, $y)}] [expr {max($bx2, $x)}] [expr {max($by2, $y)}]]
      }
      if {$escaped || ![dict exists $kept $layer]} continue
      lassign [dict get $kept $layer] x1 y1 x2 y2
      if {$x < $x1 || $x > $x2 || $y < $y1 || $y > $y2} {
        set escaped 1
        puts "abstract: [$net getName] on $layer at [expr {$x / double($units)}] [expr {$y / double($units)}] um"
      }
    }
    rename $decoder ""
    if {$escaped} {
      dict set escapes [$net getName] $box
    }
  }
  return $escapes
}

# Obstructions over the die outside each kept layer's box, for one route,
# each cut to the box of an escaped net's wire (dict from abstract_escapes)
# grown by 2 um: a strip along the whole edge also pushed the wires of
# untouched nets beside the abstract's edge (R82's first try: an M4 wire
# 11 nm from the strip was routed again into a short on M2).
proc abstract_keepouts {kept escapes} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set units [$block getDbUnitsPerMicron]
  set margin [expr {2 * $units}]
  set die [$block getDieArea]
  set keepouts {}
  dict for {layer box} $kept {
    lassign $box x1 y1 x2 y2
    set strips {}
    if {$y2 < [$die yMax]} { lappend strips [list [$die xMin] $y2 [$die xMax] [$die yMax]] }
    if {$y1 > [$die yMin]} { lappend strips [list [$die xMin] [$die yMin] [$die xMax] $y1] }
    if {$x1 > [$die xMin]} { lappend strips [list [$die xMin] $y1 $x1 $y2] }
    if {$x2 < [$die xMax]} { lappend strips [list $x2 $y1 [$die xMax] $y2] }
    foreach strip $strips {
      lassign $strip s1 t1 s2 t2
      dict for {name net_box} $escapes {
        lassign $net_box n1 m1 n2 m2
        set c1 [expr {max($s1, $n1 - $margin)}]
        set d1 [expr {max($t1, $m1 - $margin)}]
        set c2 [expr {min($s2, $n2 + $margin)}]
        set d2 [expr {min($t2, $m2 + $margin)}]
        if {$c1 >= $c2 || $d1 >= $d2} continue
        lappend keepouts [odb::dbObstruction_create $block [$tech findLayer $layer] $c1 $d1 $c2 $d2]
      }
    }
  }
  return $keepouts
}

# 1 if every obstruction of the new LEF lies within the frozen LEF's
# obstruction on the same layer, and both have the same layers
proc abstract_within {new_lef frozen_lef} {
  set frozen {}
  foreach rectangle [lef_obstructions $frozen_lef] {
    dict lappend frozen [lindex $rectangle 0] [lrange $rectangle 1 end]
  }
  set layers {}
  foreach rectangle [lef_obstructions $new_lef] {
    lassign $rectangle layer x1 y1 x2 y2
    dict set layers $layer 1
    if {![dict exists $frozen $layer]} { return 0 }
    set inside 0
    foreach box [dict get $frozen $layer] {
      lassign $box a1 b1 a2 b2
      if {$x1 >= $a1 && $y1 >= $b1 && $x2 <= $a2 && $y2 <= $b2} { set inside 1 }
    }
    if {!$inside} { return 0 }
  }
  return [expr {[lsort [dict keys $layers]] eq [lsort [dict keys $frozen]]}]
}
