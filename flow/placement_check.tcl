# LEGALITY
check_placement -verbose

# SUPPLY
foreach net {VDD VSS} {
  check_power_grid -net $net
}
