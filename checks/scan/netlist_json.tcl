# Cells are black boxes that keep only their port directions. The bank's
# netlist must come before the top's, which instantiates brc_bank.
foreach liberty $::env(LIBERTY) {
  yosys read_liberty -lib $liberty
}
yosys read_verilog -sv -lib tb/macros/fakeregfile_128x64.sv

foreach netlist $::env(NETLISTS) {
  yosys read_verilog $netlist
}
yosys hierarchy -check -top $::env(TOP)
yosys write_json $::env(NETLIST_JSON)
