# Worst slew, capacitance and fanout of the core at the slow corner, on
# sign-off's extracted parasitics of a final database: a report, not a check
# (sign-off's electrical check is the judge). The board loads on the output
# pads are taken off and timing through the pad cells is disabled, so that the
# 40 board-facing pad pins, which sign-off holds to their delay tables'
# range, do not hide the worst core pin.
#
# LIMITS_ODB, LIMITS_SPEF, LIMITS_LIBS (slow views), LIMITS_SDC
foreach lib $::env(LIMITS_LIBS) {
    read_liberty $lib
}
read_db $::env(LIMITS_ODB)
read_spef $::env(LIMITS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(LIMITS_SDC)
set_propagated_clock [all_clocks]
set_load 0 [all_outputs]
set_disable_timing [get_cells u_pad_*]
report_check_types -max_slew -max_capacitance -max_fanout -digits 4
