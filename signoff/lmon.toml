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

# ============================================================================
# Structure
# ============================================================================
[[allow]]
what   = "constant_output"
names  = ["trace_data[40]", "trace_data[41]", "trace_data[42]", "trace_data[43]", "trace_data[44]", "trace_data[45]", "trace_data[46]", "trace_data[47]", "trace_data[48]", "trace_data[49]", "trace_data[50]", "trace_data[51]", "trace_data[52]", "trace_data[53]", "trace_data[54]", "trace_data[55]", "trace_data[56]", "trace_data[57]", "trace_data[58]", "trace_data[59]"]
reason = "bits [59:40] of the lane-event record detail are zero by the interface datasheet, section 7.2"

[[allow]]
what   = "unread_input"
names  = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "reg_addr[1:0] is ignored (byte addresses of 32-bit registers) and no register has a writable bit above 8 (interface datasheet, section 8)"
