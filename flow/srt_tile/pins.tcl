# Pins on the south edge in the spine's bus order, west to east: scan inputs, bit slices 0 to 15,
# index bits of slots 0 to 3, control, index bits of slots 4 to 7, bit slices 16 to 31, scan
# outputs. A slice holds bit b of the eight input lanes and of the eight output slots. The index
# bits come from the select lines alone, which run the whole band, so their OR trees are shortest
# with the roots at the middle, beside the control pins.
proc slice_pins {bit} {
    set pins {}
    for {set lane 0} {$lane < 8} {incr lane} {
        lappend pins "in_data\[[expr {32 * $lane + $bit}]\]"
    }
    for {set slot 0} {$slot < 8} {incr slot} {
        lappend pins "out_data\[[expr {37 * $slot + $bit}]\]"
    }
    return $pins
}

proc index_pins {first_slot last_slot} {
    set pins {}
    for {set slot $first_slot} {$slot <= $last_slot} {incr slot} {
        for {set index 0} {$index < 5} {incr index} {
            lappend pins "out_data\[[expr {37 * $slot + 32 + $index}]\]"
        }
    }
    return $pins
}

set pin_order {}
for {set chain 0} {$chain < 4} {incr chain} {
    lappend pin_order "scan_in\[$chain\]"
}
for {set bit 0} {$bit < 16} {incr bit} {
    lappend pin_order {*}[slice_pins $bit]
}
lappend pin_order {*}[index_pins 0 3]
lappend pin_order in_valid in_sof rst_n clk_core scan_en out_valid
lappend pin_order {*}[index_pins 4 7]
for {set bit 16} {$bit < 32} {incr bit} {
    lappend pin_order {*}[slice_pins $bit]
}
for {set chain 0} {$chain < 4} {incr chain} {
    lappend pin_order "scan_out\[$chain\]"
}

set port_count [llength [[ord::get_db_block] getBTerms]]
if {[llength $pin_order] != $port_count || [llength [lsort -unique $pin_order]] != $port_count} {
    error "pin plan names [llength $pin_order] pins for $port_count ports"
}

# Even slots take M3 and odd ones M5, but an M5 slot under a strap's column takes M3.
source flow/srt_tile/straps.tcl
set edge_margin 1.0
set slot_pitch [expr {($die_width - 2.0 * $edge_margin) / ([llength $pin_order] - 1)}]
set strap_m5_span [expr {2.0 * $strap_m5_width + $strap_m5_spacing}]
set slot 0
foreach pin $pin_order {
    set x [expr {$edge_margin + $slot * $slot_pitch}]
    set layer [expr {$slot % 2 ? "M5" : "M3"}]
    set strap_x [expr {fmod($x - $margin_side - $strap_m5_offset, $strap_m5_pitch)}]
    if {$layer eq "M5" && $strap_x > -0.1 && $strap_x < $strap_m5_span + 0.1} {
        set layer M3
    }
    if {$layer eq "M3"} {
        set x [expr {0.009 + 0.036 * round(($x - 0.009) / 0.036)}]
    } else {
        set x [expr {0.012 + 0.048 * round(($x - 0.012) / 0.048)}]
    }
    place_pin -pin_name $pin -layer $layer -location [list $x 0] -force_to_die_boundary
    incr slot
}
