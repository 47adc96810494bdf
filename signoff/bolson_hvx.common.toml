# Bolson-HVX top sign-off settings shared by the frozen design and its ECO

[[mode]]
name = "func"
sdc = ["constraints/bolson_hvx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bolson_hvx_shift.sdc"]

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

# Crossings between clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_master/drain_req*"]
to = ["u_drain_ctrl/u_request_sync/meta*"]
gated_by = ["ring_rst_n"]
reason = "the drain request is a level that two flops resample in clk; the raw ring_rst_n is ORed into it ahead of the first stage, so that drain control sees a request whatever state the ring logic starts in (Bolson-HVX interface, Clocks and resets)"

[[crossing]]
scheme = "synchroniser"
from = ["u_drain_ctrl/state[1]*"]
to = ["u_ring_master/u_ack_sync/meta*"]
reason = "the drain acknowledge is a level of the four-phase drain handshake that two flops resample in ring_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_drain_ctrl/drain_violation*"]
to = ["u_ring_master/u_violation_sync/meta*"]
reason = "the sticky drain violation flag is a level that two flops resample in ring_clk for the status request"

# Reset pins
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous at the pin and passes three flops of hvx_reset_sync in clk before its distribution register"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "ring_rst_n is asynchronous at the pin and passes three flops of hvx_reset_sync in ring_clk before its distribution register"

# Scan, added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops are swapped for scan flops and stitched by location into chains 10 to 12 after placement; the RTL declares the scan ports, joins the tiles' chains and drives scan_out[12:10] at 0"

