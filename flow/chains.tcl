# SCAN CHAINS BY CLOCK TREE
# A link between flops whose clock branches part high in the tree misses hold by the derate on the unshared
# branches, in every mode, because the kit's scan flops check hold on SI whatever the enable.
set chain_block [ord::get_db_block]

# Cells with one signal input and one output, which a chain may pass
array set chain_passes {}
proc chain_passes {master} {
  global chain_passes
  set name [$master getName]
  if {![info exists chain_passes($name)]} {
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
    set chain_passes($name) [expr {![$master isBlock] && ![$master isSequential] && $inputs == 1 && $outputs == 1}]
  }
  return $chain_passes($name)
}

proc chain_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Whether a buffer or inverter inverts
array set chain_inverts {}
proc chain_inverts {master} {
  global chain_inverts
  set name [$master getName]
  if {![info exists chain_inverts($name)]} {
    set cell [sta::find_liberty_cell $name]
    if {$cell eq "NULL" || $cell eq ""} {
      error "chains: no timing model of $name"
    }
    if {[$cell is_inverter]} {
      set chain_inverts($name) 1
    } elseif {[$cell is_buffer]} {
      set chain_inverts($name) 0
    } else {
      error "chains: $name on a scan output's path is neither buffer nor inverter"
    }
  }
  return $chain_inverts($name)
}

# The next SI pin or scan output that a net reaches through buffers and inverters, as {kind object path},
# where path holds the input pins passed on the way, the first of them on the net itself.
proc chain_next {net} {
  set found {}
  set queue [list [list $net {}]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net path
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]]} {
        lappend found [list port $bterm $path]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst [concat $path [list $iterm]]]
      } elseif {[chain_passes [$inst getMaster]]} {
        set output [chain_output $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [concat $path [list $iterm]]]
        }
      }
    }
  }
  if {[llength $found] != 1} {
    error "chains: [$net getName] reaches [llength $found] SI pins or scan outputs"
  }
  return [lindex $found 0]
}

# Loads of a net, pins and ports
proc chain_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  return $loads
}

# CHAIN TAILS
# The path from a chain's last flop to its scan output may begin on cells of the function, since repair at
# placement rebuffers the flop's output net and may feed the port from the inverter that turns QN into Q.
# Only the part of the path that feeds the port alone moves to the new last flop, cut where the inversions
# that move with it match those of the whole path, so that the chain keeps its polarity. The cells passed
# over are left without loads and go with the old links' buffers.
proc chain_tail {path bterm} {
  set cells [lmap iterm $path {$iterm getInst}]
  set count [llength $cells]
  # Cells from scan_only on feed the port alone
  set scan_only $count
  for {set index [expr {$count - 1}]} {$index >= 0} {incr index -1} {
    set net [[chain_output [lindex $cells $index]] getNet]
    if {[chain_loads $net] != 1} {
      break
    }
    set scan_only $index
  }
  set inversions {}
  foreach inst $cells {
    lappend inversions [chain_inverts [$inst getMaster]]
  }
  set parity [expr {[tcl::mathop::+ 0 {*}$inversions] % 2}]
  # First cut from there that keeps the parity, at a cell's input or else at the port
  for {set cut $scan_only} {$cut <= $count} {incr cut} {
    if {[tcl::mathop::+ 0 {*}[lrange $inversions $cut end]] % 2 == $parity} {
      if {$cut == $count} {
        return $bterm
      }
      return [lindex $path $cut]
    }
  }
  error "chains: [$bterm getName] has no cut of its path that keeps the chain's polarity"
}

