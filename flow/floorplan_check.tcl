# SUPPLY
# Each supply net must be one connected grid that reaches every macro pin and rail; a fault stops the step.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
