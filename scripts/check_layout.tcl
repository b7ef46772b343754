set level $::env(FLOW_LEVEL)
set results $::env(FLOW_RESULTS)
set db_file $::env(CHECK_DB)
set corner $::env(CHECK_CORNER)
if {[catch {source flow/$level/settings.tcl} message]} {
  puts "cannot read flow/$level/settings.tcl: $message"
  exit 1
}

# PENDING KEYS
# A miss listed in the pending file under check/LEVEL/NAME, NAME being the target in lower case with
# underscores and * allowed, is still printed but lets the check pass. A missing file lists nothing.
set pending $::env(CHECK_PENDING)
set listed {}
if {[file exists $pending]} {
  set channel [open $pending]
  foreach row [split [read $channel] \n] {
    set key [lindex [regexp -inline {^\S+} $row] 0]
    if {[string match check/* $key]} {
      lappend listed $key
    }
  }
  close $channel
}
set failures 0
set listed_failures 0

proc report {target measured limit verdict} {
  global failures listed_failures listed level
  if {$verdict ne "PASS"} {
    set key check/$level/[string map {" " _ , ""} [string tolower $target]]
    set excused 0
    foreach pattern $listed {
      if {[string match $pattern $key]} {
        set excused 1
      }
    }
    if {$excused} {
      set verdict "FAIL, listed"
      incr listed_failures
    } else {
      incr failures
    }
  }
  puts [format "%-24s %-80s %-26s %s" $target $measured $limit $verdict]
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

proc percent {part whole} {
  return [expr {100.0 * $part / $whole}]
}

# TARGETS
# Only the specification's figures and the plan's clock budgets are typed here. The top's functional ports
# are the downlinks, uplinks, ring and AXI4-Lite.
set targets(uplink_port) {
  kind partition
  insertion 300
}
set targets(voq_group) {
  kind top
  insertion 500
  ports {dl* ul* ring_* axi_*}
}
if {![info exists targets($level)]} {
  puts "no targets for level $level"
  exit 1
}
array set target $targets($level)
set slvt_limit 28.0
set hold_limit 7.0
set spread_limit 34.0
set modes {func shift capture}

# Hold repair names every buffer and delay cell that it inserts hold<N>.
set hold_name {(^|[./])hold[0-9]+$}

# DESIGN
# A database, or a DEF with the level's LEFs. The slow Liberty files stand in for the session's corner,
# and the macros' typical views serve every corner.
if {$corner ni {SS TT FF}} {
  puts "no corner $corner"
  exit 1
}
if {![file isfile $db_file]} {
  puts "cannot read the design: no file $db_file"
  exit 1
}
set liberties [lmap liberty $::env(FLOW_LIBS_SLOW) {string map [list _SS_ _${corner}_ _SS.lib _$corner.lib] $liberty}]
if {[catch {
  foreach liberty $liberties {
    read_liberty $liberty
  }
  if {[file extension $db_file] eq ".def"} {
    foreach lef $::env(FLOW_LEFS) {
      read_lef $lef
    }
    read_def $db_file
  } else {
    read_db $db_file
  }
} message]} {
  puts "cannot read the design: $message"
  exit 1
}
set block [ord::get_db_block]
if {[$block getName] ne $DESIGN_NAME} {
  puts "$db_file holds [$block getName], not $DESIGN_NAME"
  exit 1
}

# Standard cells are every instance but macros, partitions, taps, fill and decap.
set cells {}
set partitions {}
set taps 0
set spacers 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[$master getName] ni $MACRO_MASTERS} {
      dict set partitions [$inst getName] [$master getName]
    }
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
  } elseif {[$master getType] eq "CORE_SPACER"} {
    incr spacers
  } else {
    lappend cells $inst
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}

set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
puts "level $level ($target(kind)), $db_file, [expr {$routed ? "routed" : "not routed"}],\
  [llength $cells] standard cells, corner $corner"

# SLVT SHARE
# The share counts cells. The threshold voltage is the suffix of the kit's cell name.
if {$corner eq "SS"} {
  measure "SLVT share" "<= $slvt_limit% of cells" {
    if {[llength $cells] == 0} {
      error "no standard cells"
    }
    array set flavours {R 0 L 0 SL 0}
    set unknown {}
    foreach inst $cells {
      if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
        incr flavours($flavour)
      } else {
        lappend unknown "[$inst getName] [[$inst getMaster] getName]"
      }
    }
    if {[llength $unknown] > 0} {
      error "[llength $unknown] cells of no known threshold voltage, first [lindex $unknown 0]"
    }
    set share [percent $flavours(SL) [llength $cells]]
    report "SLVT share" "[format %.2f $share]%, $flavours(SL) of [llength $cells] cells (LVT $flavours(L), RVT $flavours(R));\
      $taps taps, $spacers fill and decap left out" "<= $slvt_limit% of cells" \
      [expr {$share <= $slvt_limit ? "PASS" : "FAIL"}]
  }
}

# HOLD BUFFERS
# A mode's share comes from the flow's record of what its repair inserted, one instance a line. Without
# that record the share of every hold cell in the database stands for the mode, as it bounds each mode.
set hold_cells {}
set hold_area 0.0
foreach inst $cells {
  if {[regexp $hold_name [$inst getName]]} {
    lappend hold_cells $inst
    set master [$inst getMaster]
    set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set total_share [percent $hold_area $cell_area]

foreach mode [expr {$corner eq "SS" ? $modes : {}}] {
  measure "hold buffers $mode" "< $hold_limit% of cell area" {
    set record $results/reports/hold_repair_$mode.txt
    set limit "< $hold_limit% of cell area"
    if {![file exists $record]} {
      report "hold buffers $mode" "[format %.2f $total_share]%, [llength $hold_cells] hold cells of all modes; no record\
        [file tail $record], so the total stands" $limit [expr {$total_share < $hold_limit ? "PASS" : "FAIL"}]
    } else {
      set channel [open $record]
      set lines [split [read $channel] \n]
      close $channel
      set named 0
      set area 0.0
      set missing {}
      foreach line $lines {
        set name [string trim $line]
        if {$name eq "" || [string index $name 0] eq "#"} {
          continue
        }
        incr named
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          lappend missing $name
          continue
        }
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
      }
      set share [percent $area $cell_area]
      set measured "[format %.2f $share]%, $named cells in [file tail $record]"
      if {[llength $missing] > 0} {
        append measured ", [llength $missing] of them not in the database"
      }
      report "hold buffers $mode" $measured $limit \
        [expr {$share < $hold_limit && [llength $missing] == 0 ? "PASS" : "FAIL"}]
      detail [lmap name $missing {list $name not in the database}]
    }
  }
}

# CLOCKS
# Functional mode with propagated clocks, without the OCV derate, since insertion and spread are properties
# of the tree. Below the clock muxes each tree is the same in every mode. Before routing the clock wires are
# estimated on the layer that the flow's tree takes.
set clock_pins {}
measure "clocks $corner" "functional mode, propagated" {
  read_sdc [file join [file dirname $SDC_FILE] func.sdc]
  unset_timing_derate
  set_propagated_clock [all_clocks]
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {$routed} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $results/check_layout_$corner.spef
    read_spef $results/check_layout_$corner.spef
  } else {
    if {[info exists CLOCK_WIRE_LAYER]} {
      set_wire_rc -clock -layer $CLOCK_WIRE_LAYER
    }
    estimate_parasitics -placement
  }
  set clock_pins [all_registers -clock_pins]
  if {[llength $clock_pins] == 0} {
    error "no register clock pins"
  }
}

proc instance_of {name} {
  return [string range $name 0 [expr {[string last / $name] - 1}]]
}

# The edges that clock a register, from its cell's clock-to-output arcs
array set active {}
proc active_edges {pin} {
  global active
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {![info exists active($cell)]} {
    sta::with_output_to_variable text {
      report_edges -from $pin
    }
    set edges {}
    foreach {match edge} [regexp -all -inline {Reg Clk to Q\n\s+([\^v]) ->} $text] {
      lappend edges [expr {$edge eq "^" ? "rise" : "fall"}]
    }
    set active($cell) [expr {[llength $edges] ? [lsort -unique $edges] : {rise fall}}]
  }
  return $active($cell)
}

# Rise and fall times of a clock's waveform
array set waveform {}
proc edge_time {clock mark} {
  global waveform
  if {![info exists waveform($clock)]} {
    sta::with_output_to_variable text {
      report_clock_properties [get_clocks $clock]
    }
    foreach line [split $text \n] {
      if {[lindex $line 0] eq $clock && [llength $line] == 4} {
        set waveform($clock) [lrange $line 2 3]
      }
    }
    if {![info exists waveform($clock)]} {
      error "no waveform of clock $clock"
    }
  }
  return [lindex $waveform($clock) [expr {$mark eq "^" ? 0 : 1}]]
}

# Latest arrival of a clocking edge at the pin, counted from its clock's edge, and that clock. Empty for
# no clock.
proc latency {pin} {
  sta::with_output_to_variable text {
    report_arrival $pin
  }
  set latest {}
  set pattern {^\((\S+) ([\^v])\) r \S+:(\S+) f \S+:(\S+)$}
  foreach {line clock mark rise fall} [regexp -all -inline -line $pattern $text] {
    set edge_time [edge_time $clock $mark]
    foreach edge [active_edges $pin] {
      set arrival [expr {$edge eq "rise" ? $rise : $fall}]
      if {$arrival ne "---" && ([llength $latest] == 0 || $arrival - $edge_time > [lindex $latest 0])} {
        set latest [list [expr {$arrival - $edge_time}] $clock]
      }
    }
  }
  return $latest
}

# PARTITION MODELS
# A partition's own insertion is the clock tree path that its timing model gives its clock pin, a table over
# the pin's slew.
array set models {}
proc model_tables {master pin_name} {
  global models liberties
  if {[info exists models($master/$pin_name)]} {
    return $models($master/$pin_name)
  }
  foreach file $liberties {
    if {[file extension $file] ne ".lib"} {
      continue
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp -indices "cell\\s*\\(\\s*\"?$master\"?\\s*\\)" $text cell]} {
      continue
    }
    if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
      error "[file tail $file] has no time unit of 1ps"
    }
    if {![regexp -indices -start [lindex $cell 1] "pin\\s*\\(\\s*\"?$pin_name\"?\\s*\\)" $text pin]} {
      error "[file tail $file] has no pin $pin_name"
    }
    set section [string range $text [lindex $pin 1] end]
    if {[regexp -indices {\spin\s*\(} $section next]} {
      set section [string range $section 0 [lindex $next 0]]
    }
    if {![regexp -indices {timing_type\s*:\s*max_clock_tree_path} $section path]} {
      error "[file tail $file] gives $pin_name no clock tree path"
    }
    set group [string range $section [lindex $path 1] [expr {[lindex $path 1] + 800}]]
    set next [string first timing $group]
    if {$next > 0} {
      set group [string range $group 0 $next]
    }
    set tables {}
    foreach edge {rise fall} {
      set pattern [string map [list EDGE $edge] {cell_EDGE\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]*)"}]
      if {![regexp $pattern $group -> template values]} {
        error "[file tail $file] gives $pin_name no clock tree path for $edge"
      }
      set values [split [string map {" " ""} $values] ,]
      set indices 0
      if {$template ne "scalar"} {
        set pattern [string map [list NAME $template] {lu_table_template\s*\(\s*NAME\s*\)\s*\{([^\}]*)\}}]
        if {![regexp $pattern $text -> body]
          || ![regexp {variable_1\s*:\s*input_net_transition} $body]
          || ![regexp {index_1\s*\(\s*"([^"]*)"} $body -> indices]} {
          error "[file tail $file] has no slew table $template"
        }
        set indices [split [string map {" " ""} $indices] ,]
      }
      if {[llength $indices] != [llength $values]} {
        error "[file tail $file] has a clock tree path of [llength $values] values over [llength $indices] slews"
      }
      dict set tables $edge [list $indices $values]
    }
    set models($master/$pin_name) [list $tables [file tail $file]]
    return $models($master/$pin_name)
  }
  error "no timing model of $master among the level's Liberty files"
}

# Linear in the slew, and beyond the table along its end segments, as the timer reads it
proc table_value {table slew} {
  lassign $table indices values
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  set segment 0
  while {$segment < [llength $indices] - 2 && $slew > [lindex $indices [expr {$segment + 1}]]} {
    incr segment
  }
  lassign [lrange $indices $segment [expr {$segment + 1}]] x1 x2
  lassign [lrange $values $segment [expr {$segment + 1}]] y1 y2
  return [expr {$y1 + ($y2 - $y1) * ($slew - $x1) / ($x2 - $x1)}]
}

# The model's insertion behind a partition's clock pin, and the model's file
proc inside {pin name} {
  global partitions
  lassign [model_tables [dict get $partitions [instance_of $name]] [string range $name [string last / $name]+1 end]] \
    tables model
  set inside ""
  foreach edge [active_edges $pin] {
    set value [table_value [dict get $tables $edge] [get_property $pin slew_max_$edge]]
    if {$inside eq "" || $value > $inside} {
      set inside $value
    }
  }
  if {$inside <= 0} {
    error "$model gives $inside ps inside at $name, so it predates the partition's clock tree"
  }
  return [list $inside $model]
}

# LATENCIES
# Each register clock pin's latency and clock. At the top a partition's clk pin stands apart, and its
# registers' latency adds the model's insertion, which stays empty while the model cannot give it.
set own {}
set partition_pins {}
set unclocked {}
set model_fault ""
foreach pin $clock_pins {
  set name [get_full_name $pin]
  set latest [latency $pin]
  if {[llength $latest] == 0} {
    lappend unclocked $name
  } elseif {[dict exists $partitions [instance_of $name]]} {
    if {[catch {inside $pin $name} result]} {
      set model_fault $result
      set result {{} {}}
    }
    lassign $result inside model
    dict set partition_pins $name [list {*}$latest $inside $model]
  } else {
    dict set own $name $latest
  }
}

# Latest pin, its time and the mean, of pins with {time ...}
proc latest_of {times} {
  set latest ""
  set sum 0.0
  dict for {name entry} $times {
    set time [lindex $entry 0]
    set sum [expr {$sum + $time}]
    if {$latest eq "" || $time > [lindex [dict get $times $latest] 0]} {
      set latest $name
    }
  }
  return [list $latest [lindex [dict get $times $latest] 0] [expr {$sum / [dict size $times]}]]
}

# CLOCK INSERTION
# At SS. The top's figure for a partition register is the arrival at its clk pin and the partition's own
# insertion from its timing model.
if {$corner eq "SS" && [llength $clock_pins] > 0} {
  set subject [expr {$target(kind) eq "partition" ? "clock insertion" : "insertion, top registers"}]
  set limit "<= $target(insertion) ps at SS"
  measure $subject $limit {
    if {[dict size $own] == 0} {
      error "no clocked register"
    }
    lassign [latest_of $own] latest time mean
    set measured [format "max %.1f ps at %s, mean %.1f, %d registers" $time $latest $mean [dict size $own]]
    if {[llength $unclocked] > 0} {
      append measured ", [llength $unclocked] without a clock"
    }
    report $subject $measured $limit \
      [expr {$time <= $target(insertion) && [llength $unclocked] == 0 ? "PASS" : "FAIL"}]
    detail [lmap name $unclocked {list $name has no clock arrival}]
  }

  if {[dict size $partitions] > 0} {
    measure "insertion, partitions" $limit {
      if {[dict size $partition_pins] != [dict size $partitions]} {
        error "[dict size $partition_pins] clocked partition pins for [dict size $partitions] partitions"
      }
      if {$model_fault ne ""} {
        error $model_fault
      }
      set wholes {}
      dict for {name entry} $partition_pins {
        lassign $entry time clock inside model
        dict set wholes $name [list [expr {$time + $inside}]]
      }
      set arrivals [lsort -real [lmap entry [dict values $partition_pins] {lindex $entry 0}]]
      set insides [lsort -real [lmap entry [dict values $partition_pins] {lindex $entry 2}]]
      lassign [latest_of $wholes] latest whole
      set measured [format "clk pins %.1f to %.1f ps, %.1f to %.1f inside (%s), max %.1f at %s" \
        [lindex $arrivals 0] [lindex $arrivals end] [lindex $insides 0] [lindex $insides end] $model $whole $latest]
      report "insertion, partitions" $measured $limit [expr {$whole <= $target(insertion) ? "PASS" : "FAIL"}]
    }
  }
}

# PORT REGISTERS
# At the top, at every corner, the first register behind each functional input and the last before each
# functional output stay within the limit of their clock's mean. A partition register there is timed by its
# clk pin and its model's insertion at that corner. The sign-off command judges each level's own port
# registers, but not a partition's registers seen from the top, so the partition's own check leaves this out.
if {[info exists target(ports)] && [llength $clock_pins] > 0} {
  set limit "within $spread_limit ps of the mean"
  measure "port registers $corner" $limit {
    set clock_pin_of {}
    foreach name [concat [dict keys $own] [dict keys $partition_pins]] {
      dict set clock_pin_of [instance_of $name] $name
    }

    # A path that ends at a clock gate has no register at the port.
    set registers {}
    foreach pattern $target(ports) {
      set ports [get_ports -quiet $pattern]
      if {[llength $ports] == 0} {
        error "no port matches $pattern"
      }
      foreach port $ports {
        if {[get_property $port direction] eq "input"} {
          set ends [get_fanout -from $port -endpoints_only -flat]
        } else {
          set ends [get_fanin -to $port -startpoints_only -flat]
        }
        foreach end $ends {
          set instance [instance_of [get_full_name $end]]
          if {[dict exists $clock_pin_of $instance]} {
            dict set registers [dict get $clock_pin_of $instance] 1
          }
        }
      }
    }
    if {[dict size $registers] == 0} {
      error "no registers at the ports"
    }

    # Latency and clock of each, by clock
    set by_clock {}
    foreach name [dict keys $registers] {
      if {[dict exists $own $name]} {
        lassign [dict get $own $name] time clock
      } else {
        if {$model_fault ne ""} {
          error $model_fault
        }
        lassign [dict get $partition_pins $name] time clock inside
        set time [expr {$time + $inside}]
      }
      dict set by_clock $clock $name $time
    }

    set parts {}
    set worst 0.0
    set offenders {}
    foreach clock [lsort [dict keys $by_clock]] {
      set times [dict get $by_clock $clock]
      set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
      set farthest ""
      dict for {name time} $times {
        set gap [expr {$time - $mean}]
        if {$farthest eq "" || abs($gap) > abs([dict get $times $farthest] - $mean)} {
          set farthest $name
        }
        if {abs($gap) > $spread_limit} {
          lappend offenders [format "%s %+.1f ps from the %s mean" $name $gap $clock]
        }
      }
      set gap [expr {[dict get $times $farthest] - $mean}]
      set worst [expr {max($worst, abs($gap))}]
      lappend parts [format "%s %d at mean %.1f, farthest %+.1f (%s)" $clock [dict size $times] $mean $gap $farthest]
    }
    report "port registers $corner" [join $parts "; "] $limit [expr {$worst <= $spread_limit ? "PASS" : "FAIL"}]
    detail $offenders
  }
}

if {$failures > 0} {
  puts "$failures targets failed[expr {[llength $listed] ? " that $pending does not list" : ""}]"
  exit 1
}
if {$listed_failures > 0} {
  puts "$listed_failures targets failed, each listed in $pending"
} else {
  puts "all targets met"
}
