patience = 4

related_clocks = [["core_clk", "cfg_clk"]]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "flx_quadrant"
lef = "$partition/views/flx_quadrant.lef"
gds = "$partition/final.gds"
lib = { slow = "$partition/views/flx_quadrant_ss.lib", typical = "$partition/views/flx_quadrant_tt.lib", fast = "$partition/views/flx_quadrant_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; functional mode holds scan_en low"

# register-access inputs that no register reads
[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "registers are 32-bit words on 4-byte boundaries, so the two low address bits select nothing"

[[allow]]
what = "unread_input"
names = ["axil_wdata[16]", "axil_wdata[17]", "axil_wdata[18]", "axil_wdata[19]", "axil_wdata[20]", "axil_wdata[21]", "axil_wdata[22]", "axil_wdata[23]", "axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]", "axil_wstrb[2]", "axil_wstrb[3]"]
reason = "no writable register has a bit above 15, so the upper half of the write data and its strobes are not stored"

# the responses use OKAY (00) and SLVERR (10) only
[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "the block answers OKAY or SLVERR only, so the low bit of each response is always 0"

# clock-domain crossings of the top
[[crossing]]
scheme = "synchroniser"
from = ["u_stream_fifo.core_ack_reg", "u_stream_fifo.core_request_reg", "u_stream_fifo.out_ack_reg", "u_stream_fifo.out_request_reg", "u_stream_fifo.u_write_pointer_sync.d[*]_reg"]
reason = "stream FIFO: four-phase reset handshake between core_clk and out_clk, and the Gray-coded write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_stream_fifo.read_gray[*]_reg"]
to = ["u_stream_fifo.u_read_pointer_sync.stage1[*]_reg"]
gated_by = ["u_stream_fifo.u_read_pointer_sync.rst_n_reg"]
reason = "stream FIFO: Gray-coded read pointer into core_clk; its synchronizer is cleared by the core side's reset handshake"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n", "out_rst_n"]
to = ["u_reset_ctrl.u_core_sync.stage1_reg", "u_reset_ctrl.u_cfg_sync.stage1_reg", "u_reset_ctrl.u_out_sync.stage1_reg"]
reason = "raw resets from the ports, each synchronized into its own clock"

[[crossing]]
scheme = "other"
from = ["evt_n_rst_n", "evt_s_rst_n"]
reason = "raw event resets: synchronized into core_clk here, and into evt_clk and core_clk inside each partition, whose own sign-off checks those synchronizers"

[[crossing]]
scheme = "other"
from = ["ctl_enable[*]_reg"]
to = ["u_quadrant*.ctl_enable"]
reason = "quadrant enables, core_clk levels that each partition synchronizes into its event clock; the partition's own sign-off checks that synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_stream_fifo.storage[*][*]_reg"]
to = ["axis_tdata[*]_reg"]
reason = "stream FIFO words, read only after the synchronized write pointer shows them written"

# shift mode keeps the functional budgets on the functional ports
[[timing.port]]
name = "q*_evt_*"
modes = ["shift"]
input_ns = [0.0, 1.10]

[[timing.port]]
name = "axis_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "axil_*"
modes = ["shift"]
input_ns = [0.0, 0.85]
output_ns = [0.0, 0.85]

[[timing.port]]
name = "frame_*"
modes = ["shift"]
input_ns = [0.0, 0.47]

# scan ports: a nominal 0.1 ns in functional mode, 4.45 ns in shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.45]
output_ns = [0.0, 4.45]
