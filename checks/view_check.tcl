set side $::env(VIEW_SIDE)
set corner $::env(VIEW_CORNER)
set delay $::env(VIEW_DELAY)
set libraries $::env(VIEW_LIBRARIES)
set top_netlist $::env(VIEW_TOP_NETLIST)
set top_parasitics $::env(VIEW_TOP_PARASITICS)
set tag ${side}_$corner

proc stop {reason} {
    puts "FAIL read_$::tag - $reason"
    puts "SESSION DONE"
    exit 1
}

proc seconds_since {start} {
    format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]
}

# slack, startpoint and endpoint of each path end, read at once because the next search frees them
proc describe {ends} {
    lmap end $ends {
        list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
            [get_full_name [get_property $end endpoint]]
    }
}

proc worst {paths} {
    lindex [lsort -real -index 0 $paths] 0
}

proc through {pins} {
    describe [find_timing_paths -path_delay $::delay -through $pins -group_path_count 1 -endpoint_path_count 1]
}

# libraries, netlists and parasitics
set start [clock milliseconds]
if {$side eq "hier"} {
    set files [concat $libraries $::env(VIEW_TILE_VIEW) $top_netlist $top_parasitics $::env(VIEW_SDC)]
} else {
    set files [concat $libraries $::env(VIEW_TILE_NETLIST) $::env(VIEW_TILE_PARASITICS) $top_netlist $top_parasitics]
}
foreach file $files {
    if {![file readable $file]} {
        stop "$file is missing"
    }
}
foreach library $libraries {
    read_liberty $library
}
if {$side eq "hier"} {
    read_liberty $::env(VIEW_TILE_VIEW)
} else {
    read_verilog $::env(VIEW_TILE_NETLIST)
}
read_verilog $top_netlist
if {![link_design srt_top]} {
    stop "srt_top does not link"
}
read_spef $top_parasitics
set tiles [get_cells -filter "ref_name == srt_tile" *]
if {[llength $tiles] != 8} {
    stop "[llength $tiles] tile instances, expected 8"
}
foreach tile $tiles {
    set hierarchical [get_property $tile is_hierarchical]
    if {$side eq "hier" && ($hierarchical || [get_property $tile liberty_cell] eq "")} {
        stop "[get_full_name $tile] is not bound to the Liberty view"
    }
    if {$side eq "flat" && !$hierarchical} {
        stop "[get_full_name $tile] is not linked to the tile netlist"
    }
    if {$side eq "flat"} {
        read_spef -path [get_full_name $tile] $::env(VIEW_TILE_PARASITICS)
    }
}

# The port budgets count from the register nearest the mean clock arrival, and the registers that
# a session sees differ with the views, so the flat session reads the constraints as resolved on
# the views instead of deriving them again.
set ::clock_tree_built 1
set written $::env(VIEW_WRITTEN_SDC)
if {$side eq "hier"} {
    set constraints $::env(VIEW_SDC)
} else {
    set constraints $written
    while {![file exists $written]} {
        if {[file exists $written.abandoned]} {
            stop "the session on the views wrote no constraints"
        }
        after 2000
    }
}
# The timer only warns of an object or clock that a constraint names and the design lacks, and
# the capture returns an error as its result.
set problem [with_output_to_variable notes [list read_sdc $constraints]]
puts -nonewline $notes
if {$problem ne ""} {
    stop "$constraints: $problem"
}
if {[regexp -line {^(Warning|Error).*$} $notes line]} {
    stop "$constraints: $line"
}
set_propagated_clock [all_clocks]
if {$side eq "hier"} {
    write_sdc -no_timestamp -digits 6 $written.part
    file rename -force $written.part $written
}
report_checks -path_delay $delay -format end
puts "TIME load [seconds_since $start]"

# clock arrival at the registers that the port budgets count from
set handle [open $written]
set names {}
foreach {match name} [regexp -all -inline -- {-reference_pin \[get_pins \{([^\}]+)\}\]} [read $handle]] {
    lappend names $name
}
close $handle
if {![llength $names]} {
    stop "$written has no reference pin"
}
foreach name [lsort -unique $names] {
    set pin [get_pins $name]
    puts [format "REFERENCE %s %.3f %.3f" [get_full_name $pin] [get_property $pin arrival_max_rise] \
        [get_property $pin arrival_min_rise]]
}

