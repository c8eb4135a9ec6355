include = "signoff/xpb_slice.limits.toml"
design = "design.json"

# about 120,000 instances after the tree and repair, so every tool gets three times its usual time
patience = 3

# the build folder of the flow; another run's folder can be judged with -D build=FOLDER
[vars]
build = "build/xpb_slice"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# the reduced stack: the kit's technology without M8, M9, V7 and V8, made by flow/platform.tcl
[platform]
lef = [
  "build/platform/asap7_tech_m7.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

[[mode]]
name = "func"
sdc = ["constraints/xpb_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xpb_slice_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["views/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement; the RTL ties the scan outputs low"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous resets at the pins, each synchronized by two flops into its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["cfg_req"]
reason = "the register request enters the core through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["cfg_we", "cfg_addr", "cfg_wdata"]
reason = "driven by the requester at least one cfg_clk cycle before the request rises and held stable until the acknowledge (Interface, Register handshake); taken by the core only after the synchronized request, which relies on that interval"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_bridge.acknowledge_reg"]
reason = "the core's acknowledge enters the register clock through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.response[*]_reg"]
to = ["u_cfg_bridge.cfg_rdata[*]_reg"]
reason = "the read response is held by the core until the request falls, and is taken into cfg_rdata only after the synchronized acknowledge"

# the ready signals are the slice's own additions to the ports; they are
# budgeted like the credits that they travel with
[[timing.port]]
name = "in*_ready"
modes = ["func"]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "out*_peer_ready"
modes = ["func"]
input_ns = [0.0, 0.375]
