# Pin order of the xde block: north and west edges, none on the south and east edges

# north edge, in the dispatcher's order from the west corner
proc xde_north_pins {} {
    set pins {}
    for {set bit 0} {$bit < 256} {incr bit} {
        lappend pins "seed_data\[$bit\]"
    }
    lappend pins seed_valid seed_ready
    for {set bit 0} {$bit < 128} {incr bit} {
        lappend pins "res_data\[$bit\]"
    }
    lappend pins res_valid res_ready
    return $pins
}

# west edge from the north corner: AXI4-Lite by channel, clocks, resets, scan
proc xde_west_pins {} {
    set pins {}
    foreach {name width} {
        axil_awaddr 12 axil_awvalid 0 axil_awready 0
        axil_wdata 32 axil_wstrb 4 axil_wvalid 0 axil_wready 0
        axil_bresp 2 axil_bvalid 0 axil_bready 0
        axil_araddr 12 axil_arvalid 0 axil_arready 0
        axil_rdata 32 axil_rresp 2 axil_rvalid 0 axil_rready 0
        core_clk 0 ctl_clk 0 core_rst_n 0 ctl_rst_n 0
        scan_en 0 scan_in 8 scan_out 8
    } {
        if {$width == 0} {
            lappend pins $name
        } else {
            for {set bit 0} {$bit < $width} {incr bit} {
                lappend pins "$name\[$bit\]"
            }
        }
    }
    return $pins
}

# Pins sit on routing tracks, evenly spread along their edge and away from the corners, with
# their 0.288 um length inside the die (place_pin centres a pin on the location given). Every
# pin is also written to the pin table of the hand-off, which the floorplan check compares
# with the database.
proc xde_place_pins {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set die_width [expr {[$die dx] / double($dbu)}]
    set die_height [expr {[$die dy] / double($dbu)}]
    set corner 4.0

    set north [xde_north_pins]
    set west [xde_west_pins]
    set placed [concat $north $west]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {[$bterm getName] ni $placed} {
            error "pin_order: port [$bterm getName] has no place in the pin order"
        }
    }

    # north: M5, vertical tracks at 0.012 + n * 0.048
    set pitch [expr {floor(($die_width - 2 * $corner) / [llength $north] / 0.048) * 0.048}]
    set x [expr {0.012 + ceil(($corner - 0.012) / 0.048) * 0.048}]
    set y [expr {$die_height - 0.144}]
    set rows {}
    set index 0
    foreach pin $north {
        place_pin -pin_name $pin -layer M5 -location [list $x $y] -pin_size {0.024 0.288}
        lappend rows [list north $index $pin M5 $x $y]
        incr index
        set x [expr {$x + $pitch}]
    }

    # west: M4, horizontal tracks at 0.012 + n * 0.048
    set pitch [expr {floor(($die_height - 2 * $corner) / [llength $west] / 0.048) * 0.048}]
    set y [expr {0.012 + floor(($die_height - $corner - 0.012) / 0.048) * 0.048}]
    set x 0.144
    set index 0
    foreach pin $west {
        place_pin -pin_name $pin -layer M4 -location [list $x $y] -pin_size {0.288 0.024}
        lappend rows [list west $index $pin M4 $x $y]
        incr index
        set y [expr {$y - $pitch}]
    }

    # pin table
    set table [open $::build/reports/pin_order.txt w]
    puts $table "# $::top pin order: north edge from the west corner, west edge from the north corner"
    puts $table "# pin centres in um from the die's south-west corner, none on the south and east edges"
    puts $table [format "%-5s %5s  %-16s %-5s %9s %9s" edge index pin layer x y]
    foreach row $rows {
        puts $table [format "%-5s %5d  %-16s %-5s %9.3f %9.3f" {*}$row]
    }
    close $table
    puts "pin_order: [llength $rows] pins written to $::build/reports/pin_order.txt"
}
