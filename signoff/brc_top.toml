include = "signoff/brc_top.limits.toml"
design = "designs/brc_top.json"
patience = 4

[files]
synth = "build/brc_top/1_synth.v"
odb = "build/brc_top/6_final.odb"
gds = "build/brc_top/6_final.gds"

# MACROS

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# Views of the finished bank, each corner written in a session of its own.
[[macro]]
name = "brc_bank"
lef = "build/brc_bank/brc_bank.lef"
lib = { slow = "build/brc_bank/brc_bank_WC.lib", typical = "build/brc_bank/brc_bank_TC.lib", fast = "build/brc_bank/brc_bank_BC.lib" }
gds = "build/brc_bank/6_final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/brc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/brc_top_shift.sdc"]

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis; the RTL ties scan_out low"
