package require json
lassign $argv folder netlist stages

source [file join [file dirname [info script]] .. libraries.tcl]
# The reference is the RTL that the design description lists, which for a
# grade of a patched release is the patched copy.
set description [expr {[info exists ::env(EQCHECK_DESIGN)] ? $::env(EQCHECK_DESIGN) : "design.json"}]
set design [json::json2dict [read [open $description]]]
set top [dict get $design top]

# The checker refuses paths through links and inputs beside the job, so the
# job goes in the real folder with its inputs one level down.
set job [file normalize $folder]
file delete -force $job
file mkdir $job/in

# candidate
# scan_out carries the chains in a stitched netlist and is tied in the RTL,
# so it becomes an inner wire here and is left out of the reference.
set text [read [open $netlist]]
set header_end [string first ");" $text]
set header [string range $text 0 $header_end]
if {![regsub {\mscan_out\M\s*,\s*} $header "" header]} {
  regsub {\s*,\s*\mscan_out\M} $header "" header
}
set text $header[string range $text $header_end+1 end]
if {![regsub {\moutput\s+\[7:0\]\s+scan_out\s*;} $text {wire [7:0] scan_out;} text]} {
  error "$netlist declares no output scan_out"
}
set file [open $job/in/net.v w]
puts -nonewline $file $text
close $file
file copy $stages $job/in/stages

# reference
set words [list --top $top -o $job/in/ref.v --findings $job/in/ref.findings --remove-port scan_out --threads 4]
foreach file $slow_liberty {
  lappend words --lib $file
}
foreach include [dict get $design inc] {
  lappend words -I $include
}
exec gatesyn ref {*}$words {*}[dict get $design files] >@ stdout 2>@ stderr

# job
set file [open $job/job.yaml w]
puts $file "input_paths:"
puts $file "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $file "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $file "verilog_design1_top: '$top'"
puts $file "verilog_design2_top: '$top'"
puts $file "liberty_files: \['[join $slow_liberty "', '"]'\]"
puts $file "mode: replace"
puts $file "golden_x: free"
puts $file "coarse_cells: true"
puts $file "clock: \['clk', 'reg_clk'\]"
# two clocks, so the pulse rule is off and glitches and crossings go unchecked
puts $file "control_rule: off"
# scan is compared in functional mode
puts $file "constants: {scan_en: 0}"
# Registers without a reset only agree with the RTL in states that a reset
# reaches, so both resets are held for four ticks first.
puts $file "reset: {rst_n: 0, reg_rst_n: 0}"
puts $file "reset_cycles: 4"
puts $file "hints: \['in/stages'\]"
puts $file "threads: 4"
puts $file "budget_wall_s: 3600"
puts $file "report_json: 'report.json'"
puts $file "log_file: 'eqcheck.log'"
close $file

# proof
cd $job
set status [catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} message options]
if {$status} {
  set code [lindex [dict get $options -errorcode] 2]
  if {![string is integer -strict $code] || $code == 0} {
    set code 1
  }
  puts stderr "equivalence not proved (exit $code): $message"
  exit $code
}