# TRACE
# Each chain keeps its ports, the net that reaches its first SI pin from its scan input, and the pin where
# the path from its last flop to its scan output is cut.
set chain_inputs {}
foreach port [get_ports $SCAN_INPUTS] {
  lappend chain_inputs [get_full_name $port]
}
set chain_inputs [lsort -dictionary $chain_inputs]
set chain_count [llength $chain_inputs]
set chain_heads {}
set chain_tails {}
set chain_ports {}
set old_chains {}
foreach input $chain_inputs {
  set bterm [$chain_block findBTerm $input]
  set net [$bterm getNet]
  set flops {}
  while 1 {
    lassign [chain_next $net] kind object path
    if {$kind eq "port"} {
      break
    }
    if {[llength $flops] == 0} {
      lappend chain_heads [[$object findITerm SI] getNet]
    }
    lappend flops $object
    set net [[$object findITerm QN] getNet]
  }
  if {[llength $flops] == 0} {
    error "chains: $input reaches [$object getName] through no flop"
  }
  lappend chain_tails [chain_tail $path $object]
  lappend chain_ports [list $bterm $object]
  lappend old_chains $flops
}

# CLOCK BRANCHES
# The drivers from the clock's root to a flop, through buffers, inverters and clock gates. The walk stops at
# a cell of more inputs, such as a clock mux, which is then the root.
array set chain_branch {}
proc chain_branch {inst} {
  global chain_branch
  set net [[$inst findITerm CLK] getNet]
  set key [$net getName]
  if {[info exists chain_branch($key)]} {
    return $chain_branch($key)
  }
  set path {}
  set top $net
  while {$top ne "NULL" && [llength $path] < 100} {
    set driver "NULL"
    foreach iterm [$top getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      set path [linsert $path 0 [$top getName]]
      break
    }
    set path [linsert $path 0 [$driver getName]]
    set master [$driver getMaster]
    if {[$master findMTerm GCLK] ne "NULL"} {
      set top [[$driver findITerm CLK] getNet]
    } elseif {[chain_passes $master]} {
      set top "NULL"
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set top [$iterm getNet]
        }
      }
    } else {
      break
    }
  }
  set chain_branch($key) $path
  return $path
}

