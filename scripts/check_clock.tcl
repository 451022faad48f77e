# Clock insertion delay, skew and slew of the routed design at one corner and in one mode

foreach name {DEF LEFS LIBS SPEF CORNER MODE SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "check_clock: $name is not set"
  }
}
set limit_files [expr {[info exists ::env(LIMITS)] ? $::env(LIMITS) : ""}]
foreach file [concat $::env(DEF) $::env(LEFS) $::env(LIBS) $::env(SPEF) $::env(SDC) $limit_files] {
  if {![file readable $file]} {
    error "check_clock: cannot read $file"
  }
}
set corner $::env(CORNER)
set mode $::env(MODE)

foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_def $::env(DEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1
foreach sdc [concat $::env(SDC) $limit_files] {
  read_sdc $sdc
}

# Clock-path slew limits. The timer gives no way to read them back, so the constraint files run again in a
# separate interpreter where every other command is ignored.
set reader [interp create]
$reader eval {
  proc unknown {args} { return "" }
  set clock_slew_limits {}
  proc set_max_transition {args} {
    global clock_slew_limits
    if {"-clock_path" in $args} {
      foreach word $args {
        if {[string is double -strict $word]} {
          lappend clock_slew_limits $word
          break
        }
      }
    }
  }
}
$reader eval [list set ::clock_tree_built 1]
foreach sdc [concat $::env(SDC) $limit_files] {
  $reader eval [list source $sdc]
}
set limits [$reader eval {set clock_slew_limits}]
interp delete $reader
set slew_limit [expr {[llength $limits] ? [tcl::mathfunc::min {*}$limits] : ""}]

# Register and macro clock pins
set sram_pins {}
set register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[[[ord::get_db] findMaster [get_property $cell ref_name]] isBlock]} {
    lappend sram_pins $pin
  } else {
    lappend register_pins $pin
  }
}
if {[llength $register_pins] == 0} {
  error "check_clock: no register clock pins found"
}

proc arrivals {pins} {
  set values {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "check_clock: no clock arrives at [get_full_name $pin]"
    }
    lappend values $arrival
  }
  return $values
}

set latencies [arrivals $register_pins]
set earliest [tcl::mathfunc::min {*}$latencies]
set latest [tcl::mathfunc::max {*}$latencies]
set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
set sram_text "none"
if {[llength $sram_pins]} {
  set sram_latencies [arrivals $sram_pins]
  set sram_text [format "%.1f to %.1f" [tcl::mathfunc::min {*}$sram_latencies] [tcl::mathfunc::max {*}$sram_latencies]]
}

# Clock network from each clock source, through every cell whose output still carries a clock
set network {}
set frontier {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [[ord::get_db_block] findBTerm [get_full_name $source]]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      error "check_clock: clock source [get_full_name $source] is no connected port"
    }
    lappend frontier [get_nets [[$port getNet] getName]]
  }
}
set seen {}
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  if {[dict exists $seen [get_full_name $net]]} {
    continue
  }
  dict set seen [get_full_name $net] 1
  foreach pin [get_pins -of_objects $net] {
    lappend network $pin
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction==output"] {
      if {[llength [get_property $output clocks]] == 0} {
        continue
      }
      lappend network $output
      set next [get_nets -quiet -of_objects $output]
      if {$next ne ""} {
        lappend frontier $next
      }
    }
  }
}

set worst_slew 0.0
set worst_sink_slew 0.0
set failures {}
foreach pin $network {
  set slew [get_property $pin slew_max]
  set worst_slew [expr {max($worst_slew, $slew)}]
  if {[get_property $pin is_register_clock]} {
    set worst_sink_slew [expr {max($worst_sink_slew, $slew)}]
  }
  if {$slew_limit ne "" && $slew > $slew_limit} {
    lappend failures [format "FAIL clock slew %s: %.1f ps over the limit of %.1f ps" [get_full_name $pin] $slew $slew_limit]
  }
}

puts [format "Clock %s %s: insertion %.1f / %.1f / %.1f ps (min / mean / max over %d registers), skew %.1f ps,\
  SRAM pins %s ps, slew %.1f ps at register pins and %.1f ps on %d tree pins, limit %s" $corner $mode $earliest $mean \
  $latest [llength $latencies] [expr {$latest - $earliest}] $sram_text $worst_sink_slew $worst_slew [llength $network] \
  [expr {$slew_limit eq "" ? "none" : "$slew_limit ps"}]]
if {[llength $failures]} {
  puts [join [lrange $failures 0 19] "\n"]
  puts "FAIL clock slew: [llength $failures] pins over the limit at $corner in $mode"
  exit 1
}
