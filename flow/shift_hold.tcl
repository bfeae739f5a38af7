# Shift-mode hold repair on the built tree, run after the clock tree stage
# (make cts). The tester's inputs come 2.0 ns after its clock edge at the
# pins, while the core_clk tree is about 4 ns deep, so the scan inputs and
# the other tester inputs need hold delay that func mode never asks for.
# Register-to-register hold is the same in both modes and was repaired in
# func with scan_en left free. The func constraints stay the database's.
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
file copy -force $::env(SHIFT_SDC) $::env(RESULTS_DIR)/4_2_shift.sdc
load_design 4_1_func.odb 4_2_shift.sdc
# clock wires on Metal4 and Metal5, as in the tree stage (clock_root.tcl)
set_wire_rc -clock -layers {Metal4 Metal5}
estimate_parasitics -placement

proc report_hold {label} {
    puts "shift hold $label:"
    report_worst_slack -min -digits 3
    report_checks -path_delay min -group_path_count 8 -format end
}
report_hold "before repair"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
report_hold "after repair"
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
