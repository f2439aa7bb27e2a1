# Perdita-TXS power and area recovery

source flow/config.tcl
source flow/common.tcl

set ::clock_tree_built 1
read_stage 7_eco {slow fast}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Time setup in the functional mode, with the test controls held at 0 as
# the final reports and sign-off hold them, because some cells take slower
# arcs under those constants. Time hold with the test controls free, so that
# the scan paths keep their hold buffers.
proc test_controls {state} {
    if {$state eq "held"} {
        set_case_analysis 0 [get_ports {scan_en test_mode}]
    } else {
        unset_case_analysis [get_ports {scan_en test_mode}]
    }
}

proc worst_setup_hold {} {
    test_controls held
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    test_controls free
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    return [list $setup $hold]
}

# Time both corners on extracted wires, with the constraints read again on
# them as in the change stage
proc time_extracted {spef} {
    global platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    read_constraints
    set_propagated_clock [all_clocks]
    read_spef $spef
    file delete $spef
    lassign [worst_setup_hold] setup hold
    puts [format "recover: extracted setup %.1f ps, hold %.1f ps" $setup $hold]
    return [list $setup $hold]
}

# Sum the standard-cell area, SRAMs and taps left out
proc cell_area {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} { lappend cells $inst }
    }
    return [instance_area $cells]
}

# Give the standard cells' leakage at a corner in mW. design_power lists
# internal, switching, leakage and total power for the design and then for
# each group; the SRAMs are the fifth group.
proc leakage_mw {corner} {
    set power [sta::design_power [sta::find_scene $corner]]
    return [expr {([lindex $power 2] - [lindex $power 18]) * 1e3}]
}

# Print a step's changes, area, leakage and worst slacks
proc report_step {step changed} {
    lassign [worst_setup_hold] setup hold
    set cells [llength [get_cells -quiet *]]
    puts [format "recover: %-12s %6d changed, %6d cells, area %.1f um2, leakage %.3f mW SS %.4f mW FF, setup %.1f ps, hold %.1f ps" \
        $step $changed $cells [cell_area] [leakage_mw slow] [leakage_mw fast] $setup $hold]
}

# Take out any fill, so that resized and restored cells find room
remove_fillers
lassign [time_extracted $build_dir/7_1_recover_before.spef] setup hold
report_step start 0
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
report_vt_mix

# Record every cell and its pins, to find the nets that the changes touch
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
global_route -start_incremental

# Leave alone the clock network, the buffer trees of the test controls, the
# spares, the cells kept from repair and the physical cells. The functional
# mode holds the test controls constant, so the slew of their trees does not
# show there; a run that downsized them left 2,125 scan enable pins over the
# slew limit at SS.
set kept_cells {}
foreach net [sta::find_all_clk_nets] {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==output"] {
        dict set kept_cells [get_full_name [get_cells -of_objects $pin]] 1
    }
}
set nets [get_nets -of_objects [get_ports {scan_en test_mode}]]
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
            set cell [get_cells -of_objects $load]
            set name [get_full_name $cell]
            if {[dict exists $kept_cells $name] || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} continue
            dict set kept_cells $name 1
            lappend next {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
        }
    }
    set nets $next
}
puts "recover: [dict size $kept_cells] cells of the clock network and the test controls' trees kept"
proc changeable {cell} {
    global kept_cells spare_prefix
    set name [get_full_name $cell]
    if {[dict exists $kept_cells $name] || [string match $spare_prefix* $name]} { return 0 }
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst isDoNotTouch] || [[$inst getMaster] getType] ne "CORE"} { return 0 }
    return [expr {[get_property $cell liberty_cell] ne ""}]
}

# Collect the pins whose slack a change of a cell moves: its own data pins,
# the outputs that drive its inputs, and the outputs of the cells that it
# drives, whose delay follows its slew
proc check_pins {cell} {
    set pins {}
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_register_clock]} continue
        lappend pins $pin
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        if {[get_property $pin direction] eq "input"} {
            lappend pins {*}[get_pins -quiet -of_objects $net -filter "direction==output"]
        } else {
            foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
                if {[get_property $load is_port]} continue
                lappend pins {*}[get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction==output"]
            }
        }
    }
    return $pins
}

