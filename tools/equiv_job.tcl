# =====================================================================
# equiv_job.tcl: eqcheck job for a stage netlist against the RTL
# =====================================================================

# Arguments: job file, top, reset input, liberty files. Inputs lie in in/ beside the
# job, as eqcheck takes no input from its own working folder.
lassign $argv job_file top reset libraries

set liberty [join [lmap lib $libraries { format "'%s'" $lib }] ", "]

set handle [open $job_file w]
puts $handle "input_paths:"
puts $handle "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $handle "  - \['in/$top.v', 'in/ref.v.boxes'\]"
puts $handle "verilog_design1_top: '$top'"
puts $handle "verilog_design2_top: '$top'"
puts $handle "liberty_files: \[$liberty\]"
puts $handle "mode: replace"
puts $handle "golden_x: free"
puts $handle "coarse_cells: true"
puts $handle "clock: \['clk'\]"
puts $handle "constants: {scan_en: 0}"
puts $handle "reset: {$reset: 1}"
puts $handle "reset_cycles: 2"
puts $handle "hints: \['in/stages'\]"
puts $handle "report_json: report.json"
puts $handle "log_file: eqcheck.log"
puts $handle "threads: 4"
puts $handle "budget_wall_s: 900"
close $handle
