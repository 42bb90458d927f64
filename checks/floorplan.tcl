set level $::env(FLOORPLAN_LEVEL)
set build build/$level
set placed_def [expr {[info exists ::env(FLOORPLAN_PLACED)] ? $::env(FLOORPLAN_PLACED) : "$build/5_detail.def"}]
set start_def [expr {[info exists ::env(FLOORPLAN_START)] ? $::env(FLOORPLAN_START) : "$build/1_floorplan.def"}]
set tile_lef build/srt_tile/views/srt_tile.lef
set platform $::env(FLOW_HOME)/platforms/asap7
set cell_lefs [list $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set passed 0
set failed 0

proc outcome {ok name figure {reason ""}} {
    if {$ok} {
        incr ::passed
        puts "PASS $name $figure"
    } else {
        incr ::failed
        puts "FAIL $name $figure $reason"
    }
}

# A check body returns {ok figure reason}. An error inside it is a failure, never a skip.
proc check {name body} {
    set code [catch {uplevel 1 $body} result]
    if {$code != 0 && $code != 2} {
        outcome 0 $name - "could not run: [lindex [split $result \n] 0]"
    } else {
        outcome {*}[lrange [linsert $result 1 $name] 0 3]
    }
}

proc finish {} {
    puts "floorplan: $::passed passed, $::failed failed"
    exit [expr {$::failed > 0 || $::passed == 0}]
}

proc microns {dbu} {
    format %.3f [ord::dbu_to_microns $dbu]
}

proc plain_name {object} {
    string map {\\ {}} [$object getName]
}

# databases
foreach file [concat $cell_lefs [expr {$level eq "srt_top" ? $tile_lef : ""}] $placed_def] {
    if {![file readable $file]} {
        outcome 0 read - "$file is missing"
        finish
    }
}
foreach lef $cell_lefs {
    read_lef $lef
}
if {$level eq "srt_top"} {
    read_lef $tile_lef
}
if {[catch {read_def $placed_def} message]} {
    outcome 0 read - "$placed_def could not be read: $message"
    finish
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
    outcome 0 read - "$placed_def holds no $level"
    finish
}
set tech [ord::get_db_tech]
set die [$block getDieArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]

# die
check die_shape {
    set width [$die dx]
    set height [$die dy]
    set figure [microns $width]x[microns $height]um
    if {![[$block getDieAreaPolygon] isRect]} {
        return [list 0 $figure "die is not a rectangle"]
    }
    if {$level eq "srt_tile" && abs($width - 2 * $height) > 2 * $row_height} {
        return [list 0 $figure "not 2:1 with the long edge horizontal"]
    }
    list 1 $figure
}

# flip-flops and repeaters by cell name
proc is_flop {inst} {
    regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} [[$inst getMaster] getName]
}

proc is_repeater {inst} {
    regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

proc signal_pin {inst direction} {
    foreach iterm [$inst getITerms] {
        if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
            return $iterm
        }
    }
    error "[plain_name $inst] has no $direction pin"
}

# scan loads of a net, through repeaters: SI pins, scan output ports and block scan inputs
proc scan_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[$inst isBlock]} {
            if {[string match scan_in* $pin]} {
                lappend sinks [list block $inst $pin]
            }
        } elseif {[string match SDFH* [[$inst getMaster] getName]] && $pin eq "SI"} {
            lappend sinks [list flop $inst]
        } elseif {[is_repeater $inst]} {
            set next [[signal_pin $inst out] getNet]
            if {$next ne "NULL"} {
                lappend sinks {*}[scan_sinks $next]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend sinks [list port [$bterm getName]]
        }
    }
    return $sinks
}

# source of a net, back through repeaters and clock gates: {port NAME} or {pin INSTANCE PIN}
proc net_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return {none}
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return {none}
        }
        set inst [$driver getInst]
        if {[is_repeater $inst]} {
            set net [[signal_pin $inst in] getNet]
        } elseif {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return [list pin [plain_name $inst] [[$driver getMTerm] getName]]
        }
    }
    return {none}
}

