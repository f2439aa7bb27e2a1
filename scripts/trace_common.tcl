# Repair trace procedures

# Load the final layout of a build with one corner's libraries alone, on the
# final stage's parasitics of that corner, and time the functional constraints
# with the test controls free, as the flow's repair timed them
proc trace_load {layout corner} {
    global corner_tags
    set tag [dict get $corner_tags $corner]
    foreach file [list $layout/6_final.odb $layout/6_final_$tag.spef] {
        if {![file exists $file]} { error "trace: $file is missing" }
    }
    read_libraries [list $corner]
    read_db $layout/6_final.odb
    read_spef $layout/6_final_$tag.spef
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    # Read the wires again for the port loads that the constraints set
    read_spef $layout/6_final_$tag.spef
    puts "trace: loaded $layout/6_final.odb at the $corner corner"
}

# Load the database of the clock tree stage with one corner's libraries, on
# wires estimated from the placement as that stage's repair saw them
proc trace_load_placed {layout stage corner} {
    global signal_layers clock_layers clock_wire_layer
    if {![file exists $layout/$stage.odb]} { error "trace: $layout/$stage.odb is missing" }
    read_libraries [list $corner]
    read_db $layout/$stage.odb
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    puts "trace: loaded $layout/$stage.odb at the $corner corner on placement estimates"
}

# Give a database name without the escapes before brackets
proc plain_name {name} {
    return [string map {\\ {}} $name]
}

# Find the timing pin of an instance pin or a port by its plain name
proc timing_pin {name} {
    set pattern [regsub -all {([][*?\\])} $name {\\\1}]
    if {[string first / $name] < 0} { return [get_ports -quiet $pattern] }
    return [get_pins -quiet $pattern]
}

# Walk up the clock tree from a clock pin. The result is a dict with the leaf
# driver (the buffer or gate that drives the pin's net), the leaf net, the
# nearest clock gate above the pin, the buffers and gates above it, and the
# clock port. Nets already walked are kept in clock_walk_cache.
array set clock_walk_cache {}
proc clock_branch {iterm} {
    global clock_walk_cache
    set net [$iterm getNet]
    if {$net eq "NULL"} { return [dict create leaf none leaf_net none gate none depth 0 root none path {}] }
    set start [$net getName]
    if {[info exists clock_walk_cache($start)]} { return $clock_walk_cache($start) }
    set path {}
    set root none
    set current $net
    for {set step 0} {$step < 64} {incr step} {
        if {[llength [$current getBTerms]]} {
            set root [[lindex [$current getBTerms] 0] getName]
            break
        }
        set driver ""
        foreach candidate [$current getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        lappend path [list [plain_name [$inst getName]] $master]
        if {[string match ICG* $master]} {
            set input [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set input [$inst findITerm A]
        } else {
            break
        }
        set current [$input getNet]
        if {$current eq "NULL"} break
    }
    set gate none
    foreach stage $path {
        if {[string match ICG* [lindex $stage 1]]} {
            set gate [lindex $stage 0]
            break
        }
    }
    set leaf [expr {[llength $path] ? [lindex $path 0 0] : "none"}]
    set branch [dict create leaf $leaf leaf_net [plain_name $start] gate $gate depth [llength $path] root $root \
                    path $path]
    set clock_walk_cache($start) $branch
    return $branch
}

# List the register and SRAM clock pins of a clock, each as its timing pin,
# its database instance and its kind (flop, gate or sram)
proc register_clock_pins {clock} {
    set block [ord::get_db_block]
    set found {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set name [get_full_name $pin]
        set inst [$block findInst [file dirname $name]]
        if {$inst eq "NULL"} { set inst [$block findInst [regsub -all {([][])} [file dirname $name] {\\\1}]] }
        if {$inst eq "NULL"} { error "clock pins: no database instance for $name" }
        set master [$inst getMaster]
        set kind [expr {[$master isBlock] ? "sram" : [string match ICG* [$master getName]] ? "gate" : "flop"}]
        lappend found [list $pin $inst $kind]
    }
    return $found
}

# Find the clock pin of a sequential instance, or an empty string
proc clock_iterm {inst} {
    foreach name {CLK clk} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} { return $iterm }
    }
    return ""
}

# Fold generate and bit indices out of a name
proc folded {name} {
    return [regsub -all {\[\d+\]} $name {[*]}]
}

# Write a table to a report and to the log, each column as wide as its widest
# cell
proc trace_table {handle title header rows} {
    set widths {}
    foreach cell $header { lappend widths [string length $cell] }
    foreach row $rows {
        set index 0
        foreach cell $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
            incr index
        }
    }
    set lines [list $title]
    foreach row [concat [list $header] [list [lmap width $widths { string repeat - $width }]] $rows] {
        set cells {}
        foreach cell $row width $widths { lappend cells [format %-*s $width $cell] }
        lappend lines [string trimright [join $cells "  "]]
    }
    puts $handle "[join $lines \n]\n"
    puts "[join $lines \n]\n"
}
