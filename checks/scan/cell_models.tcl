set liberty_files $::env(LIBERTY)
if {[llength $liberty_files] == 0} {
  error "cell models: no Liberty files given"
}

# The ICG has no output function in Liberty, so -ignore_miss_func drops it
# and the simulations take tb/models/icgx1_model.sv instead. Any other cell
# dropped this way has no model at all and stops the simulator's build.
foreach liberty $liberty_files {
  yosys read_liberty -ignore_miss_func $liberty
}
yosys write_verilog -noattr $::env(CELL_MODELS)
