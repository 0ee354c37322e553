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
# Supply bumps
# ----------------------------------------------------------------------------
# The top is fed by a checkerboard of supply bumps at a 40 um pitch over the
# die, VDD and VSS alternating. Each bump feeds its rail's M9 straps under
# its 16 um pad, at points 3 um apart along them.
[power]
# bump points: begin (written by scripts/bump_points.py)
sources.VDD = [["M9", 28.480, 23.255], ["M9", 28.480, 26.255], ["M9", 28.480, 29.255], ["M9", 28.480, 32.255], ["M9", 28.480, 35.255], ["M9", 21.280, 23.255], ["M9", 21.280, 26.255], ["M9", 21.280, 29.255], ["M9", 21.280, 32.255], ["M9", 21.280, 35.255], ["M9", 107.680, 23.255], ["M9", 107.680, 26.255], ["M9", 107.680, 29.255], ["M9", 107.680, 32.255], ["M9", 107.680, 35.255], ["M9", 100.480, 23.255], ["M9", 100.480, 26.255], ["M9", 100.480, 29.255], ["M9", 100.480, 32.255], ["M9", 100.480, 35.255], ["M9", 186.880, 23.255], ["M9", 186.880, 26.255], ["M9", 186.880, 29.255], ["M9", 186.880, 32.255], ["M9", 186.880, 35.255], ["M9", 179.680, 23.255], ["M9", 179.680, 26.255], ["M9", 179.680, 29.255], ["M9", 179.680, 32.255], ["M9", 179.680, 35.255], ["M9", 266.080, 23.255], ["M9", 266.080, 26.255], ["M9", 266.080, 29.255], ["M9", 266.080, 32.255], ["M9", 266.080, 35.255], ["M9", 258.880, 23.255], ["M9", 258.880, 26.255], ["M9", 258.880, 29.255], ["M9", 258.880, 32.255], ["M9", 258.880, 35.255], ["M9", 352.480, 23.255], ["M9", 352.480, 26.255], ["M9", 352.480, 29.255], ["M9", 352.480, 32.255], ["M9", 352.480, 35.255], ["M9", 345.280, 23.255], ["M9", 345.280, 26.255], ["M9", 345.280, 29.255], ["M9", 345.280, 32.255], ["M9", 345.280, 35.255], ["M9", 431.680, 23.255], ["M9", 431.680, 26.255], ["M9", 431.680, 29.255], ["M9", 431.680, 32.255], ["M9", 431.680, 35.255], ["M9", 424.480, 23.255], ["M9", 424.480, 26.255], ["M9", 424.480, 29.255], ["M9", 424.480, 32.255], ["M9", 424.480, 35.255], ["M9", 71.680, 63.255], ["M9", 71.680, 66.255], ["M9", 71.680, 69.255], ["M9", 71.680, 72.255], ["M9", 71.680, 75.255], ["M9", 64.480, 63.255], ["M9", 64.480, 66.255], ["M9", 64.480, 69.255], ["M9", 64.480, 72.255], ["M9", 64.480, 75.255], ["M9", 150.880, 63.255], ["M9", 150.880, 66.255], ["M9", 150.880, 69.255], ["M9", 150.880, 72.255], ["M9", 150.880, 75.255], ["M9", 143.680, 63.255], ["M9", 143.680, 66.255], ["M9", 143.680, 69.255], ["M9", 143.680, 72.255], ["M9", 143.680, 75.255], ["M9", 230.080, 63.255], ["M9", 230.080, 66.255], ["M9", 230.080, 69.255], ["M9", 230.080, 72.255], ["M9", 230.080, 75.255], ["M9", 222.880, 63.255], ["M9", 222.880, 66.255], ["M9", 222.880, 69.255], ["M9", 222.880, 72.255], ["M9", 222.880, 75.255], ["M9", 309.280, 63.255], ["M9", 309.280, 66.255], ["M9", 309.280, 69.255], ["M9", 309.280, 72.255], ["M9", 309.280, 75.255], ["M9", 302.080, 63.255], ["M9", 302.080, 66.255], ["M9", 302.080, 69.255], ["M9", 302.080, 72.255], ["M9", 302.080, 75.255], ["M9", 388.480, 63.255], ["M9", 388.480, 66.255], ["M9", 388.480, 69.255], ["M9", 388.480, 72.255], ["M9", 388.480, 75.255], ["M9", 381.280, 63.255], ["M9", 381.280, 66.255], ["M9", 381.280, 69.255], ["M9", 381.280, 72.255], ["M9", 381.280, 75.255], ["M9", 28.480, 103.255], ["M9", 28.480, 106.255], ["M9", 28.480, 109.255], ["M9", 28.480, 112.255], ["M9", 28.480, 115.255], ["M9", 21.280, 103.255], ["M9", 21.280, 106.255], ["M9", 21.280, 109.255], ["M9", 21.280, 112.255], ["M9", 21.280, 115.255], ["M9", 107.680, 103.255], ["M9", 107.680, 106.255], ["M9", 107.680, 109.255], ["M9", 107.680, 112.255], ["M9", 107.680, 115.255], ["M9", 100.480, 103.255], ["M9", 100.480, 106.255], ["M9", 100.480, 109.255], ["M9", 100.480, 112.255], ["M9", 100.480, 115.255], ["M9", 186.880, 103.255], ["M9", 186.880, 106.255], ["M9", 186.880, 109.255], ["M9", 186.880, 112.255], ["M9", 186.880, 115.255], ["M9", 179.680, 103.255], ["M9", 179.680, 106.255], ["M9", 179.680, 109.255], ["M9", 179.680, 112.255], ["M9", 179.680, 115.255], ["M9", 266.080, 103.255], ["M9", 266.080, 106.255], ["M9", 266.080, 109.255], ["M9", 266.080, 112.255], ["M9", 266.080, 115.255], ["M9", 258.880, 103.255], ["M9", 258.880, 106.255], ["M9", 258.880, 109.255], ["M9", 258.880, 112.255], ["M9", 258.880, 115.255], ["M9", 352.480, 103.255], ["M9", 352.480, 106.255], ["M9", 352.480, 109.255], ["M9", 352.480, 112.255], ["M9", 352.480, 115.255], ["M9", 345.280, 103.255], ["M9", 345.280, 106.255], ["M9", 345.280, 109.255], ["M9", 345.280, 112.255], ["M9", 345.280, 115.255], ["M9", 431.680, 103.255], ["M9", 431.680, 106.255], ["M9", 431.680, 109.255], ["M9", 431.680, 112.255], ["M9", 431.680, 115.255], ["M9", 424.480, 103.255], ["M9", 424.480, 106.255], ["M9", 424.480, 109.255], ["M9", 424.480, 112.255], ["M9", 424.480, 115.255]]
sources.VSS = [["M9", 68.880, 23.255], ["M9", 68.880, 26.255], ["M9", 68.880, 29.255], ["M9", 68.880, 32.255], ["M9", 68.880, 35.255], ["M9", 61.680, 23.255], ["M9", 61.680, 26.255], ["M9", 61.680, 29.255], ["M9", 61.680, 32.255], ["M9", 61.680, 35.255], ["M9", 148.080, 23.255], ["M9", 148.080, 26.255], ["M9", 148.080, 29.255], ["M9", 148.080, 32.255], ["M9", 148.080, 35.255], ["M9", 140.880, 23.255], ["M9", 140.880, 26.255], ["M9", 140.880, 29.255], ["M9", 140.880, 32.255], ["M9", 140.880, 35.255], ["M9", 227.280, 23.255], ["M9", 227.280, 26.255], ["M9", 227.280, 29.255], ["M9", 227.280, 32.255], ["M9", 227.280, 35.255], ["M9", 220.080, 23.255], ["M9", 220.080, 26.255], ["M9", 220.080, 29.255], ["M9", 220.080, 32.255], ["M9", 220.080, 35.255], ["M9", 306.480, 23.255], ["M9", 306.480, 26.255], ["M9", 306.480, 29.255], ["M9", 306.480, 32.255], ["M9", 306.480, 35.255], ["M9", 299.280, 23.255], ["M9", 299.280, 26.255], ["M9", 299.280, 29.255], ["M9", 299.280, 32.255], ["M9", 299.280, 35.255], ["M9", 385.680, 23.255], ["M9", 385.680, 26.255], ["M9", 385.680, 29.255], ["M9", 385.680, 32.255], ["M9", 385.680, 35.255], ["M9", 25.680, 63.255], ["M9", 25.680, 66.255], ["M9", 25.680, 69.255], ["M9", 25.680, 72.255], ["M9", 25.680, 75.255], ["M9", 112.080, 63.255], ["M9", 112.080, 66.255], ["M9", 112.080, 69.255], ["M9", 112.080, 72.255], ["M9", 112.080, 75.255], ["M9", 104.880, 63.255], ["M9", 104.880, 66.255], ["M9", 104.880, 69.255], ["M9", 104.880, 72.255], ["M9", 104.880, 75.255], ["M9", 191.280, 63.255], ["M9", 191.280, 66.255], ["M9", 191.280, 69.255], ["M9", 191.280, 72.255], ["M9", 191.280, 75.255], ["M9", 184.080, 63.255], ["M9", 184.080, 66.255], ["M9", 184.080, 69.255], ["M9", 184.080, 72.255], ["M9", 184.080, 75.255], ["M9", 270.480, 63.255], ["M9", 270.480, 66.255], ["M9", 270.480, 69.255], ["M9", 270.480, 72.255], ["M9", 270.480, 75.255], ["M9", 263.280, 63.255], ["M9", 263.280, 66.255], ["M9", 263.280, 69.255], ["M9", 263.280, 72.255], ["M9", 263.280, 75.255], ["M9", 349.680, 63.255], ["M9", 349.680, 66.255], ["M9", 349.680, 69.255], ["M9", 349.680, 72.255], ["M9", 349.680, 75.255], ["M9", 342.480, 63.255], ["M9", 342.480, 66.255], ["M9", 342.480, 69.255], ["M9", 342.480, 72.255], ["M9", 342.480, 75.255], ["M9", 428.880, 63.255], ["M9", 428.880, 66.255], ["M9", 428.880, 69.255], ["M9", 428.880, 72.255], ["M9", 428.880, 75.255], ["M9", 421.680, 63.255], ["M9", 421.680, 66.255], ["M9", 421.680, 69.255], ["M9", 421.680, 72.255], ["M9", 421.680, 75.255], ["M9", 68.880, 103.255], ["M9", 68.880, 106.255], ["M9", 68.880, 109.255], ["M9", 68.880, 112.255], ["M9", 68.880, 115.255], ["M9", 61.680, 103.255], ["M9", 61.680, 106.255], ["M9", 61.680, 109.255], ["M9", 61.680, 112.255], ["M9", 61.680, 115.255], ["M9", 148.080, 103.255], ["M9", 148.080, 106.255], ["M9", 148.080, 109.255], ["M9", 148.080, 112.255], ["M9", 148.080, 115.255], ["M9", 140.880, 103.255], ["M9", 140.880, 106.255], ["M9", 140.880, 109.255], ["M9", 140.880, 112.255], ["M9", 140.880, 115.255], ["M9", 227.280, 103.255], ["M9", 227.280, 106.255], ["M9", 227.280, 109.255], ["M9", 227.280, 112.255], ["M9", 227.280, 115.255], ["M9", 220.080, 103.255], ["M9", 220.080, 106.255], ["M9", 220.080, 109.255], ["M9", 220.080, 112.255], ["M9", 220.080, 115.255], ["M9", 306.480, 103.255], ["M9", 306.480, 106.255], ["M9", 306.480, 109.255], ["M9", 306.480, 112.255], ["M9", 306.480, 115.255], ["M9", 299.280, 103.255], ["M9", 299.280, 106.255], ["M9", 299.280, 109.255], ["M9", 299.280, 112.255], ["M9", 299.280, 115.255], ["M9", 385.680, 103.255], ["M9", 385.680, 106.255], ["M9", 385.680, 109.255], ["M9", 385.680, 112.255], ["M9", 385.680, 115.255]]
# bump points: end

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
