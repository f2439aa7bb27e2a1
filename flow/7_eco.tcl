# Perdita-TXS engineering change on the routed database

source flow/config.tcl
source flow/common.tcl

set ::clock_tree_built 1
read_stage 5_route {slow fast}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Time setup with the test controls held at 0, as the final reports and the
# sign-off hold them, because some cells take slower arcs under those
# constants, and hold with them free, so that the scan paths keep their hold
# buffers. On a 12-lane layout setup timed with the controls free read
# 9.7 ps where they held at 0 read -4.7 ps.
proc test_controls {state} {
    if {$state eq "held"} {
        set_case_analysis 0 [get_ports {scan_en test_mode}]
    } else {
        unset_case_analysis [get_ports {scan_en test_mode}]
    }
}

# Time both corners on extracted wires. The constraints are read again on
# them, as sign-off reads them, since the port delays hang on the register
# nearest the clock's mean arrival, which the extracted tree moves; the SPEF
# follows again for the loads that they set.
proc time_extracted {spef} {
    global platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    read_constraints
    set_propagated_clock [all_clocks]
    read_spef $spef
    file delete $spef
    test_controls held
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    test_controls free
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "eco: extracted setup %.1f ps, hold %.1f ps" $setup $hold]
    return [list $setup $hold]
}

# Take out any fill, so that new and resized cells find room
remove_fillers
lassign [time_extracted $build_dir/7_eco_before.spef] setup hold
test_controls held
report_checks -path_delay max -digits 1 -format full_clock
report_paths_by_group 200
test_controls free
report_checks -path_delay min -digits 1 -format full_clock

# Leave the routed database as it is where both margins hold and every
# switching port has its buffer
set ports [ports_meeting_logic]
if {$setup >= $eco_setup_margin && $hold >= $eco_hold_margin && ![llength $ports]} {
    puts "eco: setup and hold keep their margins of $eco_setup_margin and $eco_hold_margin ps, nothing to change"
    file copy -force $build_dir/5_route_drc.rpt $build_dir/7_eco_drc.rpt
    write_stage 7_eco
    exit
}

# Record every cell and its pins, to find the nets that the repair touches
proc snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
    }
    return [list $cells $nets]
}
lassign [snapshot] cells_before nets_before

# Buffer the ports that lost their buffers, repair limits, setup and hold on
# the extracted wires, and legalize only the new and changed cells
global_route -start_incremental
foreach bterm $ports { buffer_port $bterm }
global_connect
puts "eco: [llength $ports] buffers put between ports and logic"
repair_design
# Pad only the ends that miss the hold margin, since padding the others adds
# thousands of buffers and reroutes the nets of late paths too
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
# Price area low against the last picoseconds, which the default price leaves
# unrepaired once the room looks costly
set_opt_config -area_per_period $eco_area_per_period
test_controls held
repair_timing -setup -setup_margin $eco_setup_margin
test_controls free
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED"} {
        lassign [dict get $cells_before $name] master location orient
        if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# Take the wires off every net whose pins changed, moved or were resized
lassign [snapshot] cells_after nets_after
set moved {}
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} { dict set moved $name 1 }
}
set touched 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [dict get $nets_after $name]}]
    if {!$changed} {
        foreach iterm [$net getITerms] {
            if {[dict exists $moved [[$iterm getInst] getName]]} { set changed 1; break }
        }
    }
    if {$changed && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr touched $changed
}
puts "eco: [dict size $moved] cells new, resized or moved; $touched nets to route again"

# Route the touched nets
global_route -end_incremental
detailed_route -output_drc $build_dir/7_eco_drc.rpt
set faults [check_wiring]
if {$faults} { error "eco: $faults wiring faults after routing" }

lassign [time_extracted $build_dir/7_eco_after.spef] setup hold
test_controls held
report_paths_by_group 200
test_controls free
report_vt_mix
write_stage 7_eco
