source flow/voq_group/buses.tcl
source tools/routing.tcl

# BAND LEGS
# Only the kept nets of the outer buses, from the crossbar's output inverter through the channel repeater to
# the pin, stay on M6 and M7. Over the buffer macros M6 is the band's only free horizontal layer, and the legs
# from the crossbar's register to that inverter detoured there (Top setup 1).
proc bus_kept_nets {block partitions} {
  set nets {}
  foreach partition $partitions {
    foreach iterm [[$block findInst $partition] getITerms] {
      if {![string match in_* [[$iterm getMTerm] getName]] || ![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      while {$net ne "NULL"} {
        lappend nets [$net getName]
        set driver "NULL"
        foreach pin [$net getITerms] {
          if {[$pin isOutputSignal]} {
            set driver [$pin getInst]
          }
        }
        if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
          break
        }
        set net "NULL"
        foreach pin [$driver getITerms] {
          if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
            set net [$pin getNet]
          }
        }
      }
    }
  }
  return [lsort -unique $nets]
}

set kept_bus_nets [bus_kept_nets $block $BUS_PARTITIONS]
set band_legs {}
foreach net $crossbar_bus_nets {
  if {$net ni $kept_bus_nets} {
    lappend band_legs $net
  }
}
release_net_layers $band_legs
puts "bus legs: [llength $kept_bus_nets] kept nets held, [llength $band_legs] band legs released"
