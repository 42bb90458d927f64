# reads the DEF named by FAULT_DEF, which the fault then damages in place
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set channel [open $::env(FAULT_DEF)]
set header [read $channel 2000]
close $channel
if {[regexp {DESIGN srt_top} $header]} {
    read_lef build/srt_tile/views/srt_tile.lef
}
read_def $::env(FAULT_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

proc find_port {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    return $bterm
}

proc find_instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

# replaces a port's pins by one box, in microns
proc set_pin {name layer x0 y0 x1 y1} {
    set bterm [find_port $name]
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$::tech findLayer $layer] \
        [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
    $bpin setPlacementStatus PLACED
}

proc pin_box {name} {
    set bpin [lindex [[find_port $name] getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    list [[$box getTechLayer] getName] {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}
