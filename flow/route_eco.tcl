# Hold, slew and capacitance repair on the routed chip, on the parasitics that
# sign-off extracts from it (ECO_SPEF_DIR, one SPEF a corner). Cells that the
# repair leaves alone are locked while the new ones are legalized, and only
# the nets that touch a new or resized cell are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 5_3_routed.odb 5_route.sdc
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
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
