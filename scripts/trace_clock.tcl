# Clock tree trace of core_clk at one corner

source flow/config.tcl
source flow/common.tcl
source scripts/trace_common.tcl

set corner $env(TRACE_CORNER)
set layout $env(TRACE_LAYOUT)
set out_dir $env(TRACE_OUT)
set tag [dict get $corner_tags $corner]
set clock core_clk
file mkdir $out_dir

trace_load $layout $corner
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set report [open $out_dir/clock_$tag.txt w]
puts $report "Clock tree of $clock at $corner ($tag), [file normalize $layout]/6_final.odb with 6_final_$tag.spef\n"

proc mean {values} {
    return [expr {[llength $values] ? [tcl::mathop::+ {*}$values] / double([llength $values]) : 0.0}]
}

proc ps1 {value} {
    return [format %.1f $value]
}

# Collect the register and SRAM clock pins as the layout figures measure them,
# with their arrivals and branches
set pins {}
set pin_table [open $out_dir/clock_pins_$tag.tsv w]
puts $pin_table [join {pin master kind early late depth leaf gate} \t]
foreach entry [register_clock_pins $clock] {
    lassign $entry pin inst kind
    set name [get_full_name $pin]
    set master [[$inst getMaster] getName]
    set branch [clock_branch [$inst findITerm [file tail $name]]]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    lappend pins [dict create name $name master $master kind $kind early $early late $late \
                      depth [dict get $branch depth] leaf [dict get $branch leaf] gate [dict get $branch gate] \
                      instance [file dirname $name]]
    puts $pin_table [join [list $name $master $kind [ps1 $early] [ps1 $late] [dict get $branch depth] \
                               [dict get $branch leaf] [dict get $branch gate]] \t]
}
close $pin_table
if {![llength $pins]} { error "trace: no register clock pins on $clock" }
set earliest [tcl::mathfunc::min {*}[lmap pin $pins { dict get $pin early }]]
set latest [tcl::mathfunc::max {*}[lmap pin $pins { dict get $pin late }]]
set middles [lmap pin $pins { expr {([dict get $pin early] + [dict get $pin late]) / 2} }]
set low_middle [tcl::mathfunc::min {*}$middles]
set high_middle [tcl::mathfunc::max {*}$middles]
set kinds [dict create]
foreach pin $pins { dict incr kinds [dict get $pin kind] }
puts "trace: [llength $pins] clock pins of $clock"
puts $report "Clock pins: [llength $pins] ([join [lmap {kind count} $kinds { string cat "$count $kind" }] {, }]),\
    earliest early arrival [ps1 $earliest] ps, latest late arrival [ps1 $latest] ps, skew [ps1 [expr {$latest - $earliest}]] ps"
puts $report "Middle arrivals (halfway between early and late): [ps1 $low_middle] to [ps1 $high_middle] ps,\
    nominal skew [ps1 [expr {$high_middle - $low_middle}]] ps; the derates make up the other\
    [ps1 [expr {$latest - $earliest - $high_middle + $low_middle}]] ps\n"

# Count the pins near either end of the skew, and the branches they hang under
set rows {}
foreach {label edge limit sign} [list "late within 5 ps of the latest" late $latest -1 \
                                      "early within 5 ps of the earliest" early $earliest 1] {
    set near [lmap pin $pins { expr {$sign * ([dict get $pin $edge] - $limit) <= 5.0 ? $pin : [list] } }]
    set near [lsearch -all -inline -not -exact $near {}]
    set units [dict create]
    foreach pin $near { dict incr units [folded [dict get $pin gate]] }
    set top [lrange [lsort -integer -decreasing -stride 2 -index 1 $units] 0 5]
    lappend rows [list $label [llength $near] [llength [lsort -unique [lmap pin $near { dict get $pin gate }]]] \
                      [join [lmap {name count} $top { string cat "$name $count" }] ", "]]
}
trace_table $report "Pins near the ends of the skew" {pins count branches "branches, indices folded"} $rows

