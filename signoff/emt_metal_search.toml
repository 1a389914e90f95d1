include = "signoff/emt.limits.toml"
design = "$build_dir/search/spare/metal/design.json"
# a flat block of about 55,000 cells with fill: every tool gets three times its time-out
patience = 3

[vars]
# the flow's build folder; another one is given with -D build_dir=FOLDER
build_dir = "build/emt"
workload_run = "test=workload"
workload_from = "load_start_ns"
workload_to = "load_end_ns"

[files]
synth = "$build_dir/search/spare/metal/synth.v"
odb = "$build_dir/search/spare/metal/final.odb"
gds = "$build_dir/search/spare/metal/final.gds"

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
reason = "reply words change only at a core_clk edge at which the request acknowledge rises or one cycle before it, and hold until the core takes the next request or is reset, while the register side reads them only at the first reg_clk edge after raising its request at which the synchronized acknowledge is up; completion words load only while the completion level is low and hold while it is up, and the register side takes them on the synchronized level"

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

[frozen]
start = "$build_dir/search/spare/final.odb"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline", "placement"]
# metal and via layers that the change leaves as they were: new wires stay on
# M2 to M4, and the whole nets routed again had wires up to M6
layers = ["V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "the 1.3 metal revision changes only wires and vias of the 1.3 base: the FULL location, the ID and the reply mend after a core reset are made on free spare cells, and every cell, the fill, the clock tree, pins and outline stay"
