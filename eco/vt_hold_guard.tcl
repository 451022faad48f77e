# Vt recovery, hold guard: the swaps chosen at the slow corner, timed at the fast corner in one mode
#
# An RVT register needs more hold time than its LVT twin, and a swapped register's clock pin loads its leaf net
# differently, so a swap can cost hold on a short path that the slow corner never sees, such as a direct scan hop.
# Every hold path that the swaps leave below the closed layout's worst hold slack gives back the swaps of its cells,
# until none is left below it.

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

set floor [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "Closed design: hold WNS %.1f ps" $floor]

set swaps {}
set file [open $::env(SWAPS_IN)]
while {[gets $file line] >= 0} {
  lassign $line name from to
  replace_cell [get_cells $name] [get_lib_cells */$to]
  dict set swaps $name [list $from $to]
}
close $file
set given [dict size $swaps]
puts [format "Swaps given: %d, hold WNS %.1f ps" $given [expr {[sta::worst_slack_cmd min] * 1e12}]]

set rounds 0
while {[sta::worst_slack_cmd min] * 1e12 < $floor && $rounds < 20} {
  set reverted 0
  foreach path [find_timing_paths -path_delay min -slack_max [expr {$floor - 0.05}] -group_path_count 1000] {
    set names {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {![get_property $pin is_port]} {
        lappend names [get_full_name [get_cells -of_objects $pin]]
      }
    }
    foreach name [lsort -unique $names] {
      if {[dict exists $swaps $name]} {
        replace_cell [get_cells $name] [get_lib_cells */[lindex [dict get $swaps $name] 0]]
        dict unset swaps $name
        incr reverted
      }
    }
  }
  incr rounds
  puts "Hold round $rounds: $reverted swaps taken back"
  if {$reverted == 0} {
    break
  }
}

set report [open $::env(SWAPS) w]
dict for {name masters} $swaps {
  puts $report "$name [join $masters " "]"
}
close $report

set worst [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "Hold guard: %d of %d swaps kept, %d taken back, hold WNS %.1f ps" [dict size $swaps] $given \
  [expr {$given - [dict size $swaps]}] $worst]
report_checks -path_delay min -group_path_count 1 -digits 1
if {$worst < $floor - 0.05} {
  error "Vt hold guard: hold WNS still below the closed layout's"
}
