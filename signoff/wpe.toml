include = "signoff/wpe.limits.toml"
design = "design.json"

# A flat block of 50,000 cells takes several times the stock tool time-outs.
patience = 4

[files]
synth = "build/flow/results/asap7/wpe/base/1_2_yosys.v"
odb = "build/flow/results/asap7/wpe/eco/6_final.odb"
gds = "build/flow/results/asap7/wpe/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/wpe.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/wpe.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/constraints/wpe.sdc"]

# Every port is driven by a BUFx4 and loaded with 4 fF, the SDC's driver and load.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# In shift the ports are timed on scan_clk with their functional budgets, and the chains with 4 ns.
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "m_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]

[[timing.port]]
name = "xlat_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "evt_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "test_scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { test_scan_en = 0, test_mode = 0 }
ports = ["test_scan_in*", "test_scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Structure
[[allow]]
what = "constant_output"
names = ["m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]"]
reason = "every burst starts on a 32-byte row, so the low five address bits are always zero"

# Resets
# In test modes the reset synchronizers are bypassed, so the tester drives every reset straight into its domain.
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_host_n", "rst_apb_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds every reset through shift and capture"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_host_n", "rst_apb_n"]
modes = ["func"]
reason = "each reset port is sampled by its own domain's reset synchronizer and by the other domains' reset status synchronizers"

# Synthesis names the last stage of a reset synchronizer after its output.
[[crossing]]
scheme = "reset"
from = ["u_rst_core_sync.u_sync.q", "u_rst_host_sync.u_sync.q"]
reason = "a domain's synchronized reset reaches the other domains as status, through their synchronizers"

# Test controller
[[crossing]]
scheme = "synchroniser"
from = ["test_occ_trigger"]
reason = "the tester's capture trigger enters each controller through a three-stage synchronizer"

[[crossing]]
scheme = "static"
from = ["test_occ_core_pulses", "test_occ_host_pulses"]
reason = "the tester sets the pulse counts before the trigger and holds them until the capture window ends"

# Register access
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_request", "u_regs.host_request", "u_regs.core_acknowledge", "u_regs.host_acknowledge"]
reason = "request and acknowledge lines of the four-phase register handshake"

[[crossing]]
scheme = "qualified"
from = ["u_regs.request_*", "u_regs.ind_data", "u_regs.ind_index", "u_regs.ind_table", "u_regs.ind_write", "u_regs.ind_req_wdata", "u_regs.host_data"]
reason = "register access fields, held from before the request until the reply is seen, and read only after a handshake line has passed its synchronizer"

# Host crossing
# Synthesis merges the top bit of a Gray pointer with the binary count, and names the frozen flag after its port.
# With the arrays mapped first the survivors are the Gray bits (w_gray[3] and r_gray[3] of the commit FIFO,
# w_gray[4] and r_gray[4] of the return FIFO), so no binary count crosses.
[[crossing]]
scheme = "synchroniser"
from = ["u_commit_fifo.w_gray", "u_commit_fifo.w_busy", "u_commit_fifo.w_peer_reset", "u_commit_fifo.r_gray", "u_commit_fifo.r_busy", "u_commit_fifo.r_ack", "u_return_fifo.w_gray", "u_return_fifo.w_busy", "u_return_fifo.w_peer_reset", "u_return_fifo.r_gray", "u_return_fifo.r_busy", "u_return_fifo.r_ack"]
reason = "Gray pointers and the reset exchange of the two clock-crossing FIFOs"

[[crossing]]
scheme = "qualified"
from = ["u_commit_fifo.storage", "u_return_fifo.storage", "u_coalescer.record_*"]
reason = "FIFO words and write records, written before the pointer that announces them moves, and read only after it has passed the synchronizer"
