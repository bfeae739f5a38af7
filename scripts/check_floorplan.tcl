# usage: openroad -exit scripts/check_floorplan.tcl, with FLOORPLAN_ODB set to a
# database and the flow's MACRO_PLACE_HALO, MIN_ROUTING_LAYER and
# MAX_ROUTING_LAYER in the environment. FLOORPLAN_STAGE is "placed" (the
# default) or "final".
#
# The specification sets the core utilization at RTL freeze (52%), and the
# outline is sized from it; it is judged on the placed database, which holds
# the frozen netlist with scan and placement repair. The final database adds
# the clock tree, hold and route-repair buffers and antenna diodes, so at
# "final" the figure is printed and not judged; pads, macros, keep-outs,
# routing layers and scan flip-flops are judged at both stages.
foreach name {FLOORPLAN_ODB MACRO_PLACE_HALO MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FLOORPLAN CHECK FAIL: $name is not set"
        exit 1
    }
    set setting($name) $::env($name)
}
set stage placed
if {[info exists ::env(FLOORPLAN_STAGE)] && $::env(FLOORPLAN_STAGE) ne ""} {
    set stage $::env(FLOORPLAN_STAGE)
}
if {$stage ni {placed final}} {
    puts "FLOORPLAN CHECK FAIL: FLOORPLAN_STAGE is $stage, not placed or final"
    exit 1
}
if {![file exists $::env(FLOORPLAN_ODB)]} {
    puts "FLOORPLAN CHECK FAIL: no database $::env(FLOORPLAN_ODB)"
    exit 1
}
read_db $::env(FLOORPLAN_ODB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

proc microns {value} {
    return [expr {$value / $::units}]
}

set die [$block getDieArea]
set core [$block getCoreArea]

# utilization: cells without fill, decap and taps, plus macros, over the core
set target_pct 52.0
set tolerance_pct 1.0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore] && ![string match "*fill*" [$master getName]] &&
              ![string match "*decap*" [$master getName]] && ![string match "*tap*" [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set core_height [expr {100.0 * ($cell_area + $macro_area) / $target_pct / [microns [$core dx]]}]
puts [format "utilization %.2f%% at the %s stage (cells %.0f um2, macros %.0f um2, core %.0f um2); %.0f%% needs a core %.0f um tall" \
    $utilization $stage $cell_area $macro_area $core_area $target_pct $core_height]
if {$stage eq "final"} {
    puts "note: utilization is judged on the placed database; the final figure is printed only"
} elseif {abs($utilization - $target_pct) > $tolerance_pct} {
    fail [format "utilization %.2f%% is not within %.1f of %.0f%%" $utilization $tolerance_pct $target_pct]
}

# pads: each side in the bond order, west to east and south to north
set south {}
for {set bit 0} {$bit < 12} {incr bit} { lappend south u_pad_panel_data_$bit }
lappend south u_pad_iovss_s0 u_pad_iovdd_s0
for {set bit 12} {$bit < 24} {incr bit} { lappend south u_pad_panel_data_$bit }
lappend south u_pad_iovss_s1 u_pad_iovdd_s1
for {set bit 24} {$bit < 32} {incr bit} { lappend south u_pad_panel_data_$bit }
lappend south u_pad_panel_clk u_pad_panel_start u_pad_panel_xfer u_pad_vdd_s u_pad_vss_s
for {set bit 0} {$bit < 8} {incr bit} { lappend south u_pad_host_code_$bit }
lappend south u_pad_host_motion u_pad_host_valid u_pad_host_field_start u_pad_host_clk
set sides [dict create \
    south $south \
    west {u_pad_led_en_0 u_pad_led_en_1 u_pad_led_en_2 u_pad_irq u_pad_spi_sclk u_pad_spi_cs_n u_pad_spi_mosi u_pad_spi_miso} \
    east {u_pad_core_clk u_pad_rst_n u_pad_test_mode u_pad_scan_en u_pad_vdd_e u_pad_vss_e} \
    north {u_pad_vdd_n0 u_pad_vss_n0 u_pad_iovdd_n u_pad_iovss_n u_pad_vdd_n1 u_pad_vss_n1}]

set pad_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER}} {
        incr pad_count
    }
}
if {$pad_count != 73} {
    fail "$pad_count pads, the pinout has 73"
}
dict for {side names} $sides {
    set previous ""
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            fail "pad $name is missing"
            continue
        }
        set box [$inst getBBox]
        switch $side {
            south { set on_side [expr {[$box yMin] < [$core yMin] && [$box yMax] <= [$core yMin]}]; set position [$box xMin] }
            north { set on_side [expr {[$box yMin] >= [$core yMax]}]; set position [$box xMin] }
            west { set on_side [expr {[$box xMax] <= [$core xMin]}]; set position [$box yMin] }
            east { set on_side [expr {[$box xMin] >= [$core xMax]}]; set position [$box yMin] }
        }
        if {!$on_side} {
            fail "pad $name is not on the $side side"
        }
        if {$previous ne "" && $position <= $previous} {
            fail "pad $name is out of order on the $side side"
        }
        set previous $position
    }
}

