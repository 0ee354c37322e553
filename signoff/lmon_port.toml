# ============================================================================
# lmon_port.toml : sign-off configuration of the port partition
# ============================================================================

include = "signoff/lmon_port.limits.toml"
design  = "designs/lmon_port.json"

[files]
synth = "build/lmon_port/synth.v"
def   = "build/lmon_port/final.def"
gds   = "build/lmon_port/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/lmon_port_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lmon_port_shift.sdc"]

# ----------------------------------------------------------------------------
# Memories of the surrounding top, simulated by the top's bench
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Lane data as at the top: valid 430 ps after the lane clock at the pin.
[[timing.port]]
name     = ["rx_data_*", "rx_sync_*"]
modes    = ["func"]
input_ns = [0.0, 0.430]
against  = "pin"
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 10

# Boundary with the top on core_clk: 50 % of the period before the
# configuration inputs and 60 % after the registered outputs are the top's.
[[timing.port]]
name     = "cfg_*"
modes    = ["func"]
input_ns = [0.0, 0.500]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 10

[[timing.port]]
name      = ["flit_*", "evt_*", "stat_*"]
modes     = ["func"]
output_ns = [0.0, 0.600]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Clocks, resets and scan ports in functional mode: drivers and loads only.
[[timing.port]]
name    = ["core_clk", "rx_clk_*", "scan_clk", "core_rst_n", "rx_rst_n_*", "scan_in*", "scan_out*"]
modes   = ["func"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan shift: 45 % of the scan_clk period on each side is the top's.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_lane*.u_buffer.write_code", "u_lane*.u_buffer.read_code"]
reason = "Gray write and read pointers of the elastic buffers, two stages in sync_cell"

[[crossing]]
scheme = "synchroniser"
from   = ["u_lane*.u_align.locked"]
reason = "block lock of each lane into core_clk, two stages in sync_cell"

[[crossing]]
scheme = "synchroniser"
from   = ["u_lane*.u_core_reset.stage*"]
reason = "release of each lane's copy of the core reset back into core_clk, two stages in sync_cell, which holds the lane's read side in reset until the lane clock has cleared its write pointer"

[[crossing]]
scheme = "reset"
from   = ["u_lane*.stop_seen_n"]
modes  = ["func"]
reason = "core_clk flip-flop that clears a stopped lane's stop synchronizer at once, released through reset_sync on the lane clock"

[[crossing]]
scheme = "qualified"
from   = ["u_lane*.u_buffer.g_entry*"]
reason = "buffer entries reach core_clk registers and clock gates only behind the synchronized write pointer: a lane's head is taken only with a read, in which every lane of keep holds a word, or masked by its has_word"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "rx_rst_n_*"]
modes  = ["func"]
reason = "asynchronous reset inputs, released through reset_sync in each domain"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "rx_rst_n_*"]
modes  = ["shift"]
reason = "test_mode holds every reset_sync output inactive, so a reset pin reaches only the synchronizer flip-flops"

# ----------------------------------------------------------------------------
# Scan inserted in the layout
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Goals of release 1.4
# ----------------------------------------------------------------------------
# Power and area recovery at release 1.3's function (implementation plan,
# section 14).
[[goal]]
figure = "power_mw"
max    = 13.12

[[goal]]
figure = "cell_area_um2"
max    = 4650.0
