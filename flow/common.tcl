# Perdita-TXS layout procedures

# Read the cells and the SRAM, at the slow corner or at each corner named. The
# SRAM has one view only, which stands for every corner.
proc read_libraries {{corners slow}} {
    global platform lib_dir vt_flavours sram_master corner_tags threads
    set_thread_count $threads
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {L SL R} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    read_lef $platform/lef/$sram_master.lef
    if {[llength $corners] > 1} { define_corners {*}$corners }
    foreach corner $corners {
        set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        set tag [dict get $corner_tags $corner]
        foreach vt $vt_flavours {
            foreach group {INVBUF_%s_%s_nldm_220122.lib.gz AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz \
                           SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
                read_liberty {*}$option $lib_dir/asap7sc7p5t_[format $group $vt $tag]
            }
        }
        read_liberty {*}$option $lib_dir/$sram_master.lib
    }
}

# Read the functional constraints, with the test controls left free so that
# repair also sees the scan paths, the port paths held to their margin, and
# the kit's wire values
proc read_constraints {} {
    global func_sdc platform dont_use_cells hold_cells port_margin port_edge
    set ::boundary_margin $port_margin
    set ::boundary_edge $port_edge
    read_sdc $func_sdc
    unset ::boundary_margin ::boundary_edge
    unset_case_analysis [get_ports {scan_en test_mode}]
    source $platform/setRC.tcl
    set_dont_use $dont_use_cells
    unset_dont_use $hold_cells
}

# Open the database of an earlier stage
proc read_stage {name {corners slow}} {
    global build_dir
    read_libraries $corners
    read_db $build_dir/$name.odb
    read_constraints
    global signal_layers clock_layers
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Save the database and a DEF of a stage
proc write_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
    write_def $build_dir/$name.def
    puts "saved $build_dir/$name.odb and .def"
}

# Name the block of a pin by its instance path without the leaf, with
# generate indices folded
proc block_of {pin} {
    if {[get_property $pin is_port]} { return "port [regsub {\[\d+\]$} [get_full_name $pin] {}]" }
    set levels [lrange [split [file dirname [get_full_name $pin]] .] 0 end-1]
    return [expr {[llength $levels] ? [regsub -all {\[\d+\]} [join $levels .] {[*]}] : "top"}]
}

# Report the worst setup endpoints grouped by the blocks that they start and end in
proc report_paths_by_group {count} {
    set groups {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        set slack [expr {[$path_end slack] * 1e12}]
        set key "[block_of [$path_end startpoint]] -> [block_of [$path_end pin]]"
        if {![dict exists $groups $key]} { dict set groups $key [list 0 1e9 0.0] }
        lassign [dict get $groups $key] ends worst total
        dict set groups $key [list [incr ends] [expr {min($worst, $slack)}] [expr {$total + min(0, $slack)}]]
    }
    puts "Worst $count setup endpoints by start and end block"
    puts [format "%-70s %6s %9s %11s" "start -> end" ends "worst ps" "TNS ps"]
    foreach entry [lsort -real -index 2 [lmap {key value} $groups { list $key {*}$value }]] {
        lassign $entry key ends worst total
        puts [format "%-70s %6d %9.1f %11.1f" $key $ends $worst $total]
    }
}

# Report the threshold mix of the standard cells, taps and fill left out
proc report_vt_mix {} {
    set counts [dict create L 0 SL 0 R 0]
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} continue
        if {[regexp {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] -> flavour]} {
            dict incr counts $flavour
            incr total
        }
    }
    dict for {flavour count} $counts {
        puts [format "cells %-4s %7d  %5.1f%%" $flavour $count [expr {100.0 * $count / max($total, 1)}]]
    }
}

# Find the switching ports whose nets meet logic with no buffer between, since
# sign-off wants one at every port; clocks and test controls are left out
proc ports_meeting_logic {} {
    global unbuffered_ports
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getName] in $unbuffered_ports || [$bterm getSigType] in {POWER GROUND} || $net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
                lappend found $bterm
                break
            }
        }
    }
    return $found
}

# Buffer a port beside its pin: an input's buffer drives all its loads, an
# output's drives the port alone. The buffer is kept from later repair, which
# would take it out again; its supplies wait for global_connect.
proc buffer_port {bterm} {
    global port_buffer_cell
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $port_buffer_cell]
    for {set index 0} {[$block findInst port_buffer_$index] ne "NULL"} {incr index} {}
    set buffer [odb::dbInst_create $block $master port_buffer_$index]
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT"} {
        set inner [odb::dbNet_create $block port_net_$index]
        foreach iterm [$net getITerms] { $iterm connect $inner }
    } else {
        # Keep the port's name on the net at the pin, so that a netlist
        # written from the layout never joins the inner net to the port
        set name [$net getName]
        $net rename port_net_$index
        set inner [odb::dbNet_create $block $name]
        $bterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set_dont_touch port_buffer_$index
    return $buffer
}

# Collect a unit's instances: the cells whose names match a pattern, and the
# logic cells that feed only them or are fed only by them
proc unit_instances {pattern} {
    set block [ord::get_db_block]
    set members [dict create]
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} { dict set members $inst 1 }
    }
    while 1 {
        set added 0
        foreach inst [$block getInsts] {
            if {[dict exists $members $inst]} continue
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE"} continue
            set inputs 0
            set outputs 0
            set fed 1
            set feeds 1
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                if {[$iterm isOutputSignal]} {
                    incr outputs
                    if {[llength [$net getBTerms]]} { set feeds 0 }
                    foreach sink [$net getITerms] {
                        if {[$sink isInputSignal] && ![dict exists $members [$sink getInst]]} { set feeds 0 }
                    }
                } elseif {[$iterm isInputSignal]} {
                    incr inputs
                    if {[llength [$net getBTerms]]} { set fed 0 }
                    foreach source [$net getITerms] {
                        if {[$source isOutputSignal] && ![dict exists $members [$source getInst]]} { set fed 0 }
                    }
                }
            }
            if {($outputs && $feeds) || ($inputs && $fed)} {
                dict set members $inst 1
                incr added
            }
        }
        if {!$added} break
    }
    return [dict keys $members]
}

