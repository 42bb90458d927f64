set level $::env(CLOCK_LEVEL)
set corner $::env(CLOCK_CORNER)
set layout $::env(CLOCK_DEF)
set parasitics $::env(CLOCK_PARASITICS)
set platform $::env(FLOW_HOME)/platforms/asap7
set lefs [list $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set libraries $::env(CLOCK_LIBRARIES)
if {$level eq "srt_top"} {
    lappend lefs build/srt_tile/views/srt_tile.lef
    lappend libraries build/srt_tile/views/srt_tile_$corner.lib
}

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

foreach file [concat $lefs $libraries $layout $parasitics] {
    if {![file readable $file]} {
        stop "$file is missing"
    }
}
foreach library $libraries {
    read_liberty $library
}
foreach lef $lefs {
    read_lef $lef
}
read_def $layout
read_spef $parasitics
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]

# utilization as placed, fill and decap left out
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set tile_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [string match DECAP* [$master getName]]} {
        continue
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set tile_area [expr {$tile_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set figure [format "%.1f%% (%.0f um2 of cells and tiles in %.0f um2 of core)" \
    [expr {100 * ($cell_area + $tile_area) / $core_area}] [expr {$cell_area + $tile_area}] $core_area]
if {$tile_area > 0} {
    append figure [format ", top cells %.1f%% of the core outside the tiles" [expr {100 * $cell_area / ($core_area - $tile_area)}]]
}
outcome [expr {$cell_area > 0}] utilization_$corner $figure "no placed cell"

# SLVT share of this level's cells, fill, decap, taps and tiles left out: at most 25%
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master isBlock] || [regexp {^(DECAP|TAPCELL)} [$master getName]]} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
outcome [expr {$cells > 0 && $share <= 25.0}] slvt_share_$corner [format "%.1f%% (%d of %d cells)" $share $slvt $cells] "over 25%"

# registers of this level, tiles left out
proc own_registers {args} {
    lmap pin [all_registers -edge_triggered -clock_pins {*}$args] {
        expr {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] ? [continue] : $pin}
    }
}

# every register on a clock
set registers [own_registers]
set clocked 0
foreach clock [all_clocks] {
    incr clocked [llength [own_registers -clock $clock]]
}
outcome [expr {$clocked == [llength $registers] && $clocked > 0}] clocked_$corner "$clocked of [llength $registers] registers" \
    "registers without a clock"

# insertion delay and skew at the registers of each clock, late arrivals of the rising edge
foreach clock [all_clocks] {
    set name [get_name $clock]
    set arrivals {}
    foreach pin [own_registers -clock $clock] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            outcome 0 ${name}_insertion_$corner - "no clock arrival at [get_full_name $pin]"
            set arrivals {}
            break
        }
        lappend arrivals $arrival
    }
    if {![llength $arrivals]} {
        continue
    }
    set sorted [lsort -real $arrivals]
    set low [lindex $sorted 0]
    set high [lindex $sorted end]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    outcome 1 ${name}_insertion_$corner [format "%.1f ps mean, %.1f to %.1f ps at %d registers" $mean $low $high [llength $arrivals]]
    outcome 1 ${name}_skew_$corner [format "%.1f ps" [expr {$high - $low}]]
}

# clock pin arrival of each tile instance
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    set arrival [get_property [get_pins "[$inst getName]/clk_core"] arrival_max_rise]
    outcome [string is double -strict $arrival] ${name}_clock_pin_$corner [format "%.1f ps" $arrival] "no clock arrival"
}
puts "SESSION DONE"
exit 0
