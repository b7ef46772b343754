# SHARED DELAY OF THE BAND'S REGISTERS
# The ring's stage registers, in the channels up to 500 um north of the band, set the tree's latency, and the
# tree builder builds the band's branches out to it with chains of single buffers below the first split. A
# path across the band then shares only the first 216 of its 689 ps of clock, and the derate on the rest
# costs setup and hold cells (Top setup 2). The band's sinks therefore go behind one chain below their clock
# mux, ahead of the tree, and the ring's stage registers stay on the mux. The tree builder counts the time
# behind the design's own buffers and balances the rest.

# The cell that clk_core and test_clk4 both reach past the clk_core port's repeaters, with no clk_axi: the
# clock mux of the top's registers.
proc port_reach {port_name} {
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
  return $found
}

set core_reach [port_reach clk_core]
set axi_reach [port_reach clk_axi]
set top_muxes {}
foreach inst [port_reach test_clk4] {
  if {[lsearch -exact $core_reach $inst] >= 0 && [lsearch -exact $axi_reach $inst] < 0} {
    lappend top_muxes $inst
  }
}
if {[llength $top_muxes] != 1} {
  error "pretree: [llength $top_muxes] cells take clk_core and test_clk4 without clk_axi, expected the top's clock mux"
}
set top_mux [lindex $top_muxes 0]
set top_mux_net ""
foreach iterm [$top_mux getITerms] {
  if {[$iterm isOutputSignal]} {
    set top_mux_net [[$iterm getNet] getName]
  }
}
set ring_prefixes {}
foreach {stage gap} $RING_STAGES {
  lappend ring_prefixes "$stage."
}
set band_pins {}
set ring_count 0
foreach pin [get_pins -of_objects [get_nets $top_mux_net]] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set name [get_full_name $pin]
  set on_ring 0
  foreach prefix $ring_prefixes {
    if {[string first $prefix $name] == 0} {
      set on_ring 1
    }
  }
  if {$on_ring} {
    incr ring_count
  } else {
    lappend band_pins $pin
  }
}
if {$ring_count == 0} {
  error "pretree: no ring stage register on [$top_mux getName]'s output"
}

set box [$top_mux getBBox]
set place [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
set last [insert_buffer -load_pins $band_pins -buffer_cell $TOP_CLOCK_DELAY_CELL -location $place \
  -buffer_name top_clock_delay -net_name top_clock_delay]
for {set count 1} {$count < $TOP_CLOCK_DELAY_CELLS} {incr count} {
  set last_net [get_full_name [get_nets -of_objects [get_pins -of_objects $last -filter "direction == output"]]]
  set last [insert_buffer -net $last_net -buffer_cell $TOP_CLOCK_DELAY_CELL -location $place \
    -buffer_name top_clock_delay -net_name top_clock_delay]
}
puts "pretree: $TOP_CLOCK_DELAY_CELLS cells of $TOP_CLOCK_DELAY_CELL below [$top_mux getName] at $place for\
  [llength $band_pins] sinks; $ring_count ring stage registers stay on the mux"
