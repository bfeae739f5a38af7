# sourced after global placement (POST_GLOBAL_PLACE_TCL), ahead of resizing and the clock tree
proc scan_pad_net {block pad pin} {
    set inst [$block findInst $pad]
    if {$inst eq "NULL"} {
        utl::error FLW 960 "pad $pad is missing"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        utl::error FLW 961 "pad $pad has no net on $pin"
    }
    return $net
}

proc scan_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_distance {from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# the cell that drives a net, looking through buffers
proc scan_source {net} {
    while {1} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![string match "sg13g2_buf_*" [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
}

# the clock pad behind buffers and clock gates names the domain
proc scan_clock_root {net} {
    while {1} {
        set source [scan_source $net]
        if {$source eq "NULL"} {
            utl::error FLW 962 "clock net [$net getName] has no driver"
        }
        if {[[$source getMaster] isPad]} {
            return [$source getName]
        }
        if {[[$source getMaster] findMTerm GCLK] eq "NULL"} {
            utl::error FLW 974 "clock net [$net getName] is driven by [[$source getMaster] getName] [$source getName]"
        }
        set net [[$source findITerm CLK] getNet]
    }
}

# Flops are visited in columns of the given width, up one column and down the
# next. A macro row turns the direction of travel, so that each tier, macro row
# and the channel above it, is crossed once and no path jumps over an SRAM.
proc scan_path {flops places boundaries x_west x_east column_width} {
    set keyed {}
    foreach inst $flops {
        lassign [dict get $places $inst] x y
        set tier 0
        foreach boundary $boundaries {
            if {$y >= $boundary} {
                incr tier
            }
        }
        if {$tier % 2 == 0} {
            set column [expr {int(($x_east - $x) / $column_width)}]
        } else {
            set column [expr {int(($x - $x_west) / $column_width)}]
        }
        set height [expr {$column % 2 == 0 ? $y : -$y}]
        lappend keyed [list $inst $tier $column $height]
    }
    set keyed [lsort -integer -index 3 $keyed]
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    return [lmap item $keyed {lindex $item 0}]
}

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

# scan ports
set scan_enable [scan_pad_net $block u_pad_scan_en p2c]
set chain_count 8
set scan_in {}
set scan_out {}
set heads {}
set tails {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend scan_in [scan_pad_net $block u_pad_host_code_$chain p2c]
    lappend heads [scan_center [$block findInst u_pad_host_code_$chain]]
    set mux [scan_source [scan_pad_net $block u_pad_panel_data_$chain c2p]]
    if {$mux eq "NULL"} {
        utl::error FLW 975 "panel_data\[$chain\] has no driver"
    }
    if {![string match "sg13g2_mux2_*" [[$mux getMaster] getName]] ||
        [scan_source [[$mux findITerm S] getNet]] ne [$block findInst u_pad_scan_en]} {
        utl::error FLW 963 "panel_data\[$chain\] is driven by [[$mux getMaster] getName] [$mux getName],\
            not by a scan-out mux on scan_en"
    }
    lappend scan_out $mux
    lappend tails [scan_center $mux]
}

# flops by clock domain
set domains [dict create]
set roots [dict create]
set places [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [$master findMTerm GCLK] ne "NULL"} {
        continue
    }
    if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL" || [$master findMTerm Q] eq "NULL"} {
        utl::error FLW 964 "flip-flop [$inst getName] ([$master getName]) has no scan input"
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
        utl::error FLW 965 "flip-flop [$inst getName] has no clock"
    }
    set clock_name [$clock_net getName]
    if {![dict exists $roots $clock_name]} {
        dict set roots $clock_name [scan_clock_root $clock_net]
    }
    dict lappend domains [dict get $roots $clock_name] $inst
    dict set places $inst [scan_center $inst]
}
foreach pad {u_pad_host_clk u_pad_core_clk} {
    if {![dict exists $domains $pad]} {
        utl::error FLW 966 "no flip-flop is clocked from $pad"
    }
}
if {[dict size $domains] != 2} {
    utl::error FLW 967 "flip-flops on clocks other than host_clk and core_clk: [dict keys $domains]"
}

# tiers between macro rows
set boundaries {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend boundaries [[$inst getBBox] yMin]
    }
}
set boundaries [lsort -unique -integer $boundaries]

# The column width was found by trial on the placed chip: 20 um gave 234 mm of
# chain wire, against 238 mm at 15 um and 269 mm at 40 um.
set column_width [expr {int(20 * $units)}]
set paths [dict create]
dict for {domain flops} $domains {
    dict set paths $domain [scan_path $flops $places $boundaries [$core xMin] [$core xMax] $column_width]
}

# synchronizers
# Each second stage is moved to follow its first stage, so that the first
# stage's output feeds that flop alone and never ends a chain, as the crossing
# rules require.
set followers [dict create]
foreach first [dict keys $places] {
    if {![string match "*sync*/first*" [$first getName]]} {
        continue
    }
    set seconds {}
    foreach iterm [[[$first findITerm Q] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [dict exists $places [$iterm getInst]]} {
            lappend seconds [$iterm getInst]
        }
    }
    if {[llength $seconds] != 1} {
        utl::error FLW 969 "synchronizer stage [$first getName] feeds [llength $seconds] flip-flops"
    }
    dict set followers $first [lindex $seconds 0]
}
if {[dict size $followers] == 0} {
    utl::error FLW 968 "no synchronizer first stage found"
}
dict for {first second} $followers {
    set domain [dict get $roots [[[$first findITerm CLK] getNet] getName]]
    if {[dict get $roots [[[$second findITerm CLK] getNet] getName]] ne $domain} {
        utl::error FLW 973 "synchronizer stages [$first getName] and [$second getName] are on different clocks"
    }
    set path [dict get $paths $domain]
    set position [lsearch -exact $path $second]
    set path [lreplace $path $position $position]
    set position [lsearch -exact $path $first]
    dict set paths $domain [linsert $path [expr {$position + 1}] $second]
}

