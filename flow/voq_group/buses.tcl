# CROSSBAR BUSES
# The crossbar's outputs to the outer partitions run on M6 and M7 over the partitions, beside the ring, and
# leave the band's lower layers to the downlink buffers (design review R9). A bus net is each net from a
# partition's in_* pin back through buffers and inverters to the crossbar's register.
proc bus_nets {block partitions} {
  set nets {}
  foreach partition $partitions {
    set inst [$block findInst $partition]
    if {$inst eq "NULL"} {
      error "no partition instance $partition"
    }
    foreach iterm [$inst getITerms] {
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
        if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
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

set crossbar_bus_nets [bus_nets $block $BUS_PARTITIONS]
if {[llength $crossbar_bus_nets] == 0} {
  error "no crossbar bus nets found"
}
route_nets_on_layers $crossbar_bus_nets $BUS_LAYERS
puts "crossbar buses: [llength $crossbar_bus_nets] nets to [join $BUS_PARTITIONS {, }] on $BUS_LAYERS"
