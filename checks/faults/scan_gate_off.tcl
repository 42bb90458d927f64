source checks/faults/open.tcl

# the first clock gate takes its test enable from its functional enable, so its flip-flops stop in shift
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set test_enable [$inst findITerm SE]
        set enable_net [[$inst findITerm ENA] getNet]
        puts "gated: [$inst getName]"
        $test_enable disconnect
        $test_enable connect $enable_net
        break
    }
}
write_def $::env(FAULT_DEF)
