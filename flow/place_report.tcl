source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(PLACE_REPORT_STAGE)
load_design $stage.odb 2_floorplan.sdc

set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)

# VIEWS FOR SIGN-OFF AND EQUIVALENCE
write_def $results/$stage.def
write_verilog $results/$stage.v

# TIMING
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $reports/${stage}_setup.txt
report_checks -path_delay min -group_path_count 3 -digits 1 > $reports/${stage}_hold.txt
report_tns -digits 1 > $reports/${stage}_tns.txt
report_wns -digits 1 >> $reports/${stage}_tns.txt
report_worst_slack -max -digits 1 >> $reports/${stage}_tns.txt
report_worst_slack -min -digits 1 >> $reports/${stage}_tns.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_drv.txt
report_design_area > $reports/${stage}_area.txt

# CONGESTION
# A trial global route on the placed cells; the database is not written back.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion -congestion_report_file $reports/${stage}_congestion.rpt -verbose

set done [open $reports/$stage.done w]
close $done