# chain 0 takes the host_clk domain, chains 1 to 7 share the core_clk path
# and never split a synchronizer
set chains [dict create]
dict set chains 0 [dict get $paths u_pad_host_clk]
set core_path [dict get $paths u_pad_core_clk]
set start 0
for {set chain 1} {$chain < $chain_count} {incr chain} {
    set end [expr {$start + ([llength $core_path] - $start) / ($chain_count - $chain) - 1}]
    if {[dict exists $followers [lindex $core_path $end]]} {
        incr end
    }
    dict set chains $chain [lrange $core_path $start $end]
    set start [expr {$end + 1}]
}

# each chain runs from the end nearer its host_code pad
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops [dict get $chains $chain]
    set head [lindex $heads $chain]
    set tail [lindex $tails $chain]
    set first [dict get $places [lindex $flops 0]]
    set last [dict get $places [lindex $flops end]]
    if {[scan_distance $head $last] + [scan_distance $first $tail] <
        [scan_distance $head $first] + [scan_distance $last $tail]} {
        set flops [lreverse $flops]
        dict for {first second} $followers {
            set position [lsearch -exact $flops $second]
            if {$position >= 0 && [lindex $flops [expr {$position + 1}]] eq $first} {
                set flops [lreplace $flops $position [expr {$position + 1}] $first $second]
            }
        }
        dict set chains $chain $flops
    }
}

dict for {first second} $followers {
    dict for {chain flops} $chains {
        set position [lsearch -exact $flops $first]
        if {$position >= 0 && [lindex $flops [expr {$position + 1}]] ne $second} {
            utl::error FLW 970 "synchronizer stage [$first getName] in chain $chain is not followed by its second stage"
        }
    }
}

# stitch
# Nets that lose their last load here come from tie cells, which are removed
# with them.
# Each chain's scan input passes an AND gate with scan_en ahead of its head,
# so that func mode's scan_en = 0 holds the heads' SCD pins at 0 and host_code
# reaches no scan data pin outside shift. The gate stands at the head flop and
# is legalized with the rest.
set released {}
set gate_master [[ord::get_db] findMaster sg13g2_and2_1]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set head_flop [lindex [dict get $chains $chain] 0]
    set gate [odb::dbInst_create $block $gate_master scan_in_gate_$chain]
    set gated [odb::dbNet_create $block scan_in_gated_$chain]
    [$gate findITerm A] connect [lindex $scan_in $chain]
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm X] connect $gated
    $gate setLocation {*}[$head_flop getLocation]
    $gate setPlacementStatus PLACED
    set previous $gated
    set position 0
    foreach inst [dict get $chains $chain] {
        foreach {pin net} [list SCD $previous SCE $scan_enable] {
            set iterm [$inst findITerm $pin]
            if {[$iterm getNet] ne "NULL"} {
                lappend released [$iterm getNet]
                $iterm disconnect
            }
            $iterm connect $net
        }
        set output [$inst findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block scan_chain_${chain}_$position]
            $output connect $previous
        }
        incr position
    }
    set iterm [[lindex $scan_out $chain] findITerm A1]
    if {[$iterm getNet] ne "NULL"} {
        lappend released [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect $previous
}
set ties 0
foreach net [lsort -unique $released] {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0 && [llength $drivers] == 1 &&
        [string match "sg13g2_tie*" [[[lindex $drivers 0] getMaster] getName]]} {
        odb::dbInst_destroy [lindex $drivers 0]
        odb::dbNet_destroy $net
        incr ties
    }
}

# chain report and description
if {[info exists ::env(SCAN_CHAIN_FILE)]} {
    set chain_file $::env(SCAN_CHAIN_FILE)
} else {
    set chain_file $::env(RESULTS_DIR)/scan_chains.txt
}
set description [open $chain_file w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops [dict get $chains $chain]
    set clock [dict get $roots [[[[lindex $flops 0] findITerm CLK] getNet] getName]]
    set point [lindex $heads $chain]
    set wire 0
    foreach inst $flops {
        set wire [expr {$wire + [scan_distance $point [dict get $places $inst]]}]
        set point [dict get $places $inst]
    }
    set wire [expr {$wire + [scan_distance $point [lindex $tails $chain]]}]
    utl::info FLW 971 [format "scan chain %d: %d flip-flops on %s, %.1f mm between cells" \
        $chain [llength $flops] $clock [expr {$wire / $units / 1000.0}]]
    puts $description "chain $chain [llength $flops] $clock u_pad_host_code_$chain u_pad_panel_data_$chain"
    set position 0
    foreach inst $flops {
        puts $description "$chain $position [$inst getName]"
        incr position
    }
}
close $description
utl::info FLW 972 "scan chains written to $chain_file, $ties tie cells removed, $chain_count scan input gates added"
