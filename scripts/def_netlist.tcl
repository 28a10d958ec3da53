# Netlist of a layout stage from its DEF: NETLIST_LEFS, NETLIST_DEF, NETLIST_OUT

foreach lef $::env(NETLIST_LEFS) {
  read_lef $lef
}
read_def $::env(NETLIST_DEF)
write_verilog $::env(NETLIST_OUT)
