# Layout figures at one corner

source flow/config.tcl
source flow/common.tcl
source scripts/trace_common.tcl

set corner $env(FIGURES_CORNER)
set database $env(FIGURES_DB)
set out_dir $env(FIGURES_OUT)
set figures [open $out_dir/figures_$corner.txt w]

proc figure {args} {
    global figures
    puts $figures [join $args " "]
    puts "figure: [join $args { }]"
}

# Load the layout with this corner's libraries alone, so that every arrival
# belongs to it
read_libraries [list $corner]
read_db $database
# A placed database has no clock tree yet, so its clocks stay ideal
if {[info exists env(FIGURES_PLACED)]} {
    read_sdc $func_sdc
} else {
    set ::clock_tree_built 1
    read_sdc $func_sdc
    set_propagated_clock [all_clocks]
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
figure corner $corner $database

# Read the final stage's parasitics, extract the routed wires where it kept
# none, or estimate the wires of a placed database
set placed [info exists env(FIGURES_PLACED)]
if {$placed} {
    estimate_parasitics -placement
    figure parasitics placement
} elseif {[info exists env(FIGURES_SPEF)]} {
    read_spef $env(FIGURES_SPEF)
    figure parasitics $env(FIGURES_SPEF)
} else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out_dir/figures_$corner.spef
    read_spef $out_dir/figures_$corner.spef
    figure parasitics $out_dir/figures_$corner.spef
}

# Measure utilization: cells and SRAMs over the core, fillers left out
set cell_area 0.0
set macro_area 0.0
set counts [dict create SL 0 L 0 R 0]
set physical 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[string match FILLER* $name]} continue
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^(TAPCELL|DECAP)} $name]} {
        incr physical
    } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
        dict incr counts $flavour
    } else {
        error "figures: no threshold flavour in $name"
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
figure utilization [format %.2f [expr {100 * ($cell_area + $macro_area) / $core_area}]] \
    [format %.1f $cell_area] [format %.1f $macro_area] [format %.1f $core_area]

# Count the threshold flavours of the logic cells, taps and decaps left out
figure cells [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R]}] \
    [dict get $counts SL] [dict get $counts L] [dict get $counts R] $physical

# Measure insertion delay and the derated spread at the register and SRAM
# clock pins of each clock: the earliest early and the latest late arrival
foreach clock {core_clk ring_clk} {
    set clock_pins($clock) [register_clock_pins $clock]
    if {![llength $clock_pins($clock)]} { error "figures: no register clock pins on $clock" }
    set early [lmap entry $clock_pins($clock) { get_property [lindex $entry 0] arrival_min_rise }]
    set late [lmap entry $clock_pins($clock) { get_property [lindex $entry 0] arrival_max_rise }]
    set earliest [tcl::mathfunc::min {*}$early]
    set latest [tcl::mathfunc::max {*}$late]
    figure clock $clock [llength $late] [format %.1f $earliest] [format %.1f $latest] \
        [format %.1f [expr {[tcl::mathop::+ 0.0 {*}$late] / [llength $late]}]]
    figure derated_spread $clock [format %.1f [expr {$latest - $earliest}]]
}

