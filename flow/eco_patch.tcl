# DC balancing on the frozen chip's final database (make eco-chip). Frozen
# cells keep their places, and only the nets whose pins change are routed
# again.
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1

# frozen chip
# The start database lies in the frozen variant's results, outside this
# variant's RESULTS_DIR, so it is read here and not by load_design.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
file copy -force $::env(ECO_SDC) $::env(RESULTS_DIR)/5_route.sdc
read_sdc $::env(RESULTS_DIR)/5_route.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set db [ord::get_db]
set frozen [dict create]
foreach inst [$block getInsts] {
    dict set frozen [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

# registers by their RTL names, without the suffix that synthesis gives
set registers [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential]} {
        regsub {\$_[A-Z0-9_]+_$} [string map {\\ ""} [$inst getName]] "" name
        dict set registers $name $inst
    }
}

proc register {name} {
    if {![dict exists $::registers $name]} {
        utl::error FLW 980 "register $name is not in the database"
    }
    return [dict get $::registers $name]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        utl::error FLW 981 "[$inst getName]/$pin is not connected"
    }
    return $net
}

proc loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr count
        }
    }
    return $count
}

# A new load goes on the net, or on a buffered copy of it, that has room
# under the kit's fanout limit of 8 less one load for an antenna diode that
# routing may add. Without such a copy, repair_design splits the net.
proc tap {net} {
    set queue [list $net]
    while {[llength $queue] > 0} {
        set candidate [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[loads $candidate] < 7} {
            return $candidate
        }
        foreach iterm [$candidate getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isOutputSignal] && [string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
                lappend queue [pin_net $inst X]
            }
        }
    }
    utl::warn FLW 989 "[$net getName] and its buffered copies have no room for another load"
    return $net
}

proc output {name} {
    return [tap [pin_net [register $name] Q]]
}

proc new_net {name} {
    return [odb::dbNet_create $::block $name]
}

# a new cell with its pins on the given nets
set added {}
proc add_cell {master name connections} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    dict for {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    lappend ::added $inst
    return $inst
}

# A net that loses a pin keeps its wire to where the pin was, so it is routed
# again too.
set moved_nets {}
proc move_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    lappend ::moved_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
}

# a gate in front of a register's D pin, with "data" for the net that fed it
proc insert_at_data {register master name connections output} {
    set inst [register $register]
    set data [pin_net $inst D]
    set net [new_net ${name}_out]
    set pins [dict create $output $net]
    dict for {pin value} $connections {
        dict set pins $pin [expr {$value eq "data" ? $data : $value}]
    }
    add_cell $master $name $pins
    move_pin $inst D $net
}

# scan flip-flops, reset like their neighbours; clock, reset and scan pins
# are joined once the cells are placed
set flops {}
proc add_flop {name data} {
    set state [new_net $name]
    lappend ::flops [add_cell sg13g2_sdfrbpq_1 [format {%s$_DFF_PN0_} $name] [dict create D $data Q $state]]
    return $state
}

proc add_enable_flop {name data enable} {
    set state [new_net $name]
    set next [new_net ${name}_next]
    add_cell sg13g2_mux2_1 ${name}_hold [dict create A0 $state A1 $data S $enable X $next]
    lappend ::flops [add_cell sg13g2_sdfrbpq_1 [format {%s$_DFFE_PN0P_} $name] [dict create D $next Q $state]]
    return $state
}

# register block: CONTROL bit 1, written and read back at address 0x01
# The RTL's read register block_data[0][1] is block_data[113] here, since
# synthesis flattens the unpacked array with element 0 at the top.
set address {}
for {set bit 0} {$bit < 7} {incr bit} {
    lappend address [output "u_core/u_spi/reg_addr\[$bit\]"]
}
set address_low [new_net u_core/u_registers/control_address_low]
set address_high [new_net u_core/u_registers/control_address_high]
set control_write [new_net u_core/u_registers/control_write]
set control_read [new_net u_core/u_registers/control_read]
add_cell sg13g2_nor3_1 u_core/u_registers/control_address_low_gate \
    [dict create A [lindex $address 1] B [lindex $address 2] C [lindex $address 3] Y $address_low]
add_cell sg13g2_nor3_1 u_core/u_registers/control_address_high_gate \
    [dict create A [lindex $address 4] B [lindex $address 5] C [lindex $address 6] Y $address_high]
add_cell sg13g2_and4_1 u_core/u_registers/control_write_gate [dict create \
    A $address_low B $address_high C [lindex $address 0] D [output u_core/u_spi/reg_write] X $control_write]
set dc_balance [add_enable_flop u_core/u_registers/dc_balance [output {u_core/u_spi/reg_wdata[1]}] $control_write]
add_cell sg13g2_and4_1 u_core/u_registers/control_read_gate [dict create \
    A $address_low B [lindex $address 0] C [output u_core/u_spi/reg_read] D $dc_balance X $control_read]
