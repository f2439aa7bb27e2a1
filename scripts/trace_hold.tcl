# Hold buffer trace at one corner

source flow/config.tcl
source flow/common.tcl
source scripts/trace_common.tcl

set corner $env(TRACE_CORNER)
set layout $env(TRACE_LAYOUT)
set out_dir $env(TRACE_OUT)
set tag [dict get $corner_tags $corner]
file mkdir $out_dir

# Read the final layout, or with TRACE_STAGE the clock tree stage's database
# as its own repair saw it
if {[info exists env(TRACE_STAGE)]} {
    trace_load_placed $layout $env(TRACE_STAGE) $corner
    set tag $env(TRACE_STAGE)_$tag
} else {
    trace_load $layout $corner
}
set block [ord::get_db_block]
puts "trace: hold WNS [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps at $corner"

# Index the clock pins of every register, clock gate and SRAM: arrival and branch
set clocked [dict create]
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    dict set clocked [file dirname $name] [list $name $early $late]
}
set branches [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set iterm [clock_iterm $inst]
    if {$iterm eq ""} continue
    dict set branches [plain_name [$inst getName]] [clock_branch $iterm]
}
puts "trace: [dict size $clocked] clock pins timed, [dict size $branches] sequential cells walked"

# Class an endpoint pin by its cell and terminal
proc pin_class {inst terminal} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} { return sram }
    if {[string match ICG* $name]} { return [expr {$terminal eq "ENA" ? "gate_enable" : "gate_other"}] }
    switch -- $terminal {
        D { return data }
        SI { return scan_in }
        SE { return scan_enable }
    }
    return other
}

proc buffer_like {inst} {
    return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# Follow each hold buffer downstream through buffers and inverters, and
# through at most logic_levels levels of other logic, to the pins of
# registers, gates, SRAMs and ports that it delays
set logic_levels 4
set hold_buffers {}
foreach inst [$block getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} { lappend hold_buffers [list [$inst getName] $inst] }
}
set hold_buffers [lmap entry [lsort -dictionary -index 0 $hold_buffers] { lindex $entry 1 }]
set endpoints [dict create]
set buffer_ends [dict create]
set cut 0
foreach buffer $hold_buffers {
    set name [$buffer getName]
    set reached {}
    set queue [list [list $buffer 0]]
    set seen [dict create $buffer 1]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry cell levels
        foreach iterm [$cell getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL"} continue
            foreach bterm [$net getBTerms] {
                lappend reached [list [$bterm getName] port $levels]
            }
            foreach load [$net getITerms] {
                set load_inst [$load getInst]
                if {![$load isInputSignal] || $load_inst eq $cell || [dict exists $seen $load_inst]} continue
                dict set seen $load_inst 1
                set terminal [[$load getMTerm] getName]
                if {[[$load_inst getMaster] isSequential] || [[$load_inst getMaster] isBlock]} {
                    lappend reached [list "[plain_name [$load_inst getName]]/$terminal" \
                                         [pin_class $load_inst $terminal] $levels]
                } elseif {[buffer_like $load_inst]} {
                    lappend queue [list $load_inst $levels]
                } elseif {$levels < $logic_levels} {
                    lappend queue [list $load_inst [expr {$levels + 1}]]
                } else {
                    incr cut
                }
            }
        }
    }
    set pins {}
    foreach entry $reached {
        lassign $entry pin class levels
        lappend pins $pin
        if {[dict exists $endpoints $pin]} {
            set levels [expr {min($levels, [dict get $endpoints $pin levels])}]
            set through [dict get $endpoints $pin buffers]
        } else {
            set through {}
        }
        dict set endpoints $pin [dict create class $class levels $levels buffers [lappend through $name]]
    }
    dict set buffer_ends $name [list [[$buffer getMaster] getName] $pins]
}
puts "trace: [llength $hold_buffers] hold buffers reach [dict size $endpoints] endpoints;\
      $cut branches cut after $logic_levels levels of logic"

# Write the hold buffers with the endpoints that each one reaches
set handle [open $out_dir/hold_buffers_$tag.tsv w]
puts $handle "buffer\tmaster\tendpoints"
dict for {name entry} $buffer_ends {
    lassign $entry master pins
    puts $handle [join [list $name $master [join $pins ,]] \t]
}
close $handle

# Find the launch clock pin of a startpoint: a register's own clock pin,
# nothing for a port
proc launch_clock {start_name} {
    global clocked
    set inst [file dirname $start_name]
    if {$inst ne "." && [dict exists $clocked $inst]} { return [dict get $clocked $inst] }
    return ""
}

# Add up the time that the hold buffers on a path put in, from the point
# before each run of them to the output of its last one
proc chain_delay {path_end} {
    set chain 0.0
    set count 0
    set previous ""
    set run_start ""
    foreach point [$path_end points] {
        set point_pin [get_full_name [$point pin]]
        set arrival [$point arrival]
        if {[regexp {^hold\d+$} [file dirname $point_pin]]} {
            if {$run_start eq "" && $previous ne ""} { set run_start $previous }
            if {[string match */Y $point_pin]} {
                incr count
                if {$run_start ne ""} { set chain [expr {$chain + $arrival - $run_start}] }
                set run_start $arrival
            }
        } else {
            set run_start ""
        }
        set previous $arrival
    }
    return [list $chain $count]
}

