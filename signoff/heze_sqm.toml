# ============================================================================
# heze_sqm.toml
# Sign-off configuration of the heze_sqm block
# ============================================================================

include = ["signoff/heze_sqm.limits.toml", "signoff/heze_sqm.sources.toml"]
design  = "design.json"

# Layout folder; a frozen copy can be judged with -D layout=FOLDER
[vars]
layout = "build/heze_sqm"

[files]
synth = "$layout/synth.v"
def   = "$layout/5_final.def"
gds   = "$layout/5_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Run-time copy of the kit's LEF with a gate area on every input pin, so that
# antenna rules hold on the nets into the SRAMs.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "$layout/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Ports beyond the specification's budgets
# ----------------------------------------------------------------------------

# The interface budgets of the specification hold in shift mode too, with
# the same delays against the 40 ns clocks.
[[timing.port]]
name      = "smp_*"
modes     = ["shift"]
input_ns  = [0.0, 4.3]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

[[timing.port]]
name      = "dump_*"
modes     = ["shift"]
input_ns  = [0.0, 5.2]
output_ns = [0.0, 5.2]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

# Shift at 25 MHz: the tester path outside the block gets 40% of the period,
# the share the specification gives the APB interface (8 of 20 ns).
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

# In operation the chain ends carry no data; they keep the same 40% share.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 3.85]
output_ns = [0.0, 3.85]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

[[timing.port]]
name   = "core_clk"
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name   = "pclk"
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name   = "core_rst_n"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name   = "presetn"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name   = "test_mode"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name   = "scan_en"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.macro_pin]]
name   = ["g_channel*.u_channel.u_sram.u_macro/addr0*",
          "g_channel*.u_channel.u_sram.u_macro/wmask0*",
          "g_channel*.u_channel.u_sram.u_macro/addr1*"]
reason = "The SRAM view limits these pins to 0.04 ns, below any kit driver; its setup and hold tables are flat over input slew, so they are held to the design's 0.75 ns."

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# In test mode the reset synchronizers pass the port straight through, and
# the reset stays static during shift and capture.
[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["core_rst_n", "presetn"]
reason = "test mode bypasses the reset synchronizers; the tester holds each reset static while clocks run"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n"]
to     = ["u_core_reset_sync.*", "u_core_alive_sync.*"]
reason = "asserted asynchronously into the reset synchronizers of core_clk and pclk and released through their two stages; on pclk the synchronizer's output passes two more stages before any register of the APB side takes it"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["presetn"]
to     = ["u_apb_reset_sync.*"]
reason = "asserted asynchronously into the reset synchronizer of pclk and released through its two stages"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.request", "u_apb_bridge.acknowledge"]
reason = "four-phase request and acknowledge of the APB handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.request_write", "u_apb_bridge.request_addr", "u_apb_bridge.request_wdata",
          "u_apb_bridge.request_wstrb"]
reason = "APB request held stable from before the request rises until it falls"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.held_rdata", "u_apb_bridge.held_error"]
reason = "read response held stable from before the acknowledge rises until the next request"

# ----------------------------------------------------------------------------
# Inserted test logic
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after the first global placement; the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

# Registers are words, so the byte offset of the address selects nothing,
# and the block grants every access whatever its protection attributes.
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot"]
reason = "the APB byte offset and protection attributes are ignored by the interface specification"
