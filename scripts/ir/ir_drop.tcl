source flow/$::env(FLOW_LEVEL)/settings.tcl
set level $::env(FLOW_LEVEL)
set mode $::env(IR_MODE)
set out $::env(IR_OUT)
set limit_pct $::env(IR_LIMIT_PCT)
file mkdir $out

foreach liberty $::env(FLOW_LIBS_SLOW) {
  read_liberty $liberty
}
read_db $::env(IR_DB)
set block [ord::get_db_block]
read_sdc [file join [file dirname $SDC_FILE] $mode.sdc]
set scene [sta::cmd_scene]

# SUPPLY
# The slow corner's voltage, from the library read first, which also sets the session's units. The
# macros' typical views give another one, which is not the supply.
set library [lindex $::env(FLOW_LIBS_SLOW) 0]
set channel [open $library rb]
if {[file extension $library] eq ".gz"} {
  zlib push gunzip $channel
}
set header [read $channel 100000]
close $channel
if {![regexp {nom_voltage\s*:\s*([0-9.]+)\s*;} $header -> supply]} {
  error "no nom_voltage in $library"
}
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# WIRES
# The platform gives M8 and M9 no resistance, so they take the extraction rules' value at their width.
source $::env(PLATFORM_DIR)/setRC.tcl
set rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set channel [open $rules_file]
set rules [read $channel]
close $channel
foreach layer {8 9} {
  if {![regexp "Metal $layer RESOVER 0\\s*\\nDIST\[^\\n\]*\\n\\S+ \\S+ \\S+ (\\S+)" $rules -> resistance]} {
    error "no resistance of metal $layer in $rules_file"
  }
  set_layer_rc -layer M$layer -resistance $resistance
}

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
# The timer takes the extracted wires only from SPEF, so they are written and read back. Where the route
# left violations the extraction keeps its result despite them, as the flow's own does, and the cells' power
# is an estimate to that extent.
if {$routed} {
  set faults {}
  set summary $::env(FLOW_RESULTS)/reports/droute_summary.txt
  if {[file exists $summary]} {
    set channel [open $summary]
    if {[regexp {violations: ([1-9]\d*)} [read $channel]]} {
      set faults -allow_connection_faults
    }
    close $channel
  }
  extract_parasitics -ext_model_file $rules_file {*}$faults
  write_spef $out/routed.spef
  read_spef $out/routed.spef
} else {
  estimate_parasitics -placement
}

# CELLS
# Macros are the SRAMs and, at the top, the partitions. The SRAMs take the specification's figures in
# watts, accessed every cycle and idle.
array set sram_power {fakeram_256x128 3.0e-3 fakeram7_64x256 2.5e-3 fakeram7_256x32 0.8e-3}
set sram_idle 0.1e-3

set partition_master [expr {[info exists PARTITION_MASTER] ? $PARTITION_MASTER : ""}]
set macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![info exists sram_power($master)] && $master ne $partition_master} {
    error "no power figure for macro [$inst getName] ($master)"
  }
  lappend macros [get_cells [$inst getName]]
}

# Outlines of the macros, for the maps
set channel [open $out/${mode}_blocks.txt w]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
puts $channel [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / $microns}] [expr {[$die yMin] / $microns}] \
  [expr {[$die xMax] / $microns}] [expr {[$die yMax] / $microns}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $channel [format "%s %.3f %.3f %.3f %.3f" [$inst getName] [expr {[$box xMin] / $microns}] \
      [expr {[$box yMin] / $microns}] [expr {[$box xMax] / $microns}] [expr {[$box yMax] / $microns}]]
  }
}
close $channel

set registers {}
foreach cell [all_registers -cells] {
  if {$cell ni $macros} {
    lappend registers $cell
  }
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend inputs $port
  }
}

set macro_outputs {}
foreach cell $macros {
  lappend macro_outputs {*}[get_pins -of_objects $cell -filter "direction == output"]
}

# Power of every cell in this mode: {name master total leakage}
proc cell_powers {} {
  set powers {}
  foreach cell [get_cells *] {
    lassign [sta::instance_power $cell $::scene] internal switching leakage total
    lappend powers [list [get_full_name $cell] [get_property $cell ref_name] $total $leakage]
  }
  return $powers
}

