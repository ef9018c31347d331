# Global route of the placed top, for its overflow and congestion map
source $::env(FLOW_DIR)/top/setup.tcl
open_stage 7_place

global_route -allow_congestion -verbose -congestion_report_file $reports_dir/7_place.congestion.rpt