# Give the worst setup and hold slack at pins, in ps, each corrected by the
# pin's offset from estimated to extracted wires where one is recorded
set offsets {}
proc worst_slacks {pins} {
    global offsets
    set setup 1e9
    set hold 1e9
    foreach pin $pins {
        lassign [expr {[dict exists $offsets $pin] ? [dict get $offsets $pin] : {0 0}}] setup_offset hold_offset
        set value [get_property $pin slack_max]
        if {[string is double -strict $value] && $value + $setup_offset < $setup} { set setup [expr {$value + $setup_offset}] }
        set value [get_property $pin slack_min]
        if {[string is double -strict $value] && $value + $hold_offset < $hold} { set hold [expr {$value + $hold_offset}] }
    }
    return [list $setup $hold]
}

# A change stands where setup and hold each keep a floor a little above the
# margins, or do not get worse where they were below it. The guards cover the
# new wires that a resized or removed cell gets.
set setup_floor [expr {$eco_setup_margin + 2.0}]
set hold_floor [expr {$eco_hold_margin + 1.0}]
proc keeps_slack {pins setup_before hold_before} {
    global setup_floor hold_floor
    lassign [worst_slacks $pins] setup hold
    return [expr {$setup >= min($setup_before, $setup_floor) && $hold >= min($hold_before, $hold_floor)}]
}

# Collect the names of every pin on the nets of a cell, sinks and drivers,
# where a change of the cell moves the slew. A resized or swapped cell
# changes the edge on its output net and the load on its input nets, and a
# removed buffer joins its two nets.
proc slew_pins {cell} {
    set names {}
    foreach pin [get_pins -of_objects $cell] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        foreach other [get_pins -quiet -of_objects $net] { lappend names [pin_key $other] }
    }
    return [lsort -unique $names]
}

# Read the slew at named pins, skipping those that a removal took away
proc slews_at {names} {
    set slews {}
    foreach name $names {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} continue
        dict set slews $name [get_property $pin slew_max]
    }
    return $slews
}

# Hold the slew at every pin of a changed net to the kit's limit less a
# margin, because the sign-off's extraction read 9 ps above this stage's on
# one net that a swap had slowed. A pin already beyond that bound may not
# get worse.
set slew_margin 20.0
set slew_bound [expr {[sta::max_slew_check_limit] - $slew_margin}]
puts [format "recover: slew bound %.1f ps at every pin of a changed net" $slew_bound]
proc keeps_slew {before} {
    global slew_bound
    dict for {name slew} [slews_at [dict keys $before]] {
        if {$slew > $slew_bound && $slew > [dict get $before $name] + 0.1} { return 0 }
    }
    return 1
}

# Order cells by the setup slack around them, most first
proc by_slack {cells} {
    set ranked {}
    foreach cell $cells {
        set pins [check_pins $cell]
        lappend ranked [list $cell $pins {*}[worst_slacks $pins]]
    }
    return [lsort -real -decreasing -index 2 $ranked]
}

# Record the first master of each changed cell, to take changes back
set changes {}
proc change_cell {cell master} {
    global changes
    set name [get_full_name $cell]
    if {![dict exists $changes $name]} { dict set changes $name [get_property $cell ref_name] }
    replace_cell $cell $master
}

# Name a pin as the database does, to find it again once its net changed
proc pin_key {pin} {
    return "[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]/[get_property $pin name]"
}

# Take a buffer out and keep what puts it back: master, place and loads
set removals {}
set removed_loads {}
proc remove_buffer {cell} {
    set inst [sta::sta_to_db_inst $cell]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [llength [$input getBTerms]] || [llength [$output getBTerms]]} { return {} }
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} { lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    }
    lassign [$inst getLocation] x y
    set record [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] $loads]
    if {[catch {remove_buffers $cell}]} { return {} }
    return $record
}

