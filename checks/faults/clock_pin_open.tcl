source checks/faults/open.tcl

# the first scan flip-flop loses its clock pin
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        puts "unclocked: [$inst getName]"
        [$inst findITerm CLK] disconnect
        break
    }
}
write_def $::env(FAULT_DEF)
