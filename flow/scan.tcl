source flow/$::env(FLOW_LEVEL)/settings.tcl
set results $::env(FLOW_RESULTS)

foreach liberty $::env(FLOW_LIBS_SLOW) {
  read_liberty $liberty
}
read_db $results/pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE
set enable_port [$block findBTerm $SCAN_ENABLE]
if {$enable_port eq "NULL"} {
  error "no port $SCAN_ENABLE"
}
set scan_enable [$enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block $SCAN_ENABLE]
  $enable_port connect $scan_enable
}

# SWAP
# A flop and its scan twin differ in pin count, so each flop is made anew under its own name, with its
# connections, and its scan enable joined. Scan inputs stay open until place stitches the chains.
array set scan_twin $SCAN_CELLS
array set swapped {}
set unscanned {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin_name ""
  if {[regexp {^([^_]+)_(.+)$} [$master getName] -> base library] && [info exists scan_twin($base)]} {
    set twin_name $scan_twin($base)_$library
  }
  if {$twin_name eq ""} {
    set exempt [$master isBlock]
    foreach pattern $SCAN_EXEMPT_CELLS {
      if {[string match $pattern [$master getName]]} {
        set exempt 1
      }
    }
    if {[$master isSequential] && !$exempt} {
      lappend unscanned "[$inst getName] ([$master getName])"
    }
    continue
  }
  set twin [$db findMaster $twin_name]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped($twin_name)
}
global_connect

if {[llength $unscanned] > 0} {
  error "[llength $unscanned] sequential cells have no scan twin: [lrange $unscanned 0 19]"
}

# RESULTS
set report [open $results/reports/scan.txt w]
set total 0
foreach twin_name [lsort [array names swapped]] {
  puts $report [format "%-24s %6d" $twin_name $swapped($twin_name)]
  incr total $swapped($twin_name)
}
puts $report [format "%-24s %6d" total $total]
close $report
puts [read [open $results/reports/scan.txt]]

write_db $results/scan.odb
write_def $results/scan.def
