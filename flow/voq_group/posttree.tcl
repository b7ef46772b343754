# TEST CLOCKS
# Each test clock runs from its port at the west edge to its mux at the clock root, where the functional
# tree above takes over. In shift mode these wires are clocks: they get repeaters of the tree's cells here,
# built alike for all five, so that the bundle stays matched.
set test_clock_nets {}
foreach port [get_ports {test_clk0 test_clk1 test_clk2 test_clk3 test_clk4}] {
  lappend test_clock_nets [get_full_name [get_nets -of_objects $port]]
}
set_mode shift
clock_tree_synthesis -clk_nets $test_clock_nets -root_buf $CLOCK_ROOT_BUFFER -buf_list $CLOCK_BUFFERS
set_mode func

# AXI DOMAIN
# The AXI tree is shallow, while clk_core's tree delays the top's registers to meet the partitions' insertion.
# The clocks are related, so two chains of buffers beside the AXI mux bring the AXI registers to the core
# registers' mean arrival at the fast corner, within half a buffer. The first, below the mux, serves every
# mode and is sized in capture mode, where test_clk4 feeds both muxes. The second, between the clk_axi
# port's repeaters and the mux, serves func mode alone.

# Mean over the given register clock pins of the middle of the early and late arrival of a clock, in ps, at
# one scene of the current mode.
proc pins_clock_mean {pin_names clock scene} {
  set sum 0.0
  foreach name $pin_names {
    sta::with_output_to_variable text {
      report_arrival -scene $scene -digits 3 [get_pins $name]
    }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "pins_clock_mean: no arrival of $clock at $name in $scene"
    }
    set sum [expr {$sum + ($early + $late) / 2.0}]
  }
  return [expr {$sum / [llength $pin_names]}]
}

# The clock pins of a clock's rising-edge registers, macros left out, in the current mode.
proc register_clock_pins {clock} {
  set names {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {![get_property [$pin instance] is_macro]} {
      lappend names [get_full_name $pin]
    }
  }
  if {[llength $names] == 0} {
    error "register_clock_pins: $clock reaches no register"
  }
  return $names
}

# The one cell after the port and its repeaters on a clock's way in: the clock's mux. Synthesis may give the
# mux the clock on more than one pin.
proc clock_mux_of {port_name} {
  set nets [list [[[ord::get_db_block] findBTerm $port_name] getNet]]
  set found {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[lsearch -exact $found $inst] < 0} {
        lappend found $inst
      }
    }
  }
  if {[llength $found] != 1} {
    error "clock_mux_of: $port_name reaches [llength $found] cells past its repeaters"
  }
  return [lindex $found 0]
}

proc output_net_name {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getNet] getName]
    }
  }
  error "output_net_name: [$inst getName] has no output"
}

# Inserts buffers one at a time on the net that name_script returns, until the AXI registers' mean arrival
# comes within half a buffer of the core registers'; returns the number inserted.
proc balance_axi {label mode scene axi_clock core_clock axi_pins core_pins name_script place} {
  set_mode $mode
  set core_mean [pins_clock_mean $core_pins $core_clock $scene]
  set axi_mean [pins_clock_mean $axi_pins $axi_clock $scene]
  puts [format "AXI balance, %s: core registers %.1f ps, AXI registers %.1f ps in %s" $label $core_mean \
    $axi_mean $scene]
  set count 0
  set step 0.0
  while {$core_mean - $axi_mean > $step / 2.0} {
    if {$count == 40} {
      error "AXI balance, $label: 40 buffers leave the AXI registers [format %.1f [expr {$core_mean - $axi_mean}]] ps early"
    }
    insert_buffer -net [get_full_name [get_nets [uplevel #0 $name_script]]] -buffer_cell $::AXI_DELAY_BUFFER \
      -location $place -buffer_name axi_clock_delay -net_name axi_clock_delay
    incr count
    estimate_parasitics -placement
    set before $axi_mean
    set axi_mean [pins_clock_mean $axi_pins $axi_clock $scene]
    set step [expr {$axi_mean - $before}]
    if {$step <= 0} {
      error "AXI balance, $label: a buffer did not delay the AXI registers"
    }
  }
  puts [format "AXI balance, %s: %d buffers, AXI registers %.1f ps" $label $count $axi_mean]
  return $count
}

set axi_mux [clock_mux_of clk_axi]
set axi_mux_box [$axi_mux getBBox]
set axi_mux_place [list [ord::dbu_to_microns [$axi_mux_box xMin]] [ord::dbu_to_microns [$axi_mux_box yMin]]]
foreach mode $FLOW_MODES {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func
set axi_register_pins [register_clock_pins clk_axi]
set core_register_pins [register_clock_pins clk_core]
estimate_parasitics -placement
balance_axi "below the mux" capture capture_FF test_clk4 test_clk4 $axi_register_pins $core_register_pins \
  [list output_net_name $axi_mux] $axi_mux_place
proc port_net_name {port_name} {
  return [[[[ord::get_db_block] findBTerm $port_name] getNet] getName]
}
balance_axi "clk_axi alone" func func_FF clk_axi clk_core $axi_register_pins $core_register_pins \
  [list port_net_name clk_axi] $axi_mux_place
set_mode func
