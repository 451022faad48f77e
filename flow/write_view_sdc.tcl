# Stand-alone SDC of one mode at one corner, from the mode's constraints as sign-off reads them on the routed design

foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_def $::env(DEF)
read_spef $::env(SPEF)

if {abs([sta::unit_scale time] / 1e-12 - 1) > 1e-6 || abs([sta::unit_scale capacitance] / 1e-15 - 1) > 1e-6} {
  error "write_view_sdc: the session is not in ps and fF; read the cell libraries ahead of the SRAM's"
}

# Constraints as sign-off reads them: the tree is built and scan_en is held, whatever make exported
set ::clock_tree_built 1
unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
source $::env(SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# The timer's own copy, read back in an interpreter that knows only the commands below. Anything else that the
# timer writes stops the script, so that no constraint is lost on the way.
set channel [file tempfile dump .sdc]
close $channel
write_sdc -no_timestamp -digits 4 $dump

set reader [interp create]
$reader eval {
  set commands {}
  foreach query {get_clocks get_ports get_pins get_lib_cells} {
    proc $query {names} "list $query \$names"
  }
  foreach command {create_clock set_clock_uncertainty set_propagated_clock set_case_analysis set_timing_derate
      set_driving_cell set_load set_input_delay set_output_delay} {
    proc $command {args} "lappend ::commands \[linsert \$args 0 $command\]"
  }
  proc current_design {args} {}
}
if {[catch {$reader eval [list source $dump]} message]} {
  error "write_view_sdc: no rule for what the timer wrote ($message)"
}
set commands [$reader eval {set commands}]
interp delete $reader
file delete $dump

proc is_object {word} {
  expr {[llength $word] == 2 && [lindex $word 0] in {get_clocks get_ports get_pins get_lib_cells}}
}

proc number {word} {
  if {![string is double -strict $word]} {
    return $word
  }
  if {$word == 0} {
    return 0
  }
  regsub {\.?0+$} [format %.4f $word] "" text
  return $text
}

# Bus bits go in as name[*] where every bit of the bus is in the list
set bus_widths {}
foreach port [concat [all_inputs] [all_outputs]] {
  if {[regexp {^(.*)\[\d+\]$} [get_full_name $port] -> bus]} {
    dict incr bus_widths $bus
  }
}

proc port_names {names} {
  global bus_widths
  set names [lsort -dictionary -unique $names]
  set bits {}
  foreach name $names {
    if {[regexp {^(.*)\[\d+\]$} $name -> bus]} {
      dict lappend bits $bus $name
    }
  }
  set listed {}
  foreach name $names {
    if {[regexp {^(.*)\[\d+\]$} $name -> bus] && [llength [dict get $bits $bus]] == [dict get $bus_widths $bus]} {
      set name "$bus\[*\]"
    }
    if {$name ni $listed} {
      lappend listed $name
    }
  }
  return $listed
}

proc object_text {object} {
  lassign $object query names
  if {$query eq "get_ports"} {
    set names [port_names $names]
  }
  if {[llength $names] == 1 && [regexp {^[A-Za-z0-9_/]+$} [lindex $names 0]]} {
    return "\[$query [lindex $names 0]\]"
  }
  return "\[$query {[join $names]}\]"
}

proc command_text {words} {
  set text {}
  foreach word $words {
    lappend text [expr {[is_object $word] ? [object_text $word] : [number $word]}]
  }
  join $text
}

proc port_object {names} {
  list get_ports $names
}

proc interface {port} {
  regexp {^[^_\[]+} $port name
  return $name
}

# Sort the timer's commands into the groups of the file
set clock_ports {}
set clock_lines {}
set derate_lines {}
set case_lines {}
set drivers {}
set loads {}
set delays {}
foreach words $commands {
  set words [lassign $words command]
  switch $command {
    create_clock {
      lappend clock_ports {*}[lindex $words end 1]
      lappend clock_lines [command_text [linsert $words 0 $command]]
    }
    set_clock_uncertainty - set_propagated_clock {
      if {![is_object [lindex $words end]] && "-from" ni $words} {
        lset words end [list get_clocks [lindex $words end]]
      }
      lappend clock_lines [command_text [linsert $words 0 $command]]
    }
    set_case_analysis {
      lappend case_lines [command_text [linsert $words 0 $command]]
    }
    set_timing_derate {
      # Without a type the timer means cell and net delays alike. The view names them, as the source does.
      if {[lsearch -regexp $words {^-(cell_delay|cell_check|net_delay)$}] < 0} {
        foreach type {-cell_delay -net_delay} {
          lappend derate_lines [command_text [linsert $words 0 $command $type]]
        }
      } else {
        lappend derate_lines [command_text [linsert $words 0 $command]]
      }
    }
    set_driving_cell {
      # The library's name carries the corner, so the cell is named alone as in the source
      set kept [lrange $words 0 end-1]
      set index [lsearch -exact $kept -library]
      if {$index >= 0} {
        set kept [lreplace $kept $index $index+1]
      }
      foreach option {-input_transition_rise -input_transition_fall} {
        set index [lsearch -exact $kept $option]
        if {$index >= 0 && [number [lindex $kept $index+1]] == 0} {
          set kept [lreplace $kept $index $index+1]
        }
      }
      dict lappend drivers $kept {*}[lindex $words end 1]
    }
    set_load {
      dict lappend loads [lrange $words 0 end-1] {*}[lindex $words end 1]
    }
    set_input_delay - set_output_delay {
      set port [lindex $words end 1]
      set record [dict create command $command value "" clock "" reference "" bound "" flags {}]
      for {set index 0} {$index < [llength $words] - 1} {incr index} {
        set word [lindex $words $index]
        switch -- $word {
          -clock {dict set record clock [lindex $words [incr index]]}
          -reference_pin {dict set record reference [lindex $words [incr index]]}
          -min - -max {dict set record bound $word}
          -add_delay {}
          default {
            if {[string match -* $word]} {
              dict lappend record flags $word
            } else {
              dict set record value $word
            }
          }
        }
      }
      dict lappend delays $port $record
    }
  }
}

# A port keeps -add_delay only where it counts from more than one clock edge or reference
set sections {}
dict for {port records} $delays {
  set origins [lsort -unique [lmap record $records {
    list [dict get $record clock] [dict get $record reference] \
      [lsearch -inline -all [dict get $record flags] -clock_fall]
  }]]
  foreach record $records {
    set flags [dict get $record flags]
    if {[llength $origins] > 1} {
      lappend flags -add_delay
    }
    set section [list [dict get $record clock] [dict get $record reference] [interface $port]]
    set key [list [dict get $record command] [dict get $record bound] [dict get $record value] $flags]
    set ports {}
    if {[dict exists $sections $section $key]} {
      set ports [dict get $sections $section $key]
    }
    dict set sections $section $key [lappend ports $port]
  }
}

# Port delays by clock, then from the clock pin ahead of a reference register, then by interface
proc section_order {a b} {
  foreach index {0 1 2} {
    set order [string compare [lindex $a $index] [lindex $b $index]]
    if {$order != 0} {
      return $order
    }
  }
  return 0
}

proc command_order {a b} {
  set rank {set_input_delay,-max 0 set_input_delay,-min 1 set_input_delay, 2
    set_output_delay,-max 3 set_output_delay,-min 4 set_output_delay, 5}
  set order [expr {[dict get $rank [join [lrange $a 0 1] ,]] - [dict get $rank [join [lrange $b 0 1] ,]]}]
  expr {$order == 0 ? [string compare $a $b] : $order}
}

set mode $::env(MODE)
set corner $::env(CORNER)
set out [open $::env(OUT) w]
puts $out "# acc_slice, $mode mode at [string toupper $corner] (ps, fF), from $::env(SDC) as sign-off reads it"
puts $out "# Delays with -reference_pin count from the register nearest the mean clock arrival at this corner,"
puts $out "# which differs between corners, so every corner has a file of its own."
puts $out ""
puts $out "set_units -time ps -capacitance fF"
puts $out "set_operating_conditions -analysis_type on_chip_variation"

puts $out "\n# Clock"
foreach line $clock_lines {
  puts $out $line
}
dict for {options ports} $drivers {
  if {[llength [lmap port $ports {expr {$port in $clock_ports ? [continue] : $port}}]] == 0} {
    puts $out [command_text [list set_driving_cell {*}$options [port_object $ports]]]
    dict unset drivers $options
  }
}

puts $out "\n# On-chip variation"
foreach line $derate_lines {
  puts $out $line
}

if {[llength $case_lines]} {
  puts $out "\n# Case analysis"
  foreach line $case_lines {
    puts $out $line
  }
}

puts $out "\n# Drivers and loads"
dict for {options ports} $drivers {
  puts $out [command_text [list set_driving_cell {*}$options [port_object $ports]]]
}
dict for {options ports} $loads {
  puts $out [command_text [list set_load {*}$options [port_object $ports]]]
}

foreach section [lsort -command section_order [dict keys $sections]] {
  lassign $section clock reference name
  set origin [expr {$reference eq "" ? "at the block's clock pin" : "at the reference register"}]
  puts $out "\n# $name ports, from [lindex $clock 1] $origin"
  set keys [dict get $sections $section]
  foreach key [lsort -command command_order [dict keys $keys]] {
    lassign $key command bound value flags
    set words [list $command -clock [lindex $clock 1]]
    if {$reference ne ""} {
      lappend words -reference_pin $reference
    }
    lappend words {*}$flags {*}[expr {$bound eq "" ? {} : [list $bound]}] $value [port_object [dict get $keys $key]]
    puts $out [command_text $words]
  }
}
close $out
foreach reference [lsort -unique [lmap section [dict keys $sections] {lindex $section 1 1}]] {
  if {$reference eq ""} {
    continue
  }
  puts "$mode at $corner: port delays count from $reference"
}
puts "Wrote $::env(OUT)"