# Measure the window file region: its cells inside it, and the length of its
# edge that lane cells line within 2 um outside
set region ""
foreach candidate [$block getRegions] {
    if {[$candidate getName] eq "window_file"} { set region $candidate }
}
if {$region eq ""} {
    puts "figures: the database has no window_file region"
    set rx0 0
    set ry0 0
    set rx1 0
    set ry1 0
} else {
    set region_box [lindex [$region getBoundaries] 0]
    lassign [list [$region_box xMin] [$region_box yMin] [$region_box xMax] [$region_box yMax]] rx0 ry0 rx1 ry1
}
proc inside_region {inst} {
    global rx0 ry0 rx1 ry1
    set box [$inst getBBox]
    return [expr {[$box xMin] >= $rx0 && [$box xMax] <= $rx1 && [$box yMin] >= $ry0 && [$box yMax] <= $ry1}]
}
set grouped 0
set grouped_inside 0
foreach group [$block getGroups] {
    if {[$group getName] ne "window_file"} continue
    foreach inst [$group getInsts] {
        incr grouped
        incr grouped_inside [inside_region $inst]
    }
}
set window_cells [unit_instances $window_pattern]
set window_inside 0
foreach inst $window_cells { incr window_inside [inside_region $inst] }
set lane_grid [dict create]
foreach inst [unit_instances u_back.g_lane*] {
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $dbu}]} {$x <= [$box xMax] / $dbu} {incr x} {
        for {set y [expr {[$box yMin] / $dbu}]} {$y <= [$box yMax] / $dbu} {incr y} { dict set lane_grid $x,$y 1 }
    }
}
proc lane_beside {x y dx dy} {
    global lane_grid
    for {set step 0} {$step <= 2} {incr step} {
        if {[dict exists $lane_grid [expr {$x + $step * $dx}],[expr {$y + $step * $dy}]]} { return 1 }
    }
    return 0
}
set perimeter 0
set shared 0
set sides [dict create west 0 east 0 south 0 north 0]
set um_x0 [expr {$rx0 / $dbu}]
set um_x1 [expr {($rx1 - 1) / $dbu}]
set um_y0 [expr {$ry0 / $dbu}]
set um_y1 [expr {($ry1 - 1) / $dbu}]
for {set y $um_y0} {$y <= $um_y1} {incr y} {
    foreach {side x dx} [list west [expr {$um_x0 - 1}] -1 east [expr {$um_x1 + 1}] 1] {
        incr perimeter
        if {[lane_beside $x $y $dx 0]} { incr shared; dict incr sides $side }
    }
}
for {set x $um_x0} {$x <= $um_x1} {incr x} {
    foreach {side y dy} [list south [expr {$um_y0 - 1}] -1 north [expr {$um_y1 + 1}] 1] {
        incr perimeter
        if {[lane_beside $x $y 0 $dy]} { incr shared; dict incr sides $side }
    }
}
figure window $grouped $grouped_inside [llength $window_cells] $window_inside \
    [format %.2f [expr {double($rx0) / $dbu}]] [format %.2f [expr {double($ry0) / $dbu}]] \
    [format %.2f [expr {double($rx1) / $dbu}]] [format %.2f [expr {double($ry1) / $dbu}]] \
    $perimeter $shared {*}[dict values $sides]

# ---- Window file query by class: begin ----

# Sort the cells that the query finds: the netlist's registers, clock gates
# and logic, and the cells that timing repair added after the floorplan. Repair
# puts some of its cells in the group, and the exclusive region keeps the
# others out. An added buffer is named by what its chain of buffers serves.
proc buffer_cell {inst} {
    return [regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]]
}
proc signal_inputs {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
        lappend found $net
    }
    return $found
}
proc chain_source {inst} {
    while 1 {
        set nets [signal_inputs $inst]
        if {[llength $nets] != 1} { return $inst }
        set net [lindex $nets 0]
        foreach bterm [$net getBTerms] { return "port [$bterm getName]" }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "none" }
        if {![buffer_cell $driver]} { return $driver }
        set inst $driver
    }
}
proc chain_sinks {inst} {
    set sinks {}
    set queue [list $inst]
    while {[llength $queue]} {
        set queue [lassign $queue cell]
        foreach iterm [$cell getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL"} continue
            foreach bterm [$net getBTerms] { lappend sinks [list port [$bterm getName]] }
            foreach load [$net getITerms] {
                if {[$load getInst] eq $cell || ![$load isInputSignal]} continue
                if {[buffer_cell [$load getInst]]} {
                    lappend queue [$load getInst]
                } else {
                    lappend sinks [list [$load getInst] [[$load getMTerm] getName]]
                }
            }
        }
    }
    return $sinks
}
proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}
set window_classes {registers logic read_repeaters write_buffers trees scan_enable scan_path file_buffers clock
    rebuilt_logic}
