include = "signoff/mgr_bank.limits.toml"
design = "designs/mgr_bank.json"
patience = 2

[files]
synth = "build/mgr_bank/1_synth.v"
odb = "build/mgr_bank/6_final.odb"
gds = "build/mgr_bank/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mgr_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mgr_bank_shift.sdc"]

# port budgets
# Every bank port is registered at the pin, so the bank keeps 40% of each period between pin and
# register and the top gets 60% for its own logic and wire in all eight placements.
[[timing.port]]
name = ["lkp_*", "cpy_*", "link_state*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.5646]
output_ns = [0.0, 0.5646]

[[timing.port]]
name = ["ring_in*", "ring_out*", "ring_rst_n"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["macros/fakeram7_256x34.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops before placement and stitched into chains once the clock tree is built"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.reset_overlap[37]", "u_ring_node.request_toggle"]
reason = "cold reset flag and command toggle, each into a two-flop synchronizer on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["core_reset", "u_command_cross.seen_toggle"]
reason = "core reset flag and acknowledge toggle, each into a two-flop synchronizer on ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.held_fence", "u_ring_node.held_table", "u_ring_node.held_row", "u_ring_node.held_data"]
reason = "held command word, read on core_clk only while the synchronized request toggle differs from the last one seen"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the bank has no test-mode logic of its own and keeps the port for the chip's test plan"
