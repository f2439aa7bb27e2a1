# Perdita-TXS global placement, scan stitching and port buffers

source flow/config.tcl
source flow/common.tcl

read_stage 2_4_spares
set block [ord::get_db_block]
set_max_fanout $max_fanout [current_design]

# Place for timing with ideal clocks
global_placement -timing_driven -density $place_density

# Find the clock port that reaches a clock pin through gates and buffers
proc clock_source {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

# Order flops into chains by location: equal vertical stripes, each walked
# up or down in turn
proc order_chains {flops count} {
    set located {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend located [list $x $y $inst]
    }
    set located [lsort -integer -index 0 $located]
    set size [expr {int(ceil([llength $located] / double($count)))}]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set stripe [lsort -integer -index 1 [lrange $located [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]]
        if {$chain % 2} { set stripe [lreverse $stripe] }
        lappend chains [lmap entry $stripe { lindex $entry 2 }]
    }
    return $chains
}

# Collect the scan flops by clock, the spares left out
set domains [dict create core_clk {} ring_clk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match $spare_prefix* [$inst getName]]} continue
    set source [clock_source [$inst findITerm CLK]]
    if {![dict exists $domains $source]} { error "scan: [$inst getName] is clocked from '$source'" }
    dict lappend domains $source $inst
}
set chains [concat [order_chains [dict get $domains core_clk] $scan_chains_core] \
                   [order_chains [dict get $domains ring_clk] $scan_chains_ring]]

# Stitch each chain from scan_in through SI and QN to scan_out. The output
# port's driver, a tie or the buffer behind one, is turned to the last QN.
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {[$bterm getNet] eq "NULL"} { $bterm connect [odb::dbNet_create $block $name] }
    return [$bterm getNet]
}
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    }
    return [$iterm getNet]
}
set index 0
foreach chain $chains {
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }
    set out_net [port_net "scan_out\[$index\]"]
    set driver ""
    foreach iterm [$out_net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} { error "scan: scan_out\[$index\] has no driver to turn" }
    set driver_inst [$driver getInst]
    set driver_master [[$driver_inst getMaster] getName]
    if {[string match BUF* $driver_master]} {
        set tie_net [[$driver_inst findITerm A] getNet]
        [$driver_inst findITerm A] connect $previous
    } elseif {[string match TIE* $driver_master]} {
        set tie_net $out_net
        [$block findBTerm "scan_out\[$index\]"] connect $previous
    } else {
        error "scan: scan_out\[$index\] is driven by $driver_master"
    }
    # Remove a tie cell that no longer drives anything
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] + [llength [$tie_net getBTerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
    puts "scan: chain $index of [llength $chain] flops"
    incr index
}

# Put a buffer between each switching port and the logic behind it
set ports [ports_meeting_logic]
foreach bterm $ports { buffer_port $bterm }
global_connect
puts "ports: [llength $ports] buffers put between ports and logic"

write_stage 3_1_place
