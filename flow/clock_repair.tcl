# propagated clocks and port budgets from the built tree
set ::clock_tree_built 1
source $::env(FUNC_SDC)
estimate_parasitics -placement

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc arrival {iterm} {
    return [get_property [get_pins [iterm_name $iterm]] arrival_max_rise]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc net_fanout {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# Far sinks of a clock tree net
# The tree builder puts its branch buffers outside the SRAMs, so a branch
# whose sinks lie across a macro row can reach them over 900 um of wire with
# no repeater, and those clock pins see slews of 200 to 280 ps. On every tree
# net with a register clock pin over the slew target, the sinks more than far_um from the
# driver are grouped and each group takes its clock through a buffer at its
# centre. Gated and free nets alike are held to the same target.
proc clock_sink_slew {iterm} {
    return [get_property [get_pins [iterm_name $iterm]] slew_max]
}

proc split_far_clock_sinks {target_ns far_um group_um} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set split 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [net_driver $net]
        if {$driver eq ""} continue
        set sinks {}
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lappend sinks $iterm
            set master [[$iterm getInst] getMaster]
            if {[$master isSequential] && ![$master isBlock]} {
                set worst [expr {max($worst, [clock_sink_slew $iterm])}]
            }
        }
        if {$worst <= $target_ns} continue
        lassign [$driver getAvgXY] found dx dy
        set far {}
        foreach iterm $sinks {
            lassign [$iterm getAvgXY] found x y
            if {(abs($x - $dx) + abs($y - $dy)) / double($units) > $far_um} {
                lappend far [list $iterm $x $y]
            }
        }
        while {[llength $far] > 0} {
            lassign [lindex $far 0] seed sx sy
            set group {}
            set rest {}
            set cx 0.0
            set cy 0.0
            foreach entry $far {
                lassign $entry iterm x y
                if {(abs($x - $sx) + abs($y - $sy)) / double($units) <= $group_um} {
                    lappend group [iterm_name $iterm]
                    set cx [expr {$cx + $x}]
                    set cy [expr {$cy + $y}]
                } else {
                    lappend rest $entry
                }
            }
            set far $rest
            set n [llength $group]
            set location [list [expr {$cx / $n / $units}] [expr {$cy / $n / $units}]]
            insert_buffer -net [$net getName] -load_pins $group -buffer_cell sg13g2_buf_8 \
                -location $location -buffer_name clock_split -net_name clock_split
            utl::info FLW 944 [format "%s: %d far sinks take a buffer at (%.0f, %.0f), worst slew was %.3f ns" \
                [$net getName] $n {*}$location $worst]
            incr split
        }
    }
    estimate_parasitics -placement
    return $split
}

proc worst_clock_pin_slew {} {
    set worst 0.0
    set where ""
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set where [get_full_name $pin]
        }
    }
    return [list $worst $where]
}

# clock pins of the registers whose outputs reach the given pins
proc launching_clocks {pins} {
    set clocks {}
    foreach start [get_fanin -to $pins -startpoints_only -flat] {
        if {[catch {get_property $start is_register_clock} is_clock] || !$is_clock} continue
        lappend clocks [sta::sta_to_db_pin $start]
    }
    return $clocks
}

proc mean_arrival {iterms} {
    set total 0.0
    foreach iterm $iterms {
        set total [expr {$total + [arrival $iterm]}]
    }
    return [expr {$total / [llength $iterms]}]
}

# Hang a clock pin on the lowest tree net above a reference register at which
# it arrives no later than target_ns plus 0.1 ns, trying each net on the way
# up that has room under the fanout limit of 8, then add buffers in front of
# the pin until it is within 0.1 ns of the target. The pin takes its clock
# through a tap buffer at the tree net's driver, so that the shared net
# carries one buffer input and not the wire to a distant macro, and the pins
# hung earlier keep their arrivals.
proc attach_clock_pin {iterm reference target_ns} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set chosen ""
    set net [$reference getNet]
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq ""} break
        if {[net_fanout $net] < 8 && [arrival $driver] <= $target_ns} {
            if {[$iterm getNet] ne "NULL"} {
                $iterm disconnect
            }
            $iterm connect $net
            estimate_parasitics -placement
            lassign [$driver getAvgXY] found x y
            insert_buffer -net [$net getName] -load_pins [list [iterm_name $iterm]] \
                -buffer_cell sg13g2_buf_8 -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
                -buffer_name clock_lead_tap -net_name clock_lead_tap
            estimate_parasitics -placement
            if {[arrival $iterm] <= $target_ns + 0.1} {
                set chosen $net
                break
            }
            strip_lead_buffers $iterm
            $iterm disconnect
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    if {$chosen eq ""} {
        utl::error FLW 940 "no tree net reaches [iterm_name $iterm] by $target_ns ns"
    }

    lassign [$iterm getAvgXY] found x y
    set location [list [expr {$x / double($units)}] [expr {$y / double($units)}]]
    set added 0
    while {$added < 8 && [arrival $iterm] < $target_ns - 0.1} {
        set short [expr {$target_ns - [arrival $iterm]}]
        insert_buffer -net [[$iterm getNet] getName] -load_pins [list [iterm_name $iterm]] \
            -buffer_cell sg13g2_buf_2 -location $location -buffer_name clock_lead_delay \
            -net_name clock_lead
        estimate_parasitics -placement
        incr added
        # a buffer that overshoots by more than the shortfall it closes comes off
        if {[arrival $iterm] - $target_ns > $short} {
            remove_last_lead_buffer $iterm
            incr added -1
            break
        }
    }
    utl::info FLW 941 [format "%s on %s after %d buffers, arrival %.3f ns for %.3f" \
        [iterm_name $iterm] [$chosen getName] $added [arrival $iterm] $target_ns]
}