# tile pins and the endpoints that each one reaches
set start [clock milliseconds]
set pins {}
set direction {}
set reach {}
foreach pin [get_pins -of_objects $tiles] {
    set port [get_property $pin name]
    if {$port eq "clk_core"} {
        continue
    }
    set name [get_full_name $pin]
    if {[string match scan_* $port]} {
        dict set direction $name scan
    } elseif {[get_property $pin direction] eq "input"} {
        dict set direction $name into
    } else {
        dict set direction $name out_of
    }
    # a view's input pin is itself the endpoint of the paths into it
    set ends [lsort -unique [list $name {*}[lmap end [get_fanout -from $pin -endpoints_only -flat] {get_full_name $end}]]]
    dict set reach $name $ends
    lappend pins [list [llength $ends] $name $pin]
}
puts "PINS [llength $pins]"

# Pins share a search only when no endpoint is reached from two of them, so that the worst path
# to each endpoint belongs to exactly one pin.
set searches {}
foreach entry [lsort -integer -decreasing -index 0 $pins] {
    lassign $entry count name pin
    set placed 0
    for {set index 0} {$index < [llength $searches] && !$placed} {incr index} {
        lassign [lindex $searches $index] members owners
        set clash 0
        foreach end [dict get $reach $name] {
            if {[dict exists $owners $end]} {
                set clash 1
                break
            }
        }
        if {!$clash} {
            foreach end [dict get $reach $name] {
                dict set owners $end $name
            }
            lappend members $pin
            lset searches $index [list $members $owners]
            set placed 1
        }
    }
    if {!$placed} {
        set owners {}
        foreach end [dict get $reach $name] {
            dict set owners $end $name
        }
        lappend searches [list [list $pin] $owners]
    }
}
puts "TIME reach [seconds_since $start], [llength $searches] searches"

# worst path through each pin
set start [clock milliseconds]
set found {}
set alone 0
foreach search $searches {
    lassign $search members owners
    set count [expr {[dict size $owners] + 10}]
    set paths [describe [find_timing_paths -path_delay $delay -through $members -group_path_count $count \
        -endpoint_path_count 1]]
    set attributed {}
    set stray 0
    foreach path $paths {
        set endpoint [lindex $path 2]
        if {![dict exists $owners $endpoint]} {
            set stray 1
            break
        }
        dict lappend attributed [dict get $owners $endpoint] $path
    }
    # An endpoint that the fanout search did not list could be shared, so each pin is searched alone.
    if {$stray} {
        incr alone [llength $members]
        set attributed {}
        foreach pin $members {
            dict set attributed [get_full_name $pin] [through $pin]
        }
    }
    dict for {name paths} $attributed {
        if {[llength $paths]} {
            dict set found $name [worst $paths]
        }
    }
}
puts "TIME search [seconds_since $start], $alone pins searched alone"

foreach entry $pins {
    set name [lindex $entry 1]
    if {[dict exists $found $name]} {
        puts "SLACK $name [dict get $direction $name] [join [dict get $found $name]]"
    } else {
        puts "SLACK $name [dict get $direction $name] none"
    }
}

# the first and the worst pin of each direction searched alone, to compare with the shared searches
set samples {}
foreach way {into out_of scan} {
    set first ""
    set lowest ""
    foreach entry $pins {
        set name [lindex $entry 1]
        if {[dict get $direction $name] ne $way || ![dict exists $found $name]} {
            continue
        }
        set slack [lindex [dict get $found $name] 0]
        if {$first eq ""} {
            set first $entry
        }
        if {$lowest eq "" || $slack < [lindex $lowest 0]} {
            set lowest [list $slack $entry]
        }
    }
    if {$first ne ""} {
        lappend samples $first [lindex $lowest 1]
    }
}
foreach entry [lsort -unique -index 1 $samples] {
    lassign $entry count name pin
    set paths [through $pin]
    if {[llength $paths]} {
        puts "ALONE $name [join [worst $paths]]"
    } else {
        puts "ALONE $name none"
    }
}
puts "SESSION DONE"
exit 0
