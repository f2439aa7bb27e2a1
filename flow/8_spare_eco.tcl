# Perdita-TXS metal-only change on spare cells

source flow/config.tcl
source flow/common.tcl

# The released layout comes from RELEASED_DIR, and the changed one goes to the build folder
file mkdir $build_dir
read_libraries
read_db $env(RELEASED_DIR)/6_final.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDefUnits]
source $env(ECO_PATCH)
puts "spare_eco: [llength $eco_gates] gates, [llength $eco_flops] flops and [llength $eco_rewires] rewired pins to place"

# Time the released layout at SS on its own wires, with the test controls at
# 0 as sign-off holds them, to choose where the change taps an existing signal
read_spef $env(RELEASED_DIR)/6_final_SS.spef
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $env(RELEASED_DIR)/6_final_SS.spef
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Tap a copy of an existing signal only where its setup slack at SS can take
# the new pin and wire. A tap has cost its path 58 ps on a repair inverter
# and 77 ps on a BUFx2 that drove a long wire, so 100 ps is kept.
set eco_tap_slack 100

# Record every net's pins, to find the nets that the change touches
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
    }
    return $pins
}
set pins_before [net_pins]

set placements_before [lmap inst [$block getInsts] { list [$inst getName] [$inst getLocation] [$inst getOrient] }]

# Find the spare ties and the spares whose inputs all still sit on them
set tie_nets [dict create]
foreach inst [$block getInsts] {
    if {![string match ${spare_prefix}* [$inst getName]] || ![string match TIELO* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { dict set tie_nets [[$iterm getNet] getName] 1 }
    }
}
proc signal_inputs {inst} {
    lmap iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        set iterm
    }
}
set free [dict create]
foreach inst [$block getInsts] {
    if {![string match ${spare_prefix}* [$inst getName]] || [string match TIELO* [[$inst getMaster] getName]]} continue
    set tied 1
    foreach iterm [signal_inputs $inst] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![dict exists $tie_nets [$net getName]]} { set tied 0 }
    }
    if {$tied} { dict lappend free [[$inst getMaster] getName] $inst }
}
dict for {master insts} $free { puts [format "spare_eco: %-24s %3d free" $master [llength $insts]] }

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc net_center {net} {
    set points [lmap iterm [$net getITerms] { center [$iterm getInst] }]
    if {![llength $points]} { return {} }
    set x 0
    set y 0
    foreach point $points { incr x [lindex $point 0]; incr y [lindex $point 1] }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Collect the leaf nets of a clock gate's tree, the nets that reach register clock pins
proc clock_leaves {gate_name} {
    set gate [[ord::get_db_block] findInst $gate_name]
    if {$gate eq "NULL"} { error "spare_eco: no clock gate $gate_name" }
    set nets [list [[$gate findITerm GCLK] getNet]]
    set leaves {}
    for {set index 0} {$index < [llength $nets]} {incr index} {
        set net [lindex $nets $index]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isSequential] || [$master isBlock]} {
                incr sinks
            } elseif {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
        if {$sinks} { lappend leaves $net }
    }
    return $leaves
}

