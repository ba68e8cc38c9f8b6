# CONGESTION ESTIMATE
# A throwaway global route of the placed DEF, with the flow's layer settings.
read_lef $::env(TECH_LEF)
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(PLACED_DEF)

source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_report_file $::env(CONGESTION_REPORT) -verbose
