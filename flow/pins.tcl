# Pins by interface, with the array on the north edge, command and drain ports on the south edge,
# and clock, reset and scan on the west edge. A narrower outline sets tighter pitches for the groups in the
# middle of the north and south edges (PIN_CONTROL_PITCH, PIN_MIDDLE_PITCH), so that they clear their neighbours.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set core_middle_x [expr {$core_left + $core_width / 2.0}]
set core_middle_y [expr {$core_bottom + $core_height / 2.0}]

proc bus_bits {name first last} {
  set bits {}
  for {set i $first} {$i <= $last} {incr i} { lappend bits "$name\[$i\]" }
  return $bits
}

# Places the pins in list order along one die edge, from the given start at the given pitch.
proc place_pin_row {pins layer edge start pitch} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set position $start
  foreach pin $pins {
    switch $edge {
      north { set location [list $position [expr {[$die yMax] / double($dbu)}]] }
      south { set location [list $position [expr {[$die yMin] / double($dbu)}]] }
      west { set location [list [expr {[$die xMin] / double($dbu)}] $position] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

# North edge: arr_data in column order, 32 bits over the middle three quarters of each column
set column_width [expr {$core_width / 8.0}]
set column_pitch [expr {0.75 * $column_width / 31.0}]
for {set column 0} {$column < 8} {incr column} {
  set start [expr {$core_left + ($column + 0.125) * $column_width}]
  place_pin_row [bus_bits arr_data [expr {32 * $column}] [expr {32 * $column + 31}]] M5 north $start $column_pitch
}

# North edge: row controls and the stall in the gap between columns 3 and 4
set control_pins [concat arr_valid arr_overwrite [bus_bits arr_row 0 6] arr_stall]
set control_pitch 0.48
if {[info exists ::env(PIN_CONTROL_PITCH)]} {
  set control_pitch $::env(PIN_CONTROL_PITCH)
}
set start [expr {$core_middle_x - $control_pitch * ([llength $control_pins] - 1) / 2.0}]
place_pin_row $control_pins M5 north $start $control_pitch

# South edge: drain lane k under macro pair k
set pair_width [expr {$core_width / 4.0}]
set lane_pitch 0.48
for {set lane 0} {$lane < 4} {incr lane} {
  set center [expr {$core_left + ($lane + 0.5) * $pair_width}]
  set start [expr {$center - $lane_pitch * 7.5}]
  place_pin_row [bus_bits drain_data [expr {16 * $lane}] [expr {16 * $lane + 15}]] M5 south $start $lane_pitch
}

# South edge: drain handshake and command stream in the middle
set middle_pins [concat drain_valid drain_ready cmd_valid [bus_bits cmd_data 0 63] cmd_ready]
set middle_pitch 0.432
if {[info exists ::env(PIN_MIDDLE_PITCH)]} {
  set middle_pitch $::env(PIN_MIDDLE_PITCH)
}
set start [expr {$core_middle_x - $middle_pitch * ([llength $middle_pins] - 1) / 2.0}]
place_pin_row $middle_pins M5 south $start $middle_pitch

# West edge: clock in the middle on M6, reset and scan enable just outside the macro band
set sram [[ord::get_db] findMaster fakeregfile_128x64]
set band_half [expr {[$sram getHeight] / double($dbu) / 2.0 + 2.0}]
place_pin -pin_name clk -layer M6 -location [list $die_left $core_middle_y] -force_to_die_boundary
place_pin -pin_name rst_n -layer M4 -location [list $die_left [expr {$core_middle_y - $band_half}]] -force_to_die_boundary
place_pin -pin_name scan_en -layer M4 -location [list $die_left [expr {$core_middle_y + $band_half}]] -force_to_die_boundary

# West edge: chain i enters and leaves beside its own band of rows, chains 0 to 3 south of the macros and 4 to 7 north
set south_span [expr {$core_middle_y - $band_half - 2.0 - $core_bottom}]
for {set chain 0} {$chain < 8} {incr chain} {
  if {$chain < 4} {
    set y [expr {$core_bottom + ($chain + 0.5) * $south_span / 4.0}]
  } else {
    set y [expr {$core_middle_y + $band_half + 2.0 + ($chain - 3.5) * $south_span / 4.0}]
  }
  place_pin_row [list "scan_in\[$chain\]" "scan_out\[$chain\]"] M4 west $y 0.48
}
