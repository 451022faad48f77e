# Timing profile of a routed design at one corner and in one mode

proc fail {message} {
  puts stderr "timing_profile: FAIL $message"
  exit 1
}

foreach name {DEF SPEF LIBS LEFS SDC MODE CORNER OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [concat $::env(DEF) $::env(SPEF) $::env(LIBS) $::env(LEFS) $::env(SDC)] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
set started [clock milliseconds]
set hold_pattern [expr {[info exists ::env(HOLD_PATTERN)] ? $::env(HOLD_PATTERN) : "hold*"}]
set bin_count [expr {[info exists ::env(PROFILE_BINS)] ? $::env(PROFILE_BINS) : 120}]
set bin_width 10.0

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

# Slacks are read in the session's time unit, and the report is in ps
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-9} {
  fail "the session's time unit is not 1 ps"
}
proc timed {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

# Masters
# Every standard cell must have a Liberty view and a LEF size, or its slacks and area would go missing unseen.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set flavour_names {L LVT SL SLVT R RVT}
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $masters $name]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    dict set masters $name [dict create kind macro area $area]
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    dict set masters $name [dict create kind physical area $area]
    continue
  }
  if {![regexp {_ASAP7_75t_(L|SL|R)$} $name -> suffix]} {
    fail "master $name has no known Vt suffix"
  }
  set lib_cell [get_lib_cells -quiet "*/$name"]
  if {[llength $lib_cell] == 0} {
    fail "master $name has no Liberty view"
  }
  if {$area <= 0} {
    fail "master $name has no LEF size"
  }
  set lib_cell [lindex $lib_cell 0]
  set sequential [expr {[get_property $lib_cell is_sequential] || [get_property $lib_cell is_clock_gate]}]
  dict set masters $name [dict create kind standard area $area flavour [dict get $flavour_names $suffix] \
    sequential $sequential clock_gate [get_property $lib_cell is_clock_gate] delay [string match HB* $name]]
}
proc master_info {name key} {
  dict get $::masters $name $key
}

# Vt mix
set vt_cells {LVT 0 SLVT 0 RVT 0}
set vt_area {LVT 0.0 SLVT 0.0 RVT 0.0}
set physical_cells 0
set macro_cells 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  switch [master_info $name kind] {
    physical { incr physical_cells }
    macro { incr macro_cells }
    standard {
      set flavour [master_info $name flavour]
      dict incr vt_cells $flavour
      dict set vt_area $flavour [expr {[dict get $vt_area $flavour] + [master_info $name area]}]
    }
  }
}
set standard_cells [tcl::mathop::+ {*}[dict values $vt_cells]]
if {$standard_cells == 0} {
  fail "no standard cells in $::env(DEF)"
}

# Summary slacks
set summary [dict create \
  setup_wns_ps [expr {[sta::worst_slack_cmd max] * 1e12}] \
  setup_tns_ps [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
  setup_violating_endpoints [sta::endpoint_violation_count max] \
  hold_wns_ps [expr {[sta::worst_slack_cmd min] * 1e12}] \
  hold_tns_ps [expr {[sta::total_negative_slack_cmd min] * 1e12}] \
  hold_violating_endpoints [sta::endpoint_violation_count min]]

# Endpoints by kind
set endpoint_kinds {register_d register_si register_other sram clock_gate output other}
set internal_endpoints {}
foreach kind $endpoint_kinds {
  dict set endpoint_stats $kind [dict create endpoints 0 timed 0 setup {} hold {}]
}
set setup_slacks {}
foreach pin [sta::endpoints] {
  if {[$pin is_top_level_port]} {
    set kind output
  } else {
    lappend internal_endpoints $pin
    set master [get_property [$pin instance] ref_name]
    if {[master_info $master kind] eq "macro"} {
      set kind sram
    } elseif {[master_info $master kind] ne "standard"} {
      set kind other
    } elseif {[master_info $master clock_gate]} {
      set kind clock_gate
    } elseif {[master_info $master sequential]} {
      switch [get_property $pin lib_pin_name] {
        D { set kind register_d }
        SI { set kind register_si }
        default { set kind register_other }
      }
    } else {
      set kind other
    }
  }
  dict with endpoint_stats $kind {
    incr endpoints
    set slack [get_property $pin slack_max]
    if {[timed $slack]} {
      incr timed
      lappend setup $slack
      if {$kind ne "other"} {
        lappend setup_slacks [list $slack [expr {[string match register_* $kind] ? "register" : $kind}]]
      }
    }
    set slack [get_property $pin slack_min]
    if {[timed $slack]} {
      lappend hold $slack
    }
  }
}
if {[llength $setup_slacks] == 0} {
  fail "no checked endpoint has a setup slack in $::env(MODE) mode at $::env(CORNER)"
}

# Worst paths
# Internal hold paths start at a register or SRAM clock pin and end anywhere but at an output port.
proc worst_path {label args} {
  set path_end [find_timing_paths {*}$args -group_path_count 1]
  if {[llength $path_end] == 0} {
    fail "no $label path found"
  }
  set path_end [lindex $path_end 0]
  list [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]]
}
set worst_paths [dict create \
  setup [worst_path setup -path_delay max] \
  hold_internal [worst_path "internal hold" -path_delay min -from [all_registers -clock_pins] -to $internal_endpoints] \
  hold_input [worst_path "input hold" -path_delay min -from [all_inputs -no_clocks]]]

