# Clock wire estimate
# The platform estimates clock wires at 2.49 ohm/um, a lower-metal figure.
# The router puts the long clock and SRAM tap nets on Metal4 and Metal5 (about
# 0.65 ohm/um), so the tree, its repair and the SRAM lead are estimated with
# the mean of those two layers. The setting holds for this whole session,
# the tree stage's repair included.
set_wire_rc -clock -layers {Metal4 Metal5}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# SRAM clock pins
# The SRAM clock pins leave the tree here and join it again after it is built,
# at the level that gives them their lead (clock_repair.tcl). Left on it, the
# tree builder would balance them with the registers.
set ::sram_clock_net ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm A_CLK]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        utl::error FLW 930 "[$inst getName]/A_CLK has no clock net"
    }
    if {$::sram_clock_net ne "" && [$net getName] ne $::sram_clock_net} {
        utl::error FLW 931 "SRAM clock pins are on [$net getName] and $::sram_clock_net"
    }
    set ::sram_clock_net [$net getName]
    $pin disconnect
}

# core_clk trunk
# The pad sits at the south end of the east side. Repeaters carry the clock
# west along the south strip to the root in its middle, and the tree builder
# starts from the root's output net.
set pad_pin [[$block findInst u_pad_core_clk] findITerm p2c]
set pad_net [$pad_pin getNet]
if {[$pad_net getName] ne $::sram_clock_net} {
    utl::error FLW 932 "SRAM clocks come from $::sram_clock_net, not the core_clk pad"
}
set core [$block getCoreArea]
set root_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $units}]
set root_y [expr {[$core yMin] / double($units) + 200.0}]
lassign [$pad_pin getAvgXY] found pad_x pad_y
set pad_x [expr {$pad_x / double($units)}]
set spacing 500.0
set stages [expr {int(ceil(($pad_x - $root_x) / $spacing))}]
set net_name [$pad_net getName]
for {set stage 1} {$stage <= $stages} {incr stage} {
    set x [expr {$pad_x - ($pad_x - $root_x) * $stage / $stages}]
    set name [expr {$stage == $stages ? "core_clk_root" : "core_clk_trunk"}]
    insert_buffer -net $net_name -buffer_cell sg13g2_buf_16 -location [list $x $root_y] \
        -buffer_name $name -net_name ${name}_in
}
utl::info FLW 933 "core_clk root at ([format %.1f $root_x], [format %.1f $root_y]) after [expr {$stages - 1}] repeaters"
