set level $::env(FLOW_LEVEL)
set def_file $::env(CHECK_DEF)
if {[catch {source flow/$level/settings.tcl} message]} {
  puts "cannot read flow/$level/settings.tcl: $message"
  exit 1
}
set failures 0

proc report {target measured limit verdict} {
  global failures
  puts [format "%-18s %-66s %-32s %s" $target $measured $limit $verdict]
  if {$verdict ne "PASS"} {
    incr failures
  }
}

# A target whose measurement stops on an error fails with that error.
proc measure {target limit body} {
  if {[catch {uplevel #0 $body} message]} {
    report $target "not measured: $message" $limit FAIL
  }
}

proc detail {lines} {
  foreach line [lrange $lines 0 9] {
    puts "    $line"
  }
  if {[llength $lines] > 10} {
    puts "    and [expr {[llength $lines] - 10}] more"
  }
}

proc um {value} {
  global dbu
  return [format %.2f [expr {double($value) / $dbu}]]
}

proc setting {name} {
  if {![info exists ::$name]} {
    error "flow/$::level/settings.tcl sets no $name"
  }
  return [set ::$name]
}

# TARGETS
# Only the specification's figures are typed here. The sizes that the flow chose come from its settings.
set targets(uplink_port) {
  kind partition
  sram_count 32
  pins {north {ul_*} south *}
  centre {clk}
  layers {M1 M5}
}
set targets(voq_group) {
  kind top
  sram_count 17
  pins {south {dl*} north {ul*} west {ring_in_* axi_* scan_* test_*} east {ring_out_*} south {clk_core clk_axi rst_*}}
  centre {clk_core clk_axi rst_core_n rst_axi_n}
  layers {M1 M7}
}
if {![info exists targets($level)]} {
  puts "no targets for level $level"
  exit 1
}
array set target $targets($level)
set utilization_target 62
set utilization_limits {60.0 64.0}
set channel_limit 12.0
set chain_limit 1200

# DESIGN
if {[catch {
  foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
  }
  read_def $def_file
} message]} {
  puts "cannot read the design: $message"
  exit 1
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
if {[$block getName] ne [setting DESIGN_NAME]} {
  puts "$def_file holds [$block getName], not [setting DESIGN_NAME]"
  exit 1
}

set die [$block getDieArea]
set core [$block getCoreArea]
set srams {}
set partitions {}
set cells {}
set spacers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[lsearch -exact [setting MACRO_MASTERS] [$master getName]] >= 0} {
      lappend srams $inst
    } else {
      lappend partitions $inst
    }
  } elseif {[$master getType] eq "CORE_SPACER"} {
    incr spacers
  } else {
    lappend cells $inst
  }
}
set macros [concat $srams $partitions]

set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
puts "level $level ($target(kind)), $def_file, [expr {$routed ? "routed" : "not routed"}]"

# UTILIZATION
# Cells, taps and macros over the core, without the fill and decap cells of a routed level. The outline is
# sized from the synthesized netlist with an allowance for taps, port buffers and repair, and the clock tree
# and hold buffers come later. Cells are about 15 points of the 62, so 2 points either way is about 13% of
# the cell area. That holds the growth, and a netlist that moves further needs a new outline.
if {$target(kind) eq "partition"} {
  set limit "[join $utilization_limits -]%, setting $utilization_target"
  measure utilization $limit {
    set cell_area 0
    foreach inst $cells {
      set master [$inst getMaster]
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
    set macro_area 0
    foreach inst $macros {
      set master [$inst getMaster]
      set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight]}]
    }
    set core_area [expr {double([$core dx]) * [$core dy]}]
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    set measured [format "%.2f%%, cells %.0f and macros %.0f over %.0f um2, setting %s" $utilization \
      [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}] \
      [setting CORE_UTILIZATION]]
    if {$spacers > 0} {
      append measured ", $spacers fill and decap left out"
    }
    lassign $utilization_limits low high
    set verdict [expr {$utilization >= $low && $utilization <= $high \
      && [setting CORE_UTILIZATION] == $utilization_target ? "PASS" : "FAIL"}]
    report utilization $measured $limit $verdict
  }
}