# walks one chain from its input port to its output port; returns the flip-flops in order
proc trace_chain {in_port out_port clock} {
    set net [[$::block findBTerm $in_port] getNet]
    set flops {}
    set visited [dict create]
    while {1} {
        if {$net eq "NULL"} {
            error "chain broken after [llength $flops] flip-flops"
        }
        set sinks [scan_sinks $net]
        set where [expr {[llength $flops] ? "after [plain_name [lindex $flops end]]" : "at $in_port"}]
        if {[llength $sinks] != 1} {
            error "[llength $sinks] scan loads $where"
        }
        lassign [lindex $sinks 0] kind object
        if {$kind eq "port"} {
            if {$object ne $out_port} {
                error "ends at $object, not $out_port"
            }
            return $flops
        }
        if {$kind eq "block"} {
            error "enters [plain_name $object] $where"
        }
        if {[dict exists $visited $object]} {
            error "loops back $where"
        }
        dict set visited $object 1
        if {[net_source [[$object findITerm CLK] getNet]] ne [list port $clock]} {
            error "[plain_name $object] is not clocked by $clock"
        }
        if {[net_source [[$object findITerm SE] getNet]] ne {port scan_en}} {
            error "[plain_name $object] takes SE from elsewhere than scan_en"
        }
        lappend flops $object
        set net [[$object findITerm QN] getNet]
    }
}

proc check_chains {chains} {
    set on_chain [dict create]
    set tails {}
    foreach chain $chains {
        lassign $chain bit clock
        check scan_chain_$bit {
            if {[catch {trace_chain "scan_in\[$bit\]" "scan_out\[$bit\]" $clock} flops]} {
                return [list 0 - $flops]
            }
            if {![llength $flops]} {
                return [list 0 0 "holds no flip-flop"]
            }
            foreach flop $flops {
                dict incr on_chain $flop
            }
            lappend tails [lindex $flops end]
            list 1 [llength $flops]
        }
    }
    check scan_coverage {
        set off 0
        set example ""
        set flops 0
        foreach inst [$::block getInsts] {
            if {![is_flop $inst]} {
                continue
            }
            incr flops
            if {![dict exists $on_chain $inst] || [dict get $on_chain $inst] != 1} {
                incr off
                set example [plain_name $inst]
            }
        }
        list [expr {$off == 0 && $flops > 0}] $flops "flip-flops, $off not on exactly one chain (one is $example)"
    }
    return $tails
}

# signal routing and pins above the level's top layer
proc routing_level {name} {
    [$::tech findLayer $name] getRoutingLevel
}