proc ps {seconds} {
    return [format %.2f [expr {$seconds * 1e12}]]
}

# Time each endpoint's worst hold path
set handle [open $out_dir/hold_endpoints_$tag.tsv w]
puts $handle [join {endpoint class levels start slack chain_delay chain_buffers hold_time crpr
    launch_early launch_late capture_early capture_late capture_path
    launch_leaf launch_leaf_net launch_gate capture_leaf capture_leaf_net capture_gate buffers} \t]
set untimed 0
set done 0
dict for {pin entry} $endpoints {
    set timing [timing_pin $pin]
    set path_end ""
    if {[llength $timing]} {
        set path_end [find_timing_paths -path_delay min -to $timing -group_path_count 1 -endpoint_path_count 1]
    }
    set class [dict get $entry class]
    set buffers [dict get $entry buffers]
    set branch_keys {leaf leaf_net gate}
    if {$path_end eq "" || [$path_end is_unconstrained]} {
        incr untimed
        puts $handle [join [concat [list $pin $class [dict get $entry levels]] [lrepeat 16 -] [list [join $buffers ,]]] \t]
        continue
    }
    lassign [chain_delay $path_end] chain count
    # Behind logic the worst path can miss the hold buffers, so time the
    # worst path through them instead
    if {!$count} {
        set outputs [get_pins [lmap buffer $buffers { string cat $buffer /Y }]]
        set through [find_timing_paths -path_delay min -through $outputs -to $timing -group_path_count 1 \
                         -endpoint_path_count 1]
        if {$through ne "" && ![$through is_unconstrained]} {
            set path_end $through
            lassign [chain_delay $path_end] chain count
        }
    }
    set start [get_full_name [$path_end startpoint]]
    set launch [launch_clock $start]
    if {$launch ne ""} {
        lassign $launch launch_pin launch_early launch_late
        set launch_branch [dict get $branches [file dirname $launch_pin]]
    } else {
        set first [lindex [$path_end points] 0]
        set launch_early [expr {[$first arrival] * 1e12}]
        set launch_late $launch_early
        set launch_branch [dict create leaf port leaf_net port gate port]
    }
    set end_inst [file dirname $pin]
    if {$class ne "port" && [dict exists $clocked $end_inst]} {
        lassign [dict get $clocked $end_inst] capture_pin capture_early capture_late
        set capture_branch [dict get $branches $end_inst]
    } else {
        set capture_early -
        set capture_late -
        set capture_branch [dict create leaf port leaf_net port gate port]
    }
    set fields [list $pin $class [dict get $entry levels] $start [ps [$path_end slack]] [ps $chain] $count \
        [ps [$path_end margin]] [ps [$path_end crpr]] [format %.2f $launch_early] [format %.2f $launch_late] \
        [expr {$capture_early eq "-" ? "-" : [format %.2f $capture_early]}] \
        [expr {$capture_late eq "-" ? "-" : [format %.2f $capture_late]}] [ps [$path_end target_clk_delay]]]
    foreach key $branch_keys { lappend fields [dict get $launch_branch $key] }
    foreach key $branch_keys { lappend fields [dict get $capture_branch $key] }
    lappend fields [join $buffers ,]
    puts $handle [join $fields \t]
    if {[incr done] % 1000 == 0} { puts "trace: $done endpoints timed" }
}
close $handle
puts "trace: $done endpoints timed, $untimed without a hold check"

# List every scan link, from the flop or port that drives a scan input through
# its buffers, with the clock branches at both ends and its hold buffers. The
# spare flops are on no chain.
set handle [open $out_dir/scan_links_$tag.tsv w]
puts $handle [join {scan_in driver hold_buffers slack same_leaf same_gate} \t]
set links 0
foreach inst [$block getInsts] {
    set iterm [$inst findITerm SI]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set capture [plain_name [$inst getName]]
    if {[string match $spare_prefix* $capture] || ![dict exists $clocked $capture]} continue
    set net [$iterm getNet]
    set count 0
    set driver port
    for {set step 0} {$step < 64} {incr step} {
        if {[llength [$net getBTerms]]} {
            set driver "port [[lindex [$net getBTerms] 0] getName]"
            break
        }
        set source ""
        foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set source [$candidate getInst] } }
        if {$source eq ""} { set driver none; break }
        if {![buffer_like $source]} { set driver [plain_name [$source getName]]; break }
        if {[regexp {^hold\d+$} [$source getName]]} { incr count }
        set net [[$source findITerm A] getNet]
    }
    set path_end [find_timing_paths -path_delay min -to [timing_pin $capture/SI] -group_path_count 1]
    set slack [expr {$path_end eq "" ? "-" : [ps [$path_end slack]]}]
    set same_leaf -
    set same_gate -
    if {[dict exists $branches $driver]} {
        set launch [dict get $branches $driver]
        set own [dict get $branches $capture]
        set same_leaf [expr {[dict get $launch leaf_net] eq [dict get $own leaf_net]}]
        set same_gate [expr {[dict get $launch gate] eq [dict get $own gate]}]
    }
    puts $handle [join [list $capture/SI $driver $count $slack $same_leaf $same_gate] \t]
    incr links
}
close $handle
puts "trace: $links scan links listed"
puts "trace: written $out_dir/hold_buffers_$tag.tsv, hold_endpoints_$tag.tsv and scan_links_$tag.tsv"