# KEEP-OUTS
# Every macro keeps the halo that the settings give clear of rows and cells. A halo of zero is no keep-out.
measure keep-outs "halo > 0, no row or cell in it" {
  set halo_x [expr {round([setting MACRO_ROWS_HALO_X] * $dbu)}]
  set halo_y [expr {round([setting MACRO_ROWS_HALO_Y] * $dbu)}]
  set limit "halo [um $halo_x] x [um $halo_y] um, none inside"
  if {[llength $macros] == 0} {
    error "no macros"
  }
  set keep_outs {}
  foreach inst $macros {
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$inst getName]]
  }

  # Macros are binned by 20 um columns, so each cell meets only its neighbours.
  set bin [expr {20 * $dbu}]
  array set column {}
  foreach keep_out $keep_outs {
    lassign $keep_out x1 y1 x2 y2
    for {set index [expr {$x1 / $bin}]} {$index <= $x2 / $bin} {incr index} {
      lappend column($index) $keep_out
    }
  }

  set intruders {}
  set unplaced 0
  set beside 1e12
  set above 1e12
  set shapes {}
  foreach inst $cells {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      incr unplaced
      continue
    }
    set box [$inst getBBox]
    lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] "cell [$inst getName]"]
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] "row [$row getName]"]
  }
  foreach shape $shapes {
    lassign $shape cx1 cy1 cx2 cy2 name
    set candidates {}
    for {set index [expr {$cx1 / $bin}]} {$index <= $cx2 / $bin} {incr index} {
      if {[info exists column($index)]} {
        lappend candidates {*}$column($index)
      }
    }
    foreach keep_out [lsort -unique $candidates] {
      lassign $keep_out x1 y1 x2 y2 mx1 my1 mx2 my2 macro
      if {$cx1 < $x2 && $cx2 > $x1 && $cy1 < $y2 && $cy2 > $y1} {
        lappend intruders "$name in the keep-out of $macro"
      }
      if {[string match "cell *" $name]} {
        if {$cy1 < $my2 && $cy2 > $my1} {
          set gap [expr {max($mx1 - $cx2, $cx1 - $mx2)}]
          if {$gap >= 0 && $gap < $beside} {
            set beside $gap
          }
        }
        if {$cx1 < $mx2 && $cx2 > $mx1} {
          set gap [expr {max($my1 - $cy2, $cy1 - $my2)}]
          if {$gap >= 0 && $gap < $above} {
            set above $gap
          }
        }
      }
    }
  }
  set measured "[llength $intruders] inside"
  if {$beside < 1e12} {
    append measured ", nearest cell [um $beside] um (x)"
  }
  if {$above < 1e12} {
    append measured ", [um $above] um (y)"
  }
  if {$unplaced > 0} {
    append measured ", $unplaced cells not placed"
  }
  set verdict [expr {$halo_x > 0 && $halo_y > 0 && [llength $intruders] == 0 && $unplaced == 0 ? "PASS" : "FAIL"}]
  report keep-outs $measured $limit $verdict
  detail $intruders
}

# PIN SIDES
# A pin is on the edge that its shapes touch. Rules are tried in order, so a later rule catches only the
# ports that the earlier ones left. A centre pin lies in the middle tenth of its edge, beside the clock root.
proc pin_edge {bterm} {
  global die
  set edges {}
  foreach pin [$bterm getBPins] {
    if {[$pin getPlacementStatus] in {NONE UNPLACED}} {
      return unplaced
    }
    foreach box [$pin getBoxes] {
      if {[$box xMin] <= [$die xMin]} {
        lappend edges west
      }
      if {[$box xMax] >= [$die xMax]} {
        lappend edges east
      }
      if {[$box yMin] <= [$die yMin]} {
        lappend edges south
      }
      if {[$box yMax] >= [$die yMax]} {
        lappend edges north
      }
    }
  }
  set edges [lsort -unique $edges]
  if {[llength [$bterm getBPins]] == 0} {
    return "no shape"
  }
  if {[llength $edges] == 0} {
    return inside
  }
  return [join $edges +]
}

