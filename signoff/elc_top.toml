# Bhiwandi-ELC sign-off configuration
include = "signoff/elc_top.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# Modes and their constraints
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/func_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM model with the kit's timing and a write probe for the testbench
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/elc_tb_probe_pkg.sv", "tb/sram_model.sv"]

# Power on the workload, release 1.2's 145.7 mW less 5%
[[goal]]
figure = "power_mw"
max = 138.4

# The locked size of 72,000 cells is a ceiling at twice the specification's
# estimate of 36,000. The synthesized netlist is held to 1.5 times the
# estimate here.
[limits]
size_ratio = 0.75

# Scan chains, stitched after placement
# The flops' scan inputs and enables, the lockup latches and the scan outputs
# exist only in the layout. Functional mode holds scan_en and scan_mode low.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by placement after synthesis"

# Lockup latches where a chain passes from one clock tree to the next
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch holds the scan bit for half a period between two clock trees"

# Register port bits that no register uses
[[allow]]
what = "constant_output"
names = ["reg_rdata[12]"]
reason = "every register reads 0 in bit 12, ELC_ID (0xEC00 + LANES) included"

[[allow]]
what = "unread_input"
names = ["reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]"]
reason = "no writable register is wider than 12 bits"

# Clock-domain crossings, from the specification's table of crossings
[[crossing]]
scheme = "synchroniser"
from = ["reg_req"]
to = ["u_register_bank.request_sync.stage1_q"]
reason = "register request from the slow-control block, an outside pin"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane.u_buffer.write_gray_q", "g_lane[*].u_lane.u_buffer.read_gray_q"]
reason = "Gray-coded elastic buffer pointers, one bit changing per move"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane.u_rx.state_q"]
reason = "the lane's aligned state, a level read by software"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
reason = "asynchronous assertion, release through the core reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_core_reset_sync.stage2_q", "u_register_bank.lane_enable"]
reason = "the core reset and each lane enable assert the lane resets asynchronously and are released by the lane's own synchronizers"

[[crossing]]
scheme = "qualified"
from = ["reg_addr", "reg_write", "reg_wdata"]
reason = "held from 12.5 ns before the request until the acknowledge, and used only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_lane.u_buffer.entry_q"]
to = ["g_lane[*].u_lane.u_buffer.read_data_q"]
reason = "buffer entries, read only after the synchronized write pointer shows them"

# SRAM input pins
# The SRAM's Liberty asks for 0.04 ns of slew at its inputs, which no driver
# meets at the slow corner, so these pins are held to the constraints'
# 1.5 ns instead. The project's SRAM input slew report holds the data,
# address and control inputs to 0.3 ns.
[[timing.macro_pin]]
name = ["g_sram[*].u_sram.u_macro/*"]
reason = "the SRAM view's 0.04 ns input slew limit is below what any driver beside the pin gives at ss: up to 0.090 ns from a clkbuf_16 at the clock pins and up to 0.197 ns from a buf_8 or buf_16 at the data, address and control pins (release run 2)"

# Scan ports in shift mode, against the mean arrival of scan_clk. The
# specification gives no scan budget, so the constraints' 16 ns of the 40 ns
# scan period are stated here.
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [2.0, 16.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 16.0]
