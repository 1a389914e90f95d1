include = "signoff/emt.limits.toml"
design = "design.json"
# a flat block of about 55,000 cells with fill: every tool gets three times its time-out
patience = 3

[vars]
# the flow's build folder; another one is given with -D build_dir=FOLDER
build_dir = "build/emt"
workload_run = "test=workload"
workload_from = "load_start_ns"
workload_to = "load_end_ns"

[files]
synth = "$build_dir/synth.v"
odb = "$build_dir/final.odb"
gds = "$build_dir/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/emt_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/emt_shift.sdc"]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [0, 40]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0, 40]

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each sampled by two synchronizer stages of its own clock, whose output gives the early reset and feeds a third flop for the internal reset"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode routes both reset pins past their synchronizers, and the tester holds them inactive while it shifts"

[[crossing]]
scheme = "synchroniser"
from = ["u_host.u_reg_block.request", "u_host.u_reg_block.completion_ack"]
reason = "request and completion-acknowledge levels of the bridge, each into a two-flop synchronizer on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_host.u_bridge_core.request_ack", "u_host.u_bridge_core.completion", "u_update.core_ready"]
reason = "request-acknowledge, completion and core-ready levels, each into a two-flop synchronizer on reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_reg_block.request_stat", "u_host.u_reg_block.request_code", "u_host.u_reg_block.request_key", "u_host.u_reg_block.request_action", "u_host.u_reg_block.request_table", "u_host.u_reg_block.request_way", "u_host.u_reg_block.request_set"]
reason = "command words, loaded only while the request handshake is idle and held while the request level is up, which the core copies on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_bridge_core.reply_served", "u_host.u_bridge_core.reply_value", "u_host.u_bridge_core.completion_code", "u_host.u_bridge_core.completion_table", "u_host.u_bridge_core.completion_way", "u_host.u_bridge_core.completion_set", "u_host.u_bridge_core.completion_entry"]
reason = "reply and completion words, held while their acknowledge or completion level is up, which the register side takes on the synchronized level. This revision sets reply_served again one core_clk cycle after the acknowledge that a core reset raised has fallen, while the register side can still see that acknowledge, which is the reset fault that the interface manual gives under Resets"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32 bits wide at byte addresses, and reg_addr[1:0] is ignored (interface manual, section Register port)"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement, so the RTL leaves scan_in unread and ties scan_out low"

[power]
workload = "$workload_run"
from_ns = "$workload_from"
to_ns = "$workload_to"