set class_counts [dict create]
foreach class $window_classes { dict set class_counts $class [list 0 0] }
set window_members [dict create]
foreach inst $window_cells { dict set window_members $inst 1 }
foreach inst $window_cells {
    set sequential [regexp {^(SDFH|DFF|ICG|DHL|DLL|ASYNC)} [[$inst getMaster] getName]]
    if {$sequential} {
        set class registers
    } elseif {[$inst getSourceType] ne "TIMING"} {
        set class logic
    } elseif {![buffer_cell $inst]} {
        set class rebuilt_logic
    } elseif {[regexp {_tree_\d+_\d+$} [$inst getName]]} {
        set class trees
    } elseif {[drives_clock $inst]} {
        set class clock
    } else {
        set source [chain_source $inst]
        set sinks [chain_sinks $inst]
        set scan_only [llength $sinks]
        set outside_sinks 0
        foreach sink $sinks {
            lassign $sink load pin
            if {$pin ne "SI"} { set scan_only 0 }
            if {$load eq "port" || ![dict exists $window_members $load]} { incr outside_sinks }
        }
        if {$source eq "port scan_en"} {
            set class scan_enable
        } elseif {$scan_only} {
            set class scan_path
        } elseif {[string match "port *" $source] || $source eq "none" || ![dict exists $window_members $source]} {
            set class write_buffers
        } elseif {$outside_sinks} {
            set class read_repeaters
        } else {
            set class file_buffers
        }
    }
    lassign [dict get $class_counts $class] inside outside
    if {[inside_region $inst]} { incr inside } else { incr outside }
    dict set class_counts $class [list $inside $outside]
}
foreach class $window_classes {
    figure window_class $class {*}[dict get $class_counts $class]
}

# ---- Window file query by class: end ----

if {!$placed} {
    # Find the M7 bands from the settings, as the floorplan places them
    set die [$block getDieArea]
    set first [expr {[$core xMin] / double($dbu) + $m5_strap_offset \
        + ($m5_strap_pitch + 2 * $m5_strap_width + $m5_strap_spacing) / 2 - $display_band_width / 2}]
    set bands {}
    for {set x $first} {$x + $display_band_width <= [$die xMax] / double($dbu)} {set x [expr {$x + $display_band_pitch}]} {
        lappend bands [list [expr {round($x * $dbu)}] [expr {round(($x + $display_band_width) * $dbu)}]]
    }
    set m7 [[ord::get_db_tech] findLayer M7]
    set blockages {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $m7} { lappend blockages [list [$box xMin] [$box xMax]] }
    }
    set matched 0
    foreach band $bands {
        foreach blockage $blockages {
            if {abs([lindex $band 0] - [lindex $blockage 0]) <= 1 && abs([lindex $band 1] - [lindex $blockage 1]) <= 1} {
                incr matched
                break
            }
        }
    }

    # Index the vertical M7 tracks
    set grid [$block findTrackGrid $m7]
    set tracks [lsort -integer -unique [$grid getGridX]]
    set track_first [lindex $tracks 0]
    set track_pitch [expr {[lindex $tracks 1] - $track_first}]
    for {set index 1} {$index < [llength $tracks]} {incr index} {
        if {[lindex $tracks $index] - [lindex $tracks [expr {$index - 1}]] != $track_pitch} {
            error "figures: the M7 tracks are not evenly spaced"
        }
    }
    set reserved 0
    foreach track $tracks {
        foreach band $bands {
            if {$track >= [lindex $band 0] && $track <= [lindex $band 1]} {
                incr reserved
                break
            }
        }
    }

    # Collect the M7 shapes of signal and clock nets, vias' M7 pads included
    proc m7_boxes {wire layer} {
        set boxes {}
        set iterator [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {![$shape isVia]} {
                if {[$shape getTechLayer] eq $layer} {
                    lappend boxes [list [$shape xMin] [$shape xMax]]
                }
                continue
            }
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [[$shape getVia] getTechVia] }
            if {$via eq "NULL"} { error "figures: a via without a technology via" }
            lassign [$shape getViaXY] via_x via_y
            foreach box [$via getBoxes] {
                if {[$box getTechLayer] eq $layer} {
                    lappend boxes [list [expr {$via_x + [$box xMin]}] [expr {$via_x + [$box xMax]}]]
                }
            }
        }
        return $boxes
    }
    set used [dict create]
    set in_band {}
    set m7_nets 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set boxes [m7_boxes $wire $m7]
        if {![llength $boxes]} continue
        incr m7_nets
        foreach box $boxes {
            lassign $box x0 x1
            set low [expr {int(ceil(double($x0 - $track_first) / $track_pitch))}]
            set high [expr {int(floor(double($x1 - $track_first) / $track_pitch))}]
            for {set index $low} {$index <= $high} {incr index} { dict set used $index 1 }
            foreach band $bands {
                if {$x1 > [lindex $band 0] && $x0 < [lindex $band 1]} {
                    lappend in_band [$net getName]
                    break
                }
            }
        }
    }
    set in_band [lsort -unique $in_band]
    figure m7 [llength $tracks] [dict size $used] $reserved [llength $bands] [llength $blockages] $matched \
        $m7_nets [llength $in_band]
    foreach name [lrange $in_band 0 19] { figure band_net $name }
}

