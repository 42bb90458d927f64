# Arrival spread of each configuration register's bits at the core's first synchronizer stage, on the
# routed top with its extracted parasitics, in functional mode at one corner. A bit's time counts from
# clk_apb's edge at the port to its D pin, less clk_core's insertion at that flip-flop, so that the
# spread is what the core's samples see. The late arrival goes against the early insertion and the
# early arrival against the late one, with the constraints' 5% derates.
set corner $::env(SPREAD_CORNER)
set libraries $::env(SPREAD_LIBRARIES)
set limit_periods $::env(SPREAD_LIMIT_PERIODS)
set netlist $::env(SPREAD_NETLIST)
set parasitics $::env(SPREAD_PARASITICS)
set tile_view $::env(SPREAD_TILE_VIEW)

proc outcome {ok name figure {reason ""}} {
    if {$ok} {
        puts "PASS $name $figure"
    } else {
        puts "FAIL $name $figure $reason"
    }
}

proc stop {reason} {
    outcome 0 read_$::corner - $reason
    puts "SESSION DONE"
    exit 1
}

foreach file [concat $libraries [list $tile_view $netlist $parasitics]] {
    if {![file readable $file]} {
        stop "$file is missing"
    }
}
foreach library [concat $libraries [list $tile_view]] {
    read_liberty $library
}
read_verilog $netlist
if {![link_design srt_top]} {
    stop "srt_top does not link"
}
read_spef $parasitics
set ::clock_tree_built 1
read_sdc constraints/srt_top_func.sdc
set_propagated_clock [all_clocks]

proc number {value} {
    return [regexp {^-?[0-9.]+(e[-+]?[0-9]+)?$} $value]
}

# one register is the bits of one field of one region: threshold 12 bits, mask 32
set registers {}
foreach cell [get_cells {u_config_crossing.g_region*u_sync.first_stage*}] {
    set name [get_full_name $cell]
    if {![regexp {g_region\[(\d+)\]\.g_(threshold|mask)_bit\[(\d+)\]} $name -> region field bit]} {
        stop "first stage $name not understood"
    }
    dict lappend registers ${field}_$region $cell
}
if {[dict size $registers] != 16} {
    stop "[dict size $registers] configuration registers found, expected 16"
}

set core_period [get_property [get_clocks clk_core] period]
set limit_ps [expr {$limit_periods * $core_period}]
set widest 0
set report {}
foreach register [lsort -dictionary [dict keys $registers]] {
    set late {}
    set early {}
    foreach cell [dict get $registers $register] {
        set data [get_pins -of_objects $cell -filter "lib_pin_name == D"]
        set clock [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
        if {[llength $data] != 1 || [llength $clock] != 1} {
            stop "[get_full_name $cell] has no single D and CLK pin"
        }
        set values [list [get_property $data arrival_max_rise] [get_property $data arrival_max_fall] \
            [get_property $data arrival_min_rise] [get_property $data arrival_min_fall] \
            [get_property $clock arrival_max_rise] [get_property $clock arrival_min_rise]]
        foreach value $values {
            if {![number $value]} {
                stop "no arrival at [get_full_name $data] or [get_full_name $clock] ($values)"
            }
        }
        lassign $values data_max_rise data_max_fall data_min_rise data_min_fall clock_late clock_early
        set bit [get_full_name $cell]
        lappend late [list [expr {max($data_max_rise, $data_max_fall) - $clock_early}] $bit]
        lappend early [list [expr {min($data_min_rise, $data_min_fall) - $clock_late}] $bit]
    }
    set last [lindex [lsort -real -index 0 $late] end]
    set first [lindex [lsort -real -index 0 $early] 0]
    set spread [expr {[lindex $last 0] - [lindex $first 0]}]
    set widest [expr {max($widest, $spread)}]
    set figure [format "%.1f ps over %d bits (%.2f core periods), earliest %.1f ps at %s, latest %.1f ps at %s" \
        $spread [llength $late] [expr {$spread / $core_period}] [lindex $first 0] [lindex $first 1] \
        [lindex $last 0] [lindex $last 1]]
    outcome [expr {$spread < $limit_ps}] ${register}_$corner $figure [format "over %.1f ps" $limit_ps]
}
puts [format "widest spread at %s: %.1f ps of %.1f ps allowed" $corner $widest $limit_ps]
puts "SESSION DONE"
exit 0
