# Netlist of a layout database

read_db $::env(NETLIST_DATABASE)
set block [ord::get_db_block]

# Rename each net that carries a port's name but is not on that port
# write_verilog would print it under the port's name, and the simulator would join it to the port.
set renamed 0
foreach net [$block getNets] {
  set bterm [$block findBTerm [$net getName]]
  if {$bterm ne "NULL" && [$bterm getNet] ne $net} {
    $net rename "[$net getName]_off_port"
    incr renamed
  }
}
puts "renamed $renamed nets that carry a port name off their port"

write_verilog $::env(NETLIST_OUT)
