# GLOBAL PLACEMENT JUDGEMENT
# Runs inside the global placement step, on the wires estimated there. Setup is
# judged at the slow corner with the SDC's derates. The DEF feeds the picture
# and the congestion estimate.

set paths_report $::env(REPORTS_DIR)/3_3_place_gp_paths.rpt
# SCAN CHAINS
source [file join [file dirname [info script]] .. common scan_stitch.tcl]
estimate_parasitics -placement

report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 > $paths_report

# Paths into and out of the partitions, which cross the bands
set partition_pins [get_pins -of_objects [get_cells -filter "ref_name == wf_beam" *]]
report_checks -path_delay max -corner slow -through $partition_pins -group_path_count 10 \
  -endpoint_path_count 1 -digits 3 >> $paths_report

# Setup is worst at the slow corner, so the figures over both corners are its own
puts "slow corner setup after global placement"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_checks -path_delay max -corner slow -group_path_count 1 -format end -digits 3
report_design_area

write_def $::env(RESULTS_DIR)/3_3_place_gp.def
