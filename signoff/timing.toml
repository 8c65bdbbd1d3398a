# --------------------------------------------------------------------
# timing.toml
# Timing modes, test clock and port limits, crossings
# --------------------------------------------------------------------

# --------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/jerboa_fa.func.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/jerboa_fa.bist.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/jerboa_fa.capture.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/jerboa_fa.shift.sdc"]

# --------------------------------------------------------------------
# Test clocks and scan ports in the functional modes
# --------------------------------------------------------------------

# The functional modes define the test clocks too, stopped, so that the
# divider and the scan enable stages stay clocked. They keep the
# figures of the scan modes.
[[timing.clock]]
name           = "clk_test"
modes          = ["func", "bist"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = "clk_shift*"
modes          = ["func", "bist"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name       = "scan_*"
modes      = ["func", "bist"]
input_pct  = [0, 50]
output_pct = [0, 40]

# --------------------------------------------------------------------
# Registers clocked apart
# --------------------------------------------------------------------

# The rows hold the stream port registers and take clk_core from the
# first trunk net, ahead of the slices, for the stream port budgets. The
# scan enable and stage reset flip-flops sit at the shift clock drivers,
# ahead of the sub-trees that they feed.
[[timing.offset]]
name   = ["g_row[*].*"]
reason = "the row sub-trees take clk_core from the first trunk net so that the stream ports meet their budget against the mean register arrival"

[[timing.offset]]
name   = ["u_test_clocks.*"]
reason = "the scan enable and stage reset flip-flops are clocked at the shift clock drivers, ahead of the sub-trees of their group, so that the retimed enable reaches all of them within a quarter period"

# --------------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 20

# --------------------------------------------------------------------
# Scan outputs
# --------------------------------------------------------------------

# Each scan output carries the last flip-flop of its chain, from any
# functional domain. The tester reads it only in the scan modes.
[[crossing]]
scheme = "other"
from   = ["*"]
to     = ["scan_out"]
modes  = ["func", "bist"]
reason = "scan_out shows the last flip-flop of its chain and is read by the tester only while scan_mode is 1"

# --------------------------------------------------------------------
# Crossings between clk_core, clk_link and clk_reg
# --------------------------------------------------------------------

# Synthesis shares bit 9 of the Gray read pointer with the binary
# pointer, which therefore appears as a source too.
[[crossing]]
scheme = "synchroniser"
from   = ["g_chip[*].u_fifo_reader.read_pointer_gray", "g_chip[*].u_fifo_reader.read_pointer"]
reason = "FIFO read pointer in Gray code, one bit changes per step"

[[crossing]]
scheme = "synchroniser"
from   = ["g_chip[*].u_tag_queue.write_pointer", "g_chip[*].u_tag_queue.read_pointer"]
reason = "tag-queue pointers in Johnson code, one bit changes per step"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_control.in_reset", "u_link_control.in_reset",
          "u_core_control.ack", "u_link_control.ack", "u_reg_control.ack"]
reason = "in-reset flags and their acknowledgements, levels held for the settle count"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.core_config_request", "u_regs.link_config_request", "u_regs.snapshot_request",
          "u_regs.bist_request", "u_core_shadow.ack", "u_link_shadow.ack", "u_status.snapshot_ack",
          "u_mbist.start_ack", "u_mbist.stop", "g_chip[*].u_link_lane.stopped"]
reason = "four-phase requests and acknowledgements, and the BIST stop levels"

[[crossing]]
scheme = "synchroniser"
from   = ["g_chip[*].u_link_lane.overflow"]
reason = "sticky overflow flags, read as levels"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.core_config", "u_regs.link_config"]
reason = "configuration held by the register block, taken by each shadow behind its synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.snapshot_select", "u_status.snapshot_data"]
reason = "snapshot select and snapshot held through the handshake, taken behind the synchronized request or acknowledgement"

[[crossing]]
scheme = "qualified"
from   = ["g_chip[*].u_tag_queue.entry"]
reason = "tag entries written before the write pointer step that the core reads behind its synchronizer"

# --------------------------------------------------------------------
# Reset ports
# --------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["rst_core_n"]
to     = ["u_test_clocks.test_reset_n"]
modes  = ["func", "bist"]
reason = "the scan-mode reset stage is held cleared by scan_mode and its shift clock is stopped in the functional modes"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_link_n", "rst_reg_n"]
modes  = ["func", "bist"]
reason = "asynchronous reset ports, released through the reset synchronizer of each sub-tree"

# --------------------------------------------------------------------
# Scan inserted by the flow
# --------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, "sg13g2_sdf*/SCE" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are added after synthesis, and their enables are 0 in functional operation"

# Lockup latches of the chains, with their reset tied high
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes between clock sub-trees"

# Register port bits that no register takes
[[allow]]
what   = "unread_input"
names  = ["reg_addr[0]", "reg_addr[1]",
          "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]",
          "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]",
          "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]",
          "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "registers are 32-bit words at byte addresses whose two low bits are ignored, and no writable register is wider than 16 bits (interface datasheet, section 4)"
