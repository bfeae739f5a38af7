# Hold, slew and capacitance repair on the routed chip, on the parasitics that
# sign-off extracts from it (ECO_SPEF_DIR, one SPEF a corner), in the mode
# whose constraints ECO_SDC names. Cells that the
# repair leaves alone are locked while the new ones are legalized, and only
# the nets that touch a new or resized cell are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design $::env(ECO_INPUT) $::env(ECO_SDC)
source $::env(FASTROUTE_TCL)

foreach {corner name} {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} {
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/$name.spef
}

proc report_eco {label} {
    puts "route eco $label:"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_eco "before repair"

set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

# SRAM clock lead
# Each bank's clock pin is brought within 0.9 to 1.1 ns of lead on its
# launching registers, the window that scripts/check_clock_lead.tcl allows
# less 0.1 ns, by taking off or adding delay buffers in front of the pin.
# Nets whose pins the trim changes lose sign-off's parasitics for the moved
# pins: the timer hangs a new pin on the driver's node, so a delay buffer at
# the end of the tap's 1 mm net read 0.15 ns early, and the lead after the
# next extraction came out 0.2 ns under the trim's figure (bank 10 of the
# rebuild from an empty build folder: 1.002 ns by the trim, 0.773 ns by the
# clock lead check). Each such net is therefore estimated again from
# placement, with the clock wire on Metal4 and Metal5 as in the tree stage,
# and the first delay buffer behind the tap, which carries the long wire,
# stays in place unless the lead is under the check's 0.8 ns: otherwise
# only the short nets between it and the SRAM are cut.
set_wire_rc -clock -layers {Metal4 Metal5}

proc estimate_nets {names} {
    foreach name $names {
        set net [sta::find_net $name]
        if {$net ne "NULL" && $net ne ""} {
            est::estimate_parasitic_net $net
        }
    }
    sta::delays_invalid
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc sram_lead {clock launch} {
    sta::worst_slack -max
    set total 0.0
    foreach pin $launch {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $launch] - [get_property $clock arrival_max_rise]}]
}

# Tap and delay buffers that the tree stage left without a load are removed,
# and with them any buffer that only fed a removed one.
set lead_nets {}
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match "*clock_lead_*" $name]} continue
        set net [[$inst findITerm X] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] > 1} continue
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        lappend lead_nets [$input getName]
        utl::info FLW 955 "unloaded clock buffer $name removed"
        incr removed
    }
}
sta::worst_slack -max
foreach sram [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_2048x64_c2_bm_bist" *] {
    set name [get_full_name $sram]
    set clock [get_pins -of_objects $sram -filter "name == A_CLK"]
    set inputs [lsearch -all -inline -regexp [lmap pin [get_pins -of_objects $sram -filter "direction == input"] \
        {get_full_name $pin}] {/A_(ADDR|DIN|MEN|WEN|REN)}]
    set launch {}
    foreach start [get_fanin -to [get_pins $inputs] -startpoints_only -flat] {
        if {![catch {get_property $start is_register_clock} is_clock] && $is_clock} {
            lappend launch $start
        }
    }
    set iterm [sta::sta_to_db_pin $clock]
    set before [sram_lead $clock $launch]

    # too little lead: delay buffers come off first, then the tap buffer
    # takes its clock one tree level higher, at most three times
    set raised 0
    while {[sram_lead $clock $launch] < 0.9} {
        set net [$iterm getNet]
        set driver [net_driver $net]
        if {[string match "*clock_lead_delay*" [$driver getName]] && [llength [$net getITerms]] == 2} {
            set upstream [[$driver findITerm A] getNet]
            set feeder [net_driver $upstream]
            if {[sram_lead $clock $launch] >= 0.8 &&
                ($feeder eq "" || ![string match "*clock_lead_delay*" [$feeder getName]])} break
            $iterm disconnect
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            $iterm connect $upstream
            lappend lead_nets [$upstream getName]
            estimate_nets [list [$upstream getName]]
            continue
        }
        if {![string match "*clock_lead_tap*" [$driver getName]] || $raised == 3} break
        set tap_input [$driver findITerm A]
        set tree_net [$tap_input getNet]
        set tree_driver [net_driver $tree_net]
        if {$tree_driver eq "" || [$tree_driver findITerm A] eq "NULL"} break
        set parent [[$tree_driver findITerm A] getNet]
        set loads 0
        foreach term [$parent getITerms] {
            if {[$term isInputSignal]} {
                incr loads
            }
        }
        if {$loads >= 8} break
        $tap_input disconnect
        $tap_input connect $parent
        lappend lead_nets [$tree_net getName] [$parent getName]
        estimate_nets [list [$tree_net getName] [$parent getName]]
        incr raised
    }

    set units [$block getDbUnitsPerMicron]
    lassign [$iterm getAvgXY] found x y
    set location [list [expr {$x / double($units)}] [expr {$y / double($units)}]]
    set added 0
    while {$added < 16 && [sram_lead $clock $launch] > 1.1} {
        set excess [expr {[sram_lead $clock $launch] - 1.0}]
        set feed [[$iterm getNet] getName]
        insert_buffer -net $feed -load_pins [list [get_full_name $clock]] \
            -buffer_cell sg13g2_buf_2 -location $location -buffer_name clock_lead_delay -net_name clock_lead
        estimate_nets [list $feed [[$iterm getNet] getName]]
        incr added
        if {1.0 - [sram_lead $clock $launch] > $excess} {
            set net [$iterm getNet]
            set driver [net_driver $net]
            set upstream [[$driver findITerm A] getNet]
            $iterm disconnect
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            $iterm connect $upstream
            estimate_nets [list [$upstream getName]]
            incr added -1
            break
        }
    }
    utl::info FLW 953 [format "%s leads by %.3f ns, %.3f after the ECO with %d buffers added, tap raised %d levels" \
        $name $before [sram_lead $clock $launch] $added $raised]
}

