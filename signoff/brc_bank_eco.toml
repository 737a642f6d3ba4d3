include = "signoff/brc_bank.limits.toml"
design = "designs/brc_bank_eco.json"

[files]
synth = "build/eco/brc_bank/1_synth.v"
odb = "build/eco/brc_bank/6_final.odb"
gds = "build/eco/brc_bank/6_final.gds"

# FROZEN
# The fairness ECO is made on the routed bank of release 1.3. The four
# instances stay one master under the top's abstract, so the bank keeps its
# ports, pin shapes, pin order and outline. It adds the lookup's hold-tile
# register, so the clock tree gains sinks.

[frozen]
start = "build/brc_bank/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]

# MACROS

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# MODES

[[mode]]
name = "func"
sdc = ["constraints/brc_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/brc_bank_shift.sdc"]

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis; the RTL ties scan_out low"

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["u_bank_ring.acknowledge", "u_bank_ring.request", "u_bank_ring.u_corrected_counter.gray", "u_bank_ring.u_uncorrectable_counter.gray"]
reason = "request and acknowledge of the settings handshake, and the Gray-coded error counters read by the ring"

[[crossing]]
scheme = "qualified"
from = ["u_bank_ring.transfer"]
to = ["u_bank_ring.setting"]
reason = "the settings word stands still in transfer while request and acknowledge differ; setting loads it through a clock gate opened by the synchronized request"

# PORT BUDGETS
# One set for R0 and MY. The fetch, multicast and fetch_ready figures follow
# flat timing of the second pass (the constraints give the reason).

[[timing.port]]
name = ["req_*", "fill_*"]
modes = ["func"]
input_ns = [0.0, 0.377]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["fetch_ready"]
modes = ["func"]
input_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["mc_grant"]
modes = ["func"]
input_ns = [0.0, 0.519]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["ack_valid", "ack_retry", "ack_row*", "ack_hold_*"]
modes = ["func"]
output_ns = [0.0, 0.472]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["fetch_valid", "fetch_tile*", "fetch_slot*"]
modes = ["func"]
output_ns = [0.0, 0.610]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["mc_req_*"]
modes = ["func"]
output_ns = [0.0, 0.745]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["mc_beat_*"]
modes = ["func"]
output_ns = [0.0, 0.610]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["ring_rst_n", "ring_si", "ring_so", "ring_capture", "ring_shift", "ring_update", "scan_in[4]", "scan_out[4]"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# ECO SIZE
# From the netlist edits of the patch's second revision (the hold tile's
# load enable taken from registers alone), before its first ECO run: 586
# cells added (30 of them registers) and 217 removed, 1,002 nets touched.
# The repair stage's own trial on the first revision's routing added 112
# buffers and resized 300 cells, most of them new ones, so a fifth is
# allowed on the cells added and 300 resized. Legalization may move a few
# frozen cells. The first revision's routing rerouted 3,363 nets, 3.8 for
# each net touched, over its stated 2,000; for 1,002 touched nets and a
# second routing after the repair, 5,000 are allowed.

[[goal]]
figure = "cells_added"
max = 720

[[goal]]
figure = "cells_removed"
max = 240

[[goal]]
figure = "cells_resized"
max = 300

[[goal]]
figure = "cells_moved"
max = 100

[[goal]]
figure = "nets_rerouted"
max = 5000
