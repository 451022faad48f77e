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

# Only the changed nets are routed, low in the stack
set_routing_layers -signal $::env(METAL_LAYERS)
global_route -verbose
lassign [split $::env(METAL_LAYERS) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $::env(METAL_DRC) -verbose 1
write_def $::env(ROUTED_DEF)
