set level $::env(ROUTED_LEVEL)
set layout [expr {[info exists ::env(ROUTED_DEF)] ? $::env(ROUTED_DEF) : "build/$level/final.def"}]
set platform $::env(FLOW_HOME)/platforms/asap7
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

# views
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
if {$level eq "srt_top"} {
    read_lef build/srt_tile/views/srt_tile.lef
}
read_def $layout
set block [ord::get_db_block]

# signal nets with two or more pins and no wire
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} {
        continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins >= 2 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
outcome [expr {[llength $unrouted] == 0}] unrouted_nets [llength $unrouted] [lrange $unrouted 0 4]

# supply pins of every cell on a supply net
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
outcome [expr {[llength $loose] == 0}] supply_pins [llength $loose] [lrange $loose 0 4]

puts "routed: $passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
