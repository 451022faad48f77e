# Timing model of the routed block at one corner, with the port timing and the derates of its delay arcs

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# The model writer takes the derates into its checks but not into its delays (clock to output, scan_en to scan_out
# and the clock tree). scripts/derate_model.py scales this raw model afterwards by the derates measured below.
write_timing_model -library_name $::env(LIBRARY) -cell_name acc_slice $::env(RAW_LIBERTY)

# Latest and earliest delay to each output by output edge, from the clock edge at clk for register paths and from
# the input's own arrival for paths from an input port
proc output_delays {from from_input} {
  set delays {}
  foreach {kind delay} {late max early min} {
    foreach edge {rise fall} {
      set ends [find_timing_paths -from $from -${edge}_to [all_outputs] -path_delay $delay -unconstrained \
        -group_path_count 10000 -endpoint_path_count 1]
      foreach end $ends {
        set value [get_property $end arrival]
        if {$from_input} {
          set value [expr {$value - [get_property [lindex [get_property $end points] 0] arrival]}]
        }
        dict set delays [get_full_name [get_property $end endpoint]] $kind $edge $value
      }
    }
  }
  return $delays
}

# Latest and earliest clock latency at the registers and macros, as in the model's clock tree arcs
proc clock_tree {pins} {
  set waveform [[lindex [get_clocks clk] 0] waveform]
  set tree {}
  foreach {kind delay pick} {late max max early min min} {
    foreach edge {rise fall} edge_time $waveform {
      set times [lsearch -all -inline -not -exact [lmap pin $pins {get_property $pin arrival_${delay}_$edge}] ""]
      dict set tree $kind $edge [expr {[tcl::mathfunc::$pick {*}$times] - [sta::time_sta_ui $edge_time]}]
    }
  }
  return $tree
}

# Delays of every arc that the model has: the clock tree, clock to output and inputs straight to outputs. Clock to
# output counts from the registers alone, so that the scan_en to scan_out gates do not count.
proc measure {register_clocks inputs} {
  set found [dict create clock_tree [dict create clk [clock_tree $register_clocks]]]
  dict set found clk [output_delays $register_clocks 0]
  foreach port $inputs {
    set delays [output_delays [get_ports $port] 1]
    if {[dict size $delays]} {
      dict set found $port $delays
    }
  }
  return $found
}

set register_clocks [all_registers -clock_pins]
set inputs [lsort [lmap object [all_inputs -no_clocks] {get_full_name $object}]]
set derated [measure $register_clocks $inputs]

set report [open $::env(PORT_TIMING) w]
puts $report "# ps and fF, rise then fall"
set period [get_property [get_clocks clk] period]
puts $report "period $period"

set outputs [lsort [lmap object [all_outputs] {get_full_name $object}]]
foreach port $outputs {
  puts $report [format "load %s %.4f" $port [expr {[sta::port_ext_pin_cap [get_ports $port] max] * 1e15}]]
  foreach kind {late early} {
    if {[dict exists $derated clk $port $kind]} {
      set values [dict get $derated clk $port $kind]
      puts $report [format "clock_to_output_%s %s %.2f %.2f" $kind $port \
        [dict get $values rise] [dict get $values fall]]
    }
  }
}

# Delays from inputs straight to outputs
dict for {from delays} $derated {
  if {$from in {clock_tree clk}} {
    continue
  }
  dict for {port values} $delays {
    foreach kind {late early} {
      puts $report [format "through_%s %s %s %.2f %.2f" $kind $from $port \
        [dict get $values $kind rise] [dict get $values $kind fall]]
    }
  }
}

# Setup and hold at each input against the clock edge at clk, at the registers and clock gates it reaches. The
# uncertainty is taken off first, as the model leaves it to the top. Paths to outputs do not count, as scan_en also
# reaches scan_out. Inputs that reach no check are left out.
unset_clock_uncertainty [get_clocks clk]
foreach port $inputs {
  set object [get_ports $port]
  set checked {}
  foreach pin [get_fanout -from $object -endpoints_only] {
    if {[get_full_name $pin] ni $outputs} {
      lappend checked $pin
    }
  }
  if {[llength $checked] == 0} {
    continue
  }
  set setup {}
  set hold {}
  foreach edge {rise fall} {
    set late [find_timing_paths -${edge}_from $object -to $checked -path_delay max -group_path_count 1]
    set early [find_timing_paths -${edge}_from $object -to $checked -path_delay min -group_path_count 1]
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

# Derate of each delay arc, as the ratio of its delay with and without the derates: late rise, late fall, early
# rise, early fall
unset_timing_derate
set underated [measure $register_clocks $inputs]
dict for {from delays} $derated {
  dict for {port values} $delays {
    set factors {}
    foreach kind {late early} {
      foreach edge {rise fall} {
        lappend factors [expr {[dict get $values $kind $edge] / [dict get $underated $from $port $kind $edge]}]
      }
    }
    puts $report [format "derate %s %s %.6f %.6f %.6f %.6f" $from $port {*}$factors]
  }
}
close $report
