# SUPPLY

# Each supply net is one connected grid from its met5 pins down to the rails and
# the SRAM rings, before any cell is placed on it.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
