set level $::env(FLAT_LEVEL)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set libraries $::env(FLAT_LIBRARIES)
set tile_netlist $::env(FLAT_TILE_NETLIST)
set tile_parasitics $::env(FLAT_TILE_PARASITICS)
set tag ${mode}_$corner

proc outcome {ok name figure {reason ""}} {
    if {$ok} {
        puts "PASS $name $figure"
    } else {
        puts "FAIL $name $figure $reason"
    }
}

proc stop {reason} {
    outcome 0 read_$::tag - $reason
    puts "SESSION DONE"
    exit 1
}

proc ps {value} {
    format %.1f [sta::time_sta_ui $value]
}

# worst path end of a search, or an empty string
proc worst {side args} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
    if {![llength $ends]} {
        return ""
    }
    set slacks [lmap end $ends {$end slack}]
    lindex [lsort -real -index 0 [lmap end $ends slack $slacks {list $slack $end}]] 0 1
}

# libraries, netlists and parasitics
foreach file [concat $libraries $tile_netlist $tile_parasitics] {
    if {![file readable $file]} {
        stop "$file is missing"
    }
}
if {$level eq "srt_top"} {
    foreach file [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_PARASITICS)] {
        if {![file readable $file]} {
            stop "$file is missing"
        }
    }
}
foreach library $libraries {
    read_liberty $library
}
read_verilog $tile_netlist
if {$level eq "srt_top"} {
    read_verilog $::env(FLAT_TOP_NETLIST)
}
if {![link_design $level]} {
    stop "$level does not link"
}

if {$level eq "srt_top"} {
    read_spef $::env(FLAT_TOP_PARASITICS)
    set tiles [get_cells -filter "ref_name == srt_tile" *]
    if {[llength $tiles] != 8} {
        stop "[llength $tiles] tile instances, expected 8"
    }
    foreach tile $tiles {
        read_spef -path [get_full_name $tile] $tile_parasitics
    }
} else {
    set tiles {}
    read_spef $tile_parasitics
}

# constraints of the mode, clocks propagated as built
set ::clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
set_propagated_clock [all_clocks]

# every net with a load annotated; outputs left open (full adder carries, a spare tie cell) need none
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers} $annotation -> count listed partial]} {
    stop "parasitic annotation report not understood"
}
set open_outputs 0
set missing {}
foreach name [split [string trim $listed] \n] {
    set pin [get_pins -quiet [string trim $name]]
    if {![llength $pin]} {
        stop "unannotated driver [string trim $name] not found"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        incr open_outputs
    } else {
        lappend missing [string trim $name]
    }
}
if {$count != $open_outputs + [llength $missing]} {
    stop "parasitic annotation report lists [expr {$open_outputs + [llength $missing]}] of $count drivers"
}
outcome [expr {![llength $missing] && $partial == 0}] annotation_$tag \
    "[llength $missing] unannotated, $partial partly annotated drivers ($open_outputs open outputs left out)" \
    "parasitics do not cover the netlist, first [lindex $missing 0]"

# every register on a clock
set registers [all_registers -edge_triggered -clock_pins]
set clocked {}
foreach clock [all_clocks] {
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        dict set clocked [get_full_name $pin] 1
    }
}
set unclocked [expr {[llength $registers] - [dict size $clocked]}]
outcome [expr {$unclocked == 0 && [llength $registers] > 0}] clocked_$tag "[dict size $clocked] of [llength $registers] registers" \
    "registers without a clock"

# clock arrival at every register, both levels together
foreach clock [all_clocks] {
    set arrivals [lmap pin [all_registers -clock $clock -edge_triggered -clock_pins] {get_property $pin arrival_max_rise}]
    if {![llength $arrivals] || [lsearch -not -regexp $arrivals {^-?[0-9.]+(e-?[0-9]+)?$}] >= 0} {
        outcome 0 [get_name $clock]_insertion_$tag - "no clock arrival at some registers"
        continue
    }
    set sorted [lsort -real $arrivals]
    outcome 1 [get_name $clock]_insertion_$tag [format "%.1f to %.1f ps at %d registers, spread %.1f ps" \
        [lindex $sorted 0] [lindex $sorted end] [llength $sorted] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

# worst setup and hold over the whole level
foreach {side check} {max setup min hold} {
    set end [worst $side]
    if {$end eq ""} {
        outcome 0 ${check}_$tag - "no constrained path"
        continue
    }
    set slack [$end slack]
    set figure "[ps $slack] ps, [get_full_name [get_property $end startpoint]] to [get_full_name [get_property $end endpoint]]"
    outcome [expr {$slack >= 0}] ${check}_$tag $figure "negative slack"
    report_checks -path_delay $side -format full_clock_expanded -digits 1 -fields {slew cap input_pins fanout}
}

# worst paths into and out of the tiles, scan pins apart
if {[llength $tiles]} {
    set groups {into {} out_of {} scan {}}
    foreach pin [get_pins -of_objects $tiles] {
        set name [get_property $pin name]
        if {$name eq "clk_core"} {
            continue
        }
        if {[string match scan_* $name]} {
            dict lappend groups scan $pin
        } elseif {[get_property $pin direction] eq "input"} {
            dict lappend groups into $pin
        } else {
            dict lappend groups out_of $pin
        }
    }
    foreach {side check} {max setup min hold} {
        dict for {way pins} $groups {
            set end [worst $side -through $pins]
            if {$end eq ""} {
                outcome 0 boundary_${way}_${check}_$tag - "no constrained path through the tile pins"
                continue
            }
            set slack [$end slack]
            set figure "[ps $slack] ps, [get_full_name [get_property $end startpoint]] to [get_full_name [get_property $end endpoint]]"
            outcome [expr {$slack >= 0}] boundary_${way}_${check}_$tag $figure "negative slack"
            report_checks -path_delay $side -through $pins -format full_clock_expanded -digits 1
        }
    }
}
puts "SESSION DONE"
exit 0
