lassign $argv model output instance bit value
if {$value ni {0 1} || ![string is integer -strict $bit] || $instance eq ""} {
  puts stderr "faulty_macro: give model, output, instance, bit and value 0 or 1"
  exit 2
}

set file [open $model]
set text [read $file]
close $file

# The model's array and its write, each exactly once
set memory_line {reg [BITS-1:0] mem [0:WORD_DEPTH-1];}
set write_line {mem[addr_in] <= wd_in;}
foreach line [list $memory_line $write_line] {
  set first [string first $line $text]
  if {$first < 0 || [string last $line $text] != $first} {
    puts stderr "faulty_macro: $model does not hold '$line' exactly once"
    exit 1
  }
}

set length [string length $instance]
set fault [string map [list @INSTANCE@ $instance @LENGTH@ $length @BIT@ $bit] {

  // STUCK-AT FAULT
  // Only the instance whose path ends in the named one keeps its bit stuck.
  string path;
  reg faulty;

  initial begin
    path = $sformatf("%m");
    faulty = path.len() >= @LENGTH@ && path.substr(path.len() - @LENGTH@, path.len() - 1) == "@INSTANCE@";
    if (faulty && @BIT@ >= BITS) begin
      $fatal(1, "bit @BIT@ lies outside the %0d-bit word of %s", BITS, path);
    end
    if (faulty) begin
      $display("stuck-at fault in %s", path);
    end
  end}]
set stuck [string map [list @BIT@ $bit @VALUE@ $value] {
      if (faulty) begin
        mem[addr_in][@BIT@] <= 1'b@VALUE@;
      end}]

set text [string map [list $memory_line "$memory_line$fault" $write_line "$write_line$stuck"] $text]
set file [open $output w]
puts -nonewline $file $text
close $file
puts "faulty_macro: [file tail $model] bit $bit stuck at $value in $instance"