# Slew and capacitance on the extracted parasitics
# repair_design buffers by its own wire estimate, which reads a new net as
# having no wire ("no estimated parasitics"), so on sign-off's parasitics it
# leaves most long-net misses in place. Each driver whose load is over its
# limit, or whose net brings a pin over the slew limit, is first sized one
# drive strength up, up to three times, with the routed net's extracted
# parasitics kept; pads and SRAMs are not sized.
proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc limit_violators {} {
    set file $::env(REPORTS_DIR)/route_eco_limits.rpt
    report_check_types -max_slew -max_capacitance -violators -max_count 100000 -digits 4 > $file
    set handle [open $file]
    set pins {}
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    close $handle
    return [lsort -unique $pins]
}

proc upsize_over_limits {} {
    set sized 0
    for {set round 1} {$round <= 3} {incr round} {
        set drivers {}
        foreach name [limit_violators] {
            set pin [get_pins -quiet [escaped $name]]
            if {[llength $pin] != 1} continue
            if {[get_property $pin direction] ne "output"} {
                set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
                if {[llength $pin] != 1} continue
            }
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            if {[string match "sg13g2_IOPad*" $master] || [string match "RM_IHPSG13*" $master]} continue
            dict set drivers [get_full_name $cell] $master
        }
        if {[dict size $drivers] == 0} break
        dict for {cell master} $drivers {
            if {![regexp {^(sg13g2_.*)_([0-9]+)$} $master -> base drive]} continue
            set next ""
            set best 0
            foreach lib_cell [get_lib_cells */${base}_*] {
                set candidate [get_name $lib_cell]
                if {[regexp "^${base}_(\[0-9\]+)\$" $candidate -> size] && $size > $drive &&
                    ($next eq "" || $size < $best)} {
                    set next $candidate
                    set best $size
                }
            }
            if {$next eq ""} {
                utl::warn FLW 956 "$cell ($master) has no stronger drive"
                continue
            }
            replace_cell [get_cells [escaped $cell]] [lindex [get_lib_cells */$next] 0]
            utl::info FLW 957 "round $round: $cell sized from $master to $next"
            incr sized
        }
    }
    return $sized
}
utl::info FLW 958 "[upsize_over_limits] drivers sized up on extracted parasitics"

repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -verbose
repair_timing -setup -setup_margin 0 -verbose

# new and resized cells, and the nets on their pins
set changed {}
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            lappend kept $inst
        }
    } else {
        lappend changed $inst
    }
}
utl::info FLW 950 "[llength $changed] cells added or resized by the ECO"

foreach inst $kept {
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $kept {
    $inst setPlacementStatus PLACED
}

set nets {}
foreach name $lead_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        lappend nets $net
    }
}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend nets $net
        }
    }
}
foreach net [lsort -unique $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 951 "[llength [lsort -unique $nets]] nets routed again"

global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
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
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if {![design_is_routed]} {
    utl::error FLW 952 "the ECO left unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
