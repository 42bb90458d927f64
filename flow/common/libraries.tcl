set platform $::env(FLOW_HOME)/platforms/asap7

# LVT is the main flavour, SLVT serves late paths; each corner is read in a session of its own
proc read_libraries {args} {
    global platform
    set read_lef [expr {[lindex $args 0] eq "-lef"}]
    if {$read_lef} {
        set args [lrange $args 1 end]
    }
    set corner [expr {[llength $args] ? [lindex $args 0] : "SS"}]

    if {$read_lef} {
        read_lef $platform/lef/asap7_tech_1x_201209.lef
        read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
        read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    }
    foreach vt {LVT SLVT} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    }
}

# wire values, signal layers and barred cells, after the design is loaded
proc set_layout_rules {} {
    global platform
    source $platform/setRC.tcl
    set_routing_layers -signal M2-$::env(FLOW_TOP_LAYER)

    # DFFHQx4 and the falling-edge, set-reset and latch cells have no scan twin; the fractional
    # sizes crowd the pin tracks
    set_dont_use [get_lib_cells {*DFFHQx4* *DFFLQ* *DFFASRHQN* *DHL* *DLL* *ICG* *x1p*_ASAP7* *xp*_ASAP7*}]

    # settings that only the router in use knows
    if {[info exists ::env(FLOW_HOOKS)]} {
        source $::env(FLOW_HOOKS)
    }
}
