# Timing model of the routed block at one corner, with the port timing it is checked against

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

write_timing_model -library_name $::env(LIBRARY) -cell_name acc_slice $::env(LIBERTY)

# Port timing of the routed design
set report [open $::env(PORT_TIMING) w]
puts $report "# ps and fF, rise then fall"
set period [get_property [get_clocks clk] period]
puts $report "period $period"

# Clock to output from the registers alone, so that the scan_en to scan_out gates do not count
set register_clocks [all_registers -clock_pins]
foreach {kind delay} {clock_to_output_late max clock_to_output_early min} {
  foreach edge {rise fall} {
    set ends [find_timing_paths -from $register_clocks -${edge}_to [all_outputs] -path_delay $delay \
      -group_path_count 10000 -endpoint_path_count 1]
    foreach end $ends {
      dict set arrivals $kind [get_full_name [get_property $end endpoint]] $edge [get_property $end arrival]
    }
  }
}
foreach port [lsort [lmap object [all_outputs] {get_full_name $object}]] {
  puts $report [format "load %s %.4f" $port [expr {[sta::port_ext_pin_cap [get_ports $port] max] * 1e15}]]
  foreach kind {clock_to_output_late clock_to_output_early} {
    if {[dict exists $arrivals $kind $port]} {
      set values [dict get $arrivals $kind $port]
      puts $report [format "%s %s %.2f %.2f" $kind $port [dict get $values rise] [dict get $values fall]]
    }
  }
}

# Setup and hold at each input as the routed design needs them, against the clock edge at clk. Only paths that end
# at registers count, as scan_en also reaches scan_out. Inputs that reach no register are left out.
set data_pins [all_registers -data_pins]
foreach port [lsort [lmap object [all_inputs] {get_full_name $object}]] {
  if {$port eq "clk"} {
    continue
  }
  set object [get_ports $port]
  set setup {}
  set hold {}
  foreach edge {rise fall} {
    set late [find_timing_paths -${edge}_from $object -to $data_pins -path_delay max -group_path_count 1]
    set early [find_timing_paths -${edge}_from $object -to $data_pins -path_delay min -group_path_count 1]
    if {[llength $late] == 0 || [llength $early] == 0} {
      continue
    }
    lappend setup [expr {$period - [get_property $object arrival_max_$edge] - [get_property $late slack]}]
    lappend hold [expr {[get_property $object arrival_min_$edge] - [get_property $early slack]}]
  }
  if {[llength $setup] == 2} {
    puts $report [format "setup %s %.2f %.2f" $port {*}$setup]
    puts $report [format "hold %s %.2f %.2f" $port {*}$hold]
  }
}
close $report
