# Bolson-HVX tile sign-off settings shared by the frozen design and its ECO

[[mode]]
name = "func"
sdc = ["constraints/hvx_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hvx_tile_shift.sdc"]

[[timing.port]]
name = ["hv_in_*", "hv_out_*", "rst_n"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

[[timing.port]]
name = ["act_in*", "flag_out*"]
input_ns = [0.0, 0.482]
output_ns = [0.0, 0.482]

[[timing.port]]
name = ["ring_in_*", "ring_out_*", "ring_rst_n"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["scan_in[8]", "scan_in[9]", "scan_out[8]", "scan_out[9]"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["clk", "ring_clk"]
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2

[[allow]]
what = "unread_input"
names = ["act_in[79]", "act_in[159]", "act_in[239]", "act_in[319]"]
reason = "Bit 79 of each slot's action word is reserved and has no effect (Bolson-HVX interface, Action word)."

[[crossing]]
scheme = "static"
from = ["u_cfg/*word_q*"]
reason = "The ring writes a configuration word only while drain control reports the pipe drained, so no vector samples a word as it changes."

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in and stitched by location after placement. The RTL declares the scan ports and drives scan_out at 0."

[power]
workload = "test=workload"
# The virus traffic alone: the bench prints these times from the first vector out, when every
# stage holds a virus vector, to the last vector in; configuration, power-up and drain fall outside.
from_ns = "virus_from_ns"
to_ns = "virus_to_ns"
