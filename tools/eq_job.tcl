# ============================================================================
# eq_job.tcl : eqcheck job for a laid-out netlist against the RTL
# ============================================================================
# Run as: tclsh tools/eq_job.tcl LEVEL NETLIST STAGES WORK_DIR BUDGET_S RTL_FILES..
# eqcheck refuses inputs in its working folder and paths through a
# symbolic link, so the inputs go one folder below the real WORK_DIR.

lassign $argv level netlist stages work_dir budget
set rtl_files [lrange $argv 5 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

file mkdir $work_dir
set work_dir [exec realpath $work_dir]
set in_dir   $work_dir/in
file delete -force $in_dir
file mkdir $in_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set libs {}
foreach vt {LVT RVT SLVT} {
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {INVBUF_%s_SS_nldm_220122 AO_%s_SS_nldm_211120 OA_%s_SS_nldm_211120 SIMPLE_%s_SS_nldm_211120} {
        lappend libs $lib_dir/asap7sc7p5t_[format $group $vt].lib.gz
    }
}
if {$level eq "lmon"} {
    lappend libs $lib_dir/fakeram_256x64.lib
}

# ----------------------------------------------------------------------------
# Reference without the scan outputs
# ----------------------------------------------------------------------------
set ref_args [list --top $level -o $in_dir/ref.v --remove-port scan_out]
foreach lib $libs {
    lappend ref_args --lib $lib
}
if {$level eq "lmon"} {
    lappend ref_args --blackbox lmon_port --blackbox fakeram_256x64
}
exec gatesyn ref {*}$ref_args {*}$rtl_files >@ stdout 2>@ stderr

# ----------------------------------------------------------------------------
# Netlist copy without the scan outputs
# ----------------------------------------------------------------------------
set source [open $netlist r]
set text [read $source]
close $source
set header_end [string first ");" $text]
set header [string range $text 0 $header_end]
set body   [string range $text [expr {$header_end + 1}] end]
regsub {,\s*scan_out\s*\)$} $header ")" header
regsub {\(\s*scan_out\s*,} $header "(" header
regsub {,\s*scan_out\s*,} $header "," header
if {![regsub {\moutput\s+(\[[0-9]+:[0-9]+\]\s+)?scan_out;} $body {wire \1scan_out;} body]} {
    error "eq_job: no scan_out output in $netlist"
}
set copy [open $in_dir/net.v w]
puts -nonewline $copy "$header$body"
close $copy

file copy $stages $in_dir/stages

# The top's synthesis stages instantiate the partition without defining
# it, and eqcheck leaves out a ladder it cannot read (no proof was found
# without it on the ECO top), so each stage gets the reference's boxes.
if {$level eq "lmon"} {
    set boxes [open $in_dir/ref.v.boxes r]
    set text [read $boxes]
    close $boxes
    foreach stage [glob $in_dir/stages/*.v] {
        set file [open $stage a]
        puts -nonewline $file $text
        close $file
    }
}

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------
# Every clock of the level is listed. scan_en is held at 0, so the chains
# do not count, and with several clocks the control rule is off: glitches
# and crossings are left to the sign-off crossing check.
if {$level eq "lmon"} {
    set clocks {core_clk reg_clk scan_clk}
    foreach port {0 1 2 3} {
        foreach lane {0 1 2 3 4 5 6 7} {
            lappend clocks p${port}_rx_clk_$lane
        }
    }
} else {
    set clocks {core_clk scan_clk}
    foreach lane {0 1 2 3 4 5 6 7} {
        lappend clocks rx_clk_$lane
    }
}

set job [open $work_dir/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$level'"
puts $job "verilog_design2_top: '$level'"
puts $job "liberty_files: \[[join [lmap lib $libs {string cat ' $lib '}] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \[[join $clocks {, }]\]"
puts $job "constants: {scan_en: 0}"
puts $job "control_rule: off"
puts $job "hints: \['in/stages'\]"
puts $job "budget_wall_s: $budget"
puts $job "threads: 4"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job
puts "eq_job: $work_dir/job.yaml"