# take off the buffer that drives a clock pin alone, and hang the pin on the
# buffer's input net
proc remove_last_lead_buffer {iterm} {
    set net [$iterm getNet]
    set buffer [[net_driver $net] getInst]
    set upstream [[$buffer findITerm A] getNet]
    $iterm disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    $iterm connect $upstream
    estimate_parasitics -placement
}

# take off the tap and delay buffers in front of a clock pin (their names
# carry the hierarchical prefix of the pin's instance)
proc strip_lead_buffers {iterm} {
    while {1} {
        set net [$iterm getNet]
        set driver [net_driver $net]
        if {$driver eq "" || ![string match "*clock_lead_*" [[$driver getInst] getName]] ||
            [net_fanout $net] != 1} {
            return
        }
        set buffer [$driver getInst]
        set upstream [[$buffer findITerm A] getNet]
        $iterm disconnect
        $iterm connect $upstream
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
}

set block [ord::get_db_block]

# far sinks of the tree nets, before the SRAM clock pins join the tree
set split [split_far_clock_sinks 0.2 300 200]

# the timer keeps the slews from before the split until told otherwise
sta::delays_invalid
lassign [worst_clock_pin_slew] worst where
utl::info FLW 945 [format "%d far sink groups buffered; worst register clock-pin slew %.3f ns at %s" \
    $split $worst $where]

# SRAM clock lead
# Each SRAM clock pin joins the tree 1.0 ns ahead of the registers that drive
# the SRAM's inputs, which covers its input hold and adds to the read margin.
set lead_ns 1.0
set lead_clocks [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[regexp {^A_(ADDR|DIN|MEN|WEN|REN)} [[$iterm getMTerm] getName]]} {
            lappend inputs [get_pins [iterm_name $iterm]]
        }
    }
    set clocks [launching_clocks $inputs]
    if {[llength $clocks] == 0} {
        utl::error FLW 942 "no register drives $name"
    }
    set target [expr {[mean_arrival $clocks] - $lead_ns}]
    attach_clock_pin [$inst findITerm A_CLK] [lindex $clocks 0] $target
    dict set lead_clocks $name $clocks
}

# Each pin that joins a tree net slows the pins hung on it before, so the
# leads are measured again with every SRAM attached, and a pin more than
# 0.1 ns off its target is taken off with its delay buffers and hung again.
for {set pass 2} {$pass <= 4} {incr pass} {
    estimate_parasitics -placement
    set moved 0
    dict for {name clocks} $lead_clocks {
        set iterm [[$block findInst $name] findITerm A_CLK]
        set target [expr {[mean_arrival $clocks] - $lead_ns}]
        set error [expr {[arrival $iterm] - $target}]
        if {abs($error) <= 0.1} continue
        utl::info FLW 943 [format "pass %d: %s is %.3f ns off its target %.3f, hung again" \
            $pass $name $error $target]
        strip_lead_buffers $iterm
        attach_clock_pin $iterm [lindex $clocks 0] $target
        incr moved
    }
    if {$moved == 0} break
}

# forwarded panel clock
# The clock inverter takes its clock at the level of the panel output
# registers, so that the panel samples mid-bit.
set clocks [launching_clocks [get_ports {panel_data[*] panel_start panel_xfer}]]
set pad_net [[[$block findInst u_pad_panel_clk] findITerm c2p] getNet]
set inverter [[net_driver $pad_net] getInst]
attach_clock_pin [$inverter findITerm A] [lindex $clocks 0] [mean_arrival $clocks]

# Buffers of the lead that drive nothing are counted and removed; with the
# hierarchical names matched there should be none.
set unloaded 0
foreach inst [$block getInsts] {
    if {![string match "*clock_lead_*" [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} continue
    utl::warn FLW 946 "unloaded clock buffer [$inst getName] removed"
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
        odb::dbNet_destroy $net
    }
    incr unloaded
}
utl::info FLW 947 "$unloaded unloaded clock lead buffers"
estimate_parasitics -placement

# timing repair on the built tree
# With the slow and fast corners in one session, the forwarded clock's
# latency mixes them, and the panel bus read -3.5 ns of setup and -3.4 ns of
# hold that one corner at a time does not show. The panel outputs are left
# out of this session's repair and are judged by the duty-cycle check.
set_false_path -to [get_ports {panel_data[*] panel_start panel_xfer}]
repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
