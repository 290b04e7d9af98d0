# repair with a margin below the ratios: the router's later detours can
# lengthen a net that only just met them
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
