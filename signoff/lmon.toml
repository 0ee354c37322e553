# ============================================================================
# lmon.toml : sign-off configuration of the top
# ============================================================================

include = "signoff/lmon.limits.toml"
design  = "designs/lmon.json"

[files]
synth = "build/lmon/synth.v"
def   = "build/lmon/final.def"
gds   = "build/lmon/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/lmon_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lmon_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The kit's model of the SRAM ORs each write into the old word, so the
# project's own model stands in for it.
[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "lmon_port"
lef  = "build/lmon_port/lmon_port.lef"
gds  = "build/lmon_port/final.gds"
lib  = { slow = "build/lmon_port/lmon_port_ss.lib", typical = "build/lmon_port/lmon_port_tt.lib", fast = "build/lmon_port/lmon_port_ff.lib" }

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------
# Clocks, resets and scan ports in functional mode: drivers and loads only.
[[timing.port]]
name    = ["core_clk", "reg_clk", "p*_rx_clk_*", "scan_clk", "core_rst_n", "reg_rst_n", "p*_rx_rst_n_*", "scan_in*", "scan_out*"]
modes   = ["func"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan shift: 40 % of the scan_clk period on each side is the tester's.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_block.request_level*", "u_reg_core.acknowledge_level*"]
reason = "four-phase register handshake, each level through sync_cell"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_block.request_write*", "u_reg_block.request_address*", "u_reg_block.request_write_data*", "u_reg_core.read_data*"]
reason = "request fields and read data are held while the synchronized level that qualifies them is up"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "p*_rx_rst_n_*"]
to     = ["u_port*"]
modes  = ["func"]
reason = "reset inputs of the partitions, each checked into its reset_sync by the partition's own sign-off"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "asynchronous reset inputs of the top, released through reset_sync in each domain"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "reg_rst_n", "p*_rx_rst_n_*"]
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