proc chain_place {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc chain_place_port {bterm} {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  error "chains: [$bterm getName] is not placed"
}

proc chain_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Link figures of a set of chains: links whose flops share the leaf buffer, part one or two to five levels
# above it, part six or more levels up (those that miss hold), or lie under different roots, and their wire.
proc chain_links {chains} {
  array set count {leaf 0 near 0 mid 0 far 0 root 0}
  set wire 0
  foreach flops $chains {
    foreach launch [lrange $flops 0 end-1] capture [lrange $flops 1 end] {
      set a [chain_branch $launch]
      set b [chain_branch $capture]
      set shared 0
      while {$shared < [llength $a] && $shared < [llength $b] && [lindex $a $shared] eq [lindex $b $shared]} {
        incr shared
      }
      set apart [expr {max([llength $a], [llength $b]) - $shared}]
      if {$shared == 0} {
        incr count(root)
      } elseif {$apart == 0} {
        incr count(leaf)
      } elseif {$apart == 1} {
        incr count(near)
      } elseif {$apart <= 5} {
        incr count(mid)
      } else {
        incr count(far)
      }
      incr wire [chain_distance [chain_place $launch] [chain_place $capture]]
    }
  }
  return [list $count(leaf) $count(near) $count(mid) $count(far) $count(root) \
    [expr {$wire / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
}

# Wire from each chain's ports to its ends, in um
proc chain_port_wire {chains} {
  global chain_ports
  set wire 0
  foreach flops $chains ports $chain_ports {
    lassign $ports input output
    incr wire [chain_distance [chain_place_port $input] [chain_place [lindex $flops 0]]]
    incr wire [chain_distance [chain_place_port $output] [chain_place [lindex $flops end]]]
  }
  return [expr {$wire / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# ORDER
# A walk through the tree: below each branch, first the flops of its own leaf, nearest first, then each
# branch below in turn, the one with the nearest flop first. Falling-edge flops go last, as in the first
# stitch, so that no chain needs a lockup latch.
proc chain_walk {entries level start} {
  set own {}
  set branches [dict create]
  foreach entry $entries {
    set path [lindex $entry 2]
    if {[llength $path] <= $level} {
      lappend own $entry
    } else {
      dict lappend branches [lindex $path $level] $entry
    }
  }
  set order {}
  set here $start
  while {[llength $own] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach entry $own {
      set distance [chain_distance $here [lindex $entry 1]]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set entry [lindex $own $best]
    set own [lreplace $own $best $best]
    lappend order $entry
    set here [lindex $entry 1]
  }
  while {[dict size $branches] > 0} {
    set best ""
    set best_distance -1
    dict for {branch members} $branches {
      foreach entry $members {
        set distance [chain_distance $here [lindex $entry 1]]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $branch
          set best_distance $distance
        }
      }
    }
    set below [chain_walk [dict get $branches $best] [expr {$level + 1}] $here]
    set branches [dict remove $branches $best]
    lappend order {*}$below
    set here [lindex $below end 1]
  }
  return $order
}

set rising {}
set falling {}
foreach flops $old_chains {
  foreach inst $flops {
    set entry [list $inst [chain_place $inst] [chain_branch $inst]]
    if {[string match $SCAN_FALLING_CELLS [[$inst getMaster] getName]]} {
      lappend falling $entry
    } else {
      lappend rising $entry
    }
  }
}
set start [chain_place_port [lindex $chain_ports 0 0]]
set walk [chain_walk $rising 0 $start]
if {[llength $falling] > 0} {
  lappend walk {*}[chain_walk $falling 0 [lindex $walk end 1]]
}

# CUT
# Chains differ by one flop at most. Each piece of the walk goes to the free chain whose ports lie nearest
# its ends, turned end to end where that is nearer and it holds no falling-edge flop.
set flop_count [llength $walk]
if {($flop_count + $chain_count - 1) / $chain_count > $SCAN_MAX_LENGTH} {
  error "chains: $flop_count flops in $chain_count chains are over $SCAN_MAX_LENGTH a chain"
}
set free {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend free $chain
}
array set new_chains {}
for {set piece 0} {$piece < $chain_count} {incr piece} {
  set first [expr {$piece * $flop_count / $chain_count}]
  set last [expr {($piece + 1) * $flop_count / $chain_count - 1}]
  set entries [lrange $walk $first $last]
  set turnable 1
  foreach entry $entries {
    if {[string match $SCAN_FALLING_CELLS [[[lindex $entry 0] getMaster] getName]]} {
      set turnable 0
    }
  }
  set best_distance -1
  foreach chain $free {
    lassign [lindex $chain_ports $chain] input output
    set in_place [chain_place_port $input]
    set out_place [chain_place_port $output]
    set ahead [expr {[chain_distance $in_place [lindex $entries 0 1]] + [chain_distance $out_place [lindex $entries end 1]]}]
    set back [expr {[chain_distance $in_place [lindex $entries end 1]] + [chain_distance $out_place [lindex $entries 0 1]]}]
    foreach distance [list $ahead $back] turned {0 1} {
      if {$turned && !$turnable} {
        continue
      }
      if {$best_distance < 0 || $distance < $best_distance} {
        set best_distance $distance
        set best [list $chain $turned]
      }
    }
  }
  lassign $best chain turned
  set free [lsearch -all -inline -not -exact $free $chain]
  set flops [lmap entry $entries {lindex $entry 0}]
  if {$turned} {
    set flops [lreverse $flops]
  }
  set new_chains($chain) $flops
}

# No chain ends on a synchronizer's first stage, whose output would then reach a port in every mode.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops $new_chains($chain)
  set index [expr {[llength $flops] - 1}]
  while {$index >= 0} {
    set keep 1
    foreach pattern $SCAN_NOT_LAST {
      if {[string match $pattern [[lindex $flops $index] getName]]} {
        set keep 0
      }
    }
    if {$keep} {
      break
    }
    incr index -1
  }
  if {$index < 0} {
    error "chains: chain $chain holds only flops that may not end a chain"
  }
  set new_chains($chain) [concat [lrange $flops 0 [expr {$index - 1}]] [lrange $flops [expr {$index + 1}] end] \
    [list [lindex $flops $index]]]
}

# FUNCTION CHECK
# The stitch may change SI pins and the cells that feed a scan output alone. Every other input pin and
# output port keeps its driver, or the stage stops.
array set chain_port_only {}
proc chain_port_only {inst} {
  global chain_port_only
  set name [$inst getName]
  if {![info exists chain_port_only($name)]} {
    set chain_port_only($name) 0
    if {[chain_passes [$inst getMaster]]} {
      set net [[chain_output $inst] getNet]
      if {$net ne "NULL" && [chain_loads $net] == 1} {
        foreach bterm [$net getBTerms] {
          set chain_port_only($name) [string match {scan_out*} [$bterm getName]]
        }
        foreach iterm [$net getITerms] {
          if {![$iterm isOutputSignal]} {
            set chain_port_only($name) [chain_port_only [$iterm getInst]]
          }
        }
      }
    }
  }
  return $chain_port_only($name)
}

proc chain_drivers {} {
  set drivers {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] ne "SI" && ![chain_port_only [$iterm getInst]]} {
        lappend drivers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $driver
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && ![string match {scan_out*} [$bterm getName]]} {
        lappend drivers [$bterm getName] $driver
      }
    }
  }
  return $drivers
}

# STITCH
# Buffers that served the old links are removed once nothing reads them; repair buffers the new links.
set function_drivers [chain_drivers]
set dead_nets {}
foreach flops $old_chains {
  foreach inst $flops {
    set si [$inst findITerm SI]
    lappend dead_nets [[$si getNet] getName]
    $si disconnect
  }
}
foreach tail $chain_tails {
  lappend dead_nets [[$tail getNet] getName]
  $tail disconnect
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [lindex $chain_heads $chain]
  set index 0
  foreach inst $new_chains($chain) {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $chain_block scan_link${chain}_$index]
      $output connect $net
    }
    incr index
  }
  [lindex $chain_tails $chain] connect $net
}

set removed 0
while {[llength $dead_nets] > 0} {
  set net [$chain_block findNet [lindex $dead_nets 0]]
  set dead_nets [lrange $dead_nets 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver "NULL"
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq "NULL" || ![chain_passes [$driver getMaster]]} {
    continue
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend dead_nets [[$iterm getNet] getName]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
}

array set function_after [chain_drivers]
set function_changes {}
foreach {pin driver} $function_drivers {
  if {[info exists function_after($pin)] && $function_after($pin) ne $driver} {
    lappend function_changes "$pin from $driver to $function_after($pin)"
  }
}
if {[llength $function_changes] > 0} {
  error "chains: the stitch moved [llength $function_changes] pins of the function, first [lrange $function_changes 0 4]"
}

# RESULTS
set chain_lengths [lsort -integer [lmap chain [array names new_chains] {llength $new_chains($chain)}]]
set new_list [lmap chain [lsort -integer [array names new_chains]] {set new_chains($chain)}]
set report [open $results/reports/chains.txt w]
puts $report "chains $chain_count, $flop_count flops, $SCAN_MAX_LENGTH at most: [lindex $chain_lengths 0] to [lindex $chain_lengths end]"
puts $report "links: same leaf buffer, one level apart, 2 to 5, 6 or more, other root; wire um"
puts $report "  as stitched at placement  [chain_links $old_chains]"
puts $report "  by clock tree             [chain_links $new_list]"
puts $report [format "wire from ports to chain ends: %.0f um as stitched, %.0f um now" [chain_port_wire $old_chains] \
  [chain_port_wire $new_list]]
puts $report "buffers of old links removed $removed"
puts $report "pins of the function moved 0 of [expr {[llength $function_drivers] / 2}]"
close $report
puts [read [open $results/reports/chains.txt]]