measure "pin sides" "each port on its edge" {
  set limit ""
  foreach {edge patterns} $target(pins) {
    lappend limit "$edge [join $patterns ,]"
  }
  set limit [join $limit "; "]
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    set name [$bterm getName]
    set port [regsub {\[[0-9]+\]$} $name ""]
    set expected ""
    foreach {edge patterns} $target(pins) {
      foreach pattern $patterns {
        if {$expected eq "" && [string match $pattern $port]} {
          set expected $edge
        }
      }
    }
    set edge [pin_edge $bterm]
    if {$expected eq ""} {
      lappend wrong "$name on $edge, no rule for it"
    } elseif {$edge ne $expected} {
      lappend wrong "$name on $edge, expected $expected"
    }
  }
  if {$count == 0} {
    error "no signal ports"
  }
  report "pin sides" "$count ports, [llength $wrong] off their edge" $limit \
    [expr {[llength $wrong] == 0 ? "PASS" : "FAIL"}]
  detail $wrong
}

measure "centre pins" "south, middle tenth" {
  set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
  set window [expr {0.05 * [$die dx]}]
  set wrong {}
  set offsets {}
  foreach name $target(centre) {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      lappend wrong "$name missing"
      continue
    }
    set edge [pin_edge $bterm]
    set box [$bterm getBBox]
    set offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $middle)}]
    lappend offsets $offset
    if {$edge ne "south" || $offset > $window} {
      lappend wrong "$name on $edge, [um $offset] um from the centre"
    }
  }
  set farthest [expr {[llength $offsets] ? [um [tcl::mathfunc::max {*}$offsets]] : "-"}]
  set subject [expr {[llength $target(centre)] == 1 ? $target(centre) : "[llength $target(centre)] pins"}]
  report "centre pins" "$subject, farthest $farthest um from the centre" \
    "south, within [um $window] um" [expr {[llength $wrong] == 0 ? "PASS" : "FAIL"}]
  detail $wrong
}

# MACRO ORIENTATION
# Memories stand R0 or MY, and the edge that carries their signal pins faces a pin channel. In front of that
# edge, over the macro's own height, no other macro or core edge may lie within the channel width.
measure "macro orientation" "R0 or MY, pins facing the channel" {
  set channel [expr {round([setting MACRO_PIN_CHANNEL] * $dbu)}]
  set limit "R0 or MY, [um $channel] um channel"
  set wrong {}
  set narrowest 1e12
  foreach inst $srams {
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} {
      lappend wrong "[$inst getName] $orient"
      continue
    }
    set sides {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [llength [[$iterm getMTerm] getMPins]] == 0} {
        continue
      }
      set pin [$iterm getBBox]
      set side {}
      if {[$pin xMin] <= [$box xMin]} {
        lappend side west
      }
      if {[$pin xMax] >= [$box xMax]} {
        lappend side east
      }
      if {[$pin yMin] <= [$box yMin]} {
        lappend side south
      }
      if {[$pin yMax] >= [$box yMax]} {
        lappend side north
      }
      lappend sides [join $side +]
    }
    set sides [lsort -unique $sides]
    if {[llength $sides] != 1 || [lindex $sides 0] ni {west east}} {
      lappend wrong "[$inst getName] $orient, signal pins on [join $sides ,]"
      continue
    }
    set side [lindex $sides 0]

    # Clear space in front of the pin edge, up to the core edge or the next macro.
    if {$side eq "west"} {
      set clear [expr {[$box xMin] - [$core xMin]}]
    } else {
      set clear [expr {[$core xMax] - [$box xMax]}]
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other eq $inst || [$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} {
        continue
      }
      if {$side eq "west" && [$other_box xMax] <= [$box xMin]} {
        set clear [expr {min($clear, [$box xMin] - [$other_box xMax])}]
      }
      if {$side eq "east" && [$other_box xMin] >= [$box xMax]} {
        set clear [expr {min($clear, [$other_box xMin] - [$box xMax])}]
      }
    }
    set narrowest [expr {min($narrowest, $clear)}]
    if {$clear < $channel} {
      lappend wrong "[$inst getName] $orient, pins face $side with [um $clear] um clear"
    }
  }
  if {[llength $srams] != $target(sram_count)} {
    lappend wrong "found [llength $srams] memories of [setting MACRO_MASTERS], expected $target(sram_count)"
  }
  set measured "[llength $srams] memories, [llength $wrong] wrong"
  if {$narrowest < 1e12} {
    append measured ", narrowest channel [um $narrowest] um"
  }
  report "macro orientation" $measured $limit [expr {[llength $wrong] == 0 ? "PASS" : "FAIL"}]
  detail $wrong
}

