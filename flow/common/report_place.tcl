# PLACEMENT JUDGEMENT
# Global placement is judged at the slow corner, with the SDC's derates, on
# estimated wires. The DEF goes to the floorplan check and the picture.

set paths_report $::env(REPORTS_DIR)/3_3_place_gp_paths.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $paths_report

# Setup binds at the slow corner, so the worst of both corners is the slow one
puts "slow corner setup after global placement"
report_checks -path_delay max -corner slow -format slack_only -digits 3
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_design_area

write_def $::env(RESULTS_DIR)/3_3_place_gp.def