# Give every new cell a target: the mean place of the pins that it joins. Nets
# with many copies in a buffer tree count only once a neighbour is placed.
set elements {}
foreach gate $eco_gates {
    lassign $gate name kind choices connections
    dict set elements $name [dict create kind $kind connections $connections]
}
foreach flop $eco_flops {
    lassign $flop name register masters clock d_ref
    set leaves [clock_leaves [lindex $clock 1]]
    dict set elements $name [dict create kind FLOP connections [list D $d_ref] leaves $leaves]
}
set anchors [dict create]
dict for {name element} $elements {
    set points {}
    dict for {pin ref} [dict get $element connections] {
        lassign $ref type what
        if {$type eq "old" && [llength $what] == 1} { lappend points [net_center [$block findNet [lindex $what 0]]] }
    }
    if {[dict exists $element leaves]} {
        foreach leaf [dict get $element leaves] { lappend points [net_center $leaf] }
    }
    dict set anchors $name [lsearch -all -inline -not $points {}]
}
foreach rewire $eco_rewires {
    lassign $rewire inst_name pin ref
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "spare_eco: no instance $inst_name" }
    dict for {name element} $elements {
        set connections [dict get $element connections]
        if {[dict exists $connections Y] && [dict get $connections Y] eq $ref} { dict lappend anchors $name [center $inst] }
    }
}
proc mean {points} {
    set x 0.0
    set y 0.0
    foreach point $points { set x [expr {$x + [lindex $point 0]}]; set y [expr {$y + [lindex $point 1]}] }
    return [list [expr {int($x / [llength $points])}] [expr {int($y / [llength $points])}]]
}
set targets [dict create]
dict for {name points} $anchors { if {[llength $points]} { dict set targets $name [mean $points] } }
for {set round 0} {$round < 20} {incr round} {
    dict for {name element} $elements {
        set points [dict get $anchors $name]
        dict for {other other_element} $elements {
            if {$other eq $name || ![dict exists $targets $other]} continue
            set shared 0
            foreach {pin ref} [dict get $element connections] {
                foreach {other_pin other_ref} [dict get $other_element connections] {
                    if {$ref eq $other_ref && [lindex $ref 0] eq "new"} { set shared 1 }
                }
                if {$ref eq [list flop $other]} { set shared 1 }
            }
            foreach {other_pin other_ref} [dict get $other_element connections] {
                if {$other_ref eq [list flop $name]} { set shared 1 }
            }
            if {$shared} { lappend points [dict get $targets $other] }
        }
        if {[llength $points]} { dict set targets $name [mean $points] }
    }
}

# Take the nearest free spare of each kind, flops first
set chosen [dict create]
proc take_spare {name masters target} {
    global free chosen
    set best ""
    set best_distance 0
    foreach master $masters {
        if {![dict exists $free $master]} continue
        foreach inst [dict get $free $master] {
            set reach [distance [center $inst] $target]
            if {$best eq "" || $reach < $best_distance} { set best $inst; set best_distance $reach }
        }
    }
    if {$best eq ""} { error "spare_eco: no free spare among $masters for $name" }
    set master [[$best getMaster] getName]
    dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
    dict set chosen $name $best
    return $best
}
foreach flop $eco_flops {
    lassign $flop name register masters
    set inst [take_spare $name $masters [dict get $targets $name]]
    puts "spare_eco: $name ($register) takes [$inst getName] at [center $inst], [format %.1f [expr {double([distance [center $inst] [dict get $targets $name]]) / $dbu}]] um from its target"
}
set gate_pins [dict create]
foreach gate $eco_gates {
    lassign $gate name kind choices
    set masters [lmap choice $choices { lindex $choice 0 }]
    set inst [take_spare $name $masters [dict get $targets $name]]
    foreach choice $choices {
        if {[lindex $choice 0] eq [[$inst getMaster] getName]} { dict set gate_pins $name [lindex $choice 1]; dict set gate_pins $name,output [lindex $choice 2] }
    }
    puts "spare_eco: $name ($kind) takes [$inst getName] at [center $inst], [format %.1f [expr {double([distance [center $inst] [dict get $targets $name]]) / $dbu}]] um from its target"
}

# Worst setup slack through a net's driver, in ps
proc tap_slack {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slack_max]
        }
    }
    foreach bterm [$net getBTerms] {
        return [get_property [get_ports [$bterm getName]] slack_max]
    }
    error "spare_eco: [$net getName] has no driver"
}

