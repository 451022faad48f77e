# BF16 zero drains as +0: each lane's field of the drain output registers clears its sign bit when bits 14 to 0
# are zero, built from the lane's spares. The zero test reads the registers' D nets, so it sees the value that is
# loaded, and bit 15 gets
#   D15 = INV(OAI22(NAND4(z0, z1, z2, z3), NAND2(z4, z5), D15old, D15old))
# with z0 = NOR4(D0..D3), z1 = NOR4(D4..D7), z2 = NOR2(D8, D9), z3 = NOR2(D10, D11), z4 = NOR2(D12, D13) and
# z5 = INV(D14).
#
# METAL_LANES names the lanes to change, METAL_ZERO_BITS the bits that the zero test reads (0 to 14). Both are
# there for the planted faults. Every change is written to METAL_CHANGES: the nets that gain a load (touched,
# their wiring is kept), the nets to route again whole, the new nets and the spares used.

set block [ord::get_db_block]
set lanes [expr {[info exists ::env(METAL_LANES)] ? $::env(METAL_LANES) : {0 1 2 3}}]
set zero_bits [expr {[info exists ::env(METAL_ZERO_BITS)] ? $::env(METAL_ZERO_BITS) : {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}}]

# Instances by their plain names, without the escapes of the netlist
set plain_insts {}
foreach inst [$block getInsts] {
  dict set plain_insts [string map {\\ {}} [$inst getName]] $inst
}

proc metal_inst {name} {
  global plain_insts
  if {![dict exists $plain_insts $name]} {
    error "metal ECO: no instance $name"
  }
  return [dict get $plain_insts $name]
}

proc metal_connect {inst pin net} {
  global touched_nets rerouted_nets
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set rerouted_nets [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
}

set touched_nets {}
set rerouted_nets {}
set new_nets {}
set used {}

foreach lane $lanes {
  set spare "spare_lane${lane}"
  foreach name [list ${spare}_nor40 ${spare}_nor41 ${spare}_nor20 ${spare}_nor21 ${spare}_nor22 ${spare}_inverter0 \
      ${spare}_nand40 ${spare}_nand20 ${spare}_oai220 ${spare}_inverter1] {
    set inst [metal_inst $name]
    $inst setDoNotTouch 0
    lappend used $name
  }
  foreach tie [list ${spare}_tie0 ${spare}_tie1] {
    set net [[[metal_inst $tie] findITerm L] getNet]
    $net setDoNotTouch 0
  }

  # D nets of the lane's field
  set data {}
  for {set bit 0} {$bit < 16} {incr bit} {
    set flop [metal_inst "u_drain_port.drain_data\[[expr {16 * $lane + $bit}]\]\$_DFF_P_"]
    set net [[$flop findITerm D] getNet]
    if {$net eq "NULL"} {
      error "metal ECO: [$flop getName] has no D net"
    }
    lappend data $net
  }
  set sign_flop [metal_inst "u_drain_port.drain_data\[[expr {16 * $lane + 15}]\]\$_DFF_P_"]

  # Zero test inputs. A bit left out of the test is tied low at its gate input instead.
  set low [[[metal_inst ${spare}_tie0] findITerm L] getNet]
  proc data_bit {bit} {
    upvar data data zero_bits zero_bits low low touched_nets touched_nets
    if {[lsearch -exact $zero_bits $bit] < 0} {
      return $low
    }
    set net [lindex $data $bit]
    dict set touched_nets [$net getName] 1
    return $net
  }
  set groups [list \
    [list ${spare}_nor40 {A B C D} {0 1 2 3} z0] \
    [list ${spare}_nor41 {A B C D} {4 5 6 7} z1] \
    [list ${spare}_nor20 {A B} {8 9} z2] \
    [list ${spare}_nor21 {A B} {10 11} z3] \
    [list ${spare}_nor22 {A B} {12 13} z4] \
    [list ${spare}_inverter0 {A} {14} z5]]
  foreach group $groups {
    lassign $group name pins bits label
    set inst [metal_inst $name]
    foreach pin $pins bit $bits {
      metal_connect $inst $pin [data_bit $bit]
    }
    set net [odb::dbNet_create $block "eco_bf16_lane${lane}_$label"]
    metal_connect $inst Y $net
    dict set new_nets [$net getName] 1
    set zero($label) $net
  }

  # Any bit set among 11 to 0, and among 14 to 12
  set any_low [odb::dbNet_create $block "eco_bf16_lane${lane}_any_low"]
  set inst [metal_inst ${spare}_nand40]
  foreach pin {A B C D} label {z0 z1 z2 z3} {
    metal_connect $inst $pin $zero($label)
  }
  metal_connect $inst Y $any_low
  set any_high [odb::dbNet_create $block "eco_bf16_lane${lane}_any_high"]
  set inst [metal_inst ${spare}_nand20]
  metal_connect $inst A $zero(z4)
  metal_connect $inst B $zero(z5)
  metal_connect $inst Y $any_high

  # Sign kept only with a non-zero magnitude
  set sign [lindex $data 15]
  set sign_low [odb::dbNet_create $block "eco_bf16_lane${lane}_sign_n"]
  set inst [metal_inst ${spare}_oai220]
  metal_connect $inst A1 $any_low
  metal_connect $inst A2 $any_high
  metal_connect $inst B1 $sign
  metal_connect $inst B2 $sign
  metal_connect $inst Y $sign_low
  set sign_new [odb::dbNet_create $block "eco_bf16_lane${lane}_sign"]
  set inst [metal_inst ${spare}_inverter1]
  metal_connect $inst A $sign_low
  metal_connect $inst Y $sign_new
  metal_connect $sign_flop D $sign_new
  foreach net [list $any_low $any_high $sign_low $sign_new] {
    dict set new_nets [$net getName] 1
  }
}

# A net that loses a pin is routed again whole, so its old wire to that pin goes; one that only gains a load keeps
# its wiring
foreach name [dict keys $rerouted_nets] {
  dict unset touched_nets $name
}
foreach name [dict keys $new_nets] {
  dict unset rerouted_nets $name
}
set changes [open $::env(METAL_CHANGES) w]
foreach {kind names} [list touched [dict keys $touched_nets] rerouted [dict keys $rerouted_nets] \
    new [dict keys $new_nets] spare $used] {
  foreach name [lsort $names] {
    puts $changes "$kind $name"
  }
}
close $changes
puts "Metal ECO: lanes $lanes, [llength $used] spares, [dict size $touched_nets] nets gain a load,\
 [dict size $rerouted_nets] routed again, [dict size $new_nets] new"
