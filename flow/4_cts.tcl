# Perdita-TXS clock tree and timing repair at both corners

source flow/config.tcl
source flow/common.tcl

read_stage 3_place {slow fast}
set_max_fanout $max_fanout [current_design]
set block [ord::get_db_block]
set db [ord::get_db]

# Size up the clock gates, the spares left out
set gate_master [$db findMaster $clock_gate_master]
set resized 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [string match $spare_prefix* [$inst getName]]} continue
    $inst swapMaster $gate_master
    incr resized
}
detailed_placement
puts "cts: $resized clock gates resized to $clock_gate_master"

# Find the cell that drives a net, or NULL
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

# Find the clock gates of the registers that drive an SRAM's address and
# write data, through any buffers and inverters between them
proc input_gates {sram} {
    set gates {}
    foreach pin {{addr_in[0]} {wd_in[0]}} {
        set inst [net_driver [[$sram findITerm $pin] getNet]]
        while {$inst ne "NULL" && [regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]]} {
            set inst [net_driver [[$inst findITerm A] getNet]]
        }
        if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} { error "cts: no register drives $pin of [$sram getName]" }
        set gate [net_driver [[$inst findITerm CLK] getNet]]
        if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
            error "cts: the register on $pin of [$sram getName] hangs under no clock gate"
        }
        if {$gate ni $gates} { lappend gates $gate }
    }
    return $gates
}

# Take each SRAM's clock gate off the tree while it is built. The SRAM wants
# 50 ps of hold on every input, so hung back on the clock net of the earliest
# of its channel's input gates it leads the input registers by at least their
# leaf buffer, and the address and write data need no hold buffers.
set sram_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set gate [net_driver [[$inst findITerm clk] getNet]]
    if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
        error "cts: the clock of [$inst getName] comes from no clock gate"
    }
    lappend sram_gates [list $gate [input_gates $inst]]
    [$gate findITerm CLK] disconnect
}
puts "cts: [llength $sram_gates] SRAM clock gates taken off the tree"

# Build the trees, with clock wires priced as routed on M5
set_wire_rc -clock -layer $clock_wire_layer
set_max_fanout $cts_max_fanout [current_design]
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_enable
set_max_fanout $max_fanout [current_design]

# Hang the SRAM clock gates on the clock nets of their channels' earliest
# input gates
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach pair $sram_gates {
    lassign $pair gate inputs
    set earliest ""
    foreach input $inputs {
        set arrival [get_property [get_pins [$input getName]/CLK] arrival_max_rise]
        if {$earliest eq "" || $arrival < $first} {
            set earliest $input
            set first $arrival
        }
    }
    [$gate findITerm CLK] connect [[$earliest findITerm CLK] getNet]
}

# Balance the clock leaves on global routes. The tree builder leaves whole
# gated branches 15 to 25 ps off the median arrival at SS, and estimates from
# placement understate the long wires behind the late ones, so each round
# times the trees on a fresh global route.

# Find the clock input of a buffer or clock gate
proc clock_input {inst} {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
    return $iterm
}

# Gather the arrival at each register clock pin into every buffer and gate
# above it, as count, sum, earliest, latest and one pin to time it by
proc time_clock_cones {} {
    upvar cones cones children children roots roots parents parents
    set cones [dict create]
    set children [dict create]
    set roots [dict create]
    set parents [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
        set pin [$inst getName]/CLK
        set arrival [get_property [get_pins $pin] arrival_max_rise]
        set node [net_driver [$clock_pin getNet]]
        set top ""
        while {$node ne "NULL" && [regexp {^(BUF|ICG)} [[$node getMaster] getName]]} {
            if {[dict exists $cones $node]} {
                lassign [dict get $cones $node] count total earliest latest sample
                dict set cones $node [list [incr count] [expr {$total + $arrival}] [expr {min($earliest, $arrival)}] \
                                          [expr {max($latest, $arrival)}] $sample]
                set parent [dict get $parents $node]
            } else {
                dict set cones $node [list 1 $arrival $arrival $arrival $pin]
                set parent [net_driver [[clock_input $node] getNet]]
                dict set parents $node $parent
                if {$parent ne "NULL"} { dict lappend children $parent $node }
            }
            set top $node
            set node $parent
        }
        if {$top ne ""} { dict lappend roots $top $arrival }
    }
}

# Price a group of cones by how far their registers reach outside the band
# around the median, each cone shifted by its entry in shifts
proc band_excess {nodes shifts median} {
    upvar cones cones
    global cts_balance_threshold
    set excess 0.0
    foreach node $nodes shift $shifts {
        lassign [dict get $cones $node] count total earliest latest
        set excess [expr {$excess + $count * (max(0, $latest + $shift - $median - $cts_balance_threshold)
                                              + max(0, $median - $cts_balance_threshold - $earliest - $shift))}]
    }
    return $excess
}

