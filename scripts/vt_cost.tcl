# Delay cost of LVT to RVT swaps, measured one instance at a time on the routed design

proc fail {message} {
  puts stderr "vt_cost: FAIL $message"
  exit 1
}

foreach name {DEF SPEF LIBS LEFS SDC CORNER OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set leakage_libs [expr {[info exists ::env(TT_LIBS)] ? $::env(TT_LIBS) : ""}]
foreach file [concat $::env(DEF) $::env(SPEF) $::env(LIBS) $::env(LEFS) $::env(SDC) $leakage_libs] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
set started [clock milliseconds]
set top_count [expr {[info exists ::env(VT_COST_TOP)] ? $::env(VT_COST_TOP) : 10}]
set sample_size [expr {[info exists ::env(VT_COST_SAMPLE)] ? $::env(VT_COST_SAMPLE) : 40}]
set chosen [expr {[info exists ::env(VT_COST_MASTERS)] ? $::env(VT_COST_MASTERS) : ""}]

# Design and constraints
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
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-9} {
  fail "the session's time unit is not 1 ps"
}
proc timed {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

# LVT combinational instances by master. Clock tree cells are counted but never sampled, because a swap there
# moves the clock of many registers at once.
set instances {}
set clock_cells {}
set on_clock {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![regexp {^(\w+)_ASAP7_75t_L$} $master -> base] || [regexp {^(TAPCELL|FILLER|DECAP|TIE)} $base]} {
    continue
  }
  set lib_cell [lindex [get_lib_cells -quiet "*/$master"] 0]
  if {$lib_cell eq "" || [get_property $lib_cell is_sequential] || [get_property $lib_cell is_clock_gate]} {
    continue
  }
  dict lappend instances $base $cell
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      dict incr clock_cells $base
      dict set on_clock [get_full_name $cell] 1
      break
    }
  }
}
if {$chosen eq ""} {
  set ranked [lsort -integer -decreasing -index 1 [lsort -index 0 [lmap {base cells} $instances { list $base [llength $cells] }]]]
  set chosen [lmap item [lrange $ranked 0 [expr {$top_count - 1}]] { lindex $item 0 }]
}
if {[llength $chosen] == 0} {
  fail "no LVT combinational cells in $::env(DEF)"
}

# Worst late delay over the input-to-output arcs of one instance, with its own load and input slews
proc worst_arc {cell} {
  set worst ""
  foreach edge [get_timing_edges -of_objects $cell] {
    foreach key {delay_max_rise delay_max_fall} {
      set delay [get_property $edge $key]
      if {[timed $delay] && ($worst eq "" || $delay > $worst)} {
        set worst $delay
      }
    }
  }
  return $worst
}

