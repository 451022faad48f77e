# Scratch routing of a metal-only ECO, from the patched DEF. Every net that the ECO does not change becomes a
# special net whose wires are fixed shapes, so that the router can neither move nor reroute it. The nets that only
# gain a load keep their wiring, the others are routed from scratch, all of them on METAL_LAYERS.

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(PATCHED_DEF)

set block [ord::get_db_block]

set routed {}
set kept {}
set file [open $::env(METAL_CHANGES)]
while {[gets $file line] >= 0} {
  lassign $line kind name
  switch -- $kind {
    touched { dict set routed $name 1; dict set kept $name 1 }
    rerouted - new { dict set routed $name 1 }
    spare {}
    default { error "metal route: bad change line: $line" }
  }
}
close $file

# Held nets: wires to special shapes, vias by their origin
set held 0
set shapes 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $routed $name]} {
    if {![dict exists $kept $name] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via ne "NULL" && $via ne ""} {
          set box [$via getBBox]
        } else {
          set via [$shape getVia]
          set box [$via getBBox]
        }
        odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "Metal route: $held nets held with $shapes shapes, [dict size $routed] nets to route, [dict size $kept] keep their wiring"

# Only the changed nets are routed, low in the stack. A kept net that climbs above the top layer would be routed
# again whole, so the router may use the layers up to its highest wire, which are blocked everywhere but around
# the kept wires there.
lassign [split $::env(METAL_LAYERS) -] bottom top
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top] getRoutingLevel]
set detail_top $top
set windows {}
set margin [expr {round(0.2 * [$block getDbUnitsPerMicron])}]
foreach net [$block getNets] {
  if {![dict exists $kept [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    set layer [expr {[$shape isVia] ? [[$shape getTechVia] getTopLayer] : [$shape getTechLayer]}]
    if {[$layer getRoutingLevel] > $top_level} {
      lappend windows [list [expr {[$shape xMin] - $margin}] [expr {[$shape yMin] - $margin}] \
        [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}]]
      if {[$layer getRoutingLevel] > [[$tech findLayer $detail_top] getRoutingLevel]} {
        set detail_top [$layer getName]
      }
    }
  }
}
set die [$block getDieArea]
for {set level [expr {$top_level + 1}]} {$level <= [[$tech findLayer $detail_top] getRoutingLevel]} {incr level} {
  set layer [$tech findRoutingLayer $level]
  set xs [list [$die xMin] [$die xMax]]
  foreach window $windows {
    lappend xs [lindex $window 0] [lindex $window 2]
  }
  set xs [lsort -integer -unique $xs]
  foreach x1 [lrange $xs 0 end-1] x2 [lrange $xs 1 end] {
    set ys [list [$die yMin] [$die yMax]]
    foreach window $windows {
      lassign $window wx1 wy1 wx2 wy2
      if {$wx1 < $x2 && $wx2 > $x1} {
        lappend ys $wy1 $wy2
      }
    }
    set ys [lsort -integer -unique $ys]
    foreach y1 [lrange $ys 0 end-1] y2 [lrange $ys 1 end] {
      set open 0
      foreach window $windows {
        lassign $window wx1 wy1 wx2 wy2
        if {$wx1 <= $x1 && $wx2 >= $x2 && $wy1 <= $y1 && $wy2 >= $y2} {
          set open 1
        }
      }
      if {!$open} {
        odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
      }
    }
  }
}
puts "Metal route: [llength $windows] kept wire pieces above $top, detailed routing up to $detail_top"

set_routing_layers -signal $::env(METAL_LAYERS)
global_route -verbose
detailed_route -bottom_routing_layer $bottom -top_routing_layer $detail_top -output_drc $::env(METAL_DRC) -verbose 1
write_def $::env(ROUTED_DEF)