# Slack histograms
# Bins are 10 ps wide with edges on multiples of 10 ps, so reports of two layouts line up. The last row holds
# everything above the top bin.
proc histogram_bins {slacks} {
  set lowest [tcl::mathfunc::min {*}[lmap item $slacks { lindex $item 0 }]]
  set first [expr {int(floor($lowest / $::bin_width))}]
  set counts {}
  foreach item $slacks {
    lassign $item slack column
    set bin [expr {int(floor($slack / $::bin_width)) - $first}]
    if {$bin >= $::bin_count} {
      set bin $::bin_count
    }
    dict incr counts $bin,$column
    dict incr counts $bin,all
  }
  list $first $counts
}

proc histogram_table {report name columns slacks} {
  lassign [histogram_bins $slacks] first counts
  puts $report "table $name"
  puts $report "bin_ps [join [concat all $columns]]"
  for {set bin 0} {$bin <= $::bin_count} {incr bin} {
    set label [expr {$bin < $::bin_count ? int(($first + $bin) * $::bin_width) : "rest"}]
    set row [list $label]
    foreach column [concat all $columns] {
      lappend row [expr {[dict exists $counts $bin,$column] ? [dict get $counts $bin,$column] : 0}]
    }
    puts $report [join $row]
  }
  puts $report "end"
}

# Worst setup slack of each standard cell over its pins
set cell_slack {}
foreach pin [get_pins -of_objects [get_cells *]] {
  set slack [get_property $pin slack_max]
  if {![timed $slack]} {
    continue
  }
  set cell [get_full_name [$pin instance]]
  if {![dict exists $cell_slack $cell] || $slack < [dict get $cell_slack $cell]} {
    dict set cell_slack $cell $slack
  }
}
set cell_slacks {}
set untimed_cells 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[master_info $master kind] ne "standard"} {
    continue
  }
  set column [expr {[master_info $master sequential] ? "sequential" : "combinational"}]
  set name [get_full_name $cell]
  if {[dict exists $cell_slack $name]} {
    lappend cell_slacks [list [dict get $cell_slack $name] $column]
  } else {
    incr untimed_cells
  }
}
if {[llength $cell_slacks] == 0} {
  fail "no standard cell has a setup slack"
}

# Hold cells
# Repair names its hold buffers after the pattern. Should a flow name them otherwise, the delay cells are still
# there, and the report stops rather than show no hold cells.
set hold_cells {}
set delay_cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match $hold_pattern [$inst getName]]} {
    dict set hold_cells [$inst getName] $inst
  } elseif {[master_info $master kind] eq "standard" && [master_info $master delay]} {
    regexp {^[A-Za-z_]*} [$inst getName] prefix
    dict lappend delay_cells [expr {$prefix eq "" ? "(digits)" : $prefix}] $inst
  }
}
set allow_none [expr {[info exists ::env(HOLD_CELLS_NONE)] && $::env(HOLD_CELLS_NONE)}]
if {[dict size $hold_cells] == 0 && [dict size $delay_cells] && !$allow_none} {
  set other [tcl::mathop::+ {*}[lmap {prefix insts} $delay_cells { llength $insts }]]
  fail "no instance matches $hold_pattern, but $other delay cells are placed; set HOLD_PATTERN, or HOLD_CELLS_NONE=1"
}

proc signal_terms {inst io} {
  set terms {}
  foreach term [$inst getITerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    if {[[$term getMTerm] getIoType] eq $io} {
      lappend terms $term
    }
  }
  return $terms
}

# One input and one output each: the net in and the net out
dict for {name inst} $hold_cells {
  set inputs [signal_terms $inst INPUT]
  set outputs [signal_terms $inst OUTPUT]
  if {[llength $inputs] != 1 || [llength $outputs] != 1} {
    fail "hold cell $name ([[$inst getMaster] getName]) is no buffer"
  }
  dict set hold_nets $name [list [[lindex $inputs 0] getNet] [[lindex $outputs 0] getNet]]
}

proc net_driver {net} {
  if {$net eq "NULL"} {
    return [list none ""]
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      return [list port [$port getName]]
    }
  }
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getIoType] eq "OUTPUT"} {
      return [list cell [[$term getInst] getName]]
    }
  }
  return [list none ""]
}

