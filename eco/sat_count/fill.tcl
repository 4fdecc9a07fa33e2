source flow/common.tcl
set ::clock_tree_built 1
load_stage $::env(ECO_FROM)

# ASAP7: the last setup misses of the routed layout, on released paths that the ECO's new loads and rerouted
# nets slowed, are mended by swapping the cell of the largest delay on the worst path to its faster-Vt twin
# (RVT to LVT, LVT to SLVT), which keeps the cell's footprint, pins and wires. Flip-flops and clock-net drivers
# are left alone, and a swap that leaves the path no better or lowers the worst hold slack of either mode at the
# fast corner is taken back. The parasitics are those extracted from the routed layout in a session of its own
# (extract.tcl), since extraction drops the router's patches from the wires in memory.
if {$kit eq "asap7"} {
    foreach corner {slow fast} { read_spef -corner $corner $out/$::env(ECO_STAGE).spef }
    set report [open $out/$::env(ECO_STAGE).rpt w]
    # sign-off's setup at the slow corner came out 1 to 2 ps under the flow's own; the release's goal is +30 ps
    set setup_target 36.0
    proc faster_vt {master} {
        if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem vt]} { return $stem[expr {$vt eq "R" ? "L" : "SL"}] }
        return ""
    }
    proc drives_clock {inst} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { return 1 }
        }
        return 0
    }
    proc hold_slack {} { return [sta::time_sta_ui [sta::worst_slack_scene fast min]] }
    # both modes' hold first; then the functional mode alone, held by case analysis for the whole search, so that
    # each swap is timed incrementally
    set hold_floor [hold_slack]
    set_case_analysis 0 [get_ports scan_en]
    set hold_floor_func [hold_slack]
    set block [ord::get_db_block]
    proc worst_setup {} {
        set path [lindex [find_timing_paths -path_delay max -scenes slow -group_path_count 1] 0]
        set cells {}
        set previous_time ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set time [get_property $point arrival]
            if {[get_property $pin direction] eq "output" && $previous_time ne ""} {
                lappend cells [list [get_full_name [get_cells -of_objects $pin]] [expr {$time - $previous_time}]]
            }
            set previous_time $time
        }
        return [list [get_property $path slack] $cells]
    }
    puts $report [format "vt: worst functional setup at the slow corner %.1f ps, hold %.1f ps (functional %.1f ps)" \
        [lindex [worst_setup] 0] $hold_floor $hold_floor_func]
    set tried {}
    set swapped {}
    for {set step 0} {$step < 300} {incr step} {
        lassign [worst_setup] slack cells
        if {$slack >= $setup_target} break
        set best ""
        set best_delay 0.0
        foreach item $cells {
            lassign $item name delay
            set inst [$block findInst $name]
            if {$inst eq "NULL"} continue
            set master [[$inst getMaster] getName]
            if {[faster_vt $master] ne "" && ![dict exists $tried $name] && ![[$inst getMaster] isSequential]
                && ![drives_clock $inst] && $delay > $best_delay} {
                set best $inst
                set best_delay $delay
            }
        }
        if {$best eq ""} break
        dict set tried [$best getName] 1
        set master [[$best getMaster] getName]
        $best swapMaster [[ord::get_db] findMaster [faster_vt $master]]
        set hold [hold_slack]
        set after [lindex [worst_setup] 0]
        if {$hold < $hold_floor_func || $after <= $slack} {
            $best swapMaster [[ord::get_db] findMaster $master]
            puts $report [format "%-44s %s -> %s taken back (setup %.1f, hold %.1f)" [$best getName] $master [faster_vt $master] $after $hold]
        } else {
            lappend swapped [list $best $master]
            puts $report [format "%-44s %s -> %s setup %.1f -> %.1f" [$best getName] $master [faster_vt $master] $slack $after]
        }
    }
    # hold of both modes again: swaps are taken back, last first, while it lies under its start
    unset_case_analysis [get_ports scan_en]
    while {[llength $swapped] && [hold_slack] < $hold_floor} {
        lassign [lindex $swapped end] inst master
        $inst swapMaster [[ord::get_db] findMaster $master]
        set swapped [lrange $swapped 0 end-1]
        puts $report [format "%-44s back to %s for hold of both modes" [$inst getName] $master]
    }
    set_case_analysis 0 [get_ports scan_en]
    set final_setup [lindex [worst_setup] 0]
    unset_case_analysis [get_ports scan_en]
    puts $report [format "vt: %d swaps, worst functional setup at the slow corner %.1f ps, hold %.1f ps" \
        [llength $swapped] $final_setup [hold_slack]]
    close $report
}

# fill goes back only into the gaps around the new cells, under names of its own
if {$kit eq "asap7"} {
    set fillers [concat {*}[lmap vt $vt_tags {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
} else {
    set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
}
filler_placement -prefix ECO_FILLER_ $fillers
check_placement -verbose

global_connect
write_db $out/$::env(ECO_STAGE).odb
