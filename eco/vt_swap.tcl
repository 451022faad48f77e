# Vt recovery: LVT and SLVT cells to RVT where the slow corner's setup slack allows it
#
# One corner is loaded, as sign-off times them. A swap keeps the footprint, so nothing moves and no wire changes.
# We walk the candidates from the most slack to the least, swap each one, and keep the swap only if the worst path
# through the cell still has ECO_SETUP_MARGIN and its output slew stays under ECO_SLEW_LIMIT. Swaps that slow other
# paths are then taken back. The fast corner's sessions check that hold has not suffered. The clock tree's cells
# and the clock gates keep their Vt; the registers are swapped too unless ECO_SWAP_REGISTERS is 0.

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Guard bands of a build's own, where ECO_EXTRA_SDC names them (release 1.5's SRAM pins). Only the swaps see them.
if {[info exists ::env(ECO_EXTRA_SDC)] && $::env(ECO_EXTRA_SDC) ne ""} {
  read_sdc $::env(ECO_EXTRA_SDC)
}

set block [ord::get_db_block]
set db [ord::get_db]
set margin $::env(ECO_SETUP_MARGIN)
set slew_limit $::env(ECO_SLEW_LIMIT)

# Clock network: every cell from clk down to the register clock pins
set clock_cells {}
set frontier [list [[$block findBTerm clk] getNet]]
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set lib_cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$lib_cell eq "" || [dict exists $clock_cells [$inst getName]]} {
      continue
    }
    if {!([string match ICG* $master] || [get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
      continue
    }
    dict set clock_cells [$inst getName] 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend frontier [$output getNet]
      }
    }
  }
}
puts "Clock network: [dict size $clock_cells] cells kept"

# Scan enable tree, where ECO_KEEP_SCAN_ENABLE is 1. The functional mode holds scan_en, so the swap sees neither
# slack nor slew on it, and an RVT buffer there can push its far loads past the slew limit.
if {[info exists ::env(ECO_KEEP_SCAN_ENABLE)] && $::env(ECO_KEEP_SCAN_ENABLE)} {
  set scan_cells 0
  set frontier [list [[$block findBTerm scan_en] getNet]]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set lib_cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
      if {$lib_cell eq "" || [dict exists $clock_cells [$inst getName]]} {
        continue
      }
      if {!([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
        continue
      }
      dict set clock_cells [$inst getName] 1
      incr scan_cells
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend frontier [$output getNet]
        }
      }
    }
  }
  puts "Scan enable tree: $scan_cells cells kept"
}

# Candidates with their pins. A register is judged at its data inputs too, since an RVT register also needs more
# setup time.
proc cell_slack {pins} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc cell_slew {pins} {
  set worst 0
  foreach pin $pins {
    if {[get_property $pin direction] eq "output"} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

set keep_names [expr {[info exists ::env(ECO_KEEP_NAMES)] ? $::env(ECO_KEEP_NAMES) : ""}]

# Where ECO_KEEP_FANOUT_PINS names pins (release 1.5's SRAM read data), the cells behind them up to and with the
# registers they reach keep their Vt, so that those paths keep the closed layout's setup slack.
set keep_fanout {}
if {[info exists ::env(ECO_KEEP_FANOUT_PINS)] && $::env(ECO_KEEP_FANOUT_PINS) ne ""} {
  foreach cell [get_fanout -from [get_pins $::env(ECO_KEEP_FANOUT_PINS)] -only_cells] {
    dict set keep_fanout [get_full_name $cell] 1
  }
  puts "Fanout of $::env(ECO_KEEP_FANOUT_PINS): [dict size $keep_fanout] cells kept"
}
set candidates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base vt]} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || [dict exists $clock_cells [$inst getName]]} {
    continue
  }
  if {$keep_names ne "" && [regexp -- $keep_names [$inst getName]]} {
    continue
  }
  if {[dict exists $keep_fanout [$inst getName]]} {
    continue
  }
  if {!$::env(ECO_SWAP_REGISTERS) && [get_property [lindex [get_lib_cells */$master] 0] is_sequential]} {
    continue
  }
  set twins {}
  foreach flavour [expr {$vt eq "SL" ? {R L} : {R}}] {
    if {[$db findMaster ${base}_ASAP7_75t_$flavour] ne "NULL" && [get_lib_cells -quiet */${base}_ASAP7_75t_$flavour] ne ""} {
      lappend twins ${base}_ASAP7_75t_$flavour
    }
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "CLK"} {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {[llength $twins] == 0 || [llength $pins] == 0} {
    continue
  }
  lappend candidates [list $inst $master $twins $pins [cell_slack $pins]]
}
set candidates [lsort -real -decreasing -index 4 $candidates]
puts "Candidates: [llength $candidates]"

