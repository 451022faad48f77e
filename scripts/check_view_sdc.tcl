# Hand-off SDC of one mode and corner against the mode's own constraints, timed on the netlist and SPEF views

set limit 0.5
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc finish {label} {
  global failures
  if {$failures} {
    puts "FAIL $label: $failures findings"
    exit 1
  }
  puts "PASS $label"
}

# Plain SDC: every command is an SDC command, and the only substitutions are object queries
set sdc_commands {
  create_clock create_generated_clock current_design current_instance group_path sdc_version set_case_analysis
  set_clock_gating_check set_clock_groups set_clock_latency set_clock_sense set_clock_transition
  set_clock_uncertainty set_data_check set_disable_timing set_drive set_driving_cell set_false_path set_fanout_load
  set_hierarchy_separator set_ideal_latency set_ideal_network set_ideal_transition set_input_delay
  set_input_transition set_load set_logic_dc set_logic_one set_logic_zero set_max_area set_max_capacitance
  set_max_delay set_max_fanout set_max_time_borrow set_max_transition set_min_capacitance set_min_delay
  set_min_pulse_width set_multicycle_path set_operating_conditions set_output_delay set_port_fanout_number
  set_propagated_clock set_resistance set_sense set_timing_derate set_units set_voltage set_wire_load_min_block_size
  set_wire_load_mode set_wire_load_model set_wire_load_selection_group
  all_clocks all_inputs all_outputs all_registers get_cells get_clocks get_lib_cells get_lib_pins get_libs
  get_nets get_pins get_ports
}

proc ignore {args} {}

# with_output_to_variable runs its script in a scope of its own and drops its errors, so the capture is done here
proc captured {script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
  list $code $result $text
}

proc check_plain {path} {
  global sdc_commands
  set plain [interp create]
  foreach command [$plain eval {info commands}] {
    $plain hide $command
  }
  foreach command $sdc_commands {
    $plain alias $command ignore
  }
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set command ""
  set number 0
  foreach line $lines {
    incr number
    if {$command eq ""} {
      if {[regexp {^\s*(#|$)} $line]} {
        continue
      }
      set first $number
    }
    append command $line \n
    if {![info complete $command]} {
      continue
    }
    if {[catch {$plain eval $command} message]} {
      fail "[file tail $path] line $first is not plain SDC: $message"
    }
    set command ""
  }
  interp delete $plain
}

proc read_design {} {
  # OpenROAD links the netlist against the kit's LEF, OpenSTA against the Liberty alone
  if {[info exists ::env(LEFS)]} {
    foreach lef $::env(LEFS) {
      read_lef $lef
    }
  }
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(NETLIST)
  link_design acc_slice
  read_spef $::env(SPEF)
}

proc path_slack {paths} {
  if {![llength $paths]} {
    return none
  }
  format %.3f [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
}

# Worst slack overall, at every endpoint and from every input port, for setup and hold
proc slacks {} {
  set found {}
  foreach {check bound} {setup max hold min} {
    dict set found "$check all" [path_slack [find_timing_paths -path_delay $bound]]
    foreach end [find_timing_paths -path_delay $bound -group_path_count 100000 -endpoint_path_count 1] {
      dict set found "$check [get_full_name [get_property $end endpoint]]" [format %.3f [get_property $end slack]]
    }
    foreach port [all_inputs -no_clocks] {
      dict set found "$check from:[get_full_name $port]" [path_slack [find_timing_paths -from $port -path_delay $bound]]
    }
  }
  return $found
}

set files [list netlist $::env(NETLIST) spef $::env(SPEF) libs $::env(LIBS)]

# Reference run: the source constraints as sign-off reads them (tree built, scan_en held), slacks to REPORT.
# Otherwise the stand-alone SDC is read and compared with REFERENCE, such a report.
if {[info exists ::env(ORIGINAL)]} {
  read_design
  set ::clock_tree_built 1
  unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
  source $::env(ORIGINAL)
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation

  set report [open $::env(REPORT) w]
  puts $report "# Slacks of $::env(ORIGINAL) (ps)"
  dict for {key value} $files {
    puts $report [list $key $value]
  }
  dict for {key value} [slacks] {
    puts $report "$key $value"
  }
  close $report
  puts "Wrote $::env(REPORT)"
  exit 0
}

set sdc $::env(SDC)
set label [file tail $sdc]
check_plain $sdc
if {$failures} {
  finish $label
}

read_design
lassign [captured {read_sdc $sdc}] code message messages
if {$code} {
  puts $messages
  fail "$label can't be read: $message"
  finish $label
}
if {[string trim $messages] ne ""} {
  puts $messages
  fail "$label gives messages while it is read"
}

# Every endpoint timed, every port with its delays
lassign [captured {
  check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -multiple_clock -no_clock -loops \
    -generated_clocks
}] code message findings
if {$code} {
  fail "check_setup: $message"
}
set finding ""
foreach line [split $findings \n] {
  if {[regexp {^\s*$} $line]} {
    continue
  }
  if {[regsub {^(\[WARNING \S+\] |Warning: )} $line "" title]} {
    if {$finding ne ""} {
      fail $finding
    }
    set finding [string trimright $title .]
    set names 0
  } elseif {[incr names] <= 5} {
    append finding [expr {$names == 1 ? ": " : ", "}] [string trim $line]
  } elseif {$names == 6} {
    append finding ", ..."
  }
}
if {$finding ne ""} {
  fail $finding
}

# Slacks against the source constraints on the same files
set reference {}
set file [open $::env(REFERENCE)]
foreach line [split [read $file] \n] {
  if {[regexp {^(netlist|spef|libs) } $line]} {
    if {[join [lindex $line 1]] ne [join [dict get $files [lindex $line 0]]]} {
      fail "the reference was timed with another [lindex $line 0]: [lindex $line 1]"
    }
  } elseif {[regexp {^(setup|hold) (\S+) (\S+)$} $line -> check name value]} {
    dict set reference "$check $name" $value
  }
}
close $file
set view [slacks]

set largest 0.0
set compared 0
set misses {}
foreach key [lsort -unique [concat [dict keys $reference] [dict keys $view]]] {
  set original none
  set own none
  if {[dict exists $reference $key]} {
    set original [dict get $reference $key]
  }
  if {[dict exists $view $key]} {
    set own [dict get $view $key]
  }
  if {$original eq "none" && $own eq "none"} {
    continue
  }
  incr compared
  if {$original eq "none" || $own eq "none"} {
    lappend misses "$key: original $original, view $own"
    continue
  }
  set difference [expr {abs($own - $original)}]
  set largest [expr {max($largest, $difference)}]
  if {$difference > $limit} {
    lappend misses "$key: original $original, view $own"
  }
}

puts [format "%-22s %12s %12s" "$label (ps)" original view]
foreach check {setup hold} {
  puts [format "%-22s %12s %12s" "worst $check" [dict get $reference "$check all"] [dict get $view "$check all"]]
}
puts [format "Compared %d slacks (endpoints and input ports, setup and hold), largest difference %.3f ps" \
  $compared $largest]
foreach miss [lrange $misses 0 9] {
  fail "slack differs by more than $limit ps at $miss"
}
if {[llength $misses] > 10} {
  fail "[expr {[llength $misses] - 10}] more slacks differ"
}
finish $label
