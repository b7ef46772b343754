source flow/$::env(FLOW_LEVEL)/settings.tcl
set results $::env(FLOW_RESULTS)
set stage $::env(FLOW_STAGE)
set inputs $::env(FLOW_EQUIV_INPUTS)
file mkdir $inputs

foreach liberty $::env(FLOW_LIBS_SLOW) {
  read_liberty $liberty
}
read_db $results/$stage.odb
set block [ord::get_db_block]

# CLOCKS
# Every port that a clock of any mode starts at.
set clock_ports {}
foreach mode {func shift capture} {
  read_sdc -mode $mode [file join [file dirname $SDC_FILE] $mode.sdc]
  set_mode $mode
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_ports -quiet [get_full_name $source]] ne ""} {
        lappend clock_ports [get_full_name $source]
      }
    }
  }
}
set clock_ports [lsort -unique $clock_ports]
if {[llength $clock_ports] == 0} {
  error "no clock starts at a port"
}
set channel [open $inputs/clocks.txt w]
puts $channel [join $clock_ports \n]
close $channel

# PORTS TAKEN OUT
# The RTL ties the chains' outputs low and the comparison leaves them out, so the copy of the netlist loses
# them, bus and all.
set removed {}
foreach name $::env(FLOW_REMOVE_PORTS) {
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] eq $name || [string match "$name\\\[*\\\]" [$bterm getName]]} {
      lappend removed $bterm
    }
  }
}
if {[llength $removed] == 0} {
  error "no port of $::env(FLOW_REMOVE_PORTS) to take out"
}
foreach bterm $removed {
  odb::dbBTerm_destroy $bterm
}
puts "[llength $removed] port bits taken out"

# NETLIST
# Cells without signal pins (taps, fill) are left out.
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $inputs/netlist.v
