# SRAM band across the middle of the core, with four pairs from west to east and pair k under columns 2k and 2k+1.
# Buffer 0 is mirrored so that its pins face east into the pair's channel, and buffer 1 faces west.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

# Find the SRAMs by master and read buffer and pair from the RTL name
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "fakeregfile_128x64"} {
    continue
  }
  if {![regexp {u_sram_b([01])_m([0-3])} [$inst getName] -> buffer pair]} {
    error "SRAM [$inst getName] has no buffer and pair in its name"
  }
  dict set srams $buffer,$pair $inst
  set macro_width [expr {[$master getWidth] / double($dbu)}]
  set macro_height [expr {[$master getHeight] / double($dbu)}]
}
if {[dict size $srams] != 8} {
  error "expected 8 SRAMs, found [dict size $srams]"
}

# Pairs stand back to back with a small gap, and the channel takes what is left of the core width
set pair_gap 0.54
set site_width 0.054
set channel [expr {($core_width - 8 * $macro_width - 3 * $pair_gap) / 4.0}]
set pair_pitch [expr {2 * $macro_width + $channel + $pair_gap}]

# The band's bottom edge sits on a multiple of 2.16 um, where rows (0.27) and M4 tracks (0.048) meet, so the SRAM pins land on tracks.
set band_bottom [expr {round(($core_bottom + $core_height / 2.0 - $macro_height / 2.0) / 2.16) * 2.16}]
set band_top [expr {$band_bottom + $macro_height}]

proc snap_to_site {x core_left site_width} {
  return [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
}

for {set pair 0} {$pair < 4} {incr pair} {
  set west [snap_to_site [expr {$core_left + $pair * $pair_pitch}] $core_left $site_width]
  set east [snap_to_site [expr {$core_left + $pair * $pair_pitch + $macro_width + $channel}] $core_left $site_width]
  if {$pair == 3} {
    set east [expr {$core_left + $core_width - $macro_width}]
  }
  place_macro -macro_name [[dict get $srams 0,$pair] getName] -location [list $west $band_bottom] -orientation MY -exact
  place_macro -macro_name [[dict get $srams 1,$pair] getName] -location [list $east $band_bottom] -orientation R0 -exact
  foreach buffer {0 1} {
    [dict get $srams $buffer,$pair] setPlacementStatus FIRM
  }
}

# Hard blockages in the gaps between neighbouring pairs, as tall as the band and its row halo
set halo_y $::env(MACRO_ROWS_HALO_Y)
for {set pair 0} {$pair < 3} {incr pair} {
  set west_box [[dict get $srams 1,$pair] getBBox]
  set east_box [[dict get $srams 0,[expr {$pair + 1}]] getBBox]
  set x1 [$west_box xMax]
  set x2 [$east_box xMin]
  set y1 [expr {round(($band_bottom - $halo_y) * $dbu)}]
  set y2 [expr {round(($band_top + $halo_y) * $dbu)}]
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2
}

puts [format "Macro band: y %.3f to %.3f, channel %.3f um, pair pitch %.3f um" $band_bottom $band_top $channel $pair_pitch]