# PARTITIONS AND CHANNELS
# The four partitions stand R0 in a row. A channel is the gap between neighbours that overlap in height.
if {$target(kind) eq "top"} {
  measure "partition channels" "4 partitions R0, <= $channel_limit um" {
    if {[llength $partitions] != 4} {
      error "found [llength $partitions] partitions, expected 4"
    }
    set wrong {}
    set placed {}
    foreach inst $partitions {
      if {[$inst getOrient] ne "R0"} {
        lappend wrong "[$inst getName] [$inst getOrient]"
      }
      lappend placed [list [[$inst getBBox] xMin] $inst]
    }
    set placed [lsort -integer -index 0 $placed]
    set widths {}
    foreach left [lrange $placed 0 end-1] right [lrange $placed 1 end] {
      set left_box [[lindex $left 1] getBBox]
      set right_box [[lindex $right 1] getBBox]
      if {[$left_box yMin] >= [$right_box yMax] || [$left_box yMax] <= [$right_box yMin]} {
        lappend wrong "[[lindex $left 1] getName] and [[lindex $right 1] getName] are not side by side"
        continue
      }
      set width [expr {[$right_box xMin] - [$left_box xMax]}]
      lappend widths [um $width]
      if {$width > $channel_limit * $dbu} {
        lappend wrong "[um $width] um between [[lindex $left 1] getName] and [[lindex $right 1] getName]"
      }
    }
    report "partition channels" "channels [join $widths ", "] um, [llength $wrong] wrong" \
      "4 partitions R0, <= $channel_limit um" [expr {[llength $wrong] == 0 ? "PASS" : "FAIL"}]
    detail $wrong
  }
}

# ROUTING LAYERS
# The flow's signal layers must lie within the level's. The wires of a routed level are held to the same top
# layer by the sign-off routing check (routing.top_layer), so they are not traced again here.
measure "routing layers" "signals [join $target(layers) -]" {
  lassign $target(layers) lowest highest
  set limit "signals $lowest-$highest"
  set range {}
  foreach layer [list [setting MIN_ROUTING_LAYER] [setting MAX_ROUTING_LAYER]] {
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer eq "NULL" || [$tech_layer getRoutingLevel] == 0} {
      error "$layer is not a routing layer"
    }
    lappend range [$tech_layer getRoutingLevel]
  }
  lassign $range low high
  set verdict [expr {$low <= $high && $low >= [[$tech findLayer $lowest] getRoutingLevel] \
    && $high <= [[$tech findLayer $highest] getRoutingLevel] ? "PASS" : "FAIL"}]
  set measured "settings [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]"
  if {$routed} {
    append measured ", wires left to the sign-off routing check"
  } else {
    append measured ", not routed yet: settings only"
  }
  report "routing layers" $measured $limit $verdict
}

# SCAN CHAINS
# Each chain is traced from its scan input through the SI pin of every flop to its scan output. Buffers and
# inverters on the way are passed, and a partition is entered at scan_in[i] and left at scan_out[i].
array set passes {}
proc passes {master} {
  global passes
  set name [$master getName]
  if {![info exists passes($name)]} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$mterm getIoType] eq "INPUT"} {
        incr inputs
      } elseif {[$mterm getIoType] eq "OUTPUT"} {
        incr outputs
      } else {
        incr inputs 2
      }
    }
    set passes($name) [expr {![$master isBlock] && $inputs == 1 && $outputs == 1}]
  }
  return $passes($name)
}

