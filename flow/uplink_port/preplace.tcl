# UPLINK STRIP
# ul_ready is the last select of the uplink flag registers, so the flags and their select stand in a strip
# along the north edge, beside the ul_* pins. Their other inputs come from registers and have the cycle.
# The region holds through legalization; repair buffers join no region.
set core [$block getCoreArea]
set strip_low [expr {[$core yMax] - round($UPLINK_STRIP_HEIGHT * $dbu)}]
set region [odb::dbRegion_create $block uplink_strip]
odb::dbBox_create $region [$core xMin] $strip_low [$core xMax] [$core yMax]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region uplink_strip]

set strip_count 0
foreach inst [$block getInsts] {
  foreach pattern $UPLINK_STRIP_CELLS {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr strip_count
      break
    }
  }
}
if {$strip_count == 0} {
  error "no cell matches the uplink strip's patterns"
}
puts "uplink strip: $strip_count cells in the north [format %.1f $UPLINK_STRIP_HEIGHT] um"

# STRIPS AND MACRO ROWS
# Left free, placement spread the control over the gaps and pin channels and pulled the upper rows' read
# registers and merges south, and their wires overflowed the pin channels' mouths (Partition route 5).
# A region keeps every other cell out, so logic that feeds only its cells (or its row's macros) joins it, or
# it would crowd the region's edge.
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc matches_any {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Bank b stands in macro row b / 2. Its read registers, its row's merge and the memory test's compare of
# its macros (group g of macro g / 8, four macros a bank) stand beside the macros' read data pins in the
# south part of the row, its holding registers beside the write data pins in the north part.
proc in_macro_row {row part name} {
  if {[regexp {^u_buffer\.g_bank\[(\d+)\]\.(\w+)} $name -> bank register]} {
    set read [expr {$register in {read_word u_read_gate}}]
    return [expr {$bank / 2 == $row && $read == ($part eq "read")}]
  }
  if {[regexp {^u_buffer\.g_row\[(\d+)\]\.} $name -> merge_row]} {
    return [expr {$merge_row == $row && $part eq "read"}]
  }
  if {[regexp {^u_buffer\.u_mbist\.group_mismatch\[(\d+)\]} $name -> group]} {
    return [expr {$group / 64 == $row && $part eq "read"}]
  }
  return 0
}

proc hold_in_region {name low high matcher} {
  global block core dbu
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [$core xMin] $low [$core xMax] $high
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]

  set pending {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set middle [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$middle > $low && $middle < $high} {
        lappend pending $inst
      }
      continue
    }
    if {[$inst getGroup] ne "NULL"} {
      continue
    }
    if {[{*}$matcher [plain_name $inst]]} {
      $group addInst $inst
      lappend pending $inst
    }
  }
  if {[llength [$group getInsts]] == 0} {
    error "no cell belongs in $name"
  }

  # Logic joins where every load that it drives is in the region (or is a macro there); kept modules stay
  # where they are.
  set joined 0
  while {[llength $pending] > 0} {
    set inst [lindex $pending end]
    set pending [lreplace $pending end end]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set driver "NULL"
      set inside 1
      foreach other [$net getITerms] {
        set load [$other getInst]
        if {[$other isOutputSignal]} {
          set driver $load
        } elseif {[$load getGroup] ne $group} {
          set box [$load getBBox]
          set middle [expr {([$box yMin] + [$box yMax]) / 2}]
          if {![[$load getMaster] isBlock] || $middle < $low || $middle > $high} {
            set inside 0
          }
        }
      }
      if {!$inside || $driver eq "NULL" || [llength [$net getBTerms]] > 0 || [$driver getGroup] ne "NULL"} {
        continue
      }
      set master [$driver getMaster]
      if {[$master isBlock] || [$master isSequential] || [string match *u_merge* [$driver getName]]} {
        continue
      }
      $group addInst $driver
      lappend pending $driver
      incr joined
    }
  }

  set area 0.0
  foreach inst [$group getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  puts [format "%s: %d cells (%d of them logic that feeds only the region), %.0f um2" \
    $name [llength [$group getInsts]] $joined $area]
}

# Macro rows from the bottom, as the floorplan placed them
set macro_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_rows [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
  }
}
set macro_rows [lsort -unique -integer -index 0 $macro_rows]
set halo [expr {round($MACRO_ROWS_HALO_Y * $dbu)}]

hold_in_region drain_strip [expr {[lindex $macro_rows end 1] + $halo}] $strip_low [list matches_any $DRAIN_STRIP_CELLS]
hold_in_region south_strip [$core yMin] [expr {[lindex $macro_rows 0 0] - $halo}] [list matches_any $SOUTH_STRIP_CELLS]
set read_height [expr {round($MACRO_READ_HEIGHT * $dbu)}]
set row 0
foreach macro_row $macro_rows {
  lassign $macro_row low high
  hold_in_region macro_row_${row}_read [expr {$low - $halo}] [expr {$low + $read_height}] [list in_macro_row $row read]
  hold_in_region macro_row_${row}_write [expr {$low + $read_height}] [expr {$high + $halo}] \
    [list in_macro_row $row write]
  incr row
}

set free_count 0
set free_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst getGroup] eq "NULL" && ![$master isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
    incr free_count
    set free_area [expr {$free_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
puts [format "free for the gaps: %d cells, %.0f um2" $free_count $free_area]