# Group the pins by a key, with the earliest early, mean middle and latest
# late arrival of each group
proc group_pins {pins key} {
    set groups [dict create]
    foreach pin $pins { dict lappend groups [dict get $pin $key] $pin }
    set rows {}
    dict for {name members} $groups {
        set early [lmap pin $members { dict get $pin early }]
        set late [lmap pin $members { dict get $pin late }]
        set middle [lmap pin $members { expr {([dict get $pin early] + [dict get $pin late]) / 2} }]
        set depths [lsort -integer -unique [lmap pin $members { dict get $pin depth }]]
        lappend rows [list $name [llength $members] [tcl::mathfunc::min {*}$early] [mean $middle] \
                          [tcl::mathfunc::max {*}$late] [lindex $depths 0] [lindex $depths end]]
    }
    return $rows
}
proc group_rows {rows} {
    return [lmap row $rows {
        lassign $row name count low middle high shallow deep
        list $name $count [ps1 $low] [ps1 $middle] [ps1 $high] [ps1 [expr {$high - $low}]] \
            [expr {$shallow == $deep ? $shallow : "$shallow-$deep"}]
    }]
}
set group_header {group pins "min early" "mean" "max late" "spread" depth}

# Report the gated branches: the clock gate that each pin hangs under
set gates [group_pins $pins gate]
set by_late [lsort -real -decreasing -index 4 $gates]
trace_table $report "Gated branches with the latest pins, arrivals in ps ([llength $gates] branches, 'none' is ungated)" \
    $group_header [group_rows [lrange $by_late 0 14]]
trace_table $report "Gated branches with the earliest pins" $group_header \
    [group_rows [lrange [lsort -real -increasing -index 2 $gates] 0 14]]

# Report the leaf buffers with the latest and the earliest pins
set leaves [group_pins $pins leaf]
trace_table $report "Leaf drivers with the latest pins ([llength $leaves] leaf drivers)" $group_header \
    [group_rows [lrange [lsort -real -decreasing -index 4 $leaves] 0 9]]
trace_table $report "Leaf drivers with the earliest pins" $group_header \
    [group_rows [lrange [lsort -real -increasing -index 2 $leaves] 0 9]]

# Measure how much each extreme gated branch adds to the skew: the skew of the
# pins left when the branch is taken out
proc skew_of {pins} {
    set low [tcl::mathfunc::min {*}[lmap pin $pins { dict get $pin early }]]
    set high [tcl::mathfunc::max {*}[lmap pin $pins { dict get $pin late }]]
    return [expr {$high - $low}]
}
set rows {}
set skew [skew_of $pins]
set candidates [concat [lrange $by_late 0 4] [lrange [lsort -real -increasing -index 2 $gates] 0 4]]
foreach group [lsort -unique -index 0 $candidates] {
    set name [lindex $group 0]
    set rest {}
    foreach pin $pins { if {[dict get $pin gate] ne $name} { lappend rest $pin } }
    lappend rows [list $name [lindex $group 1] [ps1 [skew_of $rest]] [ps1 [expr {$skew - [skew_of $rest]}]]]
}
trace_table $report "Skew without each extreme gated branch (skew of all pins [ps1 $skew] ps)" \
    {branch pins "skew without" "share"} [lsort -real -decreasing -index 3 $rows]

# Report the latest and earliest pins themselves
foreach {title edge order} {"Latest pins" late -decreasing "Earliest pins" early -increasing} {
    set ranked [lsort -real $order -index 0 [lmap pin $pins { list [dict get $pin $edge] $pin }]]
    set rows {}
    foreach entry [lrange $ranked 0 9] {
        set pin [lindex $entry 1]
        lappend rows [list [dict get $pin name] [dict get $pin kind] [ps1 [dict get $pin $edge]] [dict get $pin depth] \
                          [dict get $pin leaf] [dict get $pin gate]]
    }
    trace_table $report $title [list pin kind $edge depth leaf gate] $rows
}

