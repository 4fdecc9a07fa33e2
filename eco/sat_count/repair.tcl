source flow/common.tcl
set ::clock_tree_built 1
load_stage $::env(ECO_FROM)

set block [ord::get_db_block]
set report [open $out/$::env(ECO_STAGE).rpt w]

proc read_names {paths} {
    set names {}
    foreach path $paths {
        set fd [open $path]
        foreach line [split [read $fd] \n] {
            if {[string trim $line] ne ""} { dict set names [string trim $line] 1 }
        }
        close $fd
    }
    return $names
}

proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getInst] getLocation]
        }]]
    }
    return $pins
}

proc report_slack {label} {
    global report time_unit
    set_case_analysis 0 [get_ports scan_en]
    set setup [slack slow max]
    unset_case_analysis [get_ports scan_en]
    puts $report "$label: functional setup slow $setup, hold fast [slack fast min] ($time_unit)"
    flush $report
}

# before routing the changed nets have no wires, so every net is estimated from placement; after it, the
# parasitics extracted from the layout (extract.tcl) are read for each corner
if {$::env(ECO_PARASITICS) eq "placement"} {
    estimate_parasitics -placement
} else {
    foreach corner {slow fast} { read_spef -corner $corner $out/$::env(ECO_STAGE).spef }
    # the resizer estimates the nets it changes from the global router, which crashes in swapMaster
    # (GlobalRouter::addDirtyNet) unless its incremental mode holds a global route of every net; the spliced
    # nets have no guides, so the whole layout is routed globally first
    global_route
    global_route -start_incremental
}

set added [read_names $::env(ECO_ADDED)]
set changed [read_names $::env(ECO_CHANGED)]
set before [net_pins]
set cells_before [lmap inst [$block getInsts] {$inst getName}]
set places_before {}
foreach inst [$block getInsts] {
    if {[dict exists $added [$inst getName]]} { dict set places_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]] }
}

