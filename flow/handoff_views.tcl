# usage: openroad -exit flow/handoff_views.tcl, with HANDOFF_ODB, HANDOFF_LEF,
# HANDOFF_VERILOG and HANDOFF_VERILOG_POWER set
foreach name {HANDOFF_ODB HANDOFF_LEF HANDOFF_VERILOG HANDOFF_VERILOG_POWER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "HANDOFF FAIL: $name is not set"
        exit 1
    }
}
if {![file exists $::env(HANDOFF_ODB)]} {
    puts "HANDOFF FAIL: no database $::env(HANDOFF_ODB)"
    exit 1
}

read_db $::env(HANDOFF_ODB)

# abstract
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)

# netlists
# The logic netlist leaves out fill, decap, taps, pad fillers, corners and
# bond pads, none of which the parasitics connect. It keeps the antenna diodes,
# which load their nets in the SPEF. The netlist with supply pins keeps every
# instance.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP PAD_SPACER COVER}
            || [string match ENDCAP* [$master getType]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(HANDOFF_VERILOG)
write_verilog -include_pwr_gnd $::env(HANDOFF_VERILOG_POWER)

foreach file [list $::env(HANDOFF_LEF) $::env(HANDOFF_VERILOG) $::env(HANDOFF_VERILOG_POWER)] {
    puts "[file tail $file]: [file size $file] bytes"
}