# Make or find the net that a reference names, next to the pin that it feeds
proc reference_net {ref near} {
    global block chosen eco_tap_slack
    lassign $ref type what
    switch $type {
        new {
            set net [$block findNet $what]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block $what] }
            return $net
        }
        flop {
            set name ${what}_q
            set net [$block findNet $name]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
            return $net
        }
        old {
            # Tap the nearest copy of the signal whose setup slack can take
            # the new pin and wire, or else the copy with the most slack. The
            # nearest copy alone once loaded a repair inverter on a path with
            # 23 ps of slack and cost that path 58 ps.
            set best ""
            set best_distance 0
            set best_slack ""
            set roomiest ""
            set roomiest_slack ""
            foreach net_name $what {
                set net [$block findNet $net_name]
                if {$net eq "NULL"} { error "spare_eco: no net $net_name" }
                set slack [tap_slack $net]
                if {$roomiest eq "" || $slack > $roomiest_slack} { set roomiest $net; set roomiest_slack $slack }
                set nearest ""
                foreach iterm [$net getITerms] {
                    set reach [distance [center [$iterm getInst]] $near]
                    if {$nearest eq "" || $reach < $nearest} { set nearest $reach }
                }
                puts [format "spare_eco:     copy $net_name, setup slack %.1f ps, %.1f um away" $slack [expr {double($nearest) / $::dbu}]]
                if {$slack < $eco_tap_slack} continue
                if {$best eq "" || $nearest < $best_distance} { set best $net; set best_distance $nearest; set best_slack $slack }
            }
            if {$best eq ""} { set best $roomiest; set best_slack $roomiest_slack }
            puts [format "spare_eco:   tap [$best getName], setup slack %.1f ps, of [llength $what] copies" $best_slack]
            return $best
        }
    }
    error "spare_eco: unknown reference $ref"
}

# Lift dont_touch from a used spare and its tie net while they are edited,
# and put it back afterwards, so that later repair keeps off the patch
set kept_untouched {}
proc attach {inst pin net} {
    global kept_untouched
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "spare_eco: [$inst getName] has no pin $pin" }
    foreach object [list $inst [$iterm getNet] $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend kept_untouched $object
        }
    }
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    puts "spare_eco:   [$inst getName]/$pin -> [$net getName]"
}

# Start incremental routing ahead of the edits, so that the router follows them
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -start_incremental

# Connect the flops: clock from the nearest leaf of their gate's tree, data
# from the patch, and QN as the patch's input. Scan enable and scan input stay
# on their ties, which keeps the flops out of the chains.
foreach flop $eco_flops {
    lassign $flop name register masters clock d_ref
    set inst [dict get $chosen $name]
    set best ""
    foreach leaf [dict get $elements $name leaves] {
        foreach iterm [$leaf getITerms] {
            set reach [distance [center [$iterm getInst]] [center $inst]]
            if {$best eq "" || $reach < $best_distance} { set best $leaf; set best_distance $reach }
        }
    }
    attach $inst CLK $best
    attach $inst D [reference_net $d_ref [center $inst]]
    attach $inst QN [reference_net [list flop $name] [center $inst]]
}

# Connect the gates
foreach gate $eco_gates {
    lassign $gate name kind choices connections
    set inst [dict get $chosen $name]
    set pin_map [dict get $gate_pins $name]
    dict for {pin ref} $connections {
        if {$pin eq "Y"} {
            attach $inst [dict get $gate_pins $name,output] [reference_net $ref [center $inst]]
        } else {
            attach $inst [dict get $pin_map $pin] [reference_net $ref [center $inst]]
        }
    }
}

# Move the changed registers' inputs onto the patch
foreach rewire $eco_rewires {
    lassign $rewire inst_name pin ref
    set inst [$block findInst $inst_name]
    attach $inst $pin [reference_net $ref [center $inst]]
}

foreach object [lsort -unique $kept_untouched] { $object setDoNotTouch 1 }

# Check that nothing moved and that every cell kept its place
set placements_after [lmap inst [$block getInsts] { list [$inst getName] [$inst getLocation] [$inst getOrient] }]
if {$placements_before ne $placements_after} { error "spare_eco: a cell moved, or one was added or removed" }