proc restore_buffer {record} {
    global dbu
    lassign $record name master x y orient loads
    set pins {}
    foreach load $loads {
        set pin [sta::find_pin $load]
        if {$pin ne "NULL" && $pin ne ""} { lappend pins $pin }
    }
    if {![llength $pins]} { return 0 }
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    if {[catch {insert_buffer -buffer_cell $master -load_pins $pins -location $location} cell]} { return 0 }
    set inst [sta::sta_to_db_inst $cell]
    $inst rename $name
    $inst setOrient $orient
    $inst setLocation $x $y
    return 1
}

# Take back the changes on the paths under a slack: threshold and size
# changes where setup misses, and the removed buffers that drove a pin of the
# path or a net that the path leaves. Hold misses keep the slower cells,
# which only help them.
proc restore_at {pin} {
    global removals removed_loads
    set key [pin_key $pin]
    if {![dict exists $removed_loads $key]} { return 0 }
    set name [dict get $removed_loads $key]
    if {![dict exists $removals $name]} { return 0 }
    set restored [restore_buffer [dict get $removals $name]]
    dict unset removals $name
    global restored_count
    incr restored_count $restored
    return $restored
}

set restored_count 0
proc take_back {path_delay slack} {
    global changes
    set taken 0
    foreach path_end [find_timing_paths -path_delay $path_delay -slack_max $slack -group_path_count 100000 -endpoint_path_count 1] {
        foreach pin [[$path_end path] pins] {
            if {[get_property $pin is_port]} continue
            incr taken [restore_at $pin]
            if {[get_property $pin direction] eq "output"} {
                foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==input"] {
                    if {![get_property $load is_port]} { incr taken [restore_at $load] }
                }
            }
            if {$path_delay ne "max"} continue
            set cell [get_cells -of_objects $pin]
            set name [get_full_name $cell]
            if {[dict exists $changes $name] && [dict get $changes $name] ne [get_property $cell ref_name]} {
                replace_cell $cell [dict get $changes $name]
                incr taken
            }
        }
    }
    return $taken
}

# Downsize cells to the smallest size of the same function and threshold
# that the slack allows. This runs ahead of the threshold swaps, which would
# spend the same slack and give no area back. Delay cells are left to the
# hold buffers.
set smaller {}
proc smaller_masters {master} {
    global smaller
    if {[dict exists $smaller $master]} { return [dict get $smaller $master] }
    set cell [lindex [get_lib_cells */$master] 0]
    regexp {_(SL|L|R)$} $master -> flavour
    set area [get_property $cell area]
    set found {}
    foreach other [sta::find_equiv_cells $cell] {
        set name [get_property $other name]
        if {![string match *_$flavour $name] || [get_property $other dont_use] || [get_property $other area] >= $area} continue
        if {[string match HB* $name] && ![string match HB* $master]} continue
        lappend found [list $name [get_property $other area]]
    }
    set found [lmap entry [lsort -real -index 1 $found] { lindex $entry 0 }]
    dict set smaller $master $found
    return $found
}

test_controls held
set candidates {}
foreach cell [get_cells *] {
    if {[changeable $cell] && ![string match hold* [get_full_name $cell]] && [llength [smaller_masters [get_property $cell ref_name]]]} {
        lappend candidates $cell
    }
}
puts "recover: downsizing, [llength $candidates] candidates"
set resized 0
set tried 0
foreach entry [by_slack $candidates] {
    lassign $entry cell pins setup hold
    if {$setup < $setup_floor} break
    set master [get_property $cell ref_name]
    set sizes [smaller_masters $master]
    set slews [slews_at [slew_pins $cell]]
    foreach size $sizes {
        change_cell $cell $size
        if {[keeps_slack $pins $setup $hold] && [keeps_slew $slews]} { incr resized; break }
        replace_cell $cell $master
    }
    if {[incr tried] % 2000 == 0} { puts "recover: downsizing, $tried tried, $resized resized" }
}
set taken [take_back max $eco_setup_margin]
report_step downsize [expr {$resized - $taken}]
test_controls held

