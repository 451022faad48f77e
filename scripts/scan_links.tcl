# Nets of one DEF that reach an SI pin or leave a hold cell, with their routed wire and sinks

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(OUT) w]
puts $out "driver\tmaster\tnet\twire_um\tsi_sinks\tsinks"

foreach net [$block getNets] {
  set driver ""
  set master "-"
  set sinks {}
  set si_sinks 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      set driver [$inst getName]
      set master [[$inst getMaster] getName]
      continue
    }
    if {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
      incr si_sinks
    }
    lappend sinks "[$inst getName]/$pin"
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver "port:[$bterm getName]"
    } else {
      lappend sinks "port:[$bterm getName]"
    }
  }
  if {$si_sinks == 0 && ![string match hold* $driver]} {
    continue
  }

  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? -1 : [$wire getLength] / double($dbu)}]
  puts $out [format "%s\t%s\t%s\t%.3f\t%d\t%s" $driver $master [$net getName] $length $si_sinks [join [lsort $sinks] " "]]
}
close $out