# Scan inputs and outputs that a net reaches, directly or through buffers and inverters.
proc scan_sinks {nets} {
  set sinks {}
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]]} {
        lappend sinks [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend sinks [list flop $inst]
      } elseif {[$master isBlock] && [string match {scan_in*} $pin]} {
        lappend sinks [list partition $iterm]
      } elseif {[passes $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $sinks
}

measure "scan chains" "<= $chain_limit flops, balanced" {
  set flops {}
  set unscanned 0
  foreach inst $cells {
    set master [$inst getMaster]
    if {[$master findMTerm SI] ne "NULL"} {
      dict set flops $inst 0
    } elseif {[string match DFF* [$master getName]]} {
      incr unscanned
    }
  }
  if {[setting SCAN_MAX_LENGTH] > $chain_limit} {
    error "setting SCAN_MAX_LENGTH [setting SCAN_MAX_LENGTH] is over $chain_limit"
  }

  set inputs {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
      lappend inputs [list $index $bterm]
    }
  }
  if {[llength $inputs] == 0} {
    error "no scan_in ports"
  }

  # A partition's own chains form one group. At the top, chain c below 128 belongs to group c / 32 and only
  # passes through that partition, and the top's own chains are group 4.
  set broken {}
  array set lengths {}
  foreach input [lsort -integer -index 0 $inputs] {
    lassign $input chain bterm
    set nets [list [$bterm getNet]]
    set length 0
    set crossed {}
    while 1 {
      set sinks [scan_sinks $nets]
      if {[llength $sinks] != 1} {
        lappend broken "chain $chain meets [llength $sinks] SI pins or scan outputs after $length flops"
        break
      }
      lassign [lindex $sinks 0] kind object
      if {$kind eq "port"} {
        if {[$object getName] ne "scan_out\[$chain\]"} {
          lappend broken "chain $chain ends at [$object getName]"
        }
        break
      }
      if {$kind eq "partition"} {
        set inst [$object getInst]
        set pin [[$object getMTerm] getName]
        lappend crossed [list [$inst getName] $pin]
        set nets [list [[$inst findITerm [regsub {^scan_in} $pin scan_out]] getNet]]
        continue
      }
      if {[dict get $flops $object]} {
        lappend broken "chain $chain reaches [$object getName] a second time"
        break
      }
      dict set flops $object 1
      incr length
      set nets {}
      foreach iterm [$object getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend nets [$iterm getNet]
        }
      }
    }

    if {$target(kind) eq "partition"} {
      lappend lengths(own) $length
    } elseif {$chain >= 128} {
      lappend lengths(4) $length
      if {[llength $crossed] > 0} {
        lappend broken "chain $chain of the top passes [join [lmap pass $crossed {join $pass /}] ,]"
      }
    } else {
      set group [expr {$chain / 32}]
      set number ""
      lassign [lindex $crossed 0] partition pin
      regexp {([0-9]+)[^0-9]*$} $partition -> number
      if {$length > 0 || [llength $crossed] != 1 || $number ne $group || $pin ne "scan_in\[[expr {$chain % 32}]\]"} {
        lappend broken "chain $chain of group $group passes [join [lmap pass $crossed {join $pass /}] ,] and $length top flops"
      }
      lappend lengths(through) $length
    }
  }
  set off_chain 0
  dict for {inst on_chain} $flops {
    if {!$on_chain} {
      incr off_chain
    }
  }

  # The stitch deals a group's flops out evenly, so its chains differ by one flop. The 1% lets an ECO add a
  # few flops without a new stitch, and costs under 1% of shift time.
  set groups [expr {$target(kind) eq "partition" ? "own" : "4"}]
  lassign [lsort -integer $lengths($groups)] shortest
  set longest [lindex [lsort -integer $lengths($groups)] end]
  set spread [expr {max(1, int(0.01 * $longest))}]
  set measured "[llength $lengths($groups)] chains, [dict size $flops] scan flops, $shortest to $longest"
  if {$target(kind) eq "top"} {
    append measured " in group 4, [llength $lengths(through)] through partitions"
  }
  if {$off_chain > 0} {
    append measured ", $off_chain off chain"
  }
  if {$unscanned > 0} {
    append measured ", $unscanned flops without scan"
  }
  set verdict [expr {[llength $broken] == 0 && $off_chain == 0 && $unscanned == 0 && $longest <= $chain_limit \
    && $longest - $shortest <= $spread ? "PASS" : "FAIL"}]
  report "scan chains" $measured "<= $chain_limit, spread <= $spread" $verdict
  detail $broken
}

if {$failures > 0} {
  puts "$failures targets failed"
  exit 1
}
puts "all targets met"
