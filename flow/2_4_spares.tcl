# Perdita-TXS spare cells

source flow/config.tcl
source flow/common.tcl

read_stage 2_3_scan
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Find the window file region and its group
set region_box ""
foreach region [$block getRegions] {
    if {[$region getName] eq "window_file"} { set region_box [lindex [$region getBoundaries] 0] }
}
set window_group [$block findGroup window_file]
if {$region_box eq "" || $window_group eq "NULL"} { error "spares: no window_file region or group" }
lassign [list [$region_box xMin] [$region_box yMin] [$region_box xMax] [$region_box yMax]] rx0 ry0 rx1 ry1

# Cut every row piece at the x positions where any other piece or the region
# starts or ends
set cuts [list $rx0 $rx1]
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend cuts [$box xMin] [$box xMax]
}
set cuts [lsort -integer -unique $cuts]

# Label each piece by the region: inside, outside, or across its edge. Pieces
# across the edge hold no spares, since a cell there would stand half in the
# fence.
set pieces [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    set site [[$row getSite] getWidth]
    set bounds [list $x0]
    foreach cut $cuts { if {$cut > $x0 && $cut < $x1} { lappend bounds $cut } }
    lappend bounds $x1
    foreach left [lrange $bounds 0 end-1] right [lrange $bounds 1 end] {
        if {$left >= $rx0 && $right <= $rx1 && $y0 >= $ry0 && $y1 <= $ry1} {
            set label inside
        } elseif {$left < $rx1 && $right > $rx0 && $y0 < $ry1 && $y1 > $ry0} {
            continue
        } else {
            set label outside
        }
        dict lappend pieces [list $left $right $label] [list $y0 $y1 [$row getOrient] $x0 $site]
    }
}

# Stack pieces of the same span and label in abutting rows into rectangles
set rectangles {}
dict for {key rows} $pieces {
    lassign $key left right label
    set stack {}
    foreach entry [lsort -integer -index 0 $rows] {
        if {[llength $stack] && [lindex $stack end 1] != [lindex $entry 0]} {
            lappend rectangles [list $left $right $label $stack]
            set stack {}
        }
        lappend stack $entry
    }
    lappend rectangles [list $left $right $label $stack]
}

# Collect the masters of one cluster and the width of its cells
set kinds {}
foreach kind $spare_kinds {
    set master [$db findMaster ${kind}_ASAP7_75t_$spare_flavour]
    if {$master eq "NULL"} { error "spares: no master ${kind}_ASAP7_75t_$spare_flavour" }
    lappend kinds $kind $master
}
set tie_master [$db findMaster ${spare_tie}_ASAP7_75t_$spare_flavour]
if {$tie_master eq "NULL"} { error "spares: no master ${spare_tie}_ASAP7_75t_$spare_flavour" }
proc input_pins {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} { lappend pins [$mterm getName] }
    }
    return $pins
}

# Split the cluster into ties and the cells that each drives, no tie above
# the flow's fanout limit
set plan {}
set loads 0
set tie_count 0
set cluster_width 0
foreach {kind master} $kinds {
    set count [llength [input_pins $master]]
    if {!$tie_count || $loads + $count > $max_fanout} {
        lappend plan [list tielo$tie_count $tie_master -1]
        set loads 0
        incr tie_count
        incr cluster_width [$tie_master getWidth]
    }
    lappend plan [list [string tolower $kind] $master [expr {$tie_count - 1}]]
    incr loads $count
    incr cluster_width [$master getWidth]
}
set row_width [expr {$cluster_width / $spare_rows}]