# Where the chain of a hold cell starts: an input port, or the first driver that is no hold cell.
# A port buffer between the port and the chain is looked through.
proc chain_start {name} {
  set seen {}
  while {1} {
    lassign [net_driver [lindex [dict get $::hold_nets $name] 0]] kind driver
    if {$kind ne "cell" || ![dict exists $::hold_cells $driver] || $driver in $seen} {
      break
    }
    lappend seen $name
    set name $driver
  }
  if {$kind ne "cell"} {
    return [list $kind $driver]
  }
  set inst [$::block findInst $driver]
  set master [[$inst getMaster] getName]
  set inputs [signal_terms $inst INPUT]
  if {[master_info $master kind] eq "standard" && [get_property [get_lib_cells "*/$master"] is_buffer]
      && [llength $inputs] == 1} {
    lassign [net_driver [[lindex $inputs 0] getNet]] before port
    if {$before eq "port"} {
      return [list port $port]
    }
  }
  return [list cell $driver]
}

# The pins that a hold cell reaches through the hold cells after it, as {instance pin} or {port name}
proc chain_ends {name} {
  if {[dict exists $::chain_ends $name]} {
    return [dict get $::chain_ends $name]
  }
  dict set ::chain_ends $name {}
  set ends {}
  set net [lindex [dict get $::hold_nets $name] 1]
  if {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      lappend ends [list port [$port getName]]
    }
    foreach term [$net getITerms] {
      if {[[$term getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set load [[$term getInst] getName]
      if {[dict exists $::hold_cells $load]} {
        lappend ends {*}[chain_ends $load]
      } else {
        lappend ends [list $load [[$term getMTerm] getName]]
      }
    }
  }
  set ends [lsort -unique $ends]
  dict set ::chain_ends $name $ends
  return $ends
}

# Causes, in this order: scan links (every end is a flop's SI), array inputs (arr_*), other inputs, macro inputs
# (any end at an SRAM pin) and functional paths
set chain_ends {}
set hold_classes {scan_links array_inputs other_inputs macro_inputs functional_paths}
foreach class $hold_classes {
  dict set hold_stats $class [dict create cells 0 chains 0 area 0.0 wire 0 unrouted 0]
}
set hold_masters {}
set other_ports {}
dict for {name inst} $hold_cells {
  lassign [chain_start $name] start_kind start
  set ends [chain_ends $name]
  set scan [expr {[llength $ends] > 0}]
  set macro 0
  foreach end $ends {
    lassign $end load pin
    set kind [expr {$load eq "port" ? "port" : [master_info [[[$block findInst $load] getMaster] getName] kind]}]
    if {$kind ne "standard" || $pin ne "SI" || ![master_info [[[$block findInst $load] getMaster] getName] sequential]} {
      set scan 0
    }
    if {$kind eq "macro"} {
      set macro 1
    }
  }
  if {$scan} {
    set class scan_links
  } elseif {$start_kind eq "port" && [string match arr_* $start]} {
    set class array_inputs
  } elseif {$start_kind eq "port"} {
    set class other_inputs
    dict incr other_ports [regsub {\[\d+\]$} $start {[*]}]
  } elseif {$macro} {
    set class macro_inputs
  } else {
    set class functional_paths
  }

  dict set hold_class $name [list $class $start $ends]

  lassign [dict get $hold_nets $name] in_net out_net
  set head [expr {![dict exists $hold_cells [lindex [net_driver $in_net] 1]]}]
  set routing [expr {$out_net eq "NULL" ? "NULL" : [$out_net getWire]}]
  set master [[$inst getMaster] getName]
  dict incr hold_masters $master
  dict with hold_stats $class {
    incr cells
    incr chains $head
    set area [expr {$area + [master_info $master area]}]
    if {$routing eq "NULL"} {
      incr unrouted
    } else {
      incr wire [$routing getLength]
    }
  }
}

# Report
# Written under a temporary name and moved into place at the end, so a failed run leaves no report behind.
set report [open $::env(OUT).partial w]
puts $report "# Timing profile of [$block getName] at $::env(CORNER) in $::env(MODE) mode (ps, um, um2)"
puts $report "design [$block getName]"
puts $report "corner $::env(CORNER)"
puts $report "mode $::env(MODE)"
puts $report "def $::env(DEF)"
puts $report "spef $::env(SPEF)"
puts $report "sdc $::env(SDC)"

puts $report "\n# Summary"
dict for {key value} $summary {
  puts $report [format "%s %s" $key [expr {[string is integer -strict $value] ? $value : [format %.1f $value]}]]
}
dict for {key path} $worst_paths {
  lassign $path slack from to
  puts $report [format "%s_worst_ps %.1f" $key $slack]
  puts $report "${key}_worst_from $from"
  puts $report "${key}_worst_to $to"
}

puts $report "\n# Endpoints by kind. Timed endpoints have a setup slack; the rest are held constant or unconstrained."
puts $report "# Other endpoints are cell pins that end paths without a check, such as unloaded full-adder carries."
puts $report "table endpoints"
puts $report "kind endpoints timed worst_setup_ps worst_hold_ps"
dict for {kind stats} $endpoint_stats {
  dict with stats {
    set worst_setup [expr {[llength $setup] ? [format %.1f [tcl::mathfunc::min {*}$setup]] : "-"}]
    set worst_hold [expr {[llength $hold] ? [format %.1f [tcl::mathfunc::min {*}$hold]] : "-"}]
    puts $report "$kind $endpoints $timed $worst_setup $worst_hold"
  }
}
puts $report "end"

puts $report "\n# Setup slack of the timed endpoints with a check: register D and SI pins, SRAM inputs, clock gate enables"
puts $report "# and output ports. Other endpoints are left out."
puts $report "# A row counts slacks from bin_ps up to 10 ps more."
histogram_table $report endpoint_setup_slack {register sram clock_gate output} $setup_slacks

puts $report "\n# Worst setup slack over the pins of each standard cell, taps, fill, decap and SRAMs left out"
puts $report "cells_timed [llength $cell_slacks]"
puts $report "cells_untimed $untimed_cells"
histogram_table $report cell_setup_slack {combinational sequential} $cell_slacks

puts $report "\n# Vt mix of the standard cells, taps, fill and decap left out"
puts $report "table vt_mix"
puts $report "flavour cells share_pct area_um2"
foreach flavour {LVT SLVT RVT} {
  puts $report [format "%s %d %.1f %.1f" $flavour [dict get $vt_cells $flavour] \
    [expr {100.0 * [dict get $vt_cells $flavour] / $standard_cells}] [dict get $vt_area $flavour]]
}
puts $report [format "total %d 100.0 %.1f" $standard_cells [tcl::mathop::+ {*}[dict values $vt_area]]]
puts $report "end"
puts $report "vt_physical_cells $physical_cells"
puts $report "vt_macros $macro_cells"

puts $report "\n# Hold cells (instances named $hold_pattern) by cause. A chain head is driven by no hold cell."
puts $report "# Wire is the routed centreline length of the nets that the hold cells drive (odb dbWire getLength)."
puts $report "hold_cells [dict size $hold_cells]"
puts $report "table hold_cells"
puts $report "class cells chains area_um2 wire_um unrouted_nets"
set totals {cells 0 chains 0 area 0.0 wire 0 unrouted 0}
dict for {class stats} $hold_stats {
  dict with stats {
    puts $report [format "%s %d %d %.2f %.1f %d" $class $cells $chains $area [expr {$wire / double($dbu)}] $unrouted]
  }
  foreach key [dict keys $totals] {
    dict set totals $key [expr {[dict get $totals $key] + [dict get $stats $key]}]
  }
}
dict with totals {
  puts $report [format "total %d %d %.2f %.1f %d" $cells $chains $area [expr {$wire / double($dbu)}] $unrouted]
}
puts $report "end"
puts $report "table hold_other_inputs"
puts $report "port cells"
dict for {port count} $other_ports {
  puts $report "$port $count"
}
puts $report "end"
puts $report "table hold_masters"
puts $report "master cells area_um2"
foreach master [lsort [dict keys $hold_masters]] {
  set count [dict get $hold_masters $master]
  puts $report [format "%s %d %.2f" $master $count [expr {$count * [master_info $master area]}]]
}
puts $report "end"

puts $report "\n# Delay cells (HB*) that are not hold cells, by instance name prefix"
puts $report "table delay_cells_other"
puts $report "prefix cells area_um2"
foreach prefix [lsort [dict keys $delay_cells]] {
  set insts [dict get $delay_cells $prefix]
  set area [tcl::mathop::+ 0.0 {*}[lmap inst $insts { master_info [[$inst getMaster] getName] area }]]
  puts $report [format "%s %d %.2f" $prefix [llength $insts] $area]
}
puts $report "end"

# Optional list of every hold cell with its class, chain start and chain ends
if {[info exists ::env(HOLD_LIST)] && $::env(HOLD_LIST) ne ""} {
  set listing [open $::env(HOLD_LIST) w]
  dict for {name entry} $hold_class {
    lassign $entry class start ends
    puts $listing [string map {\\ {}} "$name $class $start [join [lmap end $ends { join $end / }]]"]
  }
  close $listing
}

puts $report [format "\nruntime_s %.1f" [expr {([clock milliseconds] - $started) / 1000.0}]]
close $report
file rename -force $::env(OUT).partial $::env(OUT)
puts "timing_profile: wrote $::env(OUT)"