# Count the pins by depth, the buffers and gates between the port and the pin
set depths [dict create]
set gated [dict create]
foreach pin $pins {
    set depth [dict get $pin depth]
    dict lappend depths $depth [expr {([dict get $pin early] + [dict get $pin late]) / 2}]
    dict incr gated $depth [expr {[dict get $pin gate] ne "none"}]
}
set rows {}
foreach depth [lsort -integer [dict keys $depths]] {
    set values [dict get $depths $depth]
    lappend rows [list $depth [llength $values] [dict get $gated $depth] [ps1 [tcl::mathfunc::min {*}$values]] \
                      [ps1 [mean $values]] [ps1 [tcl::mathfunc::max {*}$values]]]
}
trace_table $report "Pins by depth (buffers and gates from the port), middle arrivals in ps" \
    {depth pins gated min mean max} $rows

# Compare each SRAM's clock pin with the registers of its bank channel, in
# groups by the clock gate above them
set rows {}
foreach pin $pins {
    if {[dict get $pin kind] ne "sram"} continue
    regexp {^(.*\.u_bank)\.} [dict get $pin instance] -> bank
    set sram_middle [expr {([dict get $pin early] + [dict get $pin late]) / 2}]
    set groups [dict create]
    foreach other $pins {
        if {[dict get $other kind] ne "flop" || [string first "$bank." [dict get $other instance]] != 0} continue
        dict lappend groups [dict get $other gate] $other
    }
    if {![dict size $groups]} { error "trace: no registers found in the bank channel of [dict get $pin name]" }
    dict for {gate members} $groups {
        set early [lmap other $members { dict get $other early }]
        set middle [mean [lmap other $members { expr {([dict get $other early] + [dict get $other late]) / 2} }]]
        lappend rows [list $bank [ps1 [dict get $pin early]] [ps1 [dict get $pin late]] \
                          [string map [list "$bank." ""] $gate] [llength $members] [ps1 $middle] \
                          [ps1 [expr {$sram_middle - $middle}]] \
                          [ps1 [expr {[dict get $pin late] - [tcl::mathfunc::min {*}$early]}]]]
    }
}
trace_table $report "SRAM clock pins against the registers of their bank channel by clock gate, ps (later: SRAM middle\
    minus the registers' mean middle; worst: SRAM late minus the registers' earliest early)" \
    {bank "SRAM early" "SRAM late" "registers' gate" registers "mean middle" later worst} [lsort -index 0 $rows]

# Walk the tree down from the port, level by level
set port_net [[$block findBTerm $clock] getNet]
set level_nets [list $port_net]
set level 0
set rows {}
set total_wire 0.0
while {[llength $level_nets]} {
    set next {}
    set masters [dict create]
    set sinks 0
    set wire 0.0
    foreach net $level_nets {
        set routed [$net getWire]
        if {$routed ne "NULL"} { set wire [expr {$wire + [$routed getLength] / double($dbu)}] }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV|HB)} $master] || [string match ICG* $master]} {
                dict incr masters [regsub {_ASAP7.*} $master {}]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                }
            } else {
                incr sinks
            }
        }
    }
    set total_wire [expr {$total_wire + $wire}]
    set cells [join [lmap {master count} [lsort -stride 2 -index 0 $masters] { string cat "$master $count" }] ", "]
    lappend rows [list $level [llength $level_nets] [format %.0f $wire] $sinks [expr {$cells eq "" ? "-" : $cells}]]
    set level_nets $next
    incr level
}
trace_table $report "Tree levels: the nets at each level, their routed wire, the sinks they reach and the cells they\
    drive (level 0 is the port's net)" {level nets "wire um" sinks "cells driven"} $rows
puts $report "Routed clock wire of $clock: [format %.0f $total_wire] um"
close $report
puts "trace: written $out_dir/clock_$tag.txt and $out_dir/clock_pins_$tag.tsv"