# Resize the highest cell whose registers all lie on one side of the median
# and reach past the threshold, or look at the cells below it. A new size
# also moves the cones beside it through the load on their common driver, so
# each size is priced on all of them and the cheapest kept.
proc balance_cone {node median} {
    upvar cones cones children children parents parents
    global cts_balance_ladders cts_balance_threshold cts_balance_slew
    lassign [dict get $cones $node] count total earliest latest
    set late [expr {$latest > $median + $cts_balance_threshold && $earliest > $median}]
    set early [expr {$earliest < $median - $cts_balance_threshold && $latest < $median}]
    set original [$node getMaster]
    set ladder {}
    foreach candidate $cts_balance_ladders {
        if {[$original getName] in $candidate} { set ladder $candidate }
    }
    if {($late || $early) && [llength $ladder] && ![$node isDoNotTouch]} {
        set parent [dict get $parents $node]
        set group [expr {$parent ne "NULL" ? [dict get $children $parent] : [list $node]}]
        set before [lmap member $group { get_property [get_pins [lindex [dict get $cones $member] 4]] arrival_max_rise }]
        set best $original
        set best_excess [band_excess $group [lmap member $group { expr 0.0 }] $median]
        set index [lsearch $ladder [$original getName]]
        set sizes [expr {$late ? [lrange $ladder $index+1 end] : [lreverse [lrange $ladder 0 $index-1]]}]
        foreach iterm [$node getITerms] {
            if {[$iterm isOutputSignal]} { set output [$node getName]/[[$iterm getMTerm] getName] }
        }
        foreach size $sizes {
            $node swapMaster [[ord::get_db] findMaster $size]
            set slew [expr {max([get_property [get_pins $output] slew_max_rise],
                                [get_property [get_pins [lindex [dict get $cones $node] 4]] slew_max_rise])}]
            if {$slew > $cts_balance_slew} break
            set shifts [lmap member $group time $before {
                expr {[get_property [get_pins [lindex [dict get $cones $member] 4]] arrival_max_rise] - $time}
            }]
            set excess [band_excess $group $shifts $median]
            if {$excess < $best_excess} {
                set best [$node getMaster]
                set best_excess $excess
            }
        }
        $node swapMaster $best
        if {$best ne $original} { return 1 }
    }
    set resized 0
    if {[dict exists $children $node]} {
        foreach child [dict get $children $node] { incr resized [balance_cone $child $median] }
    }
    return $resized
}

# Resize in rounds, and time once more after the last
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
for {set round 1} {$round <= $cts_balance_rounds + 1} {incr round} {
    global_route -congestion_iterations 50
    estimate_parasitics -global_routing
    time_clock_cones
    set resized 0
    dict for {root arrivals} $roots {
        set arrivals [lsort -real $arrivals]
        set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
        puts [format "cts: balance round %d, tree of %s: %d registers, %.1f to %.1f ps, median %.1f" $round \
                  [$root getName] [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $median]
        if {$round <= $cts_balance_rounds} { incr resized [balance_cone $root $median] }
    }
    if {$round <= $cts_balance_rounds} { puts "cts: balance round $round resized $resized cells" }
    if {!$resized} break
}
detailed_placement
estimate_parasitics -placement

# ---- Scan chains by clock leaf: begin ----

# Follow a net through buffers and inverters to the scan inputs and ports
# that it reaches on the chain
proc chain_loads {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found $bterm }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found $iterm
            } elseif {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
                }
            }
        }
    }
    return $found
}

# Trace the chains that placement stitched, from scan_in to scan_out. A
# chain starts on the net behind the scan input's port buffer, if it has one,
# and ends on the input of the cell that drives the scan output.
proc chain_head {bterm} {
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match port_buffer_* [$inst getName]]} { return [[$inst findITerm Y] getNet] }
    }
    return $net
}
proc chain_tail {bterm} {
    set driver [net_driver [$bterm getNet]]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
        error "cts: [$bterm getName] is not driven by a buffer"
    }
    return [$driver findITerm A]
}
set chain_count [expr {$scan_chains_core + $scan_chains_ring}]
set heads {}
set tails {}
set chains {}
for {set index 0} {$index < $chain_count} {incr index} {
    set head [chain_head [$block findBTerm "scan_in\[$index\]"]]
    set tail [chain_tail [$block findBTerm "scan_out\[$index\]"]]
    set flops {}
    set net $head
    while 1 {
        set loads [chain_loads $net]
        if {[llength $loads] != 1} { error "cts: chain $index has [llength $loads] next stages after [$net getName]" }
        set load [lindex $loads 0]
        if {[$load getTypeName] eq "dbBTerm"} break
        set flop [$load getInst]
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
        if {[llength $flops] > $scan_chain_limit} { error "cts: chain $index does not end" }
    }
    lappend heads $head
    lappend tails $tail
    lappend chains $flops
}

