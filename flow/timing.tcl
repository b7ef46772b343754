# MODES AND CORNERS
# The stages after placement time every mode at the slow corner and the fast one, each pair a scene, so that
# repair sees setup and hold of all of them at once. A file that names the slow corner has a twin for each
# other corner; the macros' typical views serve every corner.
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

# After the tree, the constraints take the port budgets from the mean clock arrival at the registers.
proc read_modes {tree_built} {
  set ::clock_tree_built $tree_built
  foreach mode $::FLOW_MODES {
    read_sdc -mode $mode [file join [file dirname $::SDC_FILE] $mode.sdc]
    if {$tree_built} {
      set_propagated_clock [all_clocks]
    }
    foreach corner $::FLOW_CORNERS {
      define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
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