# Swap thresholds, SLVT to RVT or LVT and LVT to RVT, registers too
set candidates {}
foreach cell [get_cells *] {
    if {[changeable $cell] && [regexp {_(SL|L)$} [get_property $cell ref_name]]} { lappend candidates $cell }
}
puts "recover: threshold swap, [llength $candidates] candidates"
set swapped 0
set tried 0
foreach entry [by_slack $candidates] {
    lassign $entry cell pins setup hold
    if {$setup < $setup_floor} break
    set master [get_property $cell ref_name]
    set slews [slews_at [slew_pins $cell]]
    foreach flavour [expr {[string match *_SL $master] ? {R L} : {R}}] {
        set target [regsub {_(SL|L)$} $master _$flavour]
        if {[get_property [lindex [get_lib_cells */$target] 0] dont_use]} continue
        change_cell $cell $target
        if {[keeps_slack $pins $setup $hold] && [keeps_slew $slews]} { incr swapped; break }
        replace_cell $cell $master
    }
    if {[incr tried] % 4000 == 0} { puts "recover: threshold swap, $tried tried, $swapped swapped" }
}
set taken [take_back max $eco_setup_margin]
report_step swap [expr {$swapped - $taken}]
report_vt_mix
test_controls free

# Take out the repair buffers that the slack no longer needs. A buffer goes,
# and is put back where slack or slew do not allow it; a hold buffer that
# must stay shrinks to the smallest delay cell that keeps hold.
proc removal_pins {cell} {
    set pins {}
    foreach pin [get_pins -of_objects $cell] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        if {[get_property $pin direction] eq "input"} {
            lappend pins {*}[get_pins -quiet -of_objects $net -filter "direction==output"]
            continue
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
            lappend pins $load
            if {[get_property $load is_port]} continue
            lappend pins {*}[get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction==output"]
        }
    }
    return $pins
}

# Give the half perimeter in um of the net that a buffer's removal leaves
proc merged_span {cell} {
    global dbu
    set inst [sta::sta_to_db_inst $cell]
    set box {}
    foreach iterm [concat [[[$inst findITerm A] getNet] getITerms] [[[$inst findITerm Y] getNet] getITerms]] {
        if {[$iterm getInst] eq $inst} continue
        set pin [$iterm getBBox]
        if {![llength $box]} { set box [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]; continue }
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, [$pin xMin])}] [expr {min($y0, [$pin yMin])}] [expr {max($x1, [$pin xMax])}] [expr {max($y1, [$pin yMax])}]]
    }
    lassign $box x0 y0 x1 y1
    return [expr {double($x1 - $x0 + $y1 - $y0) / $dbu}]
}

proc try_removal {cell} {
    set pins [removal_pins $cell]
    lassign [worst_slacks $pins] setup hold
    set slews [slews_at [slew_pins $cell]]
    set record [remove_buffer $cell]
    if {![llength $record]} { return 0 }
    if {[keeps_slack $pins $setup $hold] && [keeps_slew $slews]} {
        global removals removed_loads
        set name [lindex $record 0]
        dict set removals $name $record
        foreach load [lindex $record end] { dict set removed_loads $load $name }
        return 1
    }
    if {![restore_buffer $record]} { error "recover: [lindex $record 0] could not be put back" }
    return 0
}

