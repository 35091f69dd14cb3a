# ------------------------------------------------------------------------------
# comber_dwu.common.toml : sign-off settings shared by every configuration
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The kit's behavioural models OR each write into the stored word, so every
# simulation uses the project's overwrite models.
[[macro]]
name  = "fakeram_256x64"
model = ["tests/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tests/models/fakeram7_256x32.v"]

# ------------------------------------------------------------------------------
# Port budgets beyond the specification's groups
# ------------------------------------------------------------------------------

# fab_rst_n is HRESETn and releases the AHB address phase on a clock edge, so it
# carries the AHB input budget.
[[timing.port]]
name     = ["fab_rst_n"]
input_ns = [0.0, 1.1]

# Scan shift keeps the functional budgets on the functional ports.
[[timing.port]]
name      = ["axi_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name      = ["px_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.364]
output_ns = [0.0, 0.364]

[[timing.port]]
name      = ["ahb_*", "irq"]
modes     = ["shift"]
input_ns  = [0.0, 1.1]
output_ns = [0.0, 1.1]

# Scan ports: half the shift period outside the block, a tester budget.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.455]
output_ns = [0.0, 0.455]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace plain flops after the floorplan and the chains are stitched after global placement"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

# Handshake and event flags: each is a registered level that stays stable
# until the other side's synchronized answer returns.
[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.start_req", "u_cdc.start_ack", "u_cdc.access_req", "u_cdc.access_ack",
          "u_cdc.frame_running", "u_cdc.exposure_running",
          "u_cdc.u_frame_done_event.flag", "u_cdc.u_frame_done_event.ack",
          "u_cdc.u_axi_error_event.flag", "u_cdc.u_axi_error_event.ack"]
reason = "four-phase handshake levels and event toggles, each into a two-flop synchronizer"

# Each domain sees the other's reset through a two-flop synchronizer of its own.
[[crossing]]
scheme = "reset"
from   = ["u_core_reset_sync.u_stable", "u_fab_reset_sync.u_stable"]
modes  = ["func"]
reason = "a domain's synchronized reset, seen by the other domain through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["func"]
reason = "ARESETn, asserted asynchronously and released through the core reset synchronizer"

# Staging set: written by a START on fab_clk and held until the core's copy is
# acknowledged, so the core copies it only under the synchronized request.
[[crossing]]
scheme = "qualified"
from   = ["u_regs.stage_*"]
reason = "frame registers held while the start request is pending; copied on the synchronized start_req"

# Gain grid access: the request fields are held while access_req is high, and
# the read word while access_ack is high.
[[crossing]]
scheme = "qualified"
from   = ["u_cdc.access_cam", "u_cdc.access_index", "u_cdc.access_write", "u_cdc.access_wdata",
          "u_cdc.access_rdata"]
reason = "gain access fields held for the whole four-phase handshake; taken on the synchronized request or acknowledge"

# ------------------------------------------------------------------------------
# Constant outputs and unread inputs
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]",
          "axi_arlen", "axi_arsize", "axi_arburst"]
reason = "every burst is 4 beats of 16 bytes, INCR, from a 64-byte aligned tile row"

[[allow]]
what   = "constant_output"
names  = ["px_data[30]", "px_data[31]"]
reason = "a pixel is three 10-bit channels in bits 29:0 of the word; bits 31:30 are zero"

[[allow]]
what   = "unread_input"
names  = ["axi_rdata[30]", "axi_rdata[31]", "axi_rdata[62]", "axi_rdata[63]",
          "axi_rdata[94]", "axi_rdata[95]", "axi_rdata[126]", "axi_rdata[127]"]
reason = "source pixels are 30 bits in 32-bit words; the top two bits of each word carry nothing"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "the slave treats SEQ like NONSEQ, so only HTRANS[1] tells an active transfer from IDLE or BUSY"