proc check_layers {limit} {
    check signal_layers {
        set highest 0
        set where ""
        foreach net [$::block getNets] {
            if {[$net getSigType] in {POWER GROUND}} {
                continue
            }
            set levels {}
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                set decoder [odb::dbWireDecoder]
                $decoder begin $wire
                while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
                    if {[$decoder getLayer] ne "NULL"} {
                        lappend levels [[$decoder getLayer] getRoutingLevel]
                    }
                }
            }
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {![$box isVia]} {
                        lappend levels [[$box getTechLayer] getRoutingLevel]
                    }
                }
            }
            foreach bterm [$net getBTerms] {
                foreach bpin [$bterm getBPins] {
                    foreach box [$bpin getBoxes] {
                        lappend levels [[$box getTechLayer] getRoutingLevel]
                    }
                }
            }
            foreach value $levels {
                if {$value > $highest} {
                    set highest $value
                    set where [plain_name $net]
                }
            }
        }
        list [expr {$highest <= [routing_level $limit]}] M$highest "above $limit on $where"
    }

    # the layout stages take their signal layers from this setting
    check routing_setting {
        if {![info exists ::env(FLOORPLAN_TOP_LAYER)] || $::env(FLOORPLAN_TOP_LAYER) eq ""} {
            return [list 0 - "the level's FLOW_TOP_LAYER is not set"]
        }
        set files [concat [glob flow/common/*.tcl] [glob flow/$::level/*.tcl]]
        if {[info exists ::env(FLOW_HOOKS)]} {
            lappend files $::env(FLOW_HOOKS)
        }
        set settings {}
        foreach file $files {
            set channel [open $file]
            foreach line [split [read $channel] \n] {
                if {![regexp {^\s*set_routing_layers\s} $line]} {
                    continue
                }
                set line [string map [list {$::env(FLOW_TOP_LAYER)} $::env(FLOORPLAN_TOP_LAYER)] $line]
                if {![regexp {\-signal\s+(M[0-9])-(M[0-9])\s*$} $line -> bottom top]} {
                    close $channel
                    return [list 0 - "unparsed line in $file: [string trim $line]"]
                }
                lappend settings $bottom-$top
            }
            close $channel
        }
        if {![llength $settings]} {
            return [list 0 - "no set_routing_layers line in the flow"]
        }
        foreach setting $settings {
            if {[routing_level [lindex [split $setting -] 1]] > [routing_level $limit]} {
                return [list 0 $setting "signal layers above $limit"]
            }
        }
        list 1 [join [lsort -unique $settings] ,]
    }
}

# edge that a port's pins touch
proc pin_edges {bterm} {
    set edges {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set touches {}
            foreach {edge touching} [list \
                    west [expr {[$box xMin] <= [$::die xMin]}] east [expr {[$box xMax] >= [$::die xMax]}] \
                    south [expr {[$box yMin] <= [$::die yMin]}] north [expr {[$box yMax] >= [$::die yMax]}]] {
                if {$touching} {
                    lappend touches $edge
                }
            }
            lappend edges [expr {[llength $touches] == 1 ? $touches : "none"}]
        }
    }
    return $edges
}

proc signal_bterms {} {
    lmap bterm [$::block getBTerms] {
        expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : $bterm}
    }
}

if {$level eq "srt_tile"} {
    check core_margins {
        set core [$block getCoreArea]
        set margins [list [expr {[$core yMin] - [$die yMin]}] [expr {[$die yMax] - [$core yMax]}] \
            [expr {[$core xMin] - [$die xMin]}] [expr {[$die xMax] - [$core xMax]}]]
        set figure [join [lmap margin $margins {microns $margin}] /]um
        foreach margin $margins planned {1.08 0.54 0.54 0.54} {
            if {abs($margin - [ord::microns_to_dbu $planned]) > $site_width} {
                return [list 0 $figure "south/north/west/east margins, planned 1.08/0.54/0.54/0.54 um"]
            }
        }
        list 1 $figure
    }

    # starting utilization: cells after the scan swap, taps and end caps left out
    check utilization {
        if {![file readable $start_def]} {
            return [list 0 - "$start_def is missing"]
        }
        set start_db [odb::dbDatabase_create]
        foreach lef $cell_lefs {
            odb::read_lef $start_db $lef
        }
        set chip [odb::read_def [$start_db getTech] $start_def]
        if {$chip eq "NULL"} {
            return [list 0 - "$start_def could not be read"]
        }
        set start_block [$chip getBlock]
        set area 0.0
        set unswapped 0
        foreach inst [$start_block getInsts] {
            set master [$inst getMaster]
            if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
                continue
            }
            if {[string match DFFHQN* [$master getName]]} {
                incr unswapped
            }
            set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        }
        set core [$start_block getCoreArea]
        set percent [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
        set figure [format %.1f%% $percent]
        if {$unswapped} {
            return [list 0 $figure "$unswapped flip-flops not yet swapped in $start_def"]
        }
        list [expr {abs($percent - 60.0) <= 1.0}] $figure "planned 60% within one point ([format %.1f [expr {$area / [$start_block getDbUnitsPerMicron] ** 2}]] um2 of cells)"
    }

    # pin order west to east, written from the plan's table
    proc slice_pins {bit} {
        set pins {}
        for {set lane 0} {$lane < 8} {incr lane} {
            lappend pins "in_data\[[expr {32 * $lane + $bit}]\]"
        }
        for {set slot 0} {$slot < 8} {incr slot} {
            lappend pins "out_data\[[expr {37 * $slot + $bit}]\]"
        }
        return $pins
    }
    proc index_pins {first last} {
        set pins {}
        for {set slot $first} {$slot <= $last} {incr slot} {
            for {set index 0} {$index < 5} {incr index} {
                lappend pins "out_data\[[expr {37 * $slot + 32 + $index}]\]"
            }
        }
        return $pins
    }
    set expected {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}
    for {set bit 0} {$bit < 16} {incr bit} {
        lappend expected {*}[slice_pins $bit]
    }
    lappend expected {*}[index_pins 0 3] in_valid in_sof rst_n clk_core scan_en out_valid {*}[index_pins 4 7]
    for {set bit 16} {$bit < 32} {incr bit} {
        lappend expected {*}[slice_pins $bit]
    }
    lappend expected scan_out\[0\] scan_out\[1\] scan_out\[2\] scan_out\[3\]

    check pin_side {
        set wrong {}
        set count 0
        foreach bterm [signal_bterms] {
            incr count
            set edges [pin_edges $bterm]
            set layers [lsort -unique [lmap bpin [$bterm getBPins] {
                lmap box [$bpin getBoxes] {[$box getTechLayer] getName}
            }]]
            if {![llength $edges] || [lsort -unique $edges] ne "south" || [llength [lsearch -all -not -regexp $layers {^M[35]$}]]} {
                lappend wrong "[$bterm getName] ([join $edges ,] [join $layers ,])"
            }
        }
        list [expr {![llength $wrong] && $count > 0}] "$count ports" "[llength $wrong] off the south edge or off M3 and M5: [lrange $wrong 0 4]"
    }

    check pin_order {
        set pins {}
        foreach bterm [signal_bterms] {
            set box [$bterm getBBox]
            lappend pins [list [$bterm getName] [expr {([$box xMin] + [$box xMax]) / 2}]]
        }
        set actual [lmap pin [lsort -integer -index 1 $pins] {lindex $pin 0}]
        set xs [lsort -integer [lmap pin $pins {lindex $pin 1}]]
        if {[llength [lsort -unique $xs]] != [llength $xs]} {
            return [list 0 [llength $pins] "two pins share one x"]
        }
        if {[llength $actual] != [llength $expected]} {
            return [list 0 [llength $actual] "the plan names [llength $expected] pins"]
        }
        foreach name $actual want $expected position [lsearch -all $expected *] {
            if {$name ne $want} {
                return [list 0 [llength $actual] "position $position holds $name, the plan puts $want there"]
            }
        }
        list 1 [llength $actual]
    }

    check_layers M6
    check_chains {{0 clk_core} {1 clk_core} {2 clk_core} {3 clk_core}}
    finish
}

# top: tiles by region, two rows facing the spine
set tiles [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "srt_tile"} {
        if {[regexp {^g_region\[([0-7])\][./]u_tile$} [plain_name $inst] -> region]} {
            dict set tiles $region $inst
        } else {
            dict set tiles [plain_name $inst] $inst
        }
    }
}

check tile_placement {
    set names [lsort [dict keys $tiles]]
    if {$names ne {0 1 2 3 4 5 6 7}} {
        return [list 0 "[llength $names] tiles" "expected g_region\[0..7\].u_tile, found $names"]
    }
    set columns [lsort -integer -unique [lmap inst [dict values $tiles] {[$inst getBBox] xMin}]]
    if {[llength $columns] != 4} {
        return [list 0 "8 tiles" "[llength $columns] column positions, not 4"]
    }
    set middle [expr {([$die yMin] + [$die yMax]) / 2}]
    dict for {region inst} $tiles {
        set box [$inst getBBox]
        set column [lsearch $columns [$box xMin]]
        set row [expr {[$box yMin] > $middle ? "north" : "south"}]
        set orientation [$inst getOrient]
        set wanted [expr {$region % 2 ? "north R0" : "south MX"}]
        if {$column != $region / 2 || "$row $orientation" ne $wanted} {
            return [list 0 "8 tiles" "region $region is in column $column, $row row, $orientation; wanted column [expr {$region / 2}], $wanted"]
        }
    }
    list 1 "8 tiles"
}

check tile_channels {
    set widest 0
    foreach row {{0 2 4 6} {1 3 5 7}} {
        foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
            set gap [expr {[[[dict get $tiles $east] getBBox] xMin] - [[[dict get $tiles $west] getBBox] xMax]}]
            if {$gap <= 0} {
                return [list 0 [microns $gap]um "tiles of regions $west and $east overlap"]
            }
            if {$gap > $widest} {
                set widest $gap
            }
        }
    }
    list [expr {$widest <= [ord::microns_to_dbu 10.0]}] [microns $widest]um "a channel is over 10 um"
}

# no cell in the 1.08 um keep-out around a tile
check tile_halo {
    set halo [ord::microns_to_dbu 1.08]
    set inside 0
    set example ""
    set zones [lmap inst [dict values $tiles] {
        set box [$inst getBBox]
        list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
    }]
    foreach inst [$block getInsts] {
        if {[$inst isBlock]} {
            continue
        }
        set box [$inst getBBox]
        foreach zone $zones {
            lassign $zone x0 y0 x1 y1
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                incr inside
                set example [plain_name $inst]
            }
        }
    }
    list [expr {$inside == 0}] $inside "cells inside a tile's keep-out, one is $example"
}

check pin_sides {
    set counts [dict create west 0 east 0 south 0]
    set wrong {}
    foreach bterm [signal_bterms] {
        set name [$bterm getName]
        switch -regexp -- $name {
            {^obj_} {set wanted west}
            {^res_} {set wanted east}
            {^(apb|clk|rst|scan)_} {set wanted south}
            default {set wanted unplanned}
        }
        set edges [lsort -unique [pin_edges $bterm]]
        if {$edges eq $wanted} {
            dict incr counts $wanted
        } else {
            lappend wrong "$name ([join $edges ,], wanted $wanted)"
        }
    }
    set figure [join [dict values [dict map {edge count} $counts {set count $edge:$count}]] /]
    list [expr {![llength $wrong]}] $figure "[llength $wrong] ports on the wrong edge: [lrange $wrong 0 4]"
}

check_layers M7

set chains {}
for {set bit 32} {$bit < 44} {incr bit} {
    lappend chains [list $bit clk_core]
}
lappend chains {44 clk_apb}
set tails [check_chains $chains]

check scan_sync_tail {
    set first_stages 0
    foreach inst [$block getInsts] {
        if {[regexp {sync\.first_stage} [plain_name $inst]]} {
            incr first_stages
        }
    }
    if {!$first_stages} {
        return [list 0 0 "no synchronizer first stage found by name"]
    }
    foreach tail $tails {
        if {[regexp {sync\.first_stage} [plain_name $tail]]} {
            return [list 0 "[llength $tails] tails" "a chain ends on [plain_name $tail]"]
        }
    }
    list 1 "[llength $tails] tails"
}

# bits 0 to 31 reach the tile's own scan pins through repeaters only
check tile_scan {
    for {set bit 0} {$bit < 32} {incr bit} {
        set tile [dict get $tiles [expr {$bit / 4}]]
        set chain [expr {$bit % 4}]
        set sinks [scan_sinks [[$block findBTerm "scan_in\[$bit\]"] getNet]]
        if {$sinks ne [list [list block $tile "scan_in\[$chain\]"]]} {
            return [list 0 32 "scan_in\[$bit\] does not go straight to [plain_name $tile] scan_in\[$chain\]"]
        }
        set source [net_source [[$block findBTerm "scan_out\[$bit\]"] getNet]]
        if {$source ne [list pin [plain_name $tile] "scan_out\[$chain\]"]} {
            return [list 0 32 "scan_out\[$bit\] comes from $source, not [plain_name $tile] scan_out\[$chain\]"]
        }
    }
    dict for {region tile} $tiles {
        if {[net_source [[$tile findITerm scan_en] getNet]] ne {port scan_en}} {
            return [list 0 32 "scan_en of region $region does not come from the scan_en port"]
        }
    }
    list 1 32
}
finish
