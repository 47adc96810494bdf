include = "signoff/bolson_hvx.limits.toml"
design = "design.json"

[files]
synth = "build/bolson_hvx/1_synth/bolson_hvx.v"
def = "build/bolson_hvx/final/bolson_hvx.def"
gds = "build/bolson_hvx/final/bolson_hvx.gds"

[[mode]]
name = "func"
sdc = ["constraints/bolson_hvx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bolson_hvx_shift.sdc"]

[[macro]]
name = "hvx_tile"

[[timing.port]]
name = ["hv_in_*", "hv_out_*"]
modes = ["shift"]
input_ns = [0.0, 0.290]
output_ns = [0.0, 0.290]

[[timing.port]]
name = ["act_*", "flag_*"]
modes = ["shift"]
input_ns = [0.0, 0.442]
output_ns = [0.0, 0.442]

[[timing.port]]
name = ["ring_req_*", "ring_rsp_*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["scan_in[8]", "scan_in[9]", "scan_in[12]", "scan_out[8]", "scan_out[9]", "scan_out[12]"]
modes = ["func"]
input_ns = [0.0, 2.4]
output_ns = [0.0, 2.4]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.290]
output_ns = [0.0, 0.290]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["clk", "ring_clk"]
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