# Count the lanes, the window file's entries and its select registers by
# their names. The selects are packed by read port, one bit for each entry.
set lanes [dict create]
set entries [dict create]
set selects [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_back\.g_lane\\?\[(\d+)\\?\]} $name -> index]} { dict set lanes $index 1 }
    if {[regexp {^u_back\.u_window\.g_entry\\?\[(\d+)\\?\]} $name -> index]} { dict set entries $index 1 }
    if {[regexp {^u_back\.u_window\.select\\?\[(\d+)\\?\]} $name -> index]} { dict lappend selects $index $inst }
}
set entry_count [dict size $entries]
set select_count [dict size $selects]
if {!$entry_count || !$select_count || $select_count % $entry_count} {
    error "figures: $select_count window select bits for $entry_count entries"
}
set port_count [expr {$select_count / $entry_count}]
for {set index 0} {$index < $select_count} {incr index} {
    if {![dict exists $selects $index] || [llength [dict get $selects $index]] != 1} {
        error "figures: window select bit $index has no register of its own"
    }
}
figure design [dict size $lanes] $port_count $entry_count

# Label each net behind the window file's select registers with the read
# ports that it depends on
set labels [dict create]
set queue {}
dict for {index inst} $selects {
    set inst [lindex $inst 0]
    set port [expr {$index / $entry_count}]
    lappend select_registers($port) [$inst getName]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        dict set labels $net [expr {1 << $port}]
        lappend queue $net
    }
}
proc sequential {inst} {
    return [regexp {^(SDFH|DFF|ICG|DHL|DLL|fakeram)} [[$inst getMaster] getName]]
}
while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        set inst [$load getInst]
        if {[sequential $inst]} continue
        set label 0
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {![$iterm isOutputSignal] && $input ne "NULL" && [dict exists $labels $input]} {
                set label [expr {$label | [dict get $labels $input]}]
            }
        }
        foreach iterm [$inst getITerms] {
            set output [$iterm getNet]
            if {![$iterm isOutputSignal] || $output eq "NULL"} continue
            set old [expr {[dict exists $labels $output] ? [dict get $labels $output] : 0}]
            if {($old | $label) != $old} {
                dict set labels $output [expr {$old | $label}]
                lappend queue $output
            }
        }
    }
}

