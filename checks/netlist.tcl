set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
if {$::env(NETLIST_LEVEL) eq "srt_top"} {
    read_lef build/srt_tile/views/srt_tile.lef
}
read_def $::env(NETLIST_DEF)

# fill, tap and decap cells carry no signal
foreach inst [[ord::get_db_block] getInsts] {
    set signals [lmap mterm [[$inst getMaster] getMTerms] {
        expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : 1}
    }]
    if {![llength $signals]} {
        odb::dbInst_destroy $inst
    }
}
# An instance named like a net is not legal Verilog, so it gets a suffix.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
        puts "renamed instance [$inst getName]"
        $inst rename "[$inst getName]_cell"
    }
}
write_verilog $::env(NETLIST_OUT)