# Sum the area of instances in um2
proc instance_area {insts} {
    set dbu [[ord::get_db_block] getDefUnits]
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    return $area
}

# Tell buffers and inverters apart from logic
proc buffer_master {inst} {
    return [regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]]
}

# Find the nets that carry planned trees: the scan enable port's net, and
# the logic reset of each reset synchronizer, the net that leaves the
# synchronizer behind its plain flop. Returns tree names and nets in pairs.
proc tree_nets {synchronizer_file} {
    global reset_sync_module
    set block [ord::get_db_block]
    set trees [list scan_en_tree [[$block findBTerm scan_en] getNet]]
    if {[lindex $trees 1] eq "NULL"} { error "trees: scan_en has no net" }
    set handle [open $synchronizer_file]
    set prefixes {}
    foreach line [split [read $handle] \n] {
        if {[llength $line] == 2 && [lindex $line 0] eq $reset_sync_module} { lappend prefixes [lindex $line 1] }
    }
    close $handle
    foreach prefix $prefixes {
        set inside {}
        set plain {}
        foreach inst [$block getInsts] {
            if {[string first "$prefix." [$inst getName]] != 0} continue
            dict set inside $inst 1
            if {[[$inst getMaster] isSequential] && [$inst findITerm RESETN] eq "NULL"} { lappend plain $inst }
        }
        if {![llength $plain]} continue

        # Follow the plain flop's output through the synchronizer's own cells
        set found {}
        set queue $plain
        set seen {}
        while {[llength $queue]} {
            set queue [lassign $queue inst]
            if {[dict exists $seen $inst]} continue
            dict set seen $inst 1
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {![$iterm isOutputSignal] || $net eq "NULL"} continue
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} continue
                    if {[dict exists $inside [$load getInst]]} {
                        lappend queue [$load getInst]
                    } else {
                        lappend found $net
                    }
                }
            }
        }
        set found [lsort -unique $found]
        if {[llength $found] != 1} { error "trees: $prefix has [llength $found] logic reset nets, one expected" }
        lappend trees "[regsub -all {^u_|_sync$} $prefix {}]_tree" [lindex $found 0]
    }
    return $trees
}

# Walk a net through the buffers and inverters that the flow added, level by
# level, to the loads behind them. Returns the buffers of each level, each
# load with its inversion, the nets and the largest fanout among them.
proc trace_tree {net} {
    set levels {}
    set sinks {}
    set nets {}
    set fanout 0
    set frontier [list [list $net 0]]
    while {[llength $frontier]} {
        set next {}
        set buffers {}
        foreach entry $frontier {
            lassign $entry current parity
            lappend nets $current
            set loads 0
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                incr loads
                set inst [$iterm getInst]
                set output [$inst getFirstOutput]
                if {[buffer_master $inst] && [$inst getSourceType] eq "TIMING" && $output ne "NULL"
                    && [$output getNet] ne "NULL"} {
                    lappend buffers $inst
                    set invert [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
                    lappend next [list [$output getNet] [expr {$parity ^ $invert}]]
                } else {
                    lappend sinks [list $iterm $parity]
                }
            }
            set fanout [expr {max($fanout, $loads)}]
        }
        if {[llength $buffers]} { lappend levels $buffers }
        set frontier $next
    }
    return [dict create levels $levels sinks $sinks nets $nets fanout $fanout]
}

# Find the timing pin that drives a tree: its input port or its driver's pin
proc tree_source {net} {
    foreach bterm [$net getBTerms] { return [get_ports [$bterm getName]] }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [sta::db_to_sta_pin $iterm] }
    }
    error "trees: [$net getName] has no driver"
}

# Time a traced tree in one scene: the largest slew at a sink, the settle
# time (the latest arrival at a sink less that at the source pin) and the
# earliest of the sinks' latest arrivals on the same count
proc time_tree {tree source {scene ""}} {
    set option [expr {$scene eq "" ? {} : [list -scene $scene]}]
    set arrivals {}
    foreach pin [concat [list $source] [lmap entry [dict get $tree sinks] { sta::db_to_sta_pin [lindex $entry 0] }]] {
        sta::redirect_string_begin
        report_arrival {*}$option -digits 3 $pin
        set text [sta::redirect_string_end]
        set latest ""
        foreach {match early late} [regexp -all -inline {[rf] (-?[\d.]+):(-?[\d.]+)} $text] {
            if {$latest eq "" || $late > $latest} { set latest $late }
        }
        if {$latest eq ""} { error "trees: no arrival at [get_full_name $pin] $scene" }
        lappend arrivals $latest
    }
    set slew 0.0
    foreach entry [dict get $tree sinks] {
        sta::redirect_string_begin
        report_slews {*}[string map {-scene -scenes} $option] -digits 3 [sta::db_to_sta_pin [lindex $entry 0]]
        set text [sta::redirect_string_end]
        foreach {match early late} [regexp -all -inline {[\^v] (-?[\d.]+):(-?[\d.]+)} $text] {
            set slew [expr {max($slew, $late)}]
        }
    }
    set sinks [lrange $arrivals 1 end]
    set source_arrival [lindex $arrivals 0]
    return [list $slew [expr {[tcl::mathfunc::max {*}$sinks] - $source_arrival}] \
        [expr {[tcl::mathfunc::min {*}$sinks] - $source_arrival}]]
}
