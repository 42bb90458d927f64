source checks/faults/open.tcl

# the register that ends the clk_apb chain takes a synchronizer's first-stage name
set net [[find_port {scan_out[44]}] getNet]
while {1} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set tail [$iterm getInst]
        }
    }
    if {![regexp {^(BUF|HB|INV)} [[$tail getMaster] getName]]} {
        break
    }
    set net [[$tail findITerm A] getNet]
}
puts "renamed: [$tail getName]"
$tail rename {u_status_crossing.g_read\[9\].u_sync.first_stage$_DFF_P_}
write_def $::env(FAULT_DEF)
