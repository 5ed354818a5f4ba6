# Comber-PPE slice partition: implementation side of the sign-off configuration
include = "signoff/ppe_slice.limits.toml"
design = "designs/ppe_slice.json"

[files]
synth = "build/ppe_slice/synth.v"
odb = "build/ppe_slice/final.odb"
gds = "build/ppe_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ppe_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ppe_slice.sdc"]

# Port budgets derived from the top's and the spine's registers and wires (specification, Timing budgets)
[[timing.port]]
name = "ch_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# The sensor stands in the bench's part of the design, as its behavioural model
[[macro]]
name = "tv_sensor"
model = ["models/tv_sensor.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched after placement"

# Coverage: two arms that no input of the engine reaches
[[coverage.exclude]]
module = "ppe_index_ctrl"
text = ["default: begin"]
reason = "state codes 13 to 15 are never assigned, so the arm that returns an unused code to S_RUN is not reached"

[[coverage.exclude]]
module = "ppe_ingress"
text = ["in_kind <= (req_op == 2'd3) ? OP_READ : req_op;"]
reason = "the host port already takes op 3 as READ, so no slice of this engine receives op 3; the line's covered arm is left out with it"
