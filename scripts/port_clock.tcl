# Clock arrival at the registers behind each port group of a routed design, at one corner in functional mode

foreach name {DEF LEFS LIBS SPEF SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "port_clock: $name is not set"
  }
}
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_def $::env(DEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Registers that take a port group's inputs, and those that drive its outputs
set groups {
  "array inputs"    {from {arr_valid arr_overwrite arr_row* arr_data*}}
  "arr_stall"       {to {arr_stall}}
  "command inputs"  {from {cmd_valid cmd_data*}}
  "cmd_ready"       {to {cmd_ready}}
  "drain outputs"   {to {drain_valid drain_data*}}
  "drain_ready"     {from {drain_ready}}
}
puts [format "%-16s %9s %9s %9s %9s" group registers min mean max]
foreach {name rule} $groups {
  lassign $rule direction patterns
  if {$direction eq "from"} {
    set paths [find_timing_paths -from [get_ports $patterns] -group_path_count 100000 -endpoint_path_count 1]
  } else {
    set paths [find_timing_paths -to [get_ports $patterns] -group_path_count 100000 -endpoint_path_count 1000]
  }
  set registers {}
  foreach path $paths {
    set pin [get_property $path [expr {$direction eq "from" ? "endpoint" : "startpoint"}]]
    if {[get_property $pin is_port]} {
      continue
    }
    dict set registers [get_full_name [get_cells -of_objects $pin]] 1
  }
  set arrivals {}
  foreach register [dict keys $registers] {
    foreach pin [get_pins -quiet $register/CLK] {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  if {![llength $arrivals]} {
    error "port_clock: no registers found for $name"
  }
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr {$sum + $arrival}]
  }
  puts [format "%-16s %9d %9.1f %9.1f %9.1f" $name [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] \
    [expr {$sum / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals]]
}
