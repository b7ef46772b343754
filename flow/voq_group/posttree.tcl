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
# clk_axi reaches about a hundred registers, so its own tree is shallow, while clk_core's tree delays the top's
# registers to meet the partitions' internal insertion. The two clocks are related, and the AXI front end
# talks to the register file in the core domain, so a chain of buffers below the AXI domain's mux delays the
# whole AXI tree, in every mode, until its registers' mean arrival at the fast corner meets that of the top's
# clk_core registers within half a buffer. The chain stands beside the mux at the clock root.

# Mean over the rising-edge registers of a clock (macros left out) of the middle of the early and late
# arrival at the clock pin, in ps, at one scene.
proc register_clock_mean {clock scene} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} {
      continue
    }
    sta::with_output_to_variable text {
      report_arrival -scene $scene -digits 3 $pin
    }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "register_clock_mean: no arrival of $clock at [get_full_name $pin]"
    }
    set sum [expr {$sum + ($early + $late) / 2.0}]
    incr count
  }
  if {$count == 0} {
    error "register_clock_mean: $clock reaches no register"
  }
  return [expr {$sum / $count}]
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

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "output_net: [$inst getName] has no output"
}

set axi_mux [clock_mux_of clk_axi]
set axi_mux_box [$axi_mux getBBox]
set axi_mux_place [list [ord::dbu_to_microns [$axi_mux_box xMin]] [ord::dbu_to_microns [$axi_mux_box yMin]]]
foreach mode $FLOW_MODES {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func
estimate_parasitics -placement
set core_mean [register_clock_mean clk_core func_FF]
set axi_mean [register_clock_mean clk_axi func_FF]
puts [format "AXI balance: clk_core registers %.1f ps, clk_axi registers %.1f ps at FF" $core_mean $axi_mean]
set axi_delay_cells 0
set step 0.0
while {$core_mean - $axi_mean > $step / 2.0} {
  if {$axi_delay_cells == 40} {
    error "AXI balance: 40 buffers leave clk_axi [format %.1f [expr {$core_mean - $axi_mean}]] ps early"
  }
  insert_buffer -net [get_full_name [get_nets [[output_net $axi_mux] getName]]] -buffer_cell $AXI_DELAY_BUFFER \
    -location $axi_mux_place -buffer_name axi_clock_delay -net_name axi_clock_delay
  incr axi_delay_cells
  estimate_parasitics -placement
  set before $axi_mean
  set axi_mean [register_clock_mean clk_axi func_FF]
  set step [expr {$axi_mean - $before}]
  if {$step <= 0} {
    error "AXI balance: a buffer below the mux did not delay clk_axi"
  }
}
puts [format "AXI balance: %d buffers, clk_axi registers %.1f ps at FF" $axi_delay_cells $axi_mean]
set_mode func
