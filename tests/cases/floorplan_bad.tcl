# deliberate faults for scripts/check_floorplan.tcl: a mirrored SRAM, two
# south pads swapped, a cell in a macro keep-out, a plain flip-flop, and a
# thirteenth SRAM that belongs to no bank and puts the utilization about four
# points over the target
read_db $::env(BAD_INPUT)
set block [ord::get_db_block]
set core [$block getCoreArea]

foreach candidate [$block getInsts] {
    if {[[$candidate getMaster] isBlock] && [regexp {gen_bank\\?\[5\\?\]} [$candidate getName]]} {
        set inst $candidate
    }
}
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setOrient MX
$inst setLocation $x $y
$inst setPlacementStatus LOCKED

set first [$block findInst u_pad_panel_data_3]
set second [$block findInst u_pad_panel_data_4]
lassign [$first getLocation] x0 y0
lassign [$second getLocation] x1 y1
$first setPlacementStatus PLACED
$second setPlacementStatus PLACED
$first setLocation $x1 $y1
$second setLocation $x0 $y0

set box [$inst getBBox]
foreach cell [$block getInsts] {
    if {[[$cell getMaster] isCore] && [string match "sg13g2_nand2_1" [[$cell getMaster] getName]]} {
        $cell setLocation [expr {[$box xMin] + 2000}] [expr {[$box yMin] - 5000}]
        break
    }
}

set flop [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dfrbpq_1] plain_flop]
$flop setLocation [$core xMin] [$core yMin]
$flop setPlacementStatus PLACED

set extra [odb::dbInst_create $block [[ord::get_db] findMaster RM_IHPSG13_1P_2048x64_c2_bm_bist] extra_sram]
$extra setLocation [$core xMin] [$core yMin]
$extra setPlacementStatus FIRM

write_db $::env(BAD_OUTPUT)
