include = "signoff/orinoco_qrd.limits.toml"
design = "design.json"

# 80,000 cells and six SRAMs flat: every tool gets three times its time-out
patience = 3

# The flow's work folder and the variant signed off, which make signoff passes: eco
# is the database after the timing ECO stage, base the routed one before it
[vars]
flow = "build/flow"
variant = "eco"

[files]
synth = "$flow/results/asap7/orinoco_qrd/base/1_2_yosys.v"
odb = "$flow/results/asap7/orinoco_qrd/$variant/6_final.odb"
gds = "$flow/results/asap7/orinoco_qrd/$variant/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/fakeram7_64x256.sv"]

# The SDC reads the mode from SIGNOFF_MODE.
[[mode]]
name = "func"
sdc = ["constraints/orinoco_qrd.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/orinoco_qrd.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace every flip-flop after synthesis, clock gates take scan_en on their test enable, and the chains are stitched after placement"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_stream_out.m_axis_tvalid*"]
modes = ["func"]
reason = "AXI4-Stream wants TVALID low during reset, so the pin also clears the m_axis_tvalid register at the first edge that samples it low; it can only clear that register, whose input the synchroniser's clear holds at 0 for two edges while the pin rises, and a fall near an edge is taken one edge late at worst (unit test of the output path, bench run test=core_reset)"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into the two-stage synchronizer of its own clock (u_core_reset, u_ring_reset)"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.control*"]
reason = "CONTROL enable and clear, ring to core through u_ring_node.u_control_sync, not cleared by the core reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.reset*", "u_ring_node.idle_sample*"]
reason = "STATUS core_in_reset and idle, core to ring through u_ring_node.u_status_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request*", "u_ring_node.acknowledge*"]
reason = "snapshot request toggle (core to ring, u_request_sync) and acknowledge toggle (ring to core, u_acknowledge_sync), outside both resets"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.hold_count*", "u_ring_node.hold_last_tone*"]
reason = "holding register, loaded only when the synchronized acknowledge equals the request, and copied into the shadows when u_request_sync shows a new request"

# Hand-off views, written by make views and copied by make views-commit
[[rebuilt]]
committed = "views/orinoco_qrd.lef"
built = "build/views/orinoco_qrd.lef"

[[rebuilt]]
committed = "views/orinoco_qrd_SS.lib"
built = "build/views/orinoco_qrd_SS.lib"

[[rebuilt]]
committed = "views/orinoco_qrd_FF.lib"
built = "build/views/orinoco_qrd_FF.lib"
