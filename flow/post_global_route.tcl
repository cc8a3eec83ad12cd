# ANTENNAS

# The SRAM inputs carry a gate area in their run-time LEF copies, so long nets into
# them count too. A margin of 30% leaves room for what detailed routing adds.
repair_antennas -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