# Take the wires off every net whose pins changed, and route those nets again
set pins_after [net_pins]
set touched {}
dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} { lappend touched $name }
}
dict for {name pins} $pins_before {
    if {![dict exists $pins_after $name]} { error "spare_eco: net $name was removed" }
}
puts "spare_eco: [llength $touched] nets to route again: [join $touched { }]"
unset_case_analysis [get_ports {scan_en test_mode}]
foreach name $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental

# Mark where each touched net may run: its pins and guides, with a margin
set route_margin [expr {2 * $dbu}]
set route_areas [dict create]
foreach name $touched {
    set net [$block findNet $name]
    set boxes [concat [lmap iterm [$net getITerms] { $iterm getBBox }] [lmap bterm [$net getBTerms] { $bterm getBBox }] \
        [lmap guide [$net getGuides] { $guide getBox }]]
    set area [list [[lindex $boxes 0] xMin] [[lindex $boxes 0] yMin] [[lindex $boxes 0] xMax] [[lindex $boxes 0] yMax]]
    foreach box $boxes {
        lassign $area x1 y1 x2 y2
        set area [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
    }
    lassign $area x1 y1 x2 y2
    dict set route_areas $name [list [expr {$x1 - $route_margin}] [expr {$y1 - $route_margin}] [expr {$x2 + $route_margin}] [expr {$y2 + $route_margin}]]
}

# Hold every other routed net. The router moves sound wires to make way for
# new ones, and dont_touch does not stop it, so each such net is made special
# for the route, with its shapes as special wires, which the router never
# routes and keeps as fixed obstacles. Its own wire is set aside and put back
# unchanged afterwards.
set held {}
set held_shapes 0
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [dict exists $route_areas [$net getName]]} continue
    set swire [odb::dbSWire_create $net ROUTED]
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            set box [$shape getBox]
            odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
        incr held_shapes
    }
    $wire detach
    $net setSpecial
    lappend held $net $wire
}
puts "spare_eco: holding [expr {[llength $held] / 2}] nets, $held_shapes shapes, as special wires"