# new loads on a released net go behind one buffer of their own, placed beside the released driver, where the
# net would break the fanout cap or where they lie far from the driver, so that the released loads see no long
# new wire; a scan hop from a lane to the new flops slowed a lane register's own path by 43 ps, and the count
# logic's loads on the command skid's state a register write's path by 27 ps. A buffer that took released loads
# would rewire released cells
set far_loads [expr {$kit eq "asap7" ? 10.0 : 40.0}]
set fanout_buffer [expr {$kit eq "asap7" ? "BUFx4_ASAP7_75t_R" : "sg13g2_buf_4"}]
set fanout_buffers 0
foreach name [lsort [dict keys $changed]] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set new_loads [lmap iterm $loads {expr {[dict exists $added [[$iterm getInst] getName]] ? $iterm : [continue]}}]
    if {[llength $new_loads] == 0 || [llength $new_loads] == [llength $loads]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [dict exists $added [[$driver getInst] getName]]} continue
    set x 0
    set y 0
    foreach iterm $new_loads {
        lassign [[$iterm getInst] getLocation] load_x load_y
        incr x $load_x
        incr y $load_y
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set centre_x [expr {double($x) / [llength $new_loads] / $dbu}]
    set centre_y [expr {double($y) / [llength $new_loads] / $dbu}]
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set distance [expr {abs($centre_x - $driver_x / double($dbu)) + abs($centre_y - $driver_y / double($dbu))}]
    if {!([llength $loads] > $::max_fanout && [llength $new_loads] >= 2) && $distance <= $far_loads} continue
    set location [list [expr {$driver_x / double($dbu)}] [expr {$driver_y / double($dbu)}]]
    set pins [lmap iterm $new_loads {sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    incr fanout_buffers
    insert_buffer -buffer_cell $fanout_buffer -net [get_nets $name] -load_pins $pins -location $location \
        -buffer_name eco_sat_count_fanout_$fanout_buffers -net_name eco_sat_count_fanout_net_$fanout_buffers
    puts $report [format "new loads: %s with %d loads, %d new ones %.1f um away, behind eco_sat_count_fanout_%d" $name [llength $loads] [llength $new_loads] $distance $fanout_buffers]
}
foreach inst [$block getInsts] {
    if {[string match eco_sat_count_fanout_* [$inst getName]]} { dict set added [$inst getName] 1 }
}
foreach net [$block getNets] {
    if {[string match eco_sat_count_fanout_net_* [$net getName]]} { dict set changed [$net getName] 1 }
}

# only the ECO's cells and the nets that it changed may be resized or buffered
set untouched_cells {}
set untouched_nets {}
foreach inst [$block getInsts] {
    if {![dict exists $added [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend untouched_cells $inst
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $changed [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend untouched_nets $net
    }
}
puts $report "repair may touch [dict size $added] cells and [dict size $changed] nets"
report_slack before

# slew, capacitance and the flow's fanout cap on the changed nets
if {[catch {repair_design} message]} {
    puts $report "design repair stopped: $message"
}
report_slack design_repaired

# setup with scan_en low as in functional mode, hold with scan_en free for both modes
# the margins are those of the release's own ECO stage, so that sign-off keeps the release's targets, but for
# IHP setup: sign-off's extraction read the worst path of the IHP ECO layout of run eco-sat-count-ihp-3 0.356 ns
# slower than the flow's (-0.986 against -0.630 ns), so IHP repairs setup to a margin of 0.4 ns
set setup_target [expr {$kit eq "asap7" ? 40.0 : 0.4}]
set hold_target [expr {$kit eq "asap7" ? 20.0 : 0.10}]
set_case_analysis 0 [get_ports scan_en]
# sizes and Vt only: buffering strung chains of twenty buffers onto the count flops' outputs on placement
# estimates and stopped on extracted ones (RSZ-0074), and a pin swap tried to rewire a released cell (ODB-0370)
# the resizer can stop on a net whose global route it cannot rebuild (RSZ-0074), after its last pass over the
# endpoints; its changes stand, and the stage goes on
# IHP calls the repair again while a call gains, at most six times: on the placement of commit 86bf99d without a
# margin, a second call took the placement-estimate setup from -0.086 ns, where the first had left it, to
# +0.261 ns; with the 0.4 ns margin the first call reaches +0.261 ns there and the second gains nothing
set setup_calls [expr {$kit eq "sg13g2" ? 6 : 1}]
for {set call 1} {$call <= $setup_calls} {incr call} {
    set call_start [sta::time_sta_ui [sta::worst_slack_scene slow max]]
    if {[catch {repair_timing -setup -setup_margin $setup_target -repair_tns 100 -skip_buffering -skip_pin_swap -skip_gate_cloning} message]} {
        puts $report "setup repair stopped: $message"
    }
    if {$setup_calls == 1} break
    set call_end [sta::time_sta_ui [sta::worst_slack_scene slow max]]
    puts $report [format "setup repair call %d: functional setup slow %.3f -> %.3f" $call $call_start $call_end]
    if {$call_end <= $call_start || $call_end >= $setup_target} break
}
unset_case_analysis [get_ports scan_en]
report_slack setup_repaired
# hold only on extracted parasitics, since placement estimates put released paths, which the ECO cannot touch,
# tens of ps under their signed-off hold
if {$::env(ECO_PARASITICS) ne "placement"} {
    if {[catch {repair_timing -hold -hold_margin $hold_target} message]} {
        puts $report "hold repair stopped: $message"
    }
    report_slack hold_repaired
}

foreach inst $untouched_cells { $inst setDoNotTouch 0 }
foreach net $untouched_nets { $net setDoNotTouch 0 }

# hold that the resizer left, by a buffer in front of each endpoint under the margin; the resizer stops
# (RSZ-3009) on a driver whose other loads are released cells. Released endpoints come in too, since every one
# met the margin in the release, and the new flops' loads on the clock leaves delay their capture by a few ps
if {$::env(ECO_PARASITICS) ne "placement"} {
    set hold_cell [expr {$kit eq "asap7" ? "BUFx2_ASAP7_75t_R" : "sg13g2_buf_1"}]
    set hold_buffers 0
    for {set round 0} {$round < 4} {incr round} {
        set endpoints {}
        foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 -endpoint_path_count 1 \
                -slack_max $hold_target] {
            set pin [get_property $path endpoint]
            if {[get_nets -of_objects $pin] eq "" || [get_property $pin direction] ne "input"} continue
            lappend endpoints $pin
        }
        if {![llength $endpoints]} break
        foreach pin $endpoints {
            incr hold_buffers
            lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
            set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
            insert_buffer -buffer_cell $hold_cell -load_pins [list $pin] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name eco_sat_count_hold_$hold_buffers -net_name eco_sat_count_hold_net_$hold_buffers
        }
        puts $report "hold round [expr {$round + 1}]: [llength $endpoints] endpoints under the margin, buffered"
    }
    report_slack hold_buffered
}
puts $report "worst hold endpoints, fast corner:"
foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1] {
    puts $report [format "  %8.1f %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
puts $report "worst setup endpoints, slow corner, functional:"
set_case_analysis 0 [get_ports scan_en]
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1] {
    puts $report [format "  %8.1f %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
unset_case_analysis [get_ports scan_en]

# fill is lifted around the ECO's cells, which repair may have widened or added, and goes back after
# placement wherever none of them covers it
set lift [expr {round(($kit eq "asap7" ? 6.0 : 15.0) * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set known {}
foreach name $cells_before { dict set known $name 1 }
set movable {}
foreach inst [$block getInsts] {
    if {![dict exists $known [$inst getName]] || [dict exists $added [$inst getName]]} { dict set movable [$inst getName] 1 }
}
set new_boxes {}
foreach inst [$block getInsts] {
    if {[dict exists $movable [$inst getName]]} {
        set box [$inst getBBox]
        lappend new_boxes [list [expr {[$box xMin] - $lift}] [expr {[$box yMin] - $lift}] [expr {[$box xMax] + $lift}] [expr {[$box yMax] + $lift}]]
    }
}
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
set lifted {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    set box [$inst getBBox]
    set filler_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach window $new_boxes {
        if {[overlaps $filler_box $window]} {
            lappend lifted [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] $filler_box]
            odb::dbInst_destroy $inst
            break
        }
    }
}

# the ECO's cells into free sites, every released cell locked where it stands
set statuses {}
foreach inst [$block getInsts] {
    if {![dict exists $movable [$inst getName]]} {
        dict set statuses [$inst getName] [$inst getPlacementStatus]
        if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "COVER"} { $inst setPlacementStatus LOCKED }
    }
}
detailed_placement
dict for {name status} $statuses { [$block findInst $name] setPlacementStatus $status }

set placed_boxes {}
foreach inst [$block getInsts] {
    if {[dict exists $movable [$inst getName]]} {
        set box [$inst getBBox]
        lappend placed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set restored 0
foreach entry $lifted {
    lassign $entry name master location orient status filler_box
    set covered 0
    foreach box $placed_boxes {
        if {[overlaps $filler_box $box]} { set covered 1; break }
    }
    if {$covered} continue
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
    incr restored
}
puts $report "fill: [llength $lifted] fillers lifted, $restored put back"
check_placement -verbose


# nets whose pins changed lose their wires and go to the next route
set after [net_pins]
set fd [open $out/$::env(ECO_STAGE).nets w]
set rerouted 0
dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        puts $fd $name
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr rerouted
    }
}
close $fd
set fd [open $out/$::env(ECO_STAGE).cells w]
set known {}
foreach name $cells_before { dict set known $name 1 }
set new_cells 0
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $known $name]} {
        puts $fd $name
        incr new_cells
    } elseif {[dict exists $places_before $name] && [dict get $places_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        puts $fd $name
        incr changed_cells
    }
}
close $fd
puts $report "repair: $new_cells cells added, $changed_cells of the ECO's cells resized or moved, $rerouted nets to route again"
close $report

global_connect
write_db $out/$::env(ECO_STAGE).odb
write_def $out/$::env(ECO_STAGE).def
puts [exec cat $out/$::env(ECO_STAGE).rpt]
exit 0
