# BUS LEGS
# Only the kept nets of the outer buses (the crossbar's output inverter to the channel repeater, the repeater
# to the pin) stay on M6 and M7. The legs from the crossbar's register to that inverter, which run in the band,
# may take any layer.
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
set free_bus_nets {}
foreach net $crossbar_bus_nets {
  if {$net ni $kept_bus_nets} {
    lappend free_bus_nets $net
  }
}
release_net_layers $free_bus_nets
puts "bus legs: [llength $kept_bus_nets] kept nets held, [llength $free_bus_nets] band legs released"
