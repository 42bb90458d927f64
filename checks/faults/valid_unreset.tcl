source checks/faults/open.tcl

# the flip-flop behind the valid output loads its own output, so it never leaves the unknown state
set port [expr {[$block findBTerm out_valid] ne "NULL" ? "out_valid" : "res_valid"}]
set net [[find_port $port] getNet]
while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        error "no driver on [$net getName]"
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        break
    }
    set net [[$inst findITerm A] getNet]
}
set data [$inst findITerm D]
puts "unreset: [$inst getName]"
$data disconnect
$data connect [[$inst findITerm QN] getNet]
write_def $::env(FAULT_DEF)
