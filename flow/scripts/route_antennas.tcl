# Diodes are placed against ratios 20% under the limits, because the detailed router
# lengthens some nets beyond their global route.
repair_antennas -iterations 5 -ratio_margin 20 -allow_congestion
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
