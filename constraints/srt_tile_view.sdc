# Timing views leave out the drivers: the view would add the clock driver's delay to every arc.
set sdc_mode func
set port_drivers 0
source constraints/srt_tile.sdc
