# Antenna repair after global routing

# Diodes go in while only guides exist, with 30% of margin on the ratio, so
# that detailed routing's own wires stay within the rule without a repair
# round after it. What is left is reported here and after detailed routing.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
