# Net names apart from instance names
#
# A Verilog module gives its nets and its instances one name space, and a
# netlist in which a net bears an instance's name does not read back
# (Yosys: "Failed to detect width for identifier"). insert_buffer numbers
# its new cell and its new net from separate counters, so a hold cell and
# another cell's net could both be called hold_fix34986. Each net that
# bears an instance's name takes the suffix _net. Run on the routed
# database before the final report writes the netlist.
read_db $::env(NET_NAMES_ODB)
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$block findInst $name] eq "NULL" } {
    continue
  }
  if { [$block findNet "${name}_net"] ne "NULL" } {
    utl::error FLW 901 "net ${name}_net exists: cannot rename net $name"
  }
  $net rename "${name}_net"
  incr renamed
}
utl::report "Nets renamed apart from an instance's name: $renamed"
write_db $::env(NET_NAMES_ODB)
