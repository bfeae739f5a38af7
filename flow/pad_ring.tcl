set pad_width 80
set pad_depth 180
set ring_offset [expr {70 + 70}]

# pad rows inside the bond pads and seal ring
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
    -corner_site IOLibCSite -offset $ring_offset

# pad supply rails
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# bond order
set south {}
for {set bit 0} {$bit < 12} {incr bit} { lappend south u_pad_panel_data_$bit }
lappend south u_pad_iovss_s0 u_pad_iovdd_s0
for {set bit 12} {$bit < 24} {incr bit} { lappend south u_pad_panel_data_$bit }
lappend south u_pad_iovss_s1 u_pad_iovdd_s1
for {set bit 24} {$bit < 32} {incr bit} { lappend south u_pad_panel_data_$bit }
lappend south u_pad_panel_clk u_pad_panel_start u_pad_panel_xfer u_pad_vdd_s u_pad_vss_s
for {set bit 0} {$bit < 8} {incr bit} { lappend south u_pad_host_code_$bit }
lappend south u_pad_host_motion u_pad_host_valid u_pad_host_field_start u_pad_host_clk

set west {u_pad_led_en_0 u_pad_led_en_1 u_pad_led_en_2 u_pad_irq
    u_pad_spi_sclk u_pad_spi_cs_n u_pad_spi_mosi u_pad_spi_miso}
set east_signals {u_pad_core_clk u_pad_rst_n u_pad_test_mode u_pad_scan_en}
set east_supplies {u_pad_vdd_e u_pad_vss_e}
set north_groups {{u_pad_vdd_n0 u_pad_vss_n0} {u_pad_iovdd_n u_pad_iovss_n} {u_pad_vdd_n1 u_pad_vss_n1}}

# a supply pad keeps a 1 um filler to each neighbour, a guard against the
# kit's abutment rules that costs 9 um of die width
proc place_pad_group {row start names} {
    set block [ord::get_db_block]
    set position $start
    set previous_supply 0
    set previous ""
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            utl::error FLW 901 "pad $name is missing from the netlist"
        }
        set supply [expr {[[$inst getMaster] getType] eq "PAD_POWER"}]
        if {$previous ne "" && ($supply || $previous_supply)} {
            set position [expr {$position + 1}]
        }
        place_pad -row $row -location $position $name
        set position [expr {$position + [[$inst getMaster] getWidth] / double([$block getDbUnitsPerMicron])}]
        set previous_supply $supply
        set previous $name
    }
    return $position
}

set die [ord::get_die_area]
set die_width [expr {[lindex $die 2] - [lindex $die 0]}]
set die_height [expr {[lindex $die 3] - [lindex $die 1]}]
set row_start [expr {$ring_offset + $pad_depth}]

# the south row fills its side exactly: it sets the die width
set south_end [place_pad_group IO_SOUTH $row_start $south]
if {abs($south_end - ($die_width - $row_start)) > 0.001} {
    utl::error FLW 902 "south pads end at $south_end, the row ends at [expr {$die_width - $row_start}]"
}

# west and east signal pads at the south end, next to the sequencer, the
# register port and the clock root
place_pad_group IO_WEST $row_start $west
place_pad_group IO_EAST $row_start $east_signals
set row_length [expr {$die_height - 2 * $row_start}]
place_pad_group IO_EAST [expr {$row_start + round($row_length / 2) - $pad_width}] $east_supplies

# north supplies spread over the side
set row_length [expr {$die_width - 2 * $row_start}]
set index 0
foreach group $north_groups {
    incr index
    set centre [expr {$row_start + $row_length * $index / 4.0}]
    place_pad_group IO_NORTH [expr {round($centre) - $pad_width}] $group
}

place_corners sg13g2_Corner

set fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000
    sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$fillers
}

connect_by_abutment

place_bondpad -bond bondpad_70x70 u_pad_* -offset [list 5.0 -70.0]

# Signals stay on Metal1 to Metal5, ports included. The bond pad and the pad
# cell join the port's net on TopMetal2 inside their own cells, so each
# port's pin is drawn on the pad cell's Metal5 shape of its pad pin instead
# of on the bond pad.
set block [ord::get_db_block]
set metal5 [[[ord::get_db] getTech] findLayer Metal5]
set moved 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} continue
    set shape ""
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] ne "pad" || ![string match "sg13g2_IOPad*" [[[$iterm getInst] getMaster] getName]]} continue
        # the pad pin has one rectangle, repeated on Metal2 to TopMetal2
        set has_metal5 0
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq $metal5} {
                    set has_metal5 1
                }
            }
        }
        if {$has_metal5} {
            set box [$iterm getBBox]
            set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {$shape eq ""} {
        utl::error FLW 930 "port [$bterm getName] reaches no Metal5 shape of a pad pin"
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $metal5 {*}$shape
    $bpin setPlacementStatus FIRM
    incr moved
}
utl::info FLW 931 "$moved port pins drawn on Metal5 at their pad pins"

remove_io_rows
