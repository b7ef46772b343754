lassign $argv level report pending

# Every check that the report writes, so that a check it leaves out fails too.
set checks {unmatched_constraints unconstrained_endpoints setup_slack hold_slack placement_legality
  macro_placement supply_pins power_grid unrouted_nets router_drc}

# PENDING KEYS
# The flow's own rows have keys without a colon, flow/LEVEL/CHECK or flow/LEVEL/CHECK/ITEM, with * allowed in
# LEVEL and ITEM; the sign-off command's rows (NAME:CHECK) cover none of them. A missing file lists nothing.
set listed {}
if {[file exists $pending]} {
  set channel [open $pending]
  foreach row [split [read $channel] \n] {
    set key [lindex [regexp -inline {^\S+} $row] 0]
    if {$key eq "" || [string index $key 0] eq "#"} {
      continue
    }
    set fields [split $key /]
    if {[llength $fields] >= 3 && [lindex $fields 0] eq "flow" && [string match [lindex $fields 1] $level]} {
      lappend listed [lrange $fields 2 end]
    }
  }
  close $channel
}

proc is_listed {check item} {
  global listed
  foreach fields $listed {
    lassign $fields listed_check listed_item
    if {$listed_check ne $check} {
      continue
    }
    if {[llength $fields] == 1 || ($item ne "" && [string match $listed_item $item])} {
      return 1
    }
  }
  return 0
}

# REPORT
if {[catch {open $report} channel]} {
  puts "$level gate: cannot read $report"
  exit 1
}
set lines [split [string trim [read $channel]] \n]
close $channel

set failures 0
set seen {}
foreach line $lines {
  if {![regexp {^(\S+)\s+(pass|fail|n/a)\s+(.*)$} $line -> key verdict figure]} {
    puts "$level gate: cannot read the line '$line'"
    incr failures
    continue
  }
  set check [lindex [split $key :] 0]
  set item [join [lrange [split $key :] 1 end] :]
  lappend seen $check
  set status $verdict
  if {$verdict eq "fail"} {
    if {[is_listed $check $item]} {
      set status "fail, listed in $pending"
    } else {
      set status FAIL
      incr failures
    }
  }
  puts [format "%-44s %-30s %s" $level:$key $status $figure]
}

foreach check $checks {
  if {$check ni $seen} {
    puts [format "%-44s %-30s %s" $level:$check FAIL "not in the report"]
    incr failures
  }
}

if {$failures > 0} {
  puts "$level gate: $failures failing items that $pending does not list"
  exit 1
}
puts "$level gate: passed"
