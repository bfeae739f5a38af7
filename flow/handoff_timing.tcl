# usage: openroad -exit flow/handoff_timing.tcl, with HANDOFF_ODB, HANDOFF_LIBS,
# HANDOFF_SPEF, HANDOFF_SDC, HANDOFF_MODE, HANDOFF_CORNER and HANDOFF_PORTS set;
# HANDOFF_LIBERTY, if set, names the timing model to write
proc fail_all {message} {
    puts "HANDOFF FAIL: $message"
    exit 1
}

foreach name {HANDOFF_ODB HANDOFF_LIBS HANDOFF_SPEF HANDOFF_SDC HANDOFF_MODE HANDOFF_CORNER HANDOFF_PORTS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail_all "$name is not set"
    }
}
foreach file [list $::env(HANDOFF_ODB) $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC) {*}$::env(HANDOFF_LIBS)] {
    if {![file exists $file]} {
        fail_all "no file $file"
    }
}
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)

# design at one corner
# Each session loads one corner alone, so that the timing model takes that
# corner's views and parasitics and no other.
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
set design [[ord::get_db_block] getName]

read_spef $::env(HANDOFF_SPEF)
report_parasitic_annotation

set ::clock_tree_built 1
set writing_model [expr {[info exists ::env(HANDOFF_LIBERTY)] && $::env(HANDOFF_LIBERTY) ne ""}]
if {$writing_model} {
    # The timing model is written from the constraints without their
    # set_driving_cell lines, since write_timing_model folds an input's driving
    # cell into every arc from it and the board or top adds its own driver. The
    # driving cells are applied after the model, before the port report, so
    # that the report times the ports as sign-off does.
    set sdc [open $::env(HANDOFF_SDC)]
    set lines [split [read $sdc] \n]
    close $sdc
    set model_sdc [file rootname $::env(HANDOFF_LIBERTY)]_model.sdc
    set kept {}
    set drivers {}
    foreach line $lines {
        if {[regexp {^\s*set_driving_cell\M} $line]} {
            if {[string index [string trimright $line] end] eq "\\"} {
                fail_all "a set_driving_cell line continues onto the next one: $line"
            }
            lappend drivers $line
        } else {
            lappend kept $line
        }
    }
    set out [open $model_sdc w]
    puts $out [join $kept \n]
    close $out
    read_sdc $model_sdc
    puts "timing model constraints: [llength $drivers] set_driving_cell lines left out of [file tail $::env(HANDOFF_SDC)]"
} else {
    read_sdc $::env(HANDOFF_SDC)
}

# Paths are read only after a full timing update, since get_property on an
# unpropagated graph crashes the timer.
sta::worst_slack -max

# timing model
proc memory {field} {
    set status [open /proc/self/status]
    regexp "$field:\\s+(\\d+)" [read $status] -> kilobytes
    close $status
    format "%.0f MB" [expr {$kilobytes / 1024.0}]
}

if {$writing_model} {
    set start [clock milliseconds]
    set before [memory VmRSS]
    write_timing_model -library_name ${design}_$corner -cell_name $design $::env(HANDOFF_LIBERTY)
    puts [format "write_timing_model %s: %.1f s, resident %s before and %s after, session peak %s" $corner \
        [expr {([clock milliseconds] - $start) / 1000.0}] $before [memory VmRSS] [memory VmHWM]]

    set model [open $::env(HANDOFF_LIBERTY)]
    set text [read $model]
    close $model
    foreach {pattern what} {
        {cell \("?%s"?\)} "no cell $design"
        {timing_type : setup_rising} "no setup arc"
        {timing_type : hold_rising} "no hold arc"
        {timing_type : rising_edge} "no clock-to-output arc"
    } {
        if {![regexp [format $pattern $design] $text]} {
            fail_all "timing model [file tail $::env(HANDOFF_LIBERTY)]: $what"
        }
    }
    foreach line $drivers {
        eval $line
    }
    sta::worst_slack -max
}

# worst setup and hold path of every signal port
proc worst_path {port delay} {
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        return ""
    }
    return [lindex $paths 0]
}

proc path_fields {path} {
    if {$path eq ""} {
        return [list "no path" "" ""]
    }
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    return [list [format %.3f [get_property $path slack]] [format %.3f $arrival] \
        "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"]
}

set lines {}
foreach port [lsort -dictionary -index 0 [lmap port [get_ports *] {list [get_full_name $port] $port}]] {
    lassign $port name object
    set direction [get_property $object direction]
    set pin [sta::get_port_pin $object]
    if {$direction ni {input output}} {
        continue
    }
    if {[sta::is_clock_src $pin]} {
        lappend lines [list $name $direction clock "" "" "" "" ""]
        continue
    }
    set value [sta::pin_sim_logic_value $pin]
    if {$value in {0 1}} {
        lappend lines [list $name $direction "held at $value" "" "" "" "" ""]
        continue
    }
    lassign [path_fields [worst_path $object max]] setup_slack setup_arrival setup_route
    lassign [path_fields [worst_path $object min]] hold_slack hold_arrival hold_route
    lappend lines [list $name $direction $setup_slack $setup_arrival $hold_slack $hold_arrival $setup_route $hold_route]
}
if {[llength $lines] == 0} {
    fail_all "no signal port in $design"
}

set report [open $::env(HANDOFF_PORTS) w]
puts $report "# $design, mode $mode, corner $corner, parasitics [file tail $::env(HANDOFF_SPEF)]"
puts $report "# slack, and arrival at the end of the worst path, in ns"
puts $report [join {port direction setup_slack setup_arrival hold_slack hold_arrival worst_setup_path worst_hold_path} \t]
foreach line $lines {
    puts $report [join $line \t]
}
close $report
puts "ports of $design, $mode at $corner: [llength $lines]"
