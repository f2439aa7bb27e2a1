# Perdita-TXS stage report at one mode and corner

source flow/config.tcl
source flow/common.tcl

set stage $env(STAGE)
set mode $env(MODE)
set corner $env(CORNER)
set tag [dict get $corner_tags $corner]
set report_dir $build_dir/reports/$stage
file mkdir $report_dir
set prefix $report_dir/${mode}_$tag

read_libraries $corner
read_db $build_dir/$stage.odb
set block [ord::get_db_block]

# Extract the routed wires, keeping the SPEF only where one is asked for
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [expr {[info exists env(SPEF)] ? $env(SPEF) : "$prefix.spef"}]
write_spef $spef
read_spef $spef

# Read the constraints as sign-off does, with the port budgets taken from the
# built tree, and the SPEF again for the loads that they set
set ::clock_tree_built 1
puts "report: read_sdc begin"
read_sdc constraints/txs_sampler_$mode.sdc
puts "report: read_sdc end"
set_propagated_clock [all_clocks]
read_spef $spef
if {![info exists env(SPEF)]} { file delete $spef }

# Report the gaps in the constraints
check_setup -verbose > $prefix.check_setup.rpt
report_checks -unconstrained -format end -group_path_count 20 > $prefix.unconstrained.rpt

# List the inputs that drive nothing, which the timer counts as endpoints
set dangling {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} { lappend dangling [$bterm getName] }
}
puts "report: inputs_without_load [llength $dangling] [join $dangling { }]"

# Report slack and paths
puts "report: setup_wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts "report: setup_tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts "report: hold_wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts "report: hold_tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]"
report_checks -path_delay max -group_path_count 5 -format full_clock -digits 1 > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock -digits 1 > $prefix.hold.rpt
report_clock_skew -digits 1 > $prefix.skew.rpt

# Report the worst slew against its limit, and the pin where it is
set slew_limit [sta::max_slew_check_limit]
puts "report: slew_worst [format %.1f [expr {$slew_limit - [sta::max_slew_check_slack]}]] limit [format %.1f $slew_limit]"
report_check_types -max_slew -digits 1 > $prefix.slew.rpt
if {$mode eq "func"} { report_paths_by_group 2000 }

# Check the layout once a stage
if {$mode ne "func" || $corner ne "slow"} { exit }
set layout_report $report_dir/layout.rpt
set handle [open $layout_report w]

# Check the placement
set result [catch {check_placement -verbose -report_file_name $report_dir/placement.rpt} message]
puts $handle "placement [expr {$result ? "fail" : "pass"}]"

# List the macros with their boxes in database units
set die [$block getDieArea]
puts $handle "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $handle "manufacturing_grid [[ord::get_db_tech] getManufacturingGrid]"
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $handle [format "macro %s %s %s %s %d %d %d %d" [$inst getName] [[$inst getMaster] getName] \
        [$inst getOrient] [$inst getPlacementStatus] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Find the unconnected supply pins
set supply_pins 0
set open_supplies {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        incr supply_pins
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
            lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
puts $handle "supply_pins $supply_pins unconnected [llength $open_supplies]"
foreach pin $open_supplies { puts $handle "supply_open $pin" }
foreach net {VDD VSS} {
    set result [catch {check_power_grid -net $net -error_file $report_dir/grid_$net.rpt} message]
    puts $handle "power_grid $net [expr {$result ? "fail" : "pass"}]"
}

# Find the signal nets with two or more pins and no wire
set routed 0
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] } else { incr routed }
}
puts $handle "nets_routed $routed unrouted [llength $unrouted]"
foreach name $unrouted { puts $handle "unrouted $name" }
puts $handle "wiring_faults [check_wiring]"

# Check the design rules afresh
drt::check_drc -output_file $report_dir/drc.rpt
puts $handle "drc_report $report_dir/drc.rpt"
puts $handle "end"
close $handle
puts "report: layout checks in $layout_report"