# Swap, time, keep or take back. RVT comes first; an SLVT cell that cannot take RVT may still take LVT. An RVT cell
# drives less, so its output slew is held below ECO_SLEW_LIMIT too.
set closed_wns [expr {[sta::worst_slack_cmd max] * 1e12}]
puts [format "Closed design: setup WNS %.1f ps" $closed_wns]
set swaps {}
set kept 0
set refused 0
foreach candidate $candidates {
  lassign $candidate inst master twins pins
  set name [$inst getName]
  if {[cell_slack $pins] < $margin} {
    incr refused
    continue
  }
  set chosen ""
  foreach twin $twins {
    replace_cell [get_cells $name] [get_lib_cells */$twin]
    if {[cell_slack $pins] >= $margin && [cell_slew $pins] <= $slew_limit} {
      set chosen $twin
      break
    }
    replace_cell [get_cells $name] [get_lib_cells */$master]
  }
  if {$chosen eq ""} {
    incr refused
    continue
  }
  dict set swaps $name [list $master $chosen]
  incr kept
  if {($kept + $refused) % 2000 == 0} {
    puts "  [expr {$kept + $refused}] candidates tried, $kept swapped"
  }
}

# A swap can also slow a path that it is not on: through the input capacitance of a side load, or through the slew
# of a side input, since the analysis carries the worst input slew of a cell to its output. Paths below the margin,
# or below the closed design's worst slack where that is less, lose the swaps of every cell that shares a net with
# one of their cells. The closed design's own worst paths may lose ECO_WNS_LOSS that way.
set floor [expr {min($margin, $closed_wns - $::env(ECO_WNS_LOSS))}]
set rounds 0
while {[sta::worst_slack_cmd max] * 1e12 < $floor && $rounds < 20} {
  set reverted 0
  foreach path [find_timing_paths -path_delay max -slack_max $floor -group_path_count 1000] {
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {![get_property $pin is_port]} {
        dict set cells [get_full_name [get_cells -of_objects $pin]] 1
      }
    }
    set names [dict keys $cells]
    foreach cell [dict keys $cells] {
      foreach net [get_nets -quiet -of_objects [get_pins -of_objects [get_cells $cell]]] {
        foreach other [get_pins -quiet -of_objects $net] {
          if {![get_property $other is_port]} {
            lappend names [get_full_name [get_cells -of_objects $other]]
          }
        }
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
  puts "Setup round $rounds: $reverted swaps taken back"
  if {$reverted == 0} {
    break
  }
}

set report [open $::env(SWAPS) w]
dict for {name masters} $swaps {
  puts $report "$name [join $masters " "]"
}
close $report

puts [format "Swapped %d of %d candidates, %d refused, %d taken back" [dict size $swaps] [llength $candidates] $refused \
  [expr {$kept - [dict size $swaps]}]]
puts [format "Setup WNS %.1f ps, TNS %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}] \
  [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
report_check_types -max_slew -max_capacitance -violators
# Where no swap is left near the worst path, a neighbour two cells away can still have cost it a fraction of a ps.
if {[sta::max_slew_violation_count] || [sta::max_capacitance_violation_count] ||
    [sta::worst_slack_cmd max] * 1e12 < min($margin, $closed_wns) - $::env(ECO_WNS_LOSS)} {
  error "Vt swap: limits not met after the swap"
}