insert_at_data {u_core/u_registers/block_data[113]} sg13g2_or2_1 u_core/u_registers/control_read_merge \
    [dict create A data B $control_read] X

# sequencer: frame polarity, and the bit and polarity of each load command
# A frame begins at the slot 0 command of a red field, the command that
# completion issues while display_color is 0.
set command [tap [pin_net [register u_core/u_sequencer/load_begin] D]]
set display_red [new_net u_core/u_sequencer/display_red]
set frame_begin [new_net u_core/u_sequencer/frame_begin]
set frame_toggle [new_net u_core/u_sequencer/frame_toggle]
set inverted_next [new_net u_core/u_sequencer/inverted_next]
add_cell sg13g2_nor2_1 u_core/u_sequencer/display_red_gate [dict create \
    A [output {u_core/u_sequencer/display_color[0]}] B [output {u_core/u_sequencer/display_color[1]}] Y $display_red]
add_cell sg13g2_and2_1 u_core/u_sequencer/frame_begin_gate [dict create \
    A [output u_core/u_sequencer/complete] B $display_red X $frame_begin]
set frame_inverted [add_flop u_core/u_sequencer/frame_inverted $inverted_next]
add_cell sg13g2_xor2_1 u_core/u_sequencer/frame_toggle_gate [dict create \
    A $frame_inverted B $frame_begin X $frame_toggle]
add_cell sg13g2_and2_1 u_core/u_sequencer/inverted_next_gate [dict create \
    A $dc_balance B $frame_toggle X $inverted_next]
set load_balance [add_enable_flop u_core/u_sequencer/load_balance $dc_balance $command]
set load_inverted [add_enable_flop u_core/u_sequencer/load_inverted $inverted_next $command]

# panel output: plane polarity, data inversion and the second strobe cycle
# Each data bit is inverted behind its frozen gating, as
# (word & window) ^ (inverted & window), which equals the RTL's
# (word ^ inverted) & window.
set word_arrived [output {u_core/u_panel/begin_delay[2]}]
set plane_balance [add_enable_flop u_core/u_panel/plane_balance $load_balance $word_arrived]
set plane_inverted [add_enable_flop u_core/u_panel/plane_inverted $load_inverted $word_arrived]
set plane_window [new_net u_core/u_panel/plane_window]
set inverted_window [new_net u_core/u_panel/inverted_window]
add_cell sg13g2_nor2b_1 u_core/u_panel/plane_window_gate [dict create \
    A [output u_core/u_sequencer/load_abort] B_N [output u_core/u_panel/word_active] Y $plane_window]
add_cell sg13g2_and2_1 u_core/u_panel/inverted_window_gate [dict create \
    A $plane_inverted B $plane_window X $inverted_window]
for {set bit 0} {$bit < 32} {incr bit} {
    insert_at_data "u_core/u_panel/data_out\[$bit\]" sg13g2_xor2_1 u_core/u_panel/data_invert_$bit \
        [dict create A data B $inverted_window] X
}

set strobe_first [pin_net [register u_core/u_panel/panel_xfer] D]
set strobe_second_next [new_net u_core/u_panel/strobe_second_next]
add_cell sg13g2_and2_1 u_core/u_panel/strobe_second_gate [dict create \
    A $strobe_first B $plane_balance X $strobe_second_next]
set strobe_second [add_flop u_core/u_panel/strobe_second $strobe_second_next]
insert_at_data u_core/u_panel/panel_xfer sg13g2_or2_1 u_core/u_panel/strobe_merge \
    [dict create A data B $strobe_second] X
utl::info FLW 982 "[llength $added] cells added, [llength $flops] of them flip-flops"