proc worst_output_slack {cell} {
  set worst ""
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {[timed $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# Swaps
# Each instance goes to RVT and back before the next, so neighbours in the sample never see each other's swap.
set results {}
foreach base $chosen {
  set lvt [lindex [get_lib_cells -quiet "*/${base}_ASAP7_75t_L"] 0]
  set rvt [lindex [get_lib_cells -quiet "*/${base}_ASAP7_75t_R"] 0]
  if {$lvt eq "" || $rvt eq ""} {
    fail "$base has no LVT or no RVT Liberty view"
  }
  if {![dict exists $instances $base]} {
    fail "$base has no LVT combinational instance in the design"
  }
  set named {}
  foreach cell [dict get $instances $base] {
    if {![dict exists $on_clock [get_full_name $cell]]} {
      dict set named [get_full_name $cell] $cell
    }
  }
  set cells [lmap name [lsort [dict keys $named]] { dict get $named $name }]
  set step [expr {max(1.0, [llength $cells] / double($sample_size))}]
  set lvt_delays {}
  set rvt_delays {}
  set slack_losses {}
  for {set index 0.0} {int($index) < [llength $cells] && [llength $lvt_delays] < $sample_size} {set index [expr {$index + $step}]} {
    set cell [lindex $cells [expr {int($index)}]]
    set before [worst_arc $cell]
    if {$before eq ""} {
      continue
    }
    set slack_before [worst_output_slack $cell]
    replace_cell $cell $rvt
    set after [worst_arc $cell]
    set slack_after [worst_output_slack $cell]
    replace_cell $cell $lvt
    set restored [worst_arc $cell]
    if {$after eq "" || $restored eq "" || abs($restored - $before) > 0.01} {
      fail "[get_full_name $cell] did not time the same after going back to ${base}_ASAP7_75t_L"
    }
    lappend lvt_delays $before
    lappend rvt_delays $after
    if {$slack_before ne "" && $slack_after ne ""} {
      lappend slack_losses [expr {$slack_before - $slack_after}]
    }
  }
  if {[llength $lvt_delays] == 0} {
    fail "no instance of ${base}_ASAP7_75t_L has a timed arc"
  }
  dict set results $base [dict create count [llength [dict get $instances $base]] \
    clock [expr {[dict exists $clock_cells $base] ? [dict get $clock_cells $base] : 0}] \
    lvt $lvt_delays rvt $rvt_delays slack $slack_losses]
}

# Leakage from the Liberty text: the leakage_power groups of a cell without a when condition, in pW
proc liberty_text {file} {
  if {![info exists ::liberty_texts($file)]} {
    set channel [open $file rb]
    set data [read $channel]
    close $channel
    if {[string match *.gz $file]} {
      set data [zlib gunzip $data]
    }
    set ::liberty_texts($file) $data
  }
  return $::liberty_texts($file)
}

proc leakage {file cell} {
  set text [liberty_text $file]
  if {![regexp {leakage_power_unit\s*:\s*"?1([munpf]?)W"?} $text -> prefix]} {
    fail "$file has no leakage_power_unit"
  }
  set scale [dict get {"" 1e12 m 1e9 u 1e6 n 1e3 p 1.0 f 1e-3} $prefix]
  if {![regexp -indices "cell\\s*\\(\\s*\"?$cell\"?\\s*\\)" $text found]} {
    fail "$file has no cell $cell"
  }
  set start [lindex $found 1]
  if {![regexp -indices -start $start {\n\s*cell\s*\(} $text next]} {
    set next [list [string length $text]]
  }
  set body [string range $text $start [lindex $next 0]]
  set total ""
  foreach {group content} [regexp -all -inline {leakage_power\s*\(\s*\)\s*\{([^\{\}]*)\}} $body] {
    if {[regexp {\mwhen\M} $content] || ![regexp {value\s*:\s*"?([-0-9.eE+]+)} $content -> value]} {
      continue
    }
    set total [expr {($total eq "" ? 0.0 : $total) + $value * $scale}]
  }
  if {$total eq ""} {
    fail "$cell in $file has no leakage_power without a condition"
  }
  return $total
}

# The typical file of a cell has the slow file's name with _TT_ for _SS_
proc leakage_files {lib_cell} {
  set slow [get_property $lib_cell filename]
  set files [list $slow]
  if {$::leakage_libs ne ""} {
    set name [string map {_SS_ _TT_} [file tail $slow]]
    set typical [lsearch -inline -glob $::leakage_libs "*/$name"]
    if {$typical eq ""} {
      fail "no typical Liberty file $name in TT_LIBS"
    }
    lappend files $typical
  }
  return $files
}

proc mean {values} {
  expr {[llength $values] ? [tcl::mathop::+ 0.0 {*}$values] / [llength $values] : 0.0}
}

# Report
set report [open $::env(OUT).partial w]
puts $report "# Delay cost of LVT to RVT swaps at $::env(CORNER) ($::env(SDC), ps)"
puts $report "def $::env(DEF)"
puts $report "spef $::env(SPEF)"
puts $report "corner $::env(CORNER)"
puts $report "sample_per_master $sample_size"
puts $report ""
puts $report "# Delay is the worst late arc delay of the instance, input to output, rise or fall, with its routed load"
puts $report "# and input slews. Each sampled instance is swapped alone and put back. Clock tree cells are not sampled."
puts $report "# Slack lost is the drop of the worst setup slack at the instance's outputs, which includes the load that"
puts $report "# the RVT input pins put on the driver."
puts $report "table vt_cost"
puts $report "master in_design on_clock sampled lvt_ps rvt_ps added_ps ratio max_added_ps slack_lost_ps"
dict for {base result} $results {
  dict with result {
    set added [lmap before $lvt after $rvt { expr {$after - $before} }]
    puts $report [format "%s %d %d %d %.1f %.1f %.1f %.3f %.1f %.1f" $base $count $clock [llength $lvt] [mean $lvt] \
      [mean $rvt] [mean $added] [expr {[mean $rvt] / [mean $lvt]}] [tcl::mathfunc::max {*}$added] [mean $slack]]
  }
}
puts $report "end"

puts $report ""
puts $report "# Leakage of one cell (pW): the sum of its leakage_power groups without a when condition"
puts $report "table vt_leakage"
set columns {lvt_ss_pw rvt_ss_pw}
if {$leakage_libs ne ""} {
  lappend columns lvt_tt_pw rvt_tt_pw
}
set savings_columns ss_saving_pct
if {$leakage_libs ne ""} {
  lappend savings_columns tt_saving_pct
}
puts $report "master [join $columns] [join $savings_columns]"
dict for {base result} $results {
  set values {}
  foreach vt {L R} {
    set lib_cell [lindex [get_lib_cells "*/${base}_ASAP7_75t_$vt"] 0]
    foreach file [leakage_files $lib_cell] {
      lappend values [leakage $file [get_property $lib_cell name]]
    }
  }
  if {$leakage_libs ne ""} {
    lassign $values lvt_ss lvt_tt rvt_ss rvt_tt
    set row [list $lvt_ss $rvt_ss $lvt_tt $rvt_tt]
    set savings [list [expr {100.0 * (1 - $rvt_ss / $lvt_ss)}] [expr {100.0 * (1 - $rvt_tt / $lvt_tt)}]]
  } else {
    lassign $values lvt_ss rvt_ss
    set row [list $lvt_ss $rvt_ss]
    set savings [list [expr {100.0 * (1 - $rvt_ss / $lvt_ss)}]]
  }
  puts $report "$base [join [lmap value $row { format %.1f $value }]] [join [lmap value $savings { format %.1f $value }]]"
}
puts $report "end"

puts $report [format "\nruntime_s %.1f" [expr {([clock milliseconds] - $started) / 1000.0}]]
close $report
file rename -force $::env(OUT).partial $::env(OUT)
puts "vt_cost: wrote $::env(OUT)"
