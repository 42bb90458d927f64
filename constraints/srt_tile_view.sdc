# Timing views leave out the drivers, since the view would add the clock driver's delay to every
# arc, and the on-chip variation derates, which the level that reads the view applies once itself.
set sdc_mode func
set port_drivers 0
source constraints/srt_tile.sdc
unset_timing_derate
