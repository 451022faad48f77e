# Driver, wire, slew and slack of every SI pin of one routed DEF, in the mode and at the corner given

foreach lib $::env(LIBS) {
  read_liberty $lib
}
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# get_property gives library units (ps for ASAP7)
proc ps {value} {
  if {$value eq "" || ![string is double $value]} {
    return "-"
  }
  return [format %.1f $value]
}

# SI table
set out [open $::env(OUT) w]
puts $out "sink\tdriver\tdriver_master\tnet\twire_um\tdriver_slew_ps\tsi_slew_ps\thold_ps\tsetup_ps"
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm SI]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver "-"
  set driver_master "-"
  set driver_slew "-"
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver "[[$other getInst] getName]/[[$other getMTerm] getName]"
      set driver_master [[[$other getInst] getMaster] getName]
      set driver_slew [ps [get_property [get_pins $driver] slew_max]]
    }
  }
  if {$driver eq "-"} {
    foreach bterm [$net getBTerms] {
      set driver "port:[$bterm getName]"
    }
  }
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? "-" : [format %.3f [expr {[$wire getLength] / double($dbu)}]]}]
  set pin [get_pins "[$inst getName]/SI"]
  puts $out [join [list "[$inst getName]/SI" $driver $driver_master [$net getName] $length $driver_slew \
    [ps [get_property $pin slew_max]] [ps [get_property $pin slack_min]] [ps [get_property $pin slack_max]]] "\t"]
}
close $out

# Paths of chosen pins, one a line in the file PATH_PINS
if {[info exists ::env(PATH_PINS)] && $::env(PATH_PINS) ne ""} {
  set report $::env(OUT).paths
  file delete $report
  set names [open $::env(PATH_PINS)]
  foreach name [split [string trim [read $names]] "\n"] {
    report_checks -path_delay min -to [get_pins $name] -fields {slew cap input_pins fanout} -digits 1 \
      >> $report
  }
}

puts [format "worst hold: %.1f ps" [expr {[sta::worst_slack_cmd min] * 1e12}]]