# Record the cells already placed, taps and end caps, row by row
set taken [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
proc free_at {y x0 x1} {
    global taken
    if {![dict exists $taken $y]} { return 1 }
    foreach span [dict get $taken $y] {
        if {$x0 < [lindex $span 1] && [lindex $span 0] < $x1} { return 0 }
    }
    return 1
}

# Find the free place nearest a target in a rectangle's row, on the site grid
proc place_run {rectangle row target width} {
    lassign $rectangle left right
    lassign $row y0 y1 orient origin site
    set start [expr {$origin + round(double($target - $origin) / $site) * $site}]
    for {set step 0} {$step * $site <= $right - $left} {incr step} {
        foreach x [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
            if {$x >= $left && $x + $width <= $right && [free_at $y0 $x [expr {$x + $width}]]} { return $x }
        }
    }
    return ""
}

# Lay clusters on an even grid of about the spare pitch in each rectangle,
# each cluster in abutting rows around its centre
set pitch [expr {round($spare_pitch * $dbu)}]
set cluster 0
set skipped 0
set counts [dict create]
set area 0.0
set spares {}
set tie_nets {}
foreach rectangle [lsort -integer -index 0 $rectangles] {
    lassign $rectangle left right label rows
    set bottom [lindex $rows 0 0]
    set top [lindex $rows end 1]
    set height [expr {[lindex $rows 0 1] - $bottom}]
    if {$right - $left < $row_width || [llength $rows] < $spare_rows} {
        incr skipped
        continue
    }
    set columns [expr {max(1, round(double($right - $left) / $pitch))}]
    set stories [expr {max(1, round(double($top - $bottom) / $pitch))}]
    for {set column 0} {$column < $columns} {incr column} {
        for {set story 0} {$story < $stories} {incr story} {
            set cx [expr {$left + ($column + 0.5) * ($right - $left) / $columns}]
            set cy [expr {$bottom + ($story + 0.5) * ($top - $bottom) / $stories}]
            set first [expr {round(double($cy - $bottom) / $height - $spare_rows / 2.0)}]
            set first [expr {min(max($first, 0), [llength $rows] - $spare_rows)}]
            set name [format "%s%02d" $spare_prefix $cluster]

            # Split the cells over the rows in order, about evenly by width
            set runs {}
            set run {}
            set filled 0
            set story_index 0
            foreach entry $plan {
                lappend run $entry
                incr filled [[lindex $entry 1] getWidth]
                if {$filled >= ($story_index + 1) * $cluster_width / $spare_rows && $story_index < $spare_rows - 1} {
                    lappend runs $run
                    set run {}
                    incr story_index
                }
            }
            if {[llength $run]} { lappend runs $run }

            # Place each run, ties first, and tie every input
            set ties {}
            for {set offset 0} {$offset < [llength $runs]} {incr offset} {
                set run [lindex $runs $offset]
                set row [lindex $rows [expr {$first + $offset}]]
                set width 0
                foreach entry $run { incr width [[lindex $entry 1] getWidth] }
                set x [place_run $rectangle $row [expr {round($cx - $width / 2.0)}] $width]
                if {$x eq ""} { error "spares: no room for $name in the row at y = [expr {[lindex $row 0] / double($dbu)}] um" }
                dict lappend taken [lindex $row 0] [list $x [expr {$x + $width}]]
                foreach entry $run {
                    lassign $entry kind master tie
                    set inst [odb::dbInst_create $block $master ${name}_$kind]
                    $inst setOrient [lindex $row 2]
                    $inst setLocation $x [lindex $row 0]
                    $inst setPlacementStatus LOCKED
                    lappend spares $inst
                    if {$label eq "inside"} { $window_group addInst $inst }
                    incr x [$master getWidth]
                    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
                    if {$tie < 0} {
                        set net [odb::dbNet_create $block ${name}_low[llength $ties]]
                        [$inst findITerm L] connect $net
                        lappend ties $net
                        dict incr counts $spare_tie
                        continue
                    }
                    foreach pin [input_pins $master] { [$inst findITerm $pin] connect [lindex $ties $tie] }
                    dict incr counts $kind
                }
            }
            lappend tie_nets {*}$ties
            puts [format "spares: %s at (%.2f, %.2f) um, %s" $name [expr {$cx / $dbu}] [expr {$cy / $dbu}] \
                [expr {$label eq "inside" ? "in the window file region" : "in the open rows"}]]
            incr cluster
        }
    }
}
if {!$cluster} { error "spares: no cluster placed" }

# Keep repair and the tree builder off the spares and their ties
foreach inst $spares { $inst setDoNotTouch 1 }
foreach net $tie_nets { $net setDoNotTouch 1 }

# Report the mix and its cost
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts "spares: $cluster clusters in [expr {[llength $rectangles] - $skipped}] rectangles of rows, $skipped too small"
dict for {kind count} $counts { puts [format "spares: %-8s %4d" $kind $count] }
puts [format "spares: %d cells, %.1f um2, %.2f%% of the core" [tcl::mathop::+ {*}[dict values $counts]] \
    $area [expr {100 * $area / $core_area}]]

global_connect
write_stage 2_4_spares