# A port's output is a net of that port alone whose load is a register or
# a cell that mixes ports
proc sta_net {name} {
    return [get_nets [regsub -all {([][*?\\])} $name {\\\1}]]
}
set tap_inputs [get_pins {u_back.g_lane*.u_lane.tap_c*/D}]
if {![llength $tap_inputs]} { error "figures: no lane tap registers found" }
for {set port 0} {$port < $port_count} {incr port} {
    set own [expr {1 << $port}]
    set outputs {}
    set count 0
    set longest 0
    set longest_net ""
    dict for {net label} $labels {
        if {$label != $own} continue
        incr count
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set length [$wire getLength]
        } elseif {$placed} {
            set length [expr {[[$net getTermBBox] dx] + [[$net getTermBBox] dy]}]
        } else {
            error "figures: read port $port net [$net getName] is not routed"
        }
        if {$length > $longest} {
            set longest $length
            set longest_net [$net getName]
        }
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} continue
            set inst [$load getInst]
            set mixed [sequential $inst]
            foreach iterm [$inst getITerms] {
                set output [$iterm getNet]
                if {[$iterm isOutputSignal] && $output ne "NULL" && [dict exists $labels $output]
                    && [dict get $labels $output] != $own} { set mixed 1 }
            }
            if {$mixed} {
                lappend outputs [$net getName]
                break
            }
        }
    }
    if {![llength $outputs]} { error "figures: no output nets found for read port $port" }
    set worst ""
    set starts {}
    foreach name $select_registers($port) {
        set pattern [regsub -all {([][*?])} [string map {\\ {}} $name] {\\\1}]
        set cell [get_cells -quiet $pattern]
        if {![llength $cell]} { error "figures: select register $name not found in the timing graph" }
        lappend starts $cell
    }
    foreach path_end [find_timing_paths -from $starts -to $tap_inputs -path_delay max \
                          -group_path_count 1 -sort_by_slack] {
        set slack [expr {[$path_end slack] * 1e12}]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_path [list [get_full_name [get_property $path_end startpoint]] \
                                 [get_full_name [get_property $path_end endpoint]]]
        }
    }
    if {$worst eq ""} { error "figures: no timed path through read port $port" }
    figure port $port $count [llength $outputs] [format %.1f $worst] \
        [format %.2f [expr {double($longest) / $dbu}]] $longest_net
    figure port_path $port {*}$worst_path
}

# ---- Scan enable and reset trees: begin ----

# Count the buffers and inverters that the flow added, by kind
set kinds [dict create tree 0 clock 0 hold 0 repair 0 port 0]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![buffer_cell $inst] || [string match $spare_prefix* $name]} continue
    if {[regexp {_tree_\d+_\d+$} $name]} {
        dict incr kinds tree
    } elseif {[string match clkbuf_* $name]} {
        dict incr kinds clock
    } elseif {[regexp {^port_buffer_\d+$} $name]} {
        dict incr kinds port
    } elseif {[regexp {^hold\d+$} $name]} {
        dict incr kinds hold
    } elseif {[$inst getSourceType] eq "TIMING"} {
        dict incr kinds repair
    }
}
figure buffers {*}[dict values $kinds]