# Total of a dict of instance powers
proc total_of {powers} {
  return [tcl::mathop::+ 0.0 {*}[dict values $powers]]
}

# SOURCES
# Each line of the file is a net, a layer and a point in microns, with the source's size where it differs
# from the default. Every point must land on a strap of its net, so that a stale file can't pass.
set dbu [$block getDbUnitsPerMicron]
array set sources {VDD {} VSS {}}
set channel [open $::env(IR_SOURCES)]
while {[gets $channel line] >= 0} {
  if {[lindex $line 0] eq "instance"} {
    continue
  }
  lassign $line net layer x y size
  if {$net ni {VDD VSS} || ![string is double -strict $x] || ![string is double -strict $y]} {
    error "unread source line in $::env(IR_SOURCES): $line"
  }
  if {$size eq ""} {
    set size $::env(IR_SOURCE_SIZE)
  }
  lappend sources($net) [list $layer $x $y $size]
}
close $channel

foreach net {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend straps [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set missed 0
  foreach point $sources($net) {
    lassign $point layer x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set landed 0
    foreach strap $straps {
      lassign $strap strap_layer x0 y0 x1 y1
      if {$strap_layer eq $layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set landed 1
        break
      }
    }
    if {!$landed} {
      incr missed
    }
  }
  if {[llength $sources($net)] == 0 || $missed > 0} {
    error "$missed of [llength $sources($net)] $net sources in $::env(IR_SOURCES) miss the straps of $net"
  }
}

# ANALYSIS
# One item is one map: every cell's power is set, then each supply net is solved from its own sources.
set log [open $out/${mode}_analysis.log w]
puts $log "supply $supply V from [file tail $library]"
set failed 0
proc analyze {item powers} {
  global sources supply limit_pct level mode out log failed
  dict for {name power} $powers {
    set_pdnsim_inst_power -inst $name -power $power
  }
  set expected [total_of $powers]
  foreach net {VDD VSS} {
    set label [string map {: _} $item]_$net
    set vsrc $out/$label.vsrc
    set channel [open $vsrc w]
    foreach point $sources($net) {
      lassign $point layer x y size
      puts $channel [format "%.3f, %.3f, %.3f, %s" $x $y $size [expr {$net eq "VDD" ? $supply : 0.0}]]
    }
    close $channel
    set map $out/$label.csv
    set report ""
    set stopped [catch {
      sta::with_output_to_variable report {
        analyze_power_grid -net $net -vsrc $vsrc -voltage_file $map
      }
    } message]
    puts $log "$item $net\n$report"
    if {$stopped} {
      set causes [regexp -all -inline -line {^\[(?:ERROR|WARNING PSM-9098).{0,160}} $report]
      error "$item $net: the analysis stopped ($message) [join $causes { }]"
    }
    if {![regexp {Worstcase IR drop:\s*(\S+) V} $report -> drop] || ![regexp {Total power\s*:\s*(\S+) W} $report -> solved]} {
      error "$item $net: no IR report from the analysis"
    }
    if {abs($solved - $expected) > 0.005 * $expected} {
      error [format "%s %s: the analysis took %.4f W where %.4f W were set" $item $net $solved $expected]
    }

    # Worst cell pin of the map, for the line
    set channel [open $map]
    gets $channel
    set worst_volts [expr {$net eq "VDD" ? 1e9 : -1e9}]
    set worst_place ""
    while {[gets $channel row] >= 0} {
      lassign [split $row ,] instance terminal layer x y volts
      if {($net eq "VDD" && $volts < $worst_volts) || ($net eq "VSS" && $volts > $worst_volts)} {
        set worst_volts $volts
        set worst_place [format "%s at %.1f %.1f um" $instance $x $y]
      }
    }
    close $channel

    set drop_pct [expr {100.0 * $drop / $supply}]
    set verdict [expr {$drop_pct <= $limit_pct ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      set failed 1
    }
    puts [format "%-12s %-14s %-4s drop %6.2f mV %5.2f%%  limit %4.2f%% (%.1f mV)  %s  %.1f mW, worst pin %s" \
      $level $item $net [expr {1000.0 * $drop}] $drop_pct $limit_pct [expr {10.0 * $limit_pct * $supply}] $verdict \
      [expr {1000.0 * $expected}] $worst_place]
  }
}

# PARTITION POWERS
# At the top each partition is an abstract, so it draws the power that its own check found, spread by the
# analysis over the partition's supply pins where the top's stacks land.
array set partition_power {}
if {$partition_master ne ""} {
  set channel [open $::env(IR_PARTITION_POWERS)/${mode}_power.txt]
  while {[gets $channel line] >= 0} {
    set partition_power([lindex $line 0]) [lindex $line 1]
  }
  close $channel
}

# FUNCTIONAL LOAD
# Registers, input ports and macro outputs take their own toggle rate and high time over the bench's
# workload window; the rest of the logic takes what the analysis propagates from them. Each SRAM draws the
# specification's figure at its measured access rate, and idle power the rest of the time. A partition is
# measured where each of its instances stands in the bench, and its check takes the heaviest.
if {$mode eq "func"} {
  # A partition's sources name the instances that it stands for.
  set scopes {}
  set channel [open $::env(IR_SOURCES)]
  while {[gets $channel line] >= 0} {
    if {[lindex $line 0] eq "instance"} {
      lappend scopes $::env(IR_BENCH_SCOPE)/[lindex $line 1]
    }
  }
  close $channel
  if {[llength $scopes] == 0} {
    set scopes [list $::env(IR_BENCH_SCOPE)]
  }

  # Each request is a kind and a name, which the activity comes back under.
  set requested [dict create]
  foreach cell $registers {
    dict set requested "register [get_full_name $cell]" [get_pins -of_objects $cell -filter "direction == output"]
  }
  foreach port $inputs {
    dict set requested "port [get_full_name $port]" $port
  }
  foreach pin $macro_outputs {
    dict set requested "pin [get_full_name $pin]" $pin
  }
  foreach cell $macros {
    if {[info exists sram_power([get_property $cell ref_name])]} {
      dict set requested "macro [get_full_name $cell]" $cell
    }
  }
  set requests $out/func_requests.txt
  set channel [open $requests w]
  puts $channel [join [dict keys $requested] \n]
  close $channel

  set heaviest ""
  foreach scope $scopes {
    set activity $out/func_activity_[string map {/ _} $scope].txt
    set summary [exec python3 scripts/ir/activity.py --saif $::env(IR_SAIF) --log $::env(IR_ACCESS_LOG) \
      --scope $scope --requests $requests --out $activity]
    array unset access_rate
    array set counts {register 0 port 0 pin 0 macro 0}
    set channel [open $activity]
    while {[gets $channel line] >= 0} {
      if {[string index $line 0] eq "#"} {
        continue
      }
      lassign [split $line \t] kind name rate duty
      set object [dict get $requested "$kind $name"]
      switch $kind {
        register {
          set_power_activity -pins $object -activity $rate -duty $duty
        }
        port {
          set_power_activity -input_ports $object -activity $rate -duty $duty
        }
        pin {
          set_power_activity -pins $object -activity $rate -duty $duty
        }
        macro {
          set access_rate($name) $rate
        }
      }
      incr counts($kind)
    }
    close $channel

    # Names of registers and ports stay through synthesis, so nearly all must be found.
    foreach {kind least} {register 0.99 port 0.9 pin 0.9 macro 1.0} {
      set wanted [llength [dict keys $requested "$kind *"]]
      if {$counts($kind) < $least * $wanted} {
        error "$scope: only $counts($kind) of $wanted ${kind}s found in the workload's activity"
      }
    }

    set powers [dict create]
    foreach entry [cell_powers] {
      lassign $entry name master total leakage
      if {[info exists sram_power($master)]} {
        set rate $access_rate($name)
        set total [expr {$rate * $sram_power($master) + (1.0 - $rate) * $sram_idle}]
      } elseif {$master eq $partition_master} {
        set total $partition_power($::env(IR_BENCH_SCOPE)/$name)
      }
      dict set powers $name $total
    }
    set scope_power($scope) [total_of $powers]
    sta::with_output_to_variable report {
      report_power
    }
    puts $log [format "%s: %.2f mW at the workload, %s\ncells before the SRAMs' figures:\n%s" $scope \
      [expr {1000.0 * $scope_power($scope)}] $summary $report]
    if {$heaviest eq "" || $scope_power($scope) > $scope_power($heaviest)} {
      set heaviest $scope
      set heaviest_powers $powers
    }
  }

  set channel [open $out/func_power.txt w]
  foreach scope $scopes {
    puts $channel [format "%s %.6e" $scope $scope_power($scope)]
  }
  close $channel

  set scale $::env(IR_LOAD_SCALE)
  set powers [dict map {name power} $heaviest_powers {expr {$scale * $power}}]
  puts $log "func: $scale times the workload of $heaviest"
  if {$::env(IR_ANALYZE)} {
    analyze func $powers
  }
}

# SHIFT LOAD
# Every register toggles on each shift edge and the scan inputs with them, while the other inputs, the
# macros' outputs and the scan enable stand still. The SRAMs' chip enables are held low, so they idle. A
# group's charge of one shift cycle is drawn within its own window, which scales the cells' dynamic power by
# the shift period over that window. At the top the five groups shift in turn, so each partition's window
# and the top's own give a map of their own; outside its window a group draws its idle power.
if {$mode eq "shift"} {
  foreach port $inputs {
    set_power_activity -input_ports $port -activity 0.0
  }
  foreach pattern $SCAN_INPUTS {
    set_power_activity -input_ports [get_ports $pattern] -activity 1.0 -duty 0.5
  }
  set_power_activity -input_ports [get_ports $SCAN_ENABLE] -activity 0.0 -duty 1.0
  foreach cell $registers {
    set_power_activity -pins [get_pins -of_objects $cell -filter "direction == output"] -activity 1.0 -duty 0.5
  }
  if {[llength $macro_outputs] > 0} {
    set_power_activity -pins $macro_outputs -activity 0.0
  }

  set periods [lsort -unique [lmap clock [all_clocks] {get_property $clock period}]]
  if {[llength $periods] != 1} {
    error "shift clocks of more than one period: $periods"
  }
  set scale [expr {[sta::time_ui_sta [lindex $periods 0]] / (1e-9 * $::env(IR_SHIFT_WINDOW_NS))}]

  sta::with_output_to_variable report {
    report_power
  }
  puts $log "cells over one shift period, before the SRAMs' figures:\n$report"

  set shift_powers [dict create]
  set idle_powers [dict create]
  set partitions {}
  foreach entry [cell_powers] {
    lassign $entry name master total leakage
    if {[info exists sram_power($master)]} {
      set total $sram_idle
      set leakage $sram_idle
    } elseif {$master eq $partition_master} {
      lappend partitions $name
      set total $partition_power(shift)
      set leakage $partition_power(idle)
    } else {
      set total [expr {$scale * ($total - $leakage) + $leakage}]
    }
    dict set shift_powers $name $total
    dict set idle_powers $name $leakage
  }

  set channel [open $out/shift_power.txt w]
  puts $channel [format "shift %.6e" [total_of [dict filter $shift_powers script {name power} {expr {$name ni $partitions}}]]]
  puts $channel [format "idle %.6e" [total_of [dict filter $idle_powers script {name power} {expr {$name ni $partitions}}]]]
  close $channel
  puts $log [format "shift: every register toggling, dynamic power times %.2f" $scale]

  if {$::env(IR_ANALYZE)} {
    if {[llength $partitions] == 0} {
      analyze shift $shift_powers
    } else {
      foreach group $partitions {
        set powers [dict create]
        dict for {name power} $idle_powers {
          dict set powers $name [expr {$name eq $group ? [dict get $shift_powers $name] : $power}]
        }
        analyze shift:$group $powers
      }
      set powers [dict create]
      dict for {name power} $shift_powers {
        dict set powers $name [expr {$name in $partitions ? [dict get $idle_powers $name] : $power}]
      }
      analyze shift:top $powers
    }
  }
}

close $log
exit $failed
