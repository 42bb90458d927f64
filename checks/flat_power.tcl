set kind $::env(FLAT_SESSION)
set session $::env(FLAT_NAME)
set folder $::env(FLAT_FOLDER)

proc outcome {ok name figure {reason ""}} {
    if {$ok} {
        puts "PASS $name $figure"
    } else {
        puts "FAIL $name $figure $reason"
    }
}

proc stop {reason} {
    outcome 0 read_$::session - $reason
    puts "SESSION DONE"
    exit 1
}

proc step {name} {
    puts "STEP $name [expr {[clock seconds] - $::started}]"
}

proc plain {name} {
    string map {\\ {}} $name
}

# net activities of one scope, written by the simulation step; the simulator may still be building
proc activities {name} {
    set deadline [expr {[clock seconds] + $::env(FLAT_WAIT)}]
    while {![file exists $::folder/activity/ready]} {
        if {[file exists $::folder/activity/failed]} {
            puts "no activity, the simulation step failed"
            puts "SESSION DONE"
            exit 1
        }
        if {[clock seconds] > $deadline} {
            stop "no activity after $::env(FLAT_WAIT) s"
        }
        after 5000
    }
    set table [dict create]
    set handle [open $::folder/activity/$name.tsv]
    while {[gets $handle line] >= 0} {
        lassign [split $line \t] net density duty
        dict set table $net [list $density $duty]
    }
    close $handle
    return $table
}

# Every driver pin of a leaf cell and every input port gets the activity of its net. A pin whose
# net was not simulated loses any earlier annotation, because one session takes several tiles in
# turn. Returns the driver pins left without activity.
proc annotate {table} {
    foreach port [get_ports -filter "direction == input"] {
        set name [plain [get_full_name $port]]
        if {[dict exists $table $name]} {
            sta::set_power_pin_activity [sta::get_port_pin $port] {*}[dict get $table $name]
        }
    }
    set missing [dict create]
    foreach inst [sta::network_leaf_instances] {
        set pins [$inst pin_iterator]
        while {[$pins has_next]} {
            set pin [$pins next]
            if {![$pin is_driver] || [$pin net] eq "NULL"} {
                continue
            }
            set name [plain [get_full_name [$pin net]]]
            if {[dict exists $table $name]} {
                sta::set_power_pin_activity $pin {*}[dict get $table $name]
            } else {
                sta::unset_power_pin_activity $pin
                dict set missing $pin 1
            }
        }
        $pins finish
    }
    return $missing
}

# Annotated share of the driver pins of the cells that this session reports, as the power engine
# sees them after the annotation. Pins held by case analysis count when they were annotated. The
# engine keeps the clock's own rate on the clock tree ahead of the clock gates, so such a pin counts
# when the simulated rate agrees with it.
proc coverage {domain instances table missing prefix} {
    set total 0
    set annotated 0
    set constant 0
    set clock 0
    set first {}
    foreach inst $instances {
        set pins [$inst pin_iterator]
        while {[$pins has_next]} {
            set pin [$pins next]
            if {![$pin is_driver] || [$pin net] eq "NULL"} {
                continue
            }
            incr total
            lassign [get_property $pin activity] density duty origin
            set found [expr {![dict exists $missing $pin]}]
            if {$found && $origin eq "clock"} {
                set simulated [lindex [dict get $table [plain [get_full_name [$pin net]]]] 0]
                set found [expr {abs($density - $simulated) <= 0.02 * $simulated}]
                incr clock $found
            } elseif {$found} {
                set found [expr {$origin in {user constant}}]
                incr constant [expr {$origin eq "constant"}]
            }
            if {$found} {
                incr annotated
            } elseif {[llength $first] < 5} {
                lappend first $prefix[plain [get_full_name $pin]]
            }
        }
        $pins finish
    }
    puts "COVERAGE $domain $annotated $total $constant $clock [join $first " "]"
}

proc power {domain instances prefix part} {
    set handle [open $part.new w]
    set sums {0.0 0.0 0.0 0.0}
    foreach inst $instances {
        set values [sta::instance_power $inst [sta::cmd_scene]]
        puts $handle [join [list $prefix[plain [get_full_name $inst]] [get_property $inst ref_name] {*}$values] \t]
        set sums [lmap sum $sums value $values {expr {$sum + $value}}]
    }
    close $handle
    file rename -force $part.new $part
    puts "TOTAL $domain [llength $instances] $sums"
}

# libraries and netlists
set started [clock seconds]
foreach file [concat $::env(FLAT_LIBRARIES) $::env(FLAT_NETLISTS) $::env(FLAT_PARASITICS)] {
    if {![file readable $file]} {
        stop "$file is missing"
    }
}
foreach library $::env(FLAT_LIBRARIES) {
    read_liberty $library
}
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
set level [expr {$kind eq "top" ? "srt_top" : "srt_tile"}]
if {![link_design $level]} {
    stop "$level does not link"
}
set leaves [sta::network_leaf_instances]
set unlinked [lmap inst $leaves {expr {[$inst liberty_cell] eq "NULL" ? [get_full_name $inst] : [continue]}}]
if {[llength $unlinked]} {
    stop "[llength $unlinked] leaf instances without a Liberty cell, first [lindex $unlinked 0]"
}

# parasitics, each tile instance with the tile's own
if {$kind eq "top"} {
    set tiles [get_cells -filter "ref_name == srt_tile" *]
    if {[llength $tiles] != 8} {
        stop "[llength $tiles] tile instances, expected 8"
    }
    lassign $::env(FLAT_PARASITICS) top_parasitics tile_parasitics
    read_spef $top_parasitics
    foreach tile $tiles {
        read_spef -path [get_full_name $tile] $tile_parasitics
    }
} else {
    read_spef $::env(FLAT_PARASITICS)
}
outcome 1 read_$session "$level linked with [llength $leaves] leaf instances"

# functional constraints, clocks propagated as built
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]

# every driver with a load has parasitics
with_output_to_variable report {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers} $report -> count listed partial]} {
    stop "parasitic annotation report not understood"
}
set loaded {}
foreach name [split [string trim $listed] \n] {
    set name [string trim $name]
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
        stop "unannotated driver $name not found"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend loaded $name
    }
}
outcome [expr {![llength $loaded] && $partial == 0}] parasitics_$session \
    "[llength $loaded] loaded drivers without parasitics, $partial partly annotated" "first [lindex $loaded 0]"

# Arrivals are found now, while the simulator may still be building, because the power engine asks
# for the clock of every clock tree pin.
report_worst_slack -max -digits 1
step loaded
close [open $folder/sessions/$session.loaded w]

if {$kind eq "top"} {
    set instances [lmap inst $leaves {expr {[string match {g_region\[*\].u_tile/*} [plain [get_full_name $inst]]] ? [continue] : $inst}}]
    set table [activities top]
    step activity
    set missing [annotate $table]
    coverage top $instances $table $missing ""
    step annotated
    power top $instances "" $folder/parts/top.tsv
    step power
} else {
    # each tile instance goes to whichever tile session claims it first
    foreach region {0 1 2 3 4 5 6 7} {
        if {[catch {close [open $folder/claims/$region {WRONLY CREAT EXCL}]}]} {
            continue
        }
        set domain g_region\[$region\].u_tile
        set table [activities tile_$region]
        step activity_$region
        set missing [annotate $table]
        coverage $domain $leaves $table $missing $domain/
        step annotated_$region
        power $domain $leaves $domain/ $folder/parts/tile_$region.tsv
        step power_$region
    }
}
puts "SESSION DONE"
exit 0