# Power at the bumps
# The feed points are those that flow/top/pdn.tcl writes to build/bolson_hvx/pins/bumps.txt: three
# points on each M9 strap under every pad of its net.
[power]
workload = "test=workload"
# The virus traffic alone: the bench prints these times from the first vector out, when every
# stage holds a virus vector, to the last vector in; configuration, power-up and drain fall outside.
from_ns = "virus_from_ns"
to_ns = "virus_to_ns"
sources.VDD = [
  ["M9", 3.791, 9.420], ["M9", 3.791, 16.420], ["M9", 3.791, 23.420], ["M9", 6.791, 9.420], ["M9", 6.791, 16.420],
  ["M9", 6.791, 23.420], ["M9", 9.791, 9.420], ["M9", 9.791, 16.420], ["M9", 9.791, 23.420], ["M9", 12.791, 9.420],
  ["M9", 12.791, 16.420], ["M9", 12.791, 23.420], ["M9", 15.791, 9.420], ["M9", 15.791, 16.420], ["M9", 15.791, 23.420],
  ["M9", 18.791, 9.420], ["M9", 18.791, 16.420], ["M9", 18.791, 23.420], ["M9", 3.791, 59.420], ["M9", 3.791, 66.420],
  ["M9", 3.791, 73.420], ["M9", 6.791, 59.420], ["M9", 6.791, 66.420], ["M9", 6.791, 73.420], ["M9", 9.791, 59.420],
  ["M9", 9.791, 66.420], ["M9", 9.791, 73.420], ["M9", 12.791, 59.420], ["M9", 12.791, 66.420], ["M9", 12.791, 73.420],
  ["M9", 15.791, 59.420], ["M9", 15.791, 66.420], ["M9", 15.791, 73.420], ["M9", 18.791, 59.420], ["M9", 18.791, 66.420],
  ["M9", 18.791, 73.420], ["M9", 3.791, 109.420], ["M9", 3.791, 116.420], ["M9", 3.791, 123.420], ["M9", 6.791, 109.420],
  ["M9", 6.791, 116.420], ["M9", 6.791, 123.420], ["M9", 9.791, 109.420], ["M9", 9.791, 116.420], ["M9", 9.791, 123.420],
  ["M9", 12.791, 109.420], ["M9", 12.791, 116.420], ["M9", 12.791, 123.420], ["M9", 15.791, 109.420], ["M9", 15.791, 116.420],
  ["M9", 15.791, 123.420], ["M9", 18.791, 109.420], ["M9", 18.791, 116.420], ["M9", 18.791, 123.420], ["M9", 103.791, 9.420],
  ["M9", 103.791, 16.420], ["M9", 103.791, 23.420], ["M9", 106.791, 9.420], ["M9", 106.791, 16.420], ["M9", 106.791, 23.420],
  ["M9", 109.791, 9.420], ["M9", 109.791, 16.420], ["M9", 109.791, 23.420], ["M9", 112.791, 9.420], ["M9", 112.791, 16.420],
  ["M9", 112.791, 23.420], ["M9", 115.791, 9.420], ["M9", 115.791, 16.420], ["M9", 115.791, 23.420], ["M9", 118.791, 9.420],
  ["M9", 118.791, 16.420], ["M9", 118.791, 23.420], ["M9", 103.791, 59.420], ["M9", 103.791, 66.420], ["M9", 103.791, 73.420],
  ["M9", 106.791, 59.420], ["M9", 106.791, 66.420], ["M9", 106.791, 73.420], ["M9", 109.791, 59.420], ["M9", 109.791, 66.420],
  ["M9", 109.791, 73.420], ["M9", 112.791, 59.420], ["M9", 112.791, 66.420], ["M9", 112.791, 73.420], ["M9", 115.791, 59.420],
  ["M9", 115.791, 66.420], ["M9", 115.791, 73.420], ["M9", 118.791, 59.420], ["M9", 118.791, 66.420], ["M9", 118.791, 73.420],
  ["M9", 103.791, 109.420], ["M9", 103.791, 116.420], ["M9", 103.791, 123.420], ["M9", 106.791, 109.420], ["M9", 106.791, 116.420],
  ["M9", 106.791, 123.420], ["M9", 109.791, 109.420], ["M9", 109.791, 116.420], ["M9", 109.791, 123.420], ["M9", 112.791, 109.420],
  ["M9", 112.791, 116.420], ["M9", 112.791, 123.420], ["M9", 115.791, 109.420], ["M9", 115.791, 116.420], ["M9", 115.791, 123.420],
  ["M9", 118.791, 109.420], ["M9", 118.791, 116.420], ["M9", 118.791, 123.420], ["M9", 203.791, 9.420], ["M9", 203.791, 16.420],
  ["M9", 203.791, 23.420], ["M9", 206.791, 9.420], ["M9", 206.791, 16.420], ["M9", 206.791, 23.420], ["M9", 209.791, 9.420],
  ["M9", 209.791, 16.420], ["M9", 209.791, 23.420], ["M9", 212.791, 9.420], ["M9", 212.791, 16.420], ["M9", 212.791, 23.420],
  ["M9", 215.791, 9.420], ["M9", 215.791, 16.420], ["M9", 215.791, 23.420], ["M9", 218.791, 9.420], ["M9", 218.791, 16.420],
  ["M9", 218.791, 23.420], ["M9", 203.791, 59.420], ["M9", 203.791, 66.420], ["M9", 203.791, 73.420], ["M9", 206.791, 59.420],
  ["M9", 206.791, 66.420], ["M9", 206.791, 73.420], ["M9", 209.791, 59.420], ["M9", 209.791, 66.420], ["M9", 209.791, 73.420],
  ["M9", 212.791, 59.420], ["M9", 212.791, 66.420], ["M9", 212.791, 73.420], ["M9", 215.791, 59.420], ["M9", 215.791, 66.420],
  ["M9", 215.791, 73.420], ["M9", 218.791, 59.420], ["M9", 218.791, 66.420], ["M9", 218.791, 73.420], ["M9", 203.791, 109.420],
  ["M9", 203.791, 116.420], ["M9", 203.791, 123.420], ["M9", 206.791, 109.420], ["M9", 206.791, 116.420], ["M9", 206.791, 123.420],
  ["M9", 209.791, 109.420], ["M9", 209.791, 116.420], ["M9", 209.791, 123.420], ["M9", 212.791, 109.420], ["M9", 212.791, 116.420],
  ["M9", 212.791, 123.420], ["M9", 215.791, 109.420], ["M9", 215.791, 116.420], ["M9", 215.791, 123.420], ["M9", 218.791, 109.420],
  ["M9", 218.791, 116.420], ["M9", 218.791, 123.420], ["M9", 303.791, 9.420], ["M9", 303.791, 16.420], ["M9", 303.791, 23.420],
  ["M9", 306.791, 9.420], ["M9", 306.791, 16.420], ["M9", 306.791, 23.420], ["M9", 309.791, 9.420], ["M9", 309.791, 16.420],
  ["M9", 309.791, 23.420], ["M9", 312.791, 9.420], ["M9", 312.791, 16.420], ["M9", 312.791, 23.420], ["M9", 315.791, 9.420],
  ["M9", 315.791, 16.420], ["M9", 315.791, 23.420], ["M9", 318.791, 9.420], ["M9", 318.791, 16.420], ["M9", 318.791, 23.420],
  ["M9", 303.791, 59.420], ["M9", 303.791, 66.420], ["M9", 303.791, 73.420], ["M9", 306.791, 59.420], ["M9", 306.791, 66.420],
  ["M9", 306.791, 73.420], ["M9", 309.791, 59.420], ["M9", 309.791, 66.420], ["M9", 309.791, 73.420], ["M9", 312.791, 59.420],
  ["M9", 312.791, 66.420], ["M9", 312.791, 73.420], ["M9", 315.791, 59.420], ["M9", 315.791, 66.420], ["M9", 315.791, 73.420],
  ["M9", 318.791, 59.420], ["M9", 318.791, 66.420], ["M9", 318.791, 73.420], ["M9", 303.791, 109.420], ["M9", 303.791, 116.420],
  ["M9", 303.791, 123.420], ["M9", 306.791, 109.420], ["M9", 306.791, 116.420], ["M9", 306.791, 123.420], ["M9", 309.791, 109.420],
  ["M9", 309.791, 116.420], ["M9", 309.791, 123.420], ["M9", 312.791, 109.420], ["M9", 312.791, 116.420], ["M9", 312.791, 123.420],
  ["M9", 315.791, 109.420], ["M9", 315.791, 116.420], ["M9", 315.791, 123.420], ["M9", 318.791, 109.420], ["M9", 318.791, 116.420],
  ["M9", 318.791, 123.420], ["M9", 403.791, 9.420], ["M9", 403.791, 16.420], ["M9", 403.791, 23.420], ["M9", 406.791, 9.420],
  ["M9", 406.791, 16.420], ["M9", 406.791, 23.420], ["M9", 409.791, 9.420], ["M9", 409.791, 16.420], ["M9", 409.791, 23.420],
  ["M9", 412.791, 9.420], ["M9", 412.791, 16.420], ["M9", 412.791, 23.420], ["M9", 415.791, 9.420], ["M9", 415.791, 16.420],
  ["M9", 415.791, 23.420], ["M9", 418.791, 9.420], ["M9", 418.791, 16.420], ["M9", 418.791, 23.420], ["M9", 403.791, 59.420],
  ["M9", 403.791, 66.420], ["M9", 403.791, 73.420], ["M9", 406.791, 59.420], ["M9", 406.791, 66.420], ["M9", 406.791, 73.420],
  ["M9", 409.791, 59.420], ["M9", 409.791, 66.420], ["M9", 409.791, 73.420], ["M9", 412.791, 59.420], ["M9", 412.791, 66.420],
  ["M9", 412.791, 73.420], ["M9", 415.791, 59.420], ["M9", 415.791, 66.420], ["M9", 415.791, 73.420], ["M9", 418.791, 59.420],
  ["M9", 418.791, 66.420], ["M9", 418.791, 73.420], ["M9", 403.791, 109.420], ["M9", 403.791, 116.420], ["M9", 403.791, 123.420],
  ["M9", 406.791, 109.420], ["M9", 406.791, 116.420], ["M9", 406.791, 123.420], ["M9", 409.791, 109.420], ["M9", 409.791, 116.420],
  ["M9", 409.791, 123.420], ["M9", 412.791, 109.420], ["M9", 412.791, 116.420], ["M9", 412.791, 123.420], ["M9", 415.791, 109.420],
  ["M9", 415.791, 116.420], ["M9", 415.791, 123.420], ["M9", 418.791, 109.420], ["M9", 418.791, 116.420], ["M9", 418.791, 123.420],
  ["M9", 503.791, 9.420], ["M9", 503.791, 16.420], ["M9", 503.791, 23.420], ["M9", 506.791, 9.420], ["M9", 506.791, 16.420],
  ["M9", 506.791, 23.420], ["M9", 509.791, 9.420], ["M9", 509.791, 16.420], ["M9", 509.791, 23.420], ["M9", 512.791, 9.420],
  ["M9", 512.791, 16.420], ["M9", 512.791, 23.420], ["M9", 515.791, 9.420], ["M9", 515.791, 16.420], ["M9", 515.791, 23.420],
  ["M9", 518.791, 9.420], ["M9", 518.791, 16.420], ["M9", 518.791, 23.420], ["M9", 503.791, 59.420], ["M9", 503.791, 66.420],
  ["M9", 503.791, 73.420], ["M9", 506.791, 59.420], ["M9", 506.791, 66.420], ["M9", 506.791, 73.420], ["M9", 509.791, 59.420],
  ["M9", 509.791, 66.420], ["M9", 509.791, 73.420], ["M9", 512.791, 59.420], ["M9", 512.791, 66.420], ["M9", 512.791, 73.420],
  ["M9", 515.791, 59.420], ["M9", 515.791, 66.420], ["M9", 515.791, 73.420], ["M9", 518.791, 59.420], ["M9", 518.791, 66.420],
  ["M9", 518.791, 73.420], ["M9", 503.791, 109.420], ["M9", 503.791, 116.420], ["M9", 503.791, 123.420], ["M9", 506.791, 109.420],
  ["M9", 506.791, 116.420], ["M9", 506.791, 123.420], ["M9", 509.791, 109.420], ["M9", 509.791, 116.420], ["M9", 509.791, 123.420],
  ["M9", 512.791, 109.420], ["M9", 512.791, 116.420], ["M9", 512.791, 123.420], ["M9", 515.791, 109.420], ["M9", 515.791, 116.420],
  ["M9", 515.791, 123.420], ["M9", 518.791, 109.420], ["M9", 518.791, 116.420], ["M9", 518.791, 123.420], ["M9", 603.791, 9.420],
  ["M9", 603.791, 16.420], ["M9", 603.791, 23.420], ["M9", 606.791, 9.420], ["M9", 606.791, 16.420], ["M9", 606.791, 23.420],
  ["M9", 609.791, 9.420], ["M9", 609.791, 16.420], ["M9", 609.791, 23.420], ["M9", 612.791, 9.420], ["M9", 612.791, 16.420],
  ["M9", 612.791, 23.420], ["M9", 615.791, 9.420], ["M9", 615.791, 16.420], ["M9", 615.791, 23.420], ["M9", 618.791, 9.420],
  ["M9", 618.791, 16.420], ["M9", 618.791, 23.420], ["M9", 603.791, 59.420], ["M9", 603.791, 66.420], ["M9", 603.791, 73.420],
  ["M9", 606.791, 59.420], ["M9", 606.791, 66.420], ["M9", 606.791, 73.420], ["M9", 609.791, 59.420], ["M9", 609.791, 66.420],
  ["M9", 609.791, 73.420], ["M9", 612.791, 59.420], ["M9", 612.791, 66.420], ["M9", 612.791, 73.420], ["M9", 615.791, 59.420],
  ["M9", 615.791, 66.420], ["M9", 615.791, 73.420], ["M9", 618.791, 59.420], ["M9", 618.791, 66.420], ["M9", 618.791, 73.420],
  ["M9", 603.791, 109.420], ["M9", 603.791, 116.420], ["M9", 603.791, 123.420], ["M9", 606.791, 109.420], ["M9", 606.791, 116.420],
  ["M9", 606.791, 123.420], ["M9", 609.791, 109.420], ["M9", 609.791, 116.420], ["M9", 609.791, 123.420], ["M9", 612.791, 109.420],
  ["M9", 612.791, 116.420], ["M9", 612.791, 123.420], ["M9", 615.791, 109.420], ["M9", 615.791, 116.420], ["M9", 615.791, 123.420],
  ["M9", 618.791, 109.420], ["M9", 618.791, 116.420], ["M9", 618.791, 123.420], ["M9", 703.791, 9.420], ["M9", 703.791, 16.420],
  ["M9", 703.791, 23.420], ["M9", 706.791, 9.420], ["M9", 706.791, 16.420], ["M9", 706.791, 23.420], ["M9", 709.791, 9.420],
  ["M9", 709.791, 16.420], ["M9", 709.791, 23.420], ["M9", 712.791, 9.420], ["M9", 712.791, 16.420], ["M9", 712.791, 23.420],
  ["M9", 715.791, 9.420], ["M9", 715.791, 16.420], ["M9", 715.791, 23.420], ["M9", 718.791, 9.420], ["M9", 718.791, 16.420],
  ["M9", 718.791, 23.420], ["M9", 703.791, 59.420], ["M9", 703.791, 66.420], ["M9", 703.791, 73.420], ["M9", 706.791, 59.420],
  ["M9", 706.791, 66.420], ["M9", 706.791, 73.420], ["M9", 709.791, 59.420], ["M9", 709.791, 66.420], ["M9", 709.791, 73.420],
  ["M9", 712.791, 59.420], ["M9", 712.791, 66.420], ["M9", 712.791, 73.420], ["M9", 715.791, 59.420], ["M9", 715.791, 66.420],
  ["M9", 715.791, 73.420], ["M9", 718.791, 59.420], ["M9", 718.791, 66.420], ["M9", 718.791, 73.420], ["M9", 703.791, 109.420],
  ["M9", 703.791, 116.420], ["M9", 703.791, 123.420], ["M9", 706.791, 109.420], ["M9", 706.791, 116.420], ["M9", 706.791, 123.420],
  ["M9", 709.791, 109.420], ["M9", 709.791, 116.420], ["M9", 709.791, 123.420], ["M9", 712.791, 109.420], ["M9", 712.791, 116.420],
  ["M9", 712.791, 123.420], ["M9", 715.791, 109.420], ["M9", 715.791, 116.420], ["M9", 715.791, 123.420], ["M9", 718.791, 109.420],
  ["M9", 718.791, 116.420], ["M9", 718.791, 123.420], ["M9", 803.791, 9.420], ["M9", 803.791, 16.420], ["M9", 803.791, 23.420],
  ["M9", 806.791, 9.420], ["M9", 806.791, 16.420], ["M9", 806.791, 23.420], ["M9", 809.791, 9.420], ["M9", 809.791, 16.420],
  ["M9", 809.791, 23.420], ["M9", 812.791, 9.420], ["M9", 812.791, 16.420], ["M9", 812.791, 23.420], ["M9", 815.791, 9.420],
  ["M9", 815.791, 16.420], ["M9", 815.791, 23.420], ["M9", 818.791, 9.420], ["M9", 818.791, 16.420], ["M9", 818.791, 23.420],
  ["M9", 803.791, 59.420], ["M9", 803.791, 66.420], ["M9", 803.791, 73.420], ["M9", 806.791, 59.420], ["M9", 806.791, 66.420],
  ["M9", 806.791, 73.420], ["M9", 809.791, 59.420], ["M9", 809.791, 66.420], ["M9", 809.791, 73.420], ["M9", 812.791, 59.420],
  ["M9", 812.791, 66.420], ["M9", 812.791, 73.420], ["M9", 815.791, 59.420], ["M9", 815.791, 66.420], ["M9", 815.791, 73.420],
  ["M9", 818.791, 59.420], ["M9", 818.791, 66.420], ["M9", 818.791, 73.420], ["M9", 803.791, 109.420], ["M9", 803.791, 116.420],
  ["M9", 803.791, 123.420], ["M9", 806.791, 109.420], ["M9", 806.791, 116.420], ["M9", 806.791, 123.420], ["M9", 809.791, 109.420],
  ["M9", 809.791, 116.420], ["M9", 809.791, 123.420], ["M9", 812.791, 109.420], ["M9", 812.791, 116.420], ["M9", 812.791, 123.420],
  ["M9", 815.791, 109.420], ["M9", 815.791, 116.420], ["M9", 815.791, 123.420], ["M9", 818.791, 109.420], ["M9", 818.791, 116.420],
  ["M9", 818.791, 123.420],
]
sources.VSS = [
  ["M9", 53.791, 9.420], ["M9", 53.791, 16.420], ["M9", 53.791, 23.420], ["M9", 56.791, 9.420], ["M9", 56.791, 16.420],
  ["M9", 56.791, 23.420], ["M9", 59.791, 9.420], ["M9", 59.791, 16.420], ["M9", 59.791, 23.420], ["M9", 62.791, 9.420],
  ["M9", 62.791, 16.420], ["M9", 62.791, 23.420], ["M9", 65.791, 9.420], ["M9", 65.791, 16.420], ["M9", 65.791, 23.420],
  ["M9", 68.791, 9.420], ["M9", 68.791, 16.420], ["M9", 68.791, 23.420], ["M9", 53.791, 59.420], ["M9", 53.791, 66.420],
  ["M9", 53.791, 73.420], ["M9", 56.791, 59.420], ["M9", 56.791, 66.420], ["M9", 56.791, 73.420], ["M9", 59.791, 59.420],
  ["M9", 59.791, 66.420], ["M9", 59.791, 73.420], ["M9", 62.791, 59.420], ["M9", 62.791, 66.420], ["M9", 62.791, 73.420],
  ["M9", 65.791, 59.420], ["M9", 65.791, 66.420], ["M9", 65.791, 73.420], ["M9", 68.791, 59.420], ["M9", 68.791, 66.420],
  ["M9", 68.791, 73.420], ["M9", 53.791, 109.420], ["M9", 53.791, 116.420], ["M9", 53.791, 123.420], ["M9", 56.791, 109.420],
  ["M9", 56.791, 116.420], ["M9", 56.791, 123.420], ["M9", 59.791, 109.420], ["M9", 59.791, 116.420], ["M9", 59.791, 123.420],
  ["M9", 62.791, 109.420], ["M9", 62.791, 116.420], ["M9", 62.791, 123.420], ["M9", 65.791, 109.420], ["M9", 65.791, 116.420],
  ["M9", 65.791, 123.420], ["M9", 68.791, 109.420], ["M9", 68.791, 116.420], ["M9", 68.791, 123.420], ["M9", 153.791, 9.420],
  ["M9", 153.791, 16.420], ["M9", 153.791, 23.420], ["M9", 156.791, 9.420], ["M9", 156.791, 16.420], ["M9", 156.791, 23.420],
  ["M9", 159.791, 9.420], ["M9", 159.791, 16.420], ["M9", 159.791, 23.420], ["M9", 162.791, 9.420], ["M9", 162.791, 16.420],
  ["M9", 162.791, 23.420], ["M9", 165.791, 9.420], ["M9", 165.791, 16.420], ["M9", 165.791, 23.420], ["M9", 168.791, 9.420],
  ["M9", 168.791, 16.420], ["M9", 168.791, 23.420], ["M9", 153.791, 59.420], ["M9", 153.791, 66.420], ["M9", 153.791, 73.420],
  ["M9", 156.791, 59.420], ["M9", 156.791, 66.420], ["M9", 156.791, 73.420], ["M9", 159.791, 59.420], ["M9", 159.791, 66.420],
  ["M9", 159.791, 73.420], ["M9", 162.791, 59.420], ["M9", 162.791, 66.420], ["M9", 162.791, 73.420], ["M9", 165.791, 59.420],
  ["M9", 165.791, 66.420], ["M9", 165.791, 73.420], ["M9", 168.791, 59.420], ["M9", 168.791, 66.420], ["M9", 168.791, 73.420],
  ["M9", 153.791, 109.420], ["M9", 153.791, 116.420], ["M9", 153.791, 123.420], ["M9", 156.791, 109.420], ["M9", 156.791, 116.420],
  ["M9", 156.791, 123.420], ["M9", 159.791, 109.420], ["M9", 159.791, 116.420], ["M9", 159.791, 123.420], ["M9", 162.791, 109.420],
  ["M9", 162.791, 116.420], ["M9", 162.791, 123.420], ["M9", 165.791, 109.420], ["M9", 165.791, 116.420], ["M9", 165.791, 123.420],
  ["M9", 168.791, 109.420], ["M9", 168.791, 116.420], ["M9", 168.791, 123.420], ["M9", 253.791, 9.420], ["M9", 253.791, 16.420],
  ["M9", 253.791, 23.420], ["M9", 256.791, 9.420], ["M9", 256.791, 16.420], ["M9", 256.791, 23.420], ["M9", 259.791, 9.420],
  ["M9", 259.791, 16.420], ["M9", 259.791, 23.420], ["M9", 262.791, 9.420], ["M9", 262.791, 16.420], ["M9", 262.791, 23.420],
  ["M9", 265.791, 9.420], ["M9", 265.791, 16.420], ["M9", 265.791, 23.420], ["M9", 268.791, 9.420], ["M9", 268.791, 16.420],
  ["M9", 268.791, 23.420], ["M9", 253.791, 59.420], ["M9", 253.791, 66.420], ["M9", 253.791, 73.420], ["M9", 256.791, 59.420],
  ["M9", 256.791, 66.420], ["M9", 256.791, 73.420], ["M9", 259.791, 59.420], ["M9", 259.791, 66.420], ["M9", 259.791, 73.420],
  ["M9", 262.791, 59.420], ["M9", 262.791, 66.420], ["M9", 262.791, 73.420], ["M9", 265.791, 59.420], ["M9", 265.791, 66.420],
  ["M9", 265.791, 73.420], ["M9", 268.791, 59.420], ["M9", 268.791, 66.420], ["M9", 268.791, 73.420], ["M9", 253.791, 109.420],
  ["M9", 253.791, 116.420], ["M9", 253.791, 123.420], ["M9", 256.791, 109.420], ["M9", 256.791, 116.420], ["M9", 256.791, 123.420],
  ["M9", 259.791, 109.420], ["M9", 259.791, 116.420], ["M9", 259.791, 123.420], ["M9", 262.791, 109.420], ["M9", 262.791, 116.420],
  ["M9", 262.791, 123.420], ["M9", 265.791, 109.420], ["M9", 265.791, 116.420], ["M9", 265.791, 123.420], ["M9", 268.791, 109.420],
  ["M9", 268.791, 116.420], ["M9", 268.791, 123.420], ["M9", 353.791, 9.420], ["M9", 353.791, 16.420], ["M9", 353.791, 23.420],
  ["M9", 356.791, 9.420], ["M9", 356.791, 16.420], ["M9", 356.791, 23.420], ["M9", 359.791, 9.420], ["M9", 359.791, 16.420],
  ["M9", 359.791, 23.420], ["M9", 362.791, 9.420], ["M9", 362.791, 16.420], ["M9", 362.791, 23.420], ["M9", 365.791, 9.420],
  ["M9", 365.791, 16.420], ["M9", 365.791, 23.420], ["M9", 368.791, 9.420], ["M9", 368.791, 16.420], ["M9", 368.791, 23.420],
  ["M9", 353.791, 59.420], ["M9", 353.791, 66.420], ["M9", 353.791, 73.420], ["M9", 356.791, 59.420], ["M9", 356.791, 66.420],
  ["M9", 356.791, 73.420], ["M9", 359.791, 59.420], ["M9", 359.791, 66.420], ["M9", 359.791, 73.420], ["M9", 362.791, 59.420],
  ["M9", 362.791, 66.420], ["M9", 362.791, 73.420], ["M9", 365.791, 59.420], ["M9", 365.791, 66.420], ["M9", 365.791, 73.420],
  ["M9", 368.791, 59.420], ["M9", 368.791, 66.420], ["M9", 368.791, 73.420], ["M9", 353.791, 109.420], ["M9", 353.791, 116.420],
  ["M9", 353.791, 123.420], ["M9", 356.791, 109.420], ["M9", 356.791, 116.420], ["M9", 356.791, 123.420], ["M9", 359.791, 109.420],
  ["M9", 359.791, 116.420], ["M9", 359.791, 123.420], ["M9", 362.791, 109.420], ["M9", 362.791, 116.420], ["M9", 362.791, 123.420],
  ["M9", 365.791, 109.420], ["M9", 365.791, 116.420], ["M9", 365.791, 123.420], ["M9", 368.791, 109.420], ["M9", 368.791, 116.420],
  ["M9", 368.791, 123.420], ["M9", 453.791, 9.420], ["M9", 453.791, 16.420], ["M9", 453.791, 23.420], ["M9", 456.791, 9.420],
  ["M9", 456.791, 16.420], ["M9", 456.791, 23.420], ["M9", 459.791, 9.420], ["M9", 459.791, 16.420], ["M9", 459.791, 23.420],
  ["M9", 462.791, 9.420], ["M9", 462.791, 16.420], ["M9", 462.791, 23.420], ["M9", 465.791, 9.420], ["M9", 465.791, 16.420],
  ["M9", 465.791, 23.420], ["M9", 468.791, 9.420], ["M9", 468.791, 16.420], ["M9", 468.791, 23.420], ["M9", 453.791, 59.420],
  ["M9", 453.791, 66.420], ["M9", 453.791, 73.420], ["M9", 456.791, 59.420], ["M9", 456.791, 66.420], ["M9", 456.791, 73.420],
  ["M9", 459.791, 59.420], ["M9", 459.791, 66.420], ["M9", 459.791, 73.420], ["M9", 462.791, 59.420], ["M9", 462.791, 66.420],
  ["M9", 462.791, 73.420], ["M9", 465.791, 59.420], ["M9", 465.791, 66.420], ["M9", 465.791, 73.420], ["M9", 468.791, 59.420],
  ["M9", 468.791, 66.420], ["M9", 468.791, 73.420], ["M9", 453.791, 109.420], ["M9", 453.791, 116.420], ["M9", 453.791, 123.420],
  ["M9", 456.791, 109.420], ["M9", 456.791, 116.420], ["M9", 456.791, 123.420], ["M9", 459.791, 109.420], ["M9", 459.791, 116.420],
  ["M9", 459.791, 123.420], ["M9", 462.791, 109.420], ["M9", 462.791, 116.420], ["M9", 462.791, 123.420], ["M9", 465.791, 109.420],
  ["M9", 465.791, 116.420], ["M9", 465.791, 123.420], ["M9", 468.791, 109.420], ["M9", 468.791, 116.420], ["M9", 468.791, 123.420],
  ["M9", 553.791, 9.420], ["M9", 553.791, 16.420], ["M9", 553.791, 23.420], ["M9", 556.791, 9.420], ["M9", 556.791, 16.420],
  ["M9", 556.791, 23.420], ["M9", 559.791, 9.420], ["M9", 559.791, 16.420], ["M9", 559.791, 23.420], ["M9", 562.791, 9.420],
  ["M9", 562.791, 16.420], ["M9", 562.791, 23.420], ["M9", 565.791, 9.420], ["M9", 565.791, 16.420], ["M9", 565.791, 23.420],
  ["M9", 568.791, 9.420], ["M9", 568.791, 16.420], ["M9", 568.791, 23.420], ["M9", 553.791, 59.420], ["M9", 553.791, 66.420],
  ["M9", 553.791, 73.420], ["M9", 556.791, 59.420], ["M9", 556.791, 66.420], ["M9", 556.791, 73.420], ["M9", 559.791, 59.420],
  ["M9", 559.791, 66.420], ["M9", 559.791, 73.420], ["M9", 562.791, 59.420], ["M9", 562.791, 66.420], ["M9", 562.791, 73.420],
  ["M9", 565.791, 59.420], ["M9", 565.791, 66.420], ["M9", 565.791, 73.420], ["M9", 568.791, 59.420], ["M9", 568.791, 66.420],
  ["M9", 568.791, 73.420], ["M9", 553.791, 109.420], ["M9", 553.791, 116.420], ["M9", 553.791, 123.420], ["M9", 556.791, 109.420],
  ["M9", 556.791, 116.420], ["M9", 556.791, 123.420], ["M9", 559.791, 109.420], ["M9", 559.791, 116.420], ["M9", 559.791, 123.420],
  ["M9", 562.791, 109.420], ["M9", 562.791, 116.420], ["M9", 562.791, 123.420], ["M9", 565.791, 109.420], ["M9", 565.791, 116.420],
  ["M9", 565.791, 123.420], ["M9", 568.791, 109.420], ["M9", 568.791, 116.420], ["M9", 568.791, 123.420], ["M9", 653.791, 9.420],
  ["M9", 653.791, 16.420], ["M9", 653.791, 23.420], ["M9", 656.791, 9.420], ["M9", 656.791, 16.420], ["M9", 656.791, 23.420],
  ["M9", 659.791, 9.420], ["M9", 659.791, 16.420], ["M9", 659.791, 23.420], ["M9", 662.791, 9.420], ["M9", 662.791, 16.420],
  ["M9", 662.791, 23.420], ["M9", 665.791, 9.420], ["M9", 665.791, 16.420], ["M9", 665.791, 23.420], ["M9", 668.791, 9.420],
  ["M9", 668.791, 16.420], ["M9", 668.791, 23.420], ["M9", 653.791, 59.420], ["M9", 653.791, 66.420], ["M9", 653.791, 73.420],
  ["M9", 656.791, 59.420], ["M9", 656.791, 66.420], ["M9", 656.791, 73.420], ["M9", 659.791, 59.420], ["M9", 659.791, 66.420],
  ["M9", 659.791, 73.420], ["M9", 662.791, 59.420], ["M9", 662.791, 66.420], ["M9", 662.791, 73.420], ["M9", 665.791, 59.420],
  ["M9", 665.791, 66.420], ["M9", 665.791, 73.420], ["M9", 668.791, 59.420], ["M9", 668.791, 66.420], ["M9", 668.791, 73.420],
  ["M9", 653.791, 109.420], ["M9", 653.791, 116.420], ["M9", 653.791, 123.420], ["M9", 656.791, 109.420], ["M9", 656.791, 116.420],
  ["M9", 656.791, 123.420], ["M9", 659.791, 109.420], ["M9", 659.791, 116.420], ["M9", 659.791, 123.420], ["M9", 662.791, 109.420],
  ["M9", 662.791, 116.420], ["M9", 662.791, 123.420], ["M9", 665.791, 109.420], ["M9", 665.791, 116.420], ["M9", 665.791, 123.420],
  ["M9", 668.791, 109.420], ["M9", 668.791, 116.420], ["M9", 668.791, 123.420], ["M9", 753.791, 9.420], ["M9", 753.791, 16.420],
  ["M9", 753.791, 23.420], ["M9", 756.791, 9.420], ["M9", 756.791, 16.420], ["M9", 756.791, 23.420], ["M9", 759.791, 9.420],
  ["M9", 759.791, 16.420], ["M9", 759.791, 23.420], ["M9", 762.791, 9.420], ["M9", 762.791, 16.420], ["M9", 762.791, 23.420],
  ["M9", 765.791, 9.420], ["M9", 765.791, 16.420], ["M9", 765.791, 23.420], ["M9", 768.791, 9.420], ["M9", 768.791, 16.420],
  ["M9", 768.791, 23.420], ["M9", 753.791, 59.420], ["M9", 753.791, 66.420], ["M9", 753.791, 73.420], ["M9", 756.791, 59.420],
  ["M9", 756.791, 66.420], ["M9", 756.791, 73.420], ["M9", 759.791, 59.420], ["M9", 759.791, 66.420], ["M9", 759.791, 73.420],
  ["M9", 762.791, 59.420], ["M9", 762.791, 66.420], ["M9", 762.791, 73.420], ["M9", 765.791, 59.420], ["M9", 765.791, 66.420],
  ["M9", 765.791, 73.420], ["M9", 768.791, 59.420], ["M9", 768.791, 66.420], ["M9", 768.791, 73.420], ["M9", 753.791, 109.420],
  ["M9", 753.791, 116.420], ["M9", 753.791, 123.420], ["M9", 756.791, 109.420], ["M9", 756.791, 116.420], ["M9", 756.791, 123.420],
  ["M9", 759.791, 109.420], ["M9", 759.791, 116.420], ["M9", 759.791, 123.420], ["M9", 762.791, 109.420], ["M9", 762.791, 116.420],
  ["M9", 762.791, 123.420], ["M9", 765.791, 109.420], ["M9", 765.791, 116.420], ["M9", 765.791, 123.420], ["M9", 768.791, 109.420],
  ["M9", 768.791, 116.420], ["M9", 768.791, 123.420],
]
