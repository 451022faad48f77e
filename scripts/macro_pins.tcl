# SRAM clock arrival against the register mean, and the slack of the SRAM paths, at one corner

foreach name {DEF LEFS LIBS SPEF SDC CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "macro_pins: $name is not set"
  }
}
foreach file [concat $::env(DEF) $::env(LEFS) $::env(LIBS) $::env(SPEF) $::env(SDC)] {
  if {![file readable $file]} {
    error "macro_pins: cannot read $file"
  }
}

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

# Register mean, macros left out
set macros {}
set register_arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[[[ord::get_db] findMaster [get_property $cell ref_name]] isBlock]} {
    dict set macros [get_full_name $cell] 1
  } else {
    lappend register_arrivals [get_property $pin arrival_max_rise]
  }
}
if {[dict size $macros] == 0 || [llength $register_arrivals] == 0} {
  error "macro_pins: no macro or register clock pins found"
}
set mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
puts [format "corner %s register mean %.1f ps over %d clock pins" $::env(CORNER) $mean [llength $register_arrivals]]

# Worst slack over a set of pins, setup or hold
proc worst {pins kind} {
  set paths [find_timing_paths -to $pins -path_delay $kind -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return "none"
  }
  return [format "%.1f" [get_property [lindex $paths 0] slack]]
}

proc worst_from {pins kind} {
  set paths [find_timing_paths -from $pins -path_delay $kind -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return "none"
  }
  return [format "%.1f" [get_property [lindex $paths 0] slack]]
}

puts "macro clock arrival_ps lead_ps slew_ps read_address_setup read_address_hold write_setup write_hold read_data_setup read_data_hold"
foreach macro [lsort [dict keys $macros]] {
  foreach clock_pin {rclk wclk} {
    set arrival [get_property [get_pins $macro/$clock_pin] arrival_max_rise]
    set slew [get_property [get_pins $macro/$clock_pin] slew_max]
    if {$clock_pin eq "rclk"} {
      set inputs [get_pins "$macro/raddr_in* $macro/ren_in"]
      set outputs [get_pins $macro/rdata_out*]
      set figures [list [worst $inputs max] [worst $inputs min] - - [worst_from $outputs max] [worst_from $outputs min]]
    } else {
      set inputs [get_pins "$macro/waddr_in* $macro/wdata_in* $macro/wen_in"]
      set figures [list - - [worst $inputs max] [worst $inputs min] - -]
    }
    puts [format "%s %s %.1f %.1f %.1f %s" $macro $clock_pin $arrival [expr {$mean - $arrival}] $slew [join $figures " "]]
  }
}
