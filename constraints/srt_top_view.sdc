# Timing views of the top, functional mode. They leave out the port drivers, since a view would add
# the clock driver's delay to every arc: set_driving_cell is stood aside while the level's
# constraints are read, and everything else is as sign-off reads it.
set sdc_mode func
rename set_driving_cell view_set_driving_cell
proc set_driving_cell {args} {}
source constraints/srt_top.sdc
rename set_driving_cell {}
rename view_set_driving_cell set_driving_cell
