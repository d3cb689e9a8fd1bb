# the platform gives M8 and M9 no resistance, which stops the drop analysis
# of the final report; these are the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# the clock-tree scripts name each buffer's output net after the buffer. A
# Verilog netlist can't hold a net and a cell of one name (sign-off's
# reading of the final netlist stopped there, and the extracted
# parasitics of 159 such nets went unmatched), so those nets take a suffix
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
utl::info FLW 980 "final: $renamed nets named after a cell took the suffix _net"