# Remove the repair buffers that the slack no longer needs, where the
# configuration allows it
if {$recover_buffers} {
    set hold_buffers {}
    set setup_buffers {}
    foreach cell [get_cells *] {
        if {![get_property $cell is_buffer] || ![changeable $cell]} continue
        set name [get_full_name $cell]
        if {[string match hold* $name]} { lappend hold_buffers $cell }
        if {[regexp {^(rebuffer|split)} $name]} { lappend setup_buffers $cell }
    }
    puts "recover: buffer removal, [llength $hold_buffers] hold and [llength $setup_buffers] setup buffers"

    # Time the removals on wires estimated from the placement, each pin's slack
    # shifted by its offset from the extracted slack. A buffer that is put back
    # then gets exactly its old estimate, where the extracted wires of its nets
    # would be lost.
    set extracted {}
    foreach cell [concat $hold_buffers $setup_buffers] {
        foreach pin [concat [removal_pins $cell] [check_pins $cell]] {
            if {![dict exists $extracted $pin]} { dict set extracted $pin [worst_slacks [list $pin]] }
        }
    }
    estimate_parasitics -placement
    dict for {pin slacks} $extracted {
        lassign $slacks setup hold
        lassign [worst_slacks [list $pin]] setup_estimate hold_estimate
        dict set offsets $pin [list [expr {$setup - $setup_estimate}] [expr {$hold - $hold_estimate}]]
    }
    report_step estimated 0
    set hold_buffers [lmap cell $hold_buffers { list $cell [lindex [worst_slacks [removal_pins $cell]] 1] }]
    set setup_buffers [lmap cell $setup_buffers { list $cell [lindex [worst_slacks [removal_pins $cell]] 0] }]

    # Hold buffers, the most hold slack first
    set removed 0
    set shrunk 0
    set tried 0
    foreach entry [lsort -real -decreasing -index 1 $hold_buffers] {
        set cell [lindex $entry 0]
        set name [get_full_name $cell]
        if {![try_removal $cell]} {
            set cell [get_cells $name]
            set master [get_property $cell ref_name]
            set pins [check_pins $cell]
            lassign [worst_slacks $pins] setup hold
            set slews [slews_at [slew_pins $cell]]
            foreach size [smaller_masters $master] {
                change_cell $cell $size
                if {[keeps_slack $pins $setup $hold] && [keeps_slew $slews]} { incr shrunk; break }
                replace_cell $cell $master
            }
        } else {
            incr removed
        }
        if {[incr tried] % 1000 == 0} { puts "recover: hold buffers, $tried tried, $removed removed, $shrunk shrunk" }
    }
    report_step hold_buffers [expr {$removed + $shrunk}]

    # Setup and split buffers, the most setup slack first. Only those on short
    # nets go, because the estimate of a long net that loses its repeater missed
    # by some 90 ps once the net was routed.
    set setup_buffer_span 15.0
    set removed 0
    set tried 0
    foreach entry [lsort -real -decreasing -index 1 $setup_buffers] {
        lassign $entry cell setup
        if {$setup < $setup_floor} break
        if {[merged_span $cell] > $setup_buffer_span} continue
        incr removed [try_removal $cell]
        if {[incr tried] % 1000 == 0} { puts "recover: setup buffers, $tried tried, $removed removed" }
    }
    report_step setup_buffers $removed
} else {
    puts "recover: buffer removal left out in this configuration"
}

