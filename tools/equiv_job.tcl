# usage: tclsh tools/equiv_job.tcl libraries
#        tclsh tools/equiv_job.tcl job WALL_SECONDS [nohints] > job.yaml
# Inputs lie in in/ below the folder where the check runs: the reference,
# the netlist without scan_out, and the stages of synthesis, which a proof
# between two netlists goes without (nohints).

source flow/settings.tcl

set libraries [concat $cell_libs(slow) $macro_libs]

if {[lindex $argv 0] eq "libraries"} {
    puts [join [lmap file $libraries { string cat "--lib " $file }]]
    exit
}

set wall [lindex $argv 1]
set quoted [join [lmap file $libraries { string cat ' $file ' }] ", "]

puts "input_paths:"
puts "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts "  - \['in/netlist.v', 'in/ref.v.boxes'\]"
puts "verilog_design1_top: '$design'"
puts "verilog_design2_top: '$design'"
puts "liberty_files: \[$quoted\]"
puts "mode: replace"
puts "golden_x: free"
puts "coarse_cells: true"
puts "clock: \['clk'\]"
puts "constants: {scan_en: 0}"
if {[lindex $argv 2] ne "nohints"} {
    puts "hints: \['in/stages'\]"
}
puts "threads: 4"
puts "budget_wall_s: $wall"
puts "report_json: 'report.json'"
puts "log_file: 'equiv.log'"
