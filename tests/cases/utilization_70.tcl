# Bad input for check_floorplan: a utilization target that the placed
# database was not built for.
set target_utilization 0.70
