# Perdita-TXS scan enable and reset trees

source flow/config.tcl
source flow/common.tcl

read_stage 3_1_place {slow fast}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# Split points {x y object} in halves along the longer side, at a share of
# whole clusters, until each holds at most fanout points and, where a span is
# given, fits a box of that half perimeter
proc bisect {points fanout span} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set count [llength $points]
    if {$count <= $fanout && ($span <= 0 || $width + $height <= $span)} { return [list $points] }
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
    set parts [expr {max(2, int(ceil($count / double($fanout))))}]
    set cut [expr {max(1, $count * ($parts / 2) / $parts)}]
    return [concat [bisect [lrange $sorted 0 [expr {$cut - 1}]] $fanout $span] \
                   [bisect [lrange $sorted $cut end] $fanout $span]]
}

set masters [lmap name $tree_masters { [ord::get_db] findMaster $name }]
set inverters [lmap name $tree_inverters { [ord::get_db] findMaster $name }]
set trees [tree_nets $env(SYNCHRONIZERS)]
set tree_buffers {}
set tree_nets {}
foreach {name net} $trees {
    # Take out the buffers that placement put on the net
    set placed [trace_tree $net]
    set sinks [dict get $placed sinks]
    foreach entry $sinks { [lindex $entry 0] disconnect }
    set removed [concat {*}[dict get $placed levels]]
    foreach buffer $removed { odb::dbInst_destroy $buffer }
    foreach inner [lrange [dict get $placed nets] 1 end] {
        if {[llength [$inner getBTerms]]} { error "trees: $name drives port [[lindex [$inner getBTerms] 0] getName]" }
        odb::dbNet_destroy $inner
    }
    set inverted [llength [lsearch -all -index 1 $sinks 1]]
    puts "trees: $name: [llength $sinks] sinks on [$net getName], $inverted of them inverted,\
        [llength $removed] buffers of placement taken out"

    # Cluster the sinks, those of each placement group and polarity apart
    set by_group [dict create]
    foreach entry $sinks {
        lassign $entry iterm parity
        set box [[$iterm getInst] getBBox]
        dict lappend by_group [list [[$iterm getInst] getGroup] $parity] \
            [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
    set clusters {}
    dict for {key points} $by_group {
        foreach cluster [bisect $points $tree_fanout [expr {round($tree_leaf_span * $dbu)}]] {
            lappend clusters [list {*}$key $cluster]
        }
    }

    # Put a buffer at the centre of each cluster, level by level up to the
    # source. Sinks that placement reached inverted, because repair had taken
    # the netlist's inverters into its own buffering, get inverters at the
    # first level.
    for {set level 1} 1 {incr level} {
        set next {}
        set index 0
        foreach entry $clusters {
            lassign $entry group parity cluster
            set master [lindex [expr {$parity ? $inverters : $masters}] 0]
            set buffer [odb::dbInst_create $block $master ${name}_${level}_$index]
            set output [odb::dbNet_create $block ${name}_${level}_${index}_net]
            [$buffer findITerm Y] connect $output
            set x 0.0
            set y 0.0
            foreach point $cluster {
                lassign $point px py member
                set x [expr {$x + $px}]
                set y [expr {$y + $py}]
                if {[string match *dbITerm* $member]} {
                    $member connect $output
                } else {
                    [$member findITerm A] connect $output
                }
            }
            set x [expr {round($x / [llength $cluster])}]
            set y [expr {round($y / [llength $cluster])}]
            set left [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
            set bottom [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
            $buffer setLocation $left $bottom
            $buffer setPlacementStatus PLACED
            $buffer setSourceType TIMING
            if {$group ne "NULL"} { $group addInst $buffer }
            lappend tree_buffers $buffer
            lappend tree_nets $output
            lappend next [list $x $y $buffer]
            incr index
        }
        puts "trees: $name level $level: $index buffers"
        if {[llength $next] == 1} break
        set clusters [lmap cluster [bisect $next $tree_upper_fanout 0] { list NULL 0 $cluster }]
    }
    [[lindex $next 0 2] findITerm A] connect $net
    lappend tree_nets $net
}
global_connect
detailed_placement

# Size each buffer up until the slews at its loads are within the aim
estimate_parasitics -placement
for {set pass 1} {$pass < [llength $masters]} {incr pass} {
    set resized 0
    foreach buffer $tree_buffers {
        set slew 0.0
        foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            sta::redirect_string_begin
            report_slews -scenes slow -digits 3 [sta::db_to_sta_pin $iterm]
            foreach {match early late} [regexp -all -inline {[\^v] (-?[\d.]+):(-?[\d.]+)} [sta::redirect_string_end]] {
                set slew [expr {max($slew, $late)}]
            }
        }
        set sizes [expr {[$buffer getMaster] in $inverters ? $inverters : $masters}]
        set size [lsearch -exact $sizes [$buffer getMaster]]
        if {$slew > $tree_slew && $size < [llength $sizes] - 1} {
            $buffer swapMaster [lindex $sizes [expr {$size + 1}]]
            incr resized
        }
    }
    puts "trees: sizing pass $pass: $resized buffers sized up"
    if {!$resized} break
    estimate_parasitics -placement
}
detailed_placement
check_placement

# Keep repair off the trees
foreach buffer $tree_buffers { $buffer setDoNotTouch 1 }
foreach net $tree_nets { $net setDoNotTouch 1 }

# Report each tree at both corners. The input delay on scan_en, for this
# session alone, gives the port an arrival to count from.
set_input_delay 0 [get_ports scan_en]
estimate_parasitics -placement
foreach {name net} $trees {
    set tree [trace_tree $net]
    set counts [dict create]
    foreach buffer [concat {*}[dict get $tree levels]] { dict incr counts [[$buffer getMaster] getName] }
    set masters_used [join [lmap {master count} $counts { string cat $count " " $master }] {, }]
    puts "trees: $name: [llength [dict get $tree sinks]] sinks, [llength [dict get $tree levels]] levels,\
        [llength [concat {*}[dict get $tree levels]]] buffers ($masters_used), max fanout [dict get $tree fanout]"
    foreach {scene tag} $corner_tags {
        lassign [time_tree $tree [tree_source $net] $scene] slew settle earliest
        puts [format "trees: %s at %s: max sink slew %.1f ps, settle time %.1f ps, earliest sink %.1f ps" \
            $name $tag $slew $settle $earliest]
    }
}

write_stage 3_2_trees
