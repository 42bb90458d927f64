source checks/faults/open.tcl

# every other LVT cell takes its SLVT twin, which puts the share near half
set swapped 0
set turn 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_L $name] || [regexp {^(DECAP|TAPCELL|FILLER)} $name]} {
        continue
    }
    if {[incr turn] % 2} {
        set twin [[ord::get_db] findMaster [string range $name 0 end-1]SL]
        if {$twin ne "NULL"} {
            $inst swapMaster $twin
            incr swapped
        }
    }
}
puts "swapped to SLVT: $swapped cells"
write_def $::env(FAULT_DEF)
