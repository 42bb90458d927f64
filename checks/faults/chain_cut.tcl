source checks/faults/open.tcl

# the first scan flip-flop fed by another flip-flop loses its scan input
foreach inst [$block getInsts] {
    set scan_in [$inst findITerm SI]
    if {$scan_in ne "NULL" && [$scan_in getNet] ne "NULL" && ![llength [[$scan_in getNet] getBTerms]]} {
        puts "cut: SI of [$inst getName]"
        $scan_in disconnect
        break
    }
}
write_def $::env(FAULT_DEF)