# Keep the wider spacing of held nets with a non-default rule (the clock
# trunks), which the router does not apply to a special net. Each of their
# metal shapes near a touched net gets an obstruction widened by the rule's
# extra spacing. The route's own report then also marks where these
# obstructions meet held wires.
proc spacer {rule layer x1 y1 x2 y2} {
    global block route_areas
    set layer_rule [$rule getLayerRule $layer]
    if {[$layer getType] ne "ROUTING" || $layer_rule eq "NULL"} { return {} }
    set extra [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
    if {$extra <= 0} { return {} }
    set box [list [expr {$x1 - $extra}] [expr {$y1 - $extra}] [expr {$x2 + $extra}] [expr {$y2 + $extra}]]
    dict for {name area} $route_areas {
        if {[lindex $box 0] < [lindex $area 2] && [lindex $box 2] > [lindex $area 0] &&
            [lindex $box 1] < [lindex $area 3] && [lindex $box 3] > [lindex $area 1]} {
            return [odb::dbObstruction_create $block $layer {*}$box]
        }
    }
    return {}
}
set spacers {}
foreach {net wire} $held {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} continue
    foreach box [[lindex [$net getSWires] 0] getWires] {
        if {![$box isVia]} {
            lappend spacers {*}[spacer $rule [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            continue
        }
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        lassign [$box getViaXY] x y
        foreach via_box [$via getBoxes] {
            lappend spacers {*}[spacer $rule [$via_box getTechLayer] [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
                [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
        }
    }
}
puts "spare_eco: [llength $spacers] obstructions keep the non-default spacing of held nets"

detailed_route -output_drc $build_dir/spare_eco_route_drc.rpt

# Check the route's markers: each must lie between a held wire and a spacing
# obstruction, and none may name a touched net
set handle [open $build_dir/spare_eco_route_drc.rpt]
set markers 0
set faults {}
while {[gets $handle line] >= 0} {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    incr markers
    set fault [expr {"obstruction:" ni $sources}]
    foreach source $sources {
        if {[regexp {^net:(.+)$} [string map {\\ {}} $source] -> name] && [dict exists $route_areas $name]} { set fault 1 }
    }
    if {$fault} { lappend faults [string trim $sources] }
}
close $handle
puts "spare_eco: the route left $markers markers, [llength $faults] of them on touched nets or between wires"
if {[llength $faults]} { error "spare_eco: the route left violations: [join [lrange $faults 0 9] {; }]" }

# Give the held nets their own wires back
foreach obstruction $spacers { odb::dbObstruction_destroy $obstruction }
foreach {net wire} $held {
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    $net clearSpecial
    $wire attach $net
}
puts "spare_eco: gave [expr {[llength $held] / 2}] held nets their wires back"

# Check that each touched net stayed inside its area, where the spacing of
# the held nets was kept
foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} continue
    set box [$wire getBBox]
    lassign [dict get $route_areas $name] x1 y1 x2 y2
    if {[$box xMin] < $x1 || [$box yMin] < $y1 || [$box xMax] > $x2 || [$box yMax] > $y2} {
        error "spare_eco: net $name was routed outside its area"
    }
}

# Check the wiring and the rules on the whole changed layout
set faults [check_wiring]
if {$faults} { error "spare_eco: $faults wiring faults after routing" }
drt::check_drc -output_file $build_dir/6_final_drc.rpt

# Read the supply nets and every other net of a DEF, each as its text
proc def_nets {path} {
    set nets [dict create]
    set section ""
    set handle [open $path]
    while {[gets $handle line] >= 0} {
        if {$section eq ""} {
            if {[regexp {^(SPECIALNETS|NETS) } $line -> section]} { set name $section }
            continue
        }
        if {[string match "END *" $line]} {
            set section ""
            continue
        }
        if {[string match "    - *" $line]} {
            set name [string map {\\ {}} [lindex [split $line] 5]]
            if {$section eq "SPECIALNETS"} { set name SPECIALNETS }
        }
        dict append nets $name $line\n
    }
    close $handle
    return $nets
}

# Write the DEF and compare it with the released one: every net but the
# touched ones, and the supply nets, must be there byte for byte
write_def $build_dir/6_final.def
set released_nets [def_nets $env(RELEASED_DIR)/6_final.def]
set changed_nets [def_nets $build_dir/6_final.def]
set others {}
dict for {name text} $released_nets {
    if {[dict exists $route_areas $name]} continue
    if {![dict exists $changed_nets $name] || [dict get $changed_nets $name] ne $text} { lappend others $name }
}
puts "spare_eco: compared the supply nets and [expr {[dict size $released_nets] - 1}] other nets of the DEF with the released layout"
puts "spare_eco: the router changed [llength $others] other nets[expr {[llength $others] ? ": [join $others { }]" : ""}]"
if {[llength $others]} { error "spare_eco: [llength $others] nets whose pins did not change lost their released wiring" }

# Write the database and the netlists of the changed layout
write_db $build_dir/6_final.odb
write_verilog -remove_cells $physical_cells $build_dir/6_final.v
write_verilog -include_pwr_gnd $build_dir/6_final_physical.v
puts "spare_eco: saved $build_dir/6_final.odb, .def and .v"

# Write the functional constraints as the built tree sets them
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
write_sdc $build_dir/6_final.sdc

# List the spares that the change used
set handle [open $build_dir/spare_eco_cells.txt w]
dict for {name inst} $chosen {
    lassign [center $inst] x y
    puts $handle [format "%-12s %-22s %-22s %8.3f %8.3f" $name [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $handle
set handle [open $build_dir/spare_eco_nets.txt w]
foreach name $touched { puts $handle "$name touched" }
foreach name $others { puts $handle "$name rerouted" }
close $handle