# Measure each tree: its cells, the repair cells on it, the slack of the
# paths through its sinks, and its sinks' slew and settle time. The settle
# time needs the test controls free and an arrival at scan_en, so it comes
# after every slack.
set trees [tree_nets $env(FIGURES_SYNCHRONIZERS)]
set slacks [dict create]
foreach {name net} $trees {
    set tree [trace_tree $net]
    set pins [lmap entry [dict get $tree sinks] { sta::db_to_sta_pin [lindex $entry 0] }]
    set slack {}
    foreach delay {max min} {
        set path_end [lindex [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
        lappend slack [expr {$path_end eq "" ? "none" : [format %.1f [expr {[$path_end slack] * 1e12}]]}]
    }
    dict set slacks $name $slack
}
unset_case_analysis [get_ports {scan_en test_mode}]
set_input_delay 0 [get_ports scan_en]
foreach {name net} $trees {
    set tree [trace_tree $net]
    set buffers [concat {*}[dict get $tree levels]]
    set foreign [llength [lsearch -all -not -regexp [lmap buffer $buffers { $buffer getName }] "^${name}_\\d+_\\d+\$"]]
    set masters [dict create]
    set resized 0
    foreach buffer $buffers {
        set master [[$buffer getMaster] getName]
        dict incr masters [regsub {_ASAP7_75t_} $master {_}]
        if {$master ni [concat $tree_masters $tree_inverters]} { incr resized }
    }
    lassign [time_tree $tree [tree_source $net]] slew settle earliest
    figure tree $name [llength [dict get $tree sinks]] [llength [lsearch -all -index 1 [dict get $tree sinks] 1]] \
        [llength [dict get $tree levels]] [llength $buffers] $foreign $resized [dict get $tree fanout] \
        [format %.1f $slew] [format %.1f $settle] [format %.1f $earliest] {*}[dict get $slacks $name]
    figure tree_masters $name {*}[dict get $masters]
}

# ---- Scan enable and reset trees: end ----

# ---- Nominal clock arrivals: begin ----

# Take the nominal arrivals with the derates removed. This comes last, since
# every figure above is timed with the derates.
unset_timing_derate

# Measure the skew on the late arrivals at the flops' clock pins, gated or not,
# the SRAMs left out
foreach clock {core_clk ring_clk} {
    set arrivals {}
    foreach entry $clock_pins($clock) {
        lassign $entry pin inst kind
        if {$kind eq "flop"} { lappend arrivals [get_property $pin arrival_max_rise] }
    }
    if {![llength $arrivals]} { error "figures: no flop clock pins on $clock" }
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    figure skew $clock [llength $arrivals] [format %.1f $earliest] [format %.1f $latest] \
        [format %.1f [expr {$latest - $earliest}]]
}

# Measure how far each SRAM clock pin leads the registers that drive the
# SRAM's inputs through buffers and inverters
proc net_driver {net} {
    if {$net eq "NULL"} { return NULL }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}
foreach clock {core_clk ring_clk} {
    set srams 0
    set leads {}
    foreach entry $clock_pins($clock) {
        lassign $entry pin sram kind
        if {$kind ne "sram"} continue
        incr srams
        set sram_arrival [get_property $pin arrival_max_rise]
        set registers [dict create]
        foreach iterm [$sram getITerms] {
            set input [[$iterm getMTerm] getName]
            if {![$iterm isInputSignal] || $input eq [file tail [get_full_name $pin]]} continue
            set driver [net_driver [$iterm getNet]]
            while {$driver ne "NULL" && [buffer_cell $driver]} { set driver [net_driver [[$driver findITerm A] getNet]] }
            if {$driver eq "NULL" || ![[$driver getMaster] isSequential] || [clock_iterm $driver] eq ""} {
                error "figures: no register drives $input of [$sram getName]"
            }
            dict set registers $driver 1
        }
        foreach register [dict keys $registers] {
            lappend leads [expr {[get_property [sta::db_to_sta_pin [clock_iterm $register]] arrival_max_rise] \
                                 - $sram_arrival}]
        }
    }
    if {[llength $leads]} {
        figure sram_lead $clock $srams [llength $leads] [format %.1f [tcl::mathfunc::min {*}$leads]] \
            [format %.1f [expr {[tcl::mathop::+ 0.0 {*}$leads] / [llength $leads]}]] \
            [format %.1f [tcl::mathfunc::max {*}$leads]]
    } elseif {$srams} {
        error "figures: no input registers found for the SRAMs on $clock"
    } else {
        figure sram_lead $clock 0 0 none none none
    }
}

# ---- Nominal clock arrivals: end ----

close $figures
puts "figures: written to $out_dir/figures_$corner.txt"
