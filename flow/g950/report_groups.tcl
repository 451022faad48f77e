# Setup slack at SS in functional mode by path group, for the 950 MHz grade: the groups that the plan names
# (lane product stage, column X1 to X2, array inputs, arr_stall) and the others. With SPEF the routed extraction
# is read, else placement parasitics are estimated; with PROPAGATED=1 the built tree's clock arrivals count.

foreach lib $::env(LIBS) {
  read_liberty $lib
}
if {[info exists ::env(DEF)]} {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $::env(DEF)
} else {
  read_db $::env(ODB)
}
if {[info exists ::env(PROPAGATED)] && $::env(PROPAGATED)} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  set source "extracted $::env(SPEF)"
} else {
  estimate_parasitics -placement
  set source "placement estimate"
}

# Groups by endpoint (and startpoint for the ports), first match wins
set groups {
  "lane product stage"   {endpoint {^g_lane\[\d+\]\.u_lane\.product_}}
  "lane sum stage"       {endpoint {^g_lane\[\d+\]\.u_lane\.sum_}}
  "lane other"           {endpoint {^g_lane\[}}
  "column X2 (from X1)"  {endpoint {^g_column\[\d+\]\.u_column\.x2_}}
  "column X3"            {endpoint {^g_column\[\d+\]\.u_column\.x3_}}
  "column other"         {endpoint {^g_column\[}}
  "array inputs"         {startpoint {^arr_}}
  "arr_stall"            {endpoint {^arr_stall$}}
  "other ports"          {port {}}
  "other"                {any {}}
}

set margin 60.0
set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max $margin]
set stats {}
foreach {label rule} $groups {
  dict set stats $label [list 1e9 0 0]
}
foreach path $paths {
  set slack [get_property $path slack]
  set end [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  set end_cell [regsub {/[^/]+$} $end {}]
  set start_cell [regsub {/[^/]+$} $start {}]
  foreach {label rule} $groups {
    lassign $rule kind pattern
    set hit 0
    switch $kind {
      endpoint { set hit [regexp $pattern $end_cell] }
      startpoint { set hit [regexp $pattern $start_cell] }
      port { set hit [expr {![string match */* $end] || ![string match */* $start]}] }
      any { set hit 1 }
    }
    if {$hit} {
      lassign [dict get $stats $label] worst failing near
      set worst [expr {min($worst, $slack)}]
      if {$slack < 0} { incr failing }
      incr near
      dict set stats $label [list $worst $failing $near]
      break
    }
  }
}

set report [open $::env(REPORT) w]
puts $report "Setup at SS, functional mode, $source"
puts $report [format "Worst slack %.1f ps, TNS %.1f ps, failing endpoints %d" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
  [sta::endpoint_violation_count max]]
puts $report ""
puts $report [format "%-24s %10s %8s %12s" group "worst ps" failing "below [format %.0f $margin] ps"]
foreach {label rule} $groups {
  lassign [dict get $stats $label] worst failing near
  set shown [expr {$near ? [format %.1f $worst] : "> [format %.0f $margin]"}]
  puts $report [format "%-24s %10s %8d %12d" $label $shown $failing $near]
}

# Clock arrival at the array port registers, which sets both the input window and the arr_stall budget
if {[info exists ::env(PROPAGATED)] && $::env(PROPAGATED)} {
  set stall_register [get_cells {u_input.arr_stall*}]
  set input_registers [get_cells {u_input.port_valid* u_input.port_row* u_input.port_overwrite* u_input.port_data*}]
  foreach {label cells} [list "arr_stall driver" $stall_register "array input registers" $input_registers] {
    set arrivals {}
    foreach cell $cells {
      foreach pin [get_pins -quiet [get_full_name $cell]/CLK] {
        lappend arrivals [get_property $pin arrival_max_rise]
      }
    }
    if {[llength $arrivals]} {
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      puts $report [format "Clock arrival at SS, %s: %.1f / %.1f / %.1f ps (min / mean / max over %d registers)" $label \
        [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
    }
  }
}
close $report
