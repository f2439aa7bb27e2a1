# Window file read port reach

# Measure on a placed database how far each read port of the window file
# reaches, from its select registers through the read logic to the lanes'
# tap registers, and what its worst path spends in wire at SS.

source flow/config.tcl
source flow/common.tcl

set stage [expr {[info exists env(STAGE)] ? $env(STAGE) : "3_1_place"}]
read_libraries
read_db $build_dir/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Find the region and the select registers of each port
set region_box ""
foreach region [$block getRegions] {
    if {[$region getName] eq "window_file"} { set region_box [lindex [$region getBoundaries] 0] }
}
if {$region_box eq ""} { error "reach: no window_file region in $stage" }
set x0 [expr {[$region_box xMin] / double($dbu)}]
set y0 [expr {[$region_box yMin] / double($dbu)}]
set x1 [expr {[$region_box xMax] / double($dbu)}]
set y1 [expr {[$region_box yMax] / double($dbu)}]
puts [format "reach: %d lanes, window file region (%.1f %.1f) to (%.1f %.1f)" $lanes $x0 $y0 $x1 $y1]

set entries [dict create]
set selects [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_back\.u_window\.g_entry\\?\[(\d+)\\?\]} $name -> index]} { dict set entries $index 1 }
    if {[regexp {^u_back\.u_window\.select\\?\[(\d+)\\?\]} $name -> index]} { dict set selects $index $inst }
}
set entry_count [dict size $entries]
set select_count [dict size $selects]
if {!$entry_count || !$select_count || $select_count % $entry_count} {
    error "reach: $select_count select bits for $entry_count entries"
}
set port_count [expr {$select_count / $entry_count}]
puts "reach: $port_count read ports of $entry_count entries"

# Label every net behind the select registers with the ports it depends on,
# up to the next register
proc sequential {inst} {
    return [regexp {^(SDFH|DFF|ICG|DHL|DLL|fakeram)} [[$inst getMaster] getName]]
}
set labels [dict create]
set queue {}
dict for {index inst} $selects {
    set port [expr {$index / $entry_count}]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        dict set labels [$iterm getNet] [expr {1 << $port}]
        lappend queue [$iterm getNet]
    }
}
set taps [dict create]
while {[llength $queue]} {
    set queue [lassign $queue net]
    set label [dict get $labels $net]
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        set inst [$load getInst]
        if {[sequential $inst]} {
            if {![string match u_back.u_window.* [$inst getName]]} {
                for {set port 0} {$port < $port_count} {incr port} {
                    if {$label & (1 << $port)} { dict set taps $port [$inst getName] $inst }
                }
            }
            continue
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

# Time the ports at SS on the placement's wire estimate
read_constraints
source $platform/setRC.tcl
estimate_parasitics -placement

# Give each port the farthest tap register from the region, and on its worst
# path from a select register to a tap register, the slack and the share of
# the delay that is wire (the delays at input pins)
proc path_wire {from to} {
    sta::redirect_string_begin
    report_checks -path_delay max -from $from -to $to -fields {input_pins} -digits 2 -format full
    set text [sta::redirect_string_end]
    set wire 0.0
    set slack ""
    foreach line [split $text \n] {
        if {[regexp {^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)\s+\(} $line -> delay time pin]} {
            set object [get_pins -quiet $pin]
            if {$object ne "" && [get_property $object direction] eq "input"} { set wire [expr {$wire + $delay}] }
        }
        regexp {^\s+(-?[\d.]+)\s+slack} $line -> slack
    }
    if {$slack eq ""} { error "reach: no timed path from [llength $from] select registers" }
    return [list $wire $slack]
}
set worst 0.0
for {set port 0} {$port < $port_count} {incr port} {
    if {![dict exists $taps $port]} { error "reach: read port $port reaches no register" }
    set far 0.0
    set far_name ""
    dict for {name inst} [dict get $taps $port] {
        lassign [$inst getLocation] x y
        set x [expr {$x / double($dbu)}]
        set y [expr {$y / double($dbu)}]
        set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0.0)}]
        set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0.0)}]
        if {$dx + $dy > $far} {
            set far [expr {$dx + $dy}]
            set far_name $name
        }
    }
    set from {}
    for {set entry 0} {$entry < $entry_count} {incr entry} {
        lappend from [get_cells [[dict get $selects [expr {$port * $entry_count + $entry}]] getName]]
    }
    set to [lmap name [dict keys [dict get $taps $port]] { get_cells $name }]
    lassign [path_wire $from $to] wire slack
    lassign [path_wire $from [get_cells $far_name]] far_wire far_slack
    puts [format "reach: port %d, %4d tap registers; worst path slack %.1f ps with %.1f ps of wire;\
        farthest %.1f um from the region (%s), slack %.1f ps with %.1f ps of wire" $port [dict size [dict get $taps $port]] \
        $slack $wire $far $far_name $far_slack $far_wire]
    set worst [expr {max($worst, $far)}]
}
puts [format "reach: farthest tap register %.1f um from the region" $worst]
