# MODES AND CORNERS
# Each mode and corner is a scene, so that repair sees setup and hold of all of them at once. The macros'
# typical views serve every corner.
set FLOW_MODES {func shift capture}
set FLOW_CORNERS {SS FF}

proc corner_libraries {corner} {
  set libraries {}
  foreach liberty $::env(FLOW_LIBS_SLOW) {
    lappend libraries [string map [list _SS_ _${corner}_ _SS.lib _${corner}.lib] $liberty]
  }
  return $libraries
}

proc read_corner_libraries {} {
  set read {}
  foreach corner $::FLOW_CORNERS {
    foreach liberty [corner_libraries $corner] {
      if {$liberty ni $read} {
        read_liberty $liberty
        lappend read $liberty
      }
    }
  }
}

# After the tree the port budgets count from the mean clock arrival, which is measured in the mode's scenes.
# Each mode is therefore read first with ideal clocks to make its scenes, then again with the tree built.
# Read once, every mode after the first took its budgets from the clock's edge at the port, and repair met
# test-mode hold misses that the sign-off does not see (Top route 2).
# The messages of each mode's last read are kept in ::mode_messages for the flow gate.
proc read_mode_constraints {mode} {
  sta::with_output_to_variable text {
    read_sdc -mode $mode [file join [file dirname $::SDC_FILE] $mode.sdc]
  }
  puts -nonewline $text
  set ::mode_messages($mode) $text
}

proc read_modes {tree_built} {
  set ::clock_tree_built 0
  foreach mode $::FLOW_MODES {
    read_mode_constraints $mode
    foreach corner $::FLOW_CORNERS {
      define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
    }
  }
  if {$tree_built} {
    set ::clock_tree_built 1
    foreach mode $::FLOW_MODES {
      set_mode $mode
      set_propagated_clock [all_clocks]
      read_mode_constraints $mode
      set_propagated_clock [all_clocks]
    }
  }
  set_mode func
}

# Worst setup and hold slack of each scene, and the failing ends, into a report and the log
proc report_scenes {file} {
  set channel [open $file w]
  foreach mode $::FLOW_MODES {
    foreach corner $::FLOW_CORNERS {
      set scene ${mode}_$corner
      foreach {check delay} {setup max hold min} {
        sta::with_output_to_variable text {
          report_checks -scenes $scene -path_delay $delay -format end -group_path_count 1000 -digits 1
        }
        set worst ""
        set failing 0
        foreach {line slack} [regexp -all -inline -line {^\S.*\s(-?[0-9]+\.[0-9])(?: \(VIOLATED\))?$} $text] {
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
          if {$slack < 0} {
            incr failing
          }
        }
        puts $channel [format "%-14s %-5s worst %8s ps  failing %6d" $scene $check $worst $failing]
      }
    }
  }
  close $channel
  puts [read [open $file]]
}

# HOLD CELLS
# The kit's delay cells are barred with the other weak cells and allowed for hold repair alone, because one
# gives the delay of two or three buffers in less area (Partition route 4).
proc allow_hold_cells {} {
  unset_dont_use [get_lib_cells $::HOLD_CELLS]
}

# PORT BUFFERS
# buffer_ports passes over the ports that the functional constraints hold constant (scan enables, scan
# inputs, test_mode), so these get their buffers here. Setup repair takes some port buffers away again (53
# of the partition's input buffers once in placement, and 9 in_data buffers on the global routes, which
# left those ports on logic in Sign-off 6), so ports are buffered again after each setup repair. Buffers
# kept from repair would keep their size too, which cost ul_ready 170 ps. A port whose one load is a hold
# cell counts as buffered, and a net kept from repair is left as its level built it.
proc buffer_bare_ports {} {
  set block [ord::get_db_block]
  set inserted 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} {
      continue
    }
    set clock 0
    foreach pattern $::PORT_UNBUFFERED {
      if {[string match $pattern $name]} {
        set clock 1
      }
    }
    set iterms [$net getITerms]
    if {$clock || [llength $iterms] == 0} {
      continue
    }
    if {[llength $iterms] == 1 && [regexp {^(BUF|HB)} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      continue
    }
    if {[$bterm getIoType] eq "OUTPUT" && [llength $iterms] != 1} {
      error "output port $name shares its net with [expr {[llength $iterms] - 1}] loads"
    }
    set label [regsub -all {[^A-Za-z0-9]+} $name _]
    insert_buffer -net [$net getName] -buffer_cell $::PORT_BUFFER_CELL -buffer_name ${label}buffer \
      -net_name ${label}buffered
    incr inserted
  }
  return $inserted
}