# first places
# Each new cell goes to the mean place of the cells that drive its inputs and
# of those that its output drives, new cells at their last estimate, and the
# detailed placer then finds it a free site nearby.
proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set new_places [dict create]
for {set round 0} {$round < 8} {incr round} {
    foreach inst $added {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                if {[$other isOutputSignal] == [$iterm isOutputSignal]} continue
                set neighbour [$other getInst]
                if {[dict exists $new_places [$neighbour getName]]} {
                    lassign [dict get $new_places [$neighbour getName]] x y
                } elseif {[dict exists $frozen [$neighbour getName]]} {
                    lassign [center $neighbour] x y
                } else {
                    continue
                }
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count > 0} {
            dict set new_places [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}
foreach inst $added {
    lassign [dict get $new_places [$inst getName]] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# Cells of the start are locked while the new and resized ones are
# legalized, so that none of them moves.
proc legalize {} {
    set kept {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::frozen $name] && [dict get $::frozen $name] eq [[$inst getMaster] getName] &&
            [$inst getPlacementStatus] eq "PLACED"} {
            lappend kept $inst
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst $kept {
        $inst setPlacementStatus PLACED
    }
}
legalize

# clock, reset and scan enable
# Each new flip-flop takes these from the nearest flip-flop of the register
# block, SPI port, sequencer or panel output whose net has room, as for tap.
# These blocks are all on the ungated core_clk tree and the core reset.
proc distance {from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

set neighbours {}
dict for {name inst} $registers {
    if {[regexp {^u_core/u_(registers|spi|sequencer|panel)/} $name]} {
        lappend neighbours $inst
    }
}
foreach flop $flops {
    foreach pin {CLK RESET_B SCE} {
        set best ""
        foreach neighbour $neighbours {
            set net [pin_net $neighbour $pin]
            if {[loads $net] >= 7} continue
            set gap [distance [center $flop] [center $neighbour]]
            if {$best eq "" || $gap < $nearest} {
                set best $net
                set nearest $gap
            }
        }
        [$flop findITerm $pin] connect $best
    }
}

# scan chain
# The new flip-flops join the chain among 1 to 7 whose last flip-flop is
# nearest them, between that flip-flop and the chain's scan-out mux, each
# after the one nearest it.
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc chain_source {net} {
    while {1} {
        set inst [driver $net]
        if {$inst eq "NULL" || ![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [pin_net $inst A]
    }
}

proc scan_out_mux {chain} {
    set pad [$::block findInst u_pad_panel_data_$chain]
    set mux [chain_source [pin_net $pad c2p]]
    if {$mux eq "NULL" || ![string match "sg13g2_mux2_*" [[$mux getMaster] getName]]} {
        utl::error FLW 983 "panel_data\[$chain\] has no scan-out mux"
    }
    return $mux
}

proc chain_flops {chain} {
    set flops {}
    set inst [chain_source [pin_net [scan_out_mux $chain] A1]]
    while {$inst ne "NULL" && [[$inst getMaster] isSequential]} {
        set flops [linsert $flops 0 $inst]
        set inst [chain_source [pin_net $inst SCD]]
    }
    return $flops
}

set middle_x 0
set middle_y 0
foreach flop $flops {
    lassign [center $flop] x y
    incr middle_x $x
    incr middle_y $y
}
set middle [list [expr {$middle_x / [llength $flops]}] [expr {$middle_y / [llength $flops]}]]
set scan_chain ""
for {set chain 1} {$chain < 8} {incr chain} {
    set tail [lindex [chain_flops $chain] end]
    set gap [distance $middle [center $tail]]
    if {$scan_chain eq "" || $gap < $nearest} {
        set scan_chain $chain
        set nearest $gap
        set point [center $tail]
    }
}

set mux [scan_out_mux $scan_chain]
set previous [pin_net $mux A1]
set remaining $flops
while {[llength $remaining] > 0} {
    set next [lindex $remaining 0]
    foreach flop $remaining {
        if {[distance $point [center $flop]] < [distance $point [center $next]]} {
            set next $flop
        }
    }
    set remaining [lsearch -all -inline -exact -not $remaining $next]
    [$next findITerm SCD] connect $previous
    set previous [pin_net $next Q]
    set point [center $next]
}
move_pin $mux A1 $previous
utl::info FLW 984 "[llength $flops] flip-flops stitched at the tail of scan chain $scan_chain"

# repair
# New nets are estimated from placement and the frozen nets keep their
# extracted parasitics, which are read over the estimates.
proc report_eco {label} {
    puts "eco $label:"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

estimate_parasitics -placement
read_spef $::env(ECO_SPEF)
report_eco "before repair"

repair_design
repair_timing -setup -setup_margin 0 -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -verbose
legalize
report_eco "after repair"

# nets of new and resized cells, and nets that lost a pin
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $frozen $name] || [dict get $frozen $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
set nets $moved_nets
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend nets $net
        }
    }
}
set nets [lsort -unique $nets]
foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 985 "[llength $changed] cells added or resized, [llength $nets] nets routed again"

# routing
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log
if {![design_is_routed]} {
    utl::error FLW 986 "the ECO left unrouted nets"
}

# chain description, traced from the scan-out muxes
proc clock_pad {net} {
    while {1} {
        set inst [driver $net]
        if {$inst eq "NULL"} {
            utl::error FLW 987 "clock net [$net getName] has no driver"
        }
        if {[[$inst getMaster] isPad]} {
            return [$inst getName]
        }
        set input [expr {[$inst findITerm GCLK] ne "NULL" ? "CLK" : "A"}]
        set net [pin_net $inst $input]
    }
}

set description [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < 8} {incr chain} {
    set chain_list [chain_flops $chain]
    set clock [clock_pad [pin_net [lindex $chain_list 0] CLK]]
    puts $description "chain $chain [llength $chain_list] $clock u_pad_host_code_$chain u_pad_panel_data_$chain"
    set position 0
    foreach inst $chain_list {
        puts $description "$chain $position [$inst getName]"
        incr position
    }
    utl::info FLW 988 "scan chain $chain: [llength $chain_list] flip-flops on $clock"
}
close $description

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