# Group each domain's flops by the leaf net on their clock pins, and walk the
# groups in vertical stripes, up and down in turn. Within a group the clock
# skew is a few ps, so a shift path needs no hold buffer; only the step from
# one group to the next may.
proc order_by_leaf {flops count} {
    set groups [dict create]
    foreach flop $flops {
        dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set located {}
    dict for {leaf members} $groups {
        set x 0.0
        set y 0.0
        foreach flop $members {
            lassign [$flop getLocation] fx fy
            set x [expr {$x + $fx}]
            set y [expr {$y + $fy}]
        }
        set size [llength $members]
        lappend located [list [expr {$x / $size}] [expr {$y / $size}] $members]
    }
    set located [lsort -real -index 0 $located]
    set target [expr {int(ceil([llength $flops] / double($count)))}]
    set stripes {}
    set stripe {}
    set filled 0
    foreach group $located {
        lappend stripe $group
        incr filled [llength [lindex $group 2]]
        if {$filled >= $target * ([llength $stripes] + 1) && [llength $stripes] < $count - 1} {
            lappend stripes $stripe
            set stripe {}
        }
    }
    lappend stripes $stripe
    set ordered {}
    foreach stripe $stripes {
        set stripe [lsort -real -index 1 $stripe]
        if {[llength $ordered] % 2} { set stripe [lreverse $stripe] }
        set walk {}
        foreach group $stripe {
            set members {}
            foreach flop [lindex $group 2] {
                lassign [$flop getLocation] fx fy
                lappend members [list $fy $fx $flop]
            }
            foreach member [lsort -integer -index 0 $members] { lappend walk [lindex $member 2] }
        }
        lappend ordered $walk
    }
    # Even out the chain lengths across the stripe boundaries
    set all [concat {*}$ordered]
    set size [expr {int(ceil([llength $all] / double($count)))}]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        lappend chains [lrange $all [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
    }
    return $chains
}
set core_flops [concat {*}[lrange $chains 0 [expr {$scan_chains_core - 1}]]]
set ring_flops [concat {*}[lrange $chains $scan_chains_core end]]
set new_chains [concat [order_by_leaf $core_flops $scan_chains_core] [order_by_leaf $ring_flops $scan_chains_ring]]

# Cut every scan input off its net, then remove the buffers and inverters
# that fed only scan inputs and now drive nothing. Spares and port buffers
# stay.
proc dead_buffer {inst} {
    global spare_prefix
    if {![regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} { return 0 }
    if {[string match port_buffer_* [$inst getName]] || [string match $spare_prefix* [$inst getName]]} { return 0 }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        return [expr {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1}]
    }
    return 0
}
foreach flops $chains {
    foreach flop $flops { [$flop findITerm SI] disconnect }
}
foreach tail $tails { $tail disconnect }
set removed 0
while 1 {
    set dead {}
    foreach inst [$block getInsts] {
        if {[dead_buffer $inst]} { lappend dead $inst }
    }
    if {![llength $dead]} break
    foreach inst $dead {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            $iterm disconnect
            if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "cts: $removed buffers of the old scan paths removed"

# Stitch the new chains
set index 0
foreach flops $new_chains head $heads tail $tails {
    set previous $head
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set qn [$flop findITerm QN]
        if {[$qn getNet] eq "NULL"} { $qn connect [odb::dbNet_create $block "[$flop getName]_scan"] }
        set previous [$qn getNet]
    }
    $tail connect $previous
    puts "scan: chain $index of [llength $flops] flops"
    incr index
}

# ---- Scan chains by clock leaf: end ----

# Read the constraints again, so that the port delays follow the tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Repair the clock nets, then setup and hold at both corners
estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

# Lend clock time to the input port paths that repair leaves short of the
# margin. Such a path is launched outside the block, so only its capture
# clock can give it time: the register gets one more buffer on its clock pin
# where every path that it launches keeps far more slack than that costs.
set lent {}
foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 200 \
                      -endpoint_path_count 1 -sort_by_slack] {
    if {[$path_end slack] * 1e12 >= $setup_margin} break
    set name [get_full_name [get_cells -of_objects [$path_end pin]]]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![[$inst getMaster] isSequential] || [$inst findITerm CLK] eq "NULL"} continue
    if {[string match ICG* [[$inst getMaster] getName]] || $name in $lent} continue
    set launched [find_timing_paths -from [get_cells -of_objects [$path_end pin]] -path_delay max -group_path_count 1]
    if {[llength $launched] && [[lindex $launched 0] slack] * 1e12 < $port_skew_keep} {
        puts [format "cts: %s short by %.1f ps, but its own paths keep only %.1f ps" $name \
            [expr {$setup_margin - [$path_end slack] * 1e12}] [expr {[[lindex $launched 0] slack] * 1e12}]]
        continue
    }
    insert_buffer -buffer_cell $port_skew_buffer -load_pins [get_pins $name/CLK] \
        -buffer_name clkbuf_skew_[llength $lent] -net_name clknet_skew_[llength $lent]
    puts [format "cts: clock of %s delayed by one %s, its port path short by %.1f ps" $name $port_skew_buffer \
        [expr {$setup_margin - [$path_end slack] * 1e12}]]
    lappend lent $name
}
if {[llength $lent]} {
    detailed_placement
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $setup_margin
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_paths_by_group 2000
report_vt_mix

write_stage 4_cts
