# Perdita-TXS hand-off views at one corner and mode

source flow/config.tcl
source flow/common.tcl

set corner $env(CORNER)
set mode [expr {[info exists env(MODE)] ? $env(MODE) : "func"}]
set tag [dict get $corner_tags $corner]
set view_dir $build_dir/views
set name [expr {$mode eq "func" ? "${block_name}_$tag" : "${block_name}_${mode}_$tag"}]
file mkdir $view_dir

read_libraries $corner
read_db $build_dir/6_final.odb
set block [ord::get_db_block]

# Take the mode's constraints without the port drivers, since the timing
# model would count the clock port's driving cell into every arc. Shift mode
# also drops the case values of scan_en and test_mode, so that both get setup
# and hold arcs against the shift clock; the top holds test_mode instead.
set dropped {^\s*set_driving_cell\s}
if {$mode eq "shift"} { append dropped {|^\s*set_case_analysis\s.*\[get_ports (scan_en|test_mode)\]} }
set handle [open constraints/txs_sampler_$mode.sdc]
set lines [lsearch -all -inline -not -regexp [split [read $handle] \n] $dropped]
close $handle
set view_sdc $view_dir/$name.sdc
set handle [open $view_sdc w]
puts $handle [join $lines \n]
close $handle

set ::clock_tree_built 1
read_spef $build_dir/6_final_$tag.spef
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/6_final_$tag.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the timing view
write_timing_model -library_name $name -cell_name $design $view_dir/$name.lib

# Report the power at this corner: leakage at the default activity, and in
# the functional mode the workload's activity from the final netlist
report_power -format json -digits 6 > $view_dir/$name.leakage.json
if {$mode eq "func"} {
    read_saif -scope $design $env(ACTIVITY)
    report_power -format json -digits 6 > $view_dir/$name.workload.json
}
if {$corner ne "slow" || $mode ne "func"} { exit }

# Write the abstract without the M7 band blockages, so that the top can run
# its display bus over the block there; the session saves no database. The
# make step after it covers M1 to M7 whole but for the bands and the pins.
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} { odb::dbObstruction_destroy $obstruction }
}
write_abstract_lef $view_dir/$block_name.lef

# Pin order: each signal port with its edge and its place along that edge,
# west and east edges counted from the south, north and south edges from the
# west. The supplies are the M9 straps over the whole block.
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set distances [list W [expr {$x - [$die xMin]}] E [expr {[$die xMax] - $x}] \
                            S [expr {$y - [$die yMin]}] N [expr {[$die yMax] - $y}]]
        set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
        set along [expr {$edge in {W E} ? $y : $x}]
        set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
        lappend pins [list $edge $along [$bterm getName] [$bterm getIoType] $layer $x $y]
    }
}
set dbu [$block getDefUnits]
set handle [open $view_dir/$block_name.pins w]
puts $handle [join {edge order port direction layer x_um y_um} \t]
foreach edge {W N E S} {
    set order 0
    foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
        lassign $pin edge along name direction layer x y
        puts $handle [join [list $edge [incr order] $name $direction $layer \
            [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]]] \t]
    }
}
close $handle
puts "views: [llength $pins] pins written to $view_dir/$block_name.pins"
