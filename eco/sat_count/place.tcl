# IHP: the ECO's cells placed again by global placement with every released cell locked where it stands and every
# filler lifted, then legalized and improved in free sites. edit.py puts each new cell at the mean of its
# neighbours and legalizes all 730 of them at once; on IHP, where they need a region of about 220 x 430 um, that
# scattered the copied write decode and read mux, whose nets came out 60 to 210 um long on routes of one or two
# loads (run eco-sat-count-ihp-3, -0.986 ns). Placement trial on that netlist, functional setup at the slow corner
# on placement estimates before any repair: -0.989 ns as edit.py leaves it, -0.159 ns after this stage, and the
# ECO nets' half-perimeter wirelength 102,739 um against 61,693 um (runs/eco_sat_count.rst). Timing-driven global
# placement of the installed OpenROAD stops on EST-0104 (inconsistent parasitics state) with and without
# -keep_resize_below_overflow 0, and without that option it would keep the resizer's changes to the netlist; a
# target density of 0.6 gave -0.531 ns after the same steps. Released cells are locked during both placements;
# sign-off's frozen check compares every place with the release.
source flow/common.tcl
set ::clock_tree_built 1
load_stage 5_1_eco_netlist

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report [open $out/5_1_eco_place.rpt w]

set eco {}
set fd [open $out/5_1_eco_netlist.cells]
foreach line [split [read $fd] \n] {
    if {[string trim $line] ne ""} { dict set eco [string trim $line] 1 }
}
close $fd

proc eco_wirelength {} {
    global eco block
    set total 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
        set touched 0
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            if {[dict exists $eco [[$iterm getInst] getName]]} { set touched 1 }
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        if {!$touched || [llength $xs] < 2} continue
        set total [expr {$total + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    }
    return [expr {double($total) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc report_placement {label} {
    global report time_unit
    estimate_parasitics -placement
    set_case_analysis 0 [get_ports scan_en]
    set setup [slack slow max]
    set total [negative_slack slow max]
    unset_case_analysis [get_ports scan_en]
    puts $report [format "%s: functional setup slow %s, total negative %s (%s), half-perimeter wirelength of the ECO's nets %.0f um" \
        $label $setup $total $time_unit [eco_wirelength]]
    flush $report
}

report_placement "as placed by edit.py"

# every filler out, so that the placer sees the die's free sites; each goes back where no ECO cell lands
set fillers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
}

set statuses {}
foreach inst [$block getInsts] {
    if {[dict exists $eco [$inst getName]]} {
        $inst setPlacementStatus PLACED
    } else {
        dict set statuses [$inst getName] [$inst getPlacementStatus]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { $inst setPlacementStatus LOCKED }
    }
}
global_placement -density 0.8
report_placement "global placement"
detailed_placement
report_placement "legalized"
improve_placement
report_placement "improved"
check_placement -verbose

dict for {name status} $statuses { [$block findInst $name] setPlacementStatus $status }

# fillers back, row by row, wherever no ECO cell overlaps them
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows {}
foreach inst [$block getInsts] {
    if {![dict exists $eco [$inst getName]]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} { dict lappend rows $y [list [$box xMin] [$box xMax]] }
}
set restored 0
foreach entry $fillers {
    lassign $entry name master location orient status
    set master_db [[ord::get_db] findMaster $master]
    lassign $location x y
    set right [expr {$x + [$master_db getWidth]}]
    set covered 0
    for {set row $y} {$row < $y + [$master_db getHeight] && !$covered} {incr row $row_height} {
        if {![dict exists $rows $row]} continue
        foreach box [dict get $rows $row] {
            lassign $box left box_right
            if {$left < $right && $x < $box_right} { set covered 1; break }
        }
    }
    if {$covered} continue
    set inst [odb::dbInst_create $block $master_db $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    incr restored
}
puts $report "fillers: [llength $fillers] lifted, $restored put back, [expr {[llength $fillers] - $restored}] give way to ECO cells"
close $report

global_connect
write_db $out/5_1_eco_netlist.odb
write_def $out/5_1_eco_netlist.def
puts [exec cat $out/5_1_eco_place.rpt]
exit 0
