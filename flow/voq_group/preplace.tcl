# RING
# Each ring bit runs along one row, at the height of its ports, on M6 straight over the partitions:
#   port buffer in the west margin, stage 1 and its inverter in the channel between partitions 0 and 1,
#   a repeater in the channel between 1 and 2, stage 2 and its inverter in the channel between 2 and 3,
#   port buffer in the east margin.
# These cells are fixed there before the first placement, because the scan stage made the flops anew, and
# the four wires over the partitions are kept from repair, which would lead them round through the band.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $PARTITION_MASTER} {
    lappend partitions [list [[$inst getBBox] xMin] [$inst getBBox]]
  }
}
set partitions [lsort -integer -index 0 $partitions]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set halo_x [expr {round($MACRO_ROWS_HALO_X * $dbu)}]

# The gaps in x beside the partitions: west margin, three channels, east margin
set gaps [list [list [$core xMin] [expr {[lindex $partitions 0 0] - $halo_x}]]]
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
  lappend gaps [list [expr {[[lindex $west 1] xMax] + $halo_x}] [expr {[[lindex $east 1] xMin] - $halo_x}]]
}
lappend gaps [list [expr {[[lindex $partitions end 1] xMax] + $halo_x}] [$core xMax]]

# Cells already in each row, as spans of x
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Fixes a cell in the row of height y, in the first free place of a gap from its middle eastward.
proc fix_in_gap {inst y gap} {
  global taken core site_width row_height
  lassign $gap low high
  set width [[$inst getMaster] getWidth]
  set x [expr {[$core xMin] + (((($low + $high - $width) / 2) - [$core xMin]) / $site_width) * $site_width}]
  set spans {}
  if {[dict exists $taken $y]} {
    set spans [lsort -integer -index 0 [dict get $taken $y]]
  }
  foreach span $spans {
    lassign $span start end
    if {$x < $end && $x + $width > $start} {
      set x [expr {[$core xMin] + (($end - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
    }
  }
  if {$x + $width > $high} {
    error "no room for [$inst getName] in the row at [expr {$y / double($::dbu)}] um"
  }
  set row [expr {($y - [$core yMin]) / $row_height}]
  $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict lappend taken $y [list $x [expr {$x + $width}]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
}

# The one cell that a flop's QN drives
proc follower {flop} {
  set loads {}
  foreach iterm [[output_net $flop] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1} {
    error "[$flop getName] drives [llength $loads] cells, expected its inverter"
  }
  return [lindex $loads 0]
}

# A buffer inserted after a driver, found again among the loads of the driver's net
proc insert_after {net name} {
  set before {}
  foreach iterm [$net getITerms] {
    lappend before [$iterm getInst]
  }
  set driver [lindex [$net getBTerms] 0]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  insert_buffer -net [$net getName] -buffer_cell $::RING_BUFFER_CELL -buffer_name $name -net_name ${name}_net
  foreach iterm [[$driver getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [lsearch -exact $before $inst] < 0} {
      return $inst
    }
  }
  error "no buffer found after [$net getName]"
}

lassign $RING_STAGES first_stage first_gap last_stage last_gap
incr first_gap
incr last_gap
set db [ord::get_db]
set kept {}
set fixed {}
set bits 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string first "$first_stage." $name] != 0} {
    continue
  }
  if {[regexp {out_data\[(\d+)\]} $name -> bit]} {
    set suffix "_data\[$bit\]"
  } elseif {[regexp {out_valid} $name]} {
    set suffix _valid
  } else {
    error "$name is not a ring stage flop"
  }
  set last [$block findInst [string map [list $first_stage $last_stage] [$inst getName]]]
  set in_port [$block findBTerm ring_in$suffix]
  set out_port [$block findBTerm ring_out$suffix]
  if {$last eq "NULL" || $in_port eq "NULL" || $out_port eq "NULL"} {
    error "no second stage or ports for $name"
  }
  set pin [$in_port getBBox]
  set y [expr {[$core yMin] + ((([$pin yMin] + [$pin yMax]) / 2 - [$core yMin]) / $row_height) * $row_height}]
  set tag [regsub -all {[^A-Za-z0-9]+} $suffix _]

  set input [insert_after [$in_port getNet] ring_input$tag]
  set first_inverter [follower $inst]
  set repeater [insert_after [output_net $first_inverter] ring_repeater$tag]
  set last_inverter [follower $last]
  set output [insert_after [output_net $last_inverter] ring_output$tag]

  # Buffers and inverters keep their size. The flops are stitched into the chains later in this stage, so
  # they stay free to change, and each stands east of its inverter, where it has room to grow.
  foreach inverter [list $first_inverter $last_inverter] {
    $inverter swapMaster [$db findMaster $RING_INVERTER_CELL]
  }
  lappend fixed $input $first_inverter $repeater $last_inverter $output

  fix_in_gap $input $y [lindex $gaps 0]
  fix_in_gap $first_inverter $y [lindex $gaps $first_gap]
  fix_in_gap $inst $y [lindex $gaps $first_gap]
  fix_in_gap $repeater $y [lindex $gaps [expr {($first_gap + $last_gap) / 2}]]
  fix_in_gap $last_inverter $y [lindex $gaps $last_gap]
  fix_in_gap $last $y [lindex $gaps $last_gap]
  fix_in_gap $output $y [lindex $gaps end]
  lappend kept [output_net $input] [output_net $first_inverter] [output_net $repeater] [output_net $last_inverter]
  incr bits
}
foreach net $kept {
  $net setDoNotTouch 1
}
foreach cell $fixed {
  $cell setDoNotTouch 1
}
puts "ring: $bits bits in rows, [llength $kept] wires over the partitions kept from repair"

# CROSSBAR BUSES TO THE OUTER PARTITIONS
# Each bit leaves the crossbar's output inverter on M7 and M6 over the partitions, is repeated once in the
# channel beside the partition it feeds, in rows filled from the partition's south edge up, and reaches its
# pin from there. Repair would put its repeaters in the band's rows, the only rows on the way, and bring the
# bus back into the band at each of them, so the wires, the inverter and the repeater are kept from repair.
set repeated 0
foreach {partition gap} $BUS_REPEATER_GAPS {
  set inst [$block findInst $partition]
  if {$inst eq "NULL"} {
    error "no partition instance $partition"
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[string match in_* [[$iterm getMTerm] getName]] && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pins [list [[$iterm getBBox] xMin] $iterm]
    }
  }
  set row [expr {([[$inst getBBox] yMin] - [$core yMin]) / $row_height + $BUS_REPEATER_FIRST_ROW}]
  foreach entry [lsort -integer -index 0 $pins] {
    set iterm [lindex $entry 1]
    set net [$iterm getNet]
    set driver "NULL"
    set loads 0
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      } else {
        incr loads
      }
    }
    if {$driver eq "NULL" || $loads != 1 || ![string match INV* [[$driver getMaster] getName]]} {
      error "[$iterm getName] is not driven by an inverter alone"
    }
    set tag [regsub -all {[^A-Za-z0-9]+} "${partition}_[[$iterm getMTerm] getName]" _]
    set repeater [insert_after $net bus_repeater_$tag]
    $driver swapMaster [$db findMaster $RING_INVERTER_CELL]
    while {[catch {fix_in_gap $repeater [expr {[$core yMin] + $row * $row_height}] [lindex $gaps $gap]}]} {
      incr row
      if {[$core yMin] + $row * $row_height >= [[$inst getBBox] yMax]} {
        error "no room for the repeaters of $partition in channel $gap"
      }
    }
    foreach kept [list [output_net $driver] [output_net $repeater]] {
      $kept setDoNotTouch 1
    }
    $driver setDoNotTouch 1
    $repeater setDoNotTouch 1
    incr repeated
  }
}
puts "crossbar buses: $repeated bits repeated in the channels"

# WEST END
# The registers, the calendar and the test controller are held at the west end of the band, beside the
# AXI4-Lite pins and the calendar macro. Other cells may share the region.
set band_top [expr {[[lindex $partitions 0 1] yMin] - round($MACRO_ROWS_HALO_Y * $dbu)}]
set region [odb::dbRegion_create $block west_end]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] [$core yMin] [expr {[$core xMin] + round($WEST_END_WIDTH * $dbu)}] $band_top
set members 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  foreach unit $WEST_UNITS {
    if {[string first "$unit." $name] == 0} {
      $region addInst $inst
      incr members
      break
    }
  }
}
puts "west end: $members cells of [join $WEST_UNITS {, }]"

source flow/voq_group/buses.tcl
