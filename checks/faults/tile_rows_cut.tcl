source checks/faults/open.tcl

# the floorplan loses its top tenth of rows, which raises the starting utilization
set rows [lsort -integer -decreasing -index 0 [lmap row [$block getRows] {list [[$row getBBox] yMin] $row}]]
foreach entry [lrange $rows 0 [expr {[llength $rows] / 10 - 1}]] {
    odb::dbRow_destroy [lindex $entry 1]
}
write_def $::env(FAULT_DEF)
