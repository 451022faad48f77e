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
# again whole, so the router may use the layers up to its highest wire, but those layers and the cut layers below
# them are blocked everywhere except around the kept nets' own old shapes.
lassign [split $::env(METAL_LAYERS) -] bottom top
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top] getRoutingLevel]
set detail_top $top
set dbu [$block getDbUnitsPerMicron]
# A window leaves a kept wire 0.2 um of its layer and a kept via 0.06 um of its cut layer, so that both keep their
# spacing and are not routed again. With 0.01 um around the cuts the router rerouted two kept nets whole, and with
# the cut layers open it put a new via on M5 beside a kept wire.
set metal_margin [expr {round(0.2 * $dbu)}]
set cut_margin [expr {round(0.06 * $dbu)}]
set windows {}
proc add_window {layer x1 y1 x2 y2} {
  upvar windows windows metal_margin metal_margin cut_margin cut_margin
  set margin [expr {[$layer getType] eq "CUT" ? $cut_margin : $metal_margin}]
  dict lappend windows [$layer getName] [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] \
    [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
}
foreach net [$block getNets] {
  if {![dict exists $kept [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    if {![$shape isVia]} {
      set layer [$shape getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        add_window $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        if {[$layer getRoutingLevel] > [[$tech findLayer $detail_top] getRoutingLevel]} {
          set detail_top [$layer getName]
        }
      }
      continue
    }
    set via [$shape getTechVia]
    if {[[$via getTopLayer] getRoutingLevel] <= $top_level} {
      continue
    }
    set via_box [$via getBBox]
    set x [expr {[$shape xMin] - [$via_box xMin]}]
    set y [expr {[$shape yMin] - [$via_box yMin]}]
    foreach box [$via getBoxes] {
      add_window [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
    }
    if {[[$via getTopLayer] getRoutingLevel] > [[$tech findLayer $detail_top] getRoutingLevel]} {
      set detail_top [[$via getTopLayer] getName]
    }
  }
}

# Blocked layers: the cut layer above the top layer up to the highest kept wire, over the whole die
set die [$block getDieArea]
set region [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set blocked {}
set top_number [[$tech findLayer $top] getNumber]
set detail_number [[$tech findLayer $detail_top] getNumber]
foreach layer [$tech getLayers] {
  if {[$layer getNumber] > $top_number && [$layer getNumber] <= $detail_number} {
    lappend blocked $layer
  }
}
set obstructions 0
foreach layer $blocked {
  set holes [expr {[dict exists $windows [$layer getName]] ? [dict get $windows [$layer getName]] : {}}]
  lassign $region rx1 ry1 rx2 ry2
  set xs [list $rx1 $rx2]
  foreach hole $holes {
    lappend xs [expr {max($rx1, min($rx2, [lindex $hole 0]))}] [expr {max($rx1, min($rx2, [lindex $hole 2]))}]
  }
  set xs [lsort -integer -unique $xs]
  foreach x1 [lrange $xs 0 end-1] x2 [lrange $xs 1 end] {
    set ys [list $ry1 $ry2]
    foreach hole $holes {
      lassign $hole hx1 hy1 hx2 hy2
      if {$hx1 < $x2 && $hx2 > $x1} {
        lappend ys [expr {max($ry1, min($ry2, $hy1))}] [expr {max($ry1, min($ry2, $hy2))}]
      }
    }
    set ys [lsort -integer -unique $ys]
    foreach y1 [lrange $ys 0 end-1] y2 [lrange $ys 1 end] {
      set open 0
      foreach hole $holes {
        lassign $hole hx1 hy1 hx2 hy2
        if {$hx1 <= $x1 && $hx2 >= $x2 && $hy1 <= $y1 && $hy2 >= $y2} {
          set open 1
        }
      }
      if {!$open} {
        odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
        incr obstructions
      }
    }
  }
}
puts "Metal route: kept wires above $top open [llength [concat {*}[dict values $windows]]] windows, detailed routing up to\
 $detail_top, $obstructions obstructions on [llength $blocked] layers"

set_routing_layers -signal $::env(METAL_LAYERS)
global_route -verbose
detailed_route -bottom_routing_layer $bottom -top_routing_layer $detail_top -output_drc $::env(METAL_DRC) -verbose 1
write_def $::env(ROUTED_DEF)
