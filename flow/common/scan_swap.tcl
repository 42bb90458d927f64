# Every DFFHQN becomes the SDFH of its size and flavour, with SE on scan_enable_port and SI left
# open for stitching. The two cells differ in pins, so each flip-flop is made anew under its own name.
set block [ord::get_db_block]
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
set swapped 0

foreach inst [$block getInsts] {
    set old_master [$inst getMaster]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|SL)$} [$old_master getName] -> size flavour]} {
        continue
    }
    set new_master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_${flavour}]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $new_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable_net
    incr swapped
}
puts "scan swap: $swapped flip-flops"
