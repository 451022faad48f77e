# Slack at the D pins of the candidate stages for the BF16 zero change, one corner a session: setup for each lane's
# result registers and for its field of the drain output registers, hold likewise

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

set block [ord::get_db_block]
set report [open $::env(REPORT) w]
puts $report [format "%-8s %-6s %-22s %12s %12s" corner lane stage "setup ps" "hold ps"]
for {set lane 0} {$lane < 4} {incr lane} {
  foreach stage {result output} {
    set pins {}
    foreach inst [$block getInsts] {
      set name [string map {\\ {}} [$inst getName]]
      if {$stage eq "result" && [regexp "^g_lane\\\[$lane\\\]\\.u_lane\\.out_result\\\[" $name]} {
        lappend pins [$inst getName]
      }
      if {$stage eq "output" && [regexp {^u_drain_port\.drain_data\[([0-9]+)\]} $name -> bit] && $bit / 16 == $lane} {
        lappend pins [$inst getName]
      }
    }
    set setup 1e9
    set hold 1e9
    foreach name $pins {
      set pin [get_pins -of_objects [get_cells $name] -filter "lib_pin_name == D"]
      set setup [expr {min($setup, [get_property $pin slack_max])}]
      set hold [expr {min($hold, [get_property $pin slack_min])}]
    }
    puts $report [format "%-8s %-6d %-22s %12.1f %12.1f" $::env(CORNER) $lane "$stage ([llength $pins])" \
      $setup $hold]
  }
}
close $report
