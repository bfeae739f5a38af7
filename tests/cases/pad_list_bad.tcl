# deliberate fault for flow/pad_list.tcl: panel_data[5]'s pad moved onto
# panel_data[4]'s place
read_db $::env(BAD_INPUT)
set block [ord::get_db_block]

set moved [$block findInst u_pad_panel_data_5]
lassign [[$block findInst u_pad_panel_data_4] getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation $x $y

write_db $::env(BAD_OUTPUT)
