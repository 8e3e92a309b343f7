[[macro]]
name = "fakeram_256x64"

# the frame buffer of the top, which the partition's bench simulates around it
[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; functional mode holds scan_en low"

# clock-domain crossings of the event FIFO
[[crossing]]
scheme = "synchroniser"
from = ["ctl_enable"]
to = ["u_event_fifo.u_enable_sync.stage1_reg"]
reason = "quadrant enable, a core_clk level from the top that changes only between frame_end and frame_start, when the sensor sends nothing"

[[crossing]]
scheme = "synchroniser"
from = ["u_event_fifo.drop_gray[*]_reg", "u_event_fifo.read_binary[4]_reg", "u_event_fifo.read_gray[*]_reg", "u_event_fifo.u_write_pointer_sync.d[*]_reg"]
reason = "Gray-coded FIFO pointers and drop count, one bit changing a step; the read pointer's top Gray bit equals its binary bit, and synthesis keeps one register for both"

[[crossing]]
scheme = "reset"
from = ["evt_rst_n"]
to = ["u_event_fifo.u_evt_in_core_reset.stage1_reg", "u_event_fifo.u_evt_reset.stage1_reg"]
reason = "raw event reset from the top's port, synchronized into evt_clk and core_clk"

[[crossing]]
scheme = "reset"
from = ["u_event_fifo.read_rst_n_reg"]
reason = "the read side's reset, synchronized into evt_clk so that both pointers clear together"

[[crossing]]
scheme = "qualified"
from = ["u_event_fifo.storage[*][*]_reg"]
to = ["head_pixel[*]_reg", "head_time[*]_reg"]
reason = "FIFO words, read only after the synchronized write pointer shows them written"

# outside driver and load of every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# events: the top's 1.10 ns and 0.15 ns of top input buffer and route
[[timing.port]]
name = "evt_valid"
input_ns = [0.0, 1.25]

[[timing.port]]
name = "evt_addr*"
input_ns = [0.0, 1.25]

[[timing.port]]
name = "evt_time*"
input_ns = [0.0, 1.25]

# status and result link to top flops
[[timing.port]]
name = "sts_*"
output_ns = [0.0, 0.48]

[[timing.port]]
name = "res_*"
output_ns = [0.0, 0.48]

# scan ports: the top's budget and its 0.40 ns route from the west edge
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.85]
output_ns = [0.0, 4.85]