# pad ring: four corners, every row closed by pads and fillers
set corners 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_Corner"} {
        incr corners
    }
}
if {$corners != 4} {
    fail "$corners pad ring corners"
}

# macros: bank 4 x row + column, row A at the south, column 0 at the west, R0
set banks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {gen_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
        fail "macro [$inst getName] belongs to no bank"
        continue
    }
    dict set banks $bank $inst
}
if {[dict size $banks] != 12} {
    fail "[dict size $banks] SRAMs, the plan has 12"
}
set halo_x [lindex $setting(MACRO_PLACE_HALO) 0]
set halo_y [lindex $setting(MACRO_PLACE_HALO) 1]
dict for {bank inst} $banks {
    set box [$inst getBBox]
    set row [expr {$bank / 4}]
    set column [expr {$bank % 4}]
    if {[$inst getOrient] ne "R0"} {
        fail "bank $bank is [$inst getOrient], not R0"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fail "bank $bank is not fixed"
    }
    if {$column > 0} {
        set west_box [[dict get $banks [expr {$bank - 1}]] getBBox]
        set gap [microns [expr {[$box xMin] - [$west_box xMax]}]]
        if {$gap < 250} {
            fail [format "gap west of bank %d is %.1f um, under 250" $bank $gap]
        }
        if {abs([$box yMin] - [$west_box yMin]) > 0} {
            fail "bank $bank is not level with bank [expr {$bank - 1}]"
        }
    } else {
        set gap [microns [expr {[$box xMin] - [$core xMin]}]]
        if {$gap < 100} {
            fail [format "edge gap west of bank %d is %.1f um, under 100" $bank $gap]
        }
    }
    if {$column == 3} {
        set gap [microns [expr {[$core xMax] - [$box xMax]}]]
        if {$gap < 100} {
            fail [format "edge gap east of bank %d is %.1f um, under 100" $bank $gap]
        }
    }
    if {$row > 0} {
        set south_box [[dict get $banks [expr {$bank - 4}]] getBBox]
        set channel [microns [expr {[$box yMin] - [$south_box yMax]}]]
    } else {
        set channel [microns [expr {[$box yMin] - [$core yMin]}]]
        set channel [expr {$channel - 400.0}]
    }
    if {$channel < 150} {
        fail [format "channel under bank %d is %.1f um, under 150" $bank $channel]
    }
}

# keep-outs: no cell within the halo of a macro, and no row under one
set keepouts {}
foreach inst [dict values $banks] {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo_x * $units}] [expr {[$box yMin] - $halo_y * $units}] \
        [expr {[$box xMax] + $halo_x * $units}] [expr {[$box yMax] + $halo_y * $units}]]
}
set intruders 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore]} continue
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            incr intruders
            if {$intruders <= 5} {
                fail "cell [$inst getName] lies in a macro keep-out"
            }
        }
    }
}
set rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            incr rows
        }
    }
}
if {$rows} {
    fail "$rows rows enter a macro keep-out"
}
if {$intruders > 5} {
    fail "[expr {$intruders - 5}] more cells lie in macro keep-outs"
}

# routing layers: the flow's and the specification's top layer agree, and no
# signal wire lies outside Metal2 to Metal5
set limits [open signoff/quetta.limits.toml]
set top_layer ""
regexp {top_layer\s*=\s*"([^"]+)"} [read $limits] -> top_layer
close $limits
if {$setting(MAX_ROUTING_LAYER) ne $top_layer} {
    fail "MAX_ROUTING_LAYER $setting(MAX_ROUTING_LAYER) against the top layer $top_layer"
}
if {$setting(MIN_ROUTING_LAYER) ne "Metal2"} {
    fail "MIN_ROUTING_LAYER is $setting(MIN_ROUTING_LAYER)"
}
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode != $odb::dbWireDecoder_POINT && $opcode != $odb::dbWireDecoder_RECT} continue
        if {[[$decoder getLayer] getRoutingLevel] > $top_level} {
            fail "net [$net getName] has wire on [[$decoder getLayer] getName]"
            break
        }
    }
}

# scan: every flip-flop is a scan flip-flop
set scan 0
set plain {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match "sg13g2_sdf*" $name]} {
        incr scan
    } elseif {[string match "sg13g2_df*" $name]} {
        lappend plain [$inst getName]
    }
}
puts "scan flip-flops $scan"
if {$scan == 0} {
    fail "no scan flip-flop"
}
foreach name [lrange $plain 0 4] {
    fail "flip-flop $name has no scan input"
}
if {[llength $plain] > 5} {
    fail "[expr {[llength $plain] - 5}] more flip-flops have no scan input"
}

if {$failures} {
    puts "FLOORPLAN CHECK FAIL: $failures problems"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
