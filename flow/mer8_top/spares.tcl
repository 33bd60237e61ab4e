# clusters on two rows of twelve over the strip, with 20 um kept from the memories and partitions,
# so that the places of the upper row under the report buffers fall away
set spare_grid {12 2}
set spare_halo 20.0

# the project's check holds every register within this distance of a cluster's nearest cell
set spare_max_distance 300.0
