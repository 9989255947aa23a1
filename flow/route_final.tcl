# The repairs at global route put their nets on the incremental router, which
# ends a few tracks over the adjusted capacity. A full route of the repaired
# design removes all but about one track of it, and the antennas are judged
# again on the new route.
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt -congestion_iterations 50 -verbose
repair_antennas
check_antennas -report_file $::env(REPORTS_DIR)/grt_final_antennas.log