# Legalize the resized and restored cells, take the wires off every net
# whose pins changed, moved or changed footprint, and route those nets again.
# A swap of threshold keeps the footprint and pins, so its nets keep their
# wires.
proc footprint {master} { return [regsub {_ASAP7_75t_(SL|L|R)$} $master {}] }
proc route_changes {} {
    global block cells_before nets_before build_dir
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
        lassign [dict get $cells_before $name] master location orient
        if {[footprint $master] eq [footprint [[$inst getMaster] getName]] && $location eq [$inst getLocation] && $orient eq [$inst getOrient]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement

    lassign [snapshot] cells_after nets_after
    set moved {}
    dict for {name state} $cells_after {
        lassign $state master location orient
        if {![dict exists $cells_before $name]} {
            dict set moved $name 1
            continue
        }
        lassign [dict get $cells_before $name] master_before location_before orient_before
        if {[footprint $master] ne [footprint $master_before] || $location ne $location_before || $orient ne $orient_before} {
            dict set moved $name 1
        }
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
        if {$changed && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        incr touched $changed
    }
    puts "recover: [dict size $moved] cells new, resized or moved; $touched nets to route again"

    global_route -end_incremental
    detailed_route -output_drc $build_dir/7_1_recover_drc.rpt
    set faults [check_wiring]
    if {$faults} { error "recover: $faults wiring faults after routing" }
    set cells_before $cells_after
    set nets_before $nets_after
}
route_changes
lassign [time_extracted $build_dir/7_1_recover_after.spef] setup hold
report_step routed 0

# Take back the changes on the paths that miss a margin, and repair what is
# left once they are back, until both margins hold
set round 0
while {($setup < $eco_setup_margin || $hold < $eco_hold_margin) && [incr round] <= 6} {
    global_route -start_incremental
    test_controls held
    set taken [take_back max $eco_setup_margin]
    set setup_left [sta::time_sta_ui [sta::worst_slack_cmd max]]
    if {$setup_left < $eco_setup_margin} { repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves }
    test_controls free
    incr taken [take_back min $eco_hold_margin]
    set hold_left [sta::time_sta_ui [sta::worst_slack_cmd min]]
    if {$hold_left < $eco_hold_margin} { repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -skip_cell_moves }
    puts [format "recover: round %d, %d changes taken back, %d buffers restored so far, then setup %.1f ps and hold %.1f ps" $round $taken $restored_count $setup_left $hold_left]
    route_changes
    lassign [time_extracted $build_dir/7_1_recover_after.spef] setup hold
    report_step round$round $taken
}
# Take back the changes whose nets break the slew bound on the routed wires,
# since the steps above judged each slew on the wires of that moment
proc take_back_slew {} {
    global changes removed_loads slew_bound
    set names {}
    dict for {name master} $changes {
        set cell [get_cells -quiet $name]
        if {$cell ne "" && [get_property $cell ref_name] ne $master} { lappend names {*}[slew_pins $cell] }
    }
    foreach key [dict keys $removed_loads] {
        set pin [sta::find_pin $key]
        if {$pin eq "NULL" || $pin eq ""} continue
        foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] { lappend names [pin_key $other] }
    }
    set taken 0
    set over 0
    dict for {name slew} [slews_at [lsort -unique $names]] {
        if {$slew <= $slew_bound} continue
        incr over
        set net [get_nets -quiet -of_objects [sta::find_pin $name]]
        foreach pin [get_pins -quiet -of_objects $net] {
            incr taken [restore_at $pin]
            set cell [get_cells -of_objects $pin]
            set cell_name [get_full_name $cell]
            if {[dict exists $changes $cell_name] && [dict get $changes $cell_name] ne [get_property $cell ref_name]} {
                replace_cell $cell [dict get $changes $cell_name]
                incr taken
            }
        }
    }
    puts [format "recover: %d pins of changed nets over the slew bound of %.1f ps, %d changes taken back" $over $slew_bound $taken]
    return $taken
}

test_controls free
set round 0
while {[incr round] <= 3} {
    global_route -start_incremental
    set taken [take_back_slew]
    if {!$taken} {
        global_route -end_incremental
        break
    }
    route_changes
    lassign [time_extracted $build_dir/7_1_recover_after.spef] setup hold
    report_step slew$round $taken
}
puts [format "recover: worst slew %.1f ps against the limit of %.1f ps" \
    [expr {[sta::max_slew_check_limit] - [sta::max_slew_check_slack]}] [sta::max_slew_check_limit]]

# The rounds aim at the change stage's margins; the stage fails only under
# the flow's own repair margins
if {$setup < $setup_margin || $hold < $hold_margin} {
    error [format "recover: setup %.1f ps or hold %.1f ps misses the flow's margin after %d rounds" $setup $hold [expr {$round - 1}]]
}

report_clock_skew -digits 1
report_clock_skew -hold -digits 1
report_paths_by_group 200
report_vt_mix
write_stage 7_1_recover
