# Procedures of the router for the run records' trial scripts in runs/, which no stage sources. They stay
# out of tools/layout.tcl so that the stage keys, which count that file, do not change with them.

source tools/routing.tcl

# LATE REGISTERS
# The worst late path of each register group that misses setup in a scene, with its logic, buffer and wire
# delay, distance, detour and delay per mm against the best buffered wire, as a table.
proc report_late_registers {scene file} {
  report_failing_paths -scene $scene -max_count 400 -format tsv -file $file
}
