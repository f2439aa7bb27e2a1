# Hold slack of every endpoint at one corner

source flow/config.tcl
source flow/common.tcl

set corner [expr {[info exists env(CORNER)] ? $env(CORNER) : "fast"}]
set mode [expr {[info exists env(MODE)] ? $env(MODE) : "func"}]
foreach name {HOLD_SPEF HOLD_TABLE} {
    if {![info exists env($name)]} { error "hold correlation: $name is not set" }
}
set spef $env(HOLD_SPEF)
set table $env(HOLD_TABLE)
set sdc [expr {[info exists env(HOLD_SDC)] ? $env(HOLD_SDC) : "constraints/txs_sampler_$mode.sdc"}]
foreach file [list $build_dir/6_final.odb $spef $sdc] {
    if {![file exists $file]} { error "hold correlation: $file is missing" }
}
file mkdir [file dirname $table]

# Load the final layout on the given wires, with the constraints as the
# stage reports and sign-off read them (test controls held at 0)
read_libraries [list $corner]
read_db $build_dir/6_final.odb
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
# Read the wires again for the port loads that the constraints set
read_spef $spef
puts "hold correlation: loaded $build_dir/6_final.odb at the $corner corner on $spef"

# Check that every driver with a load has its wires. Spare cells, unused
# outputs and the inputs without a load drive nothing, and an extraction can
# leave them out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    error "hold correlation: cannot read report_parasitic_annotation"
}
set loaded_gaps {}
foreach line [lrange [split [string trim $text] \n] 1 end] {
    set name [string map {\\ {}} [string trim $line]]
    if {$name eq "" || [string match Found* $name]} continue
    set pattern [regsub -all {([][*?])} $name {\\\1}]
    set pin [get_pins -quiet $pattern]
    if {[llength $pin]} {
        set net [$pin net]
    } elseif {[llength [get_ports -quiet $pattern]]} {
        set net [get_nets -quiet -of_objects [get_ports $pattern]]
    } else {
        error "hold correlation: unannotated driver $name is not found"
    }
    if {$net in {NULL {}}} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        lappend loaded_gaps $name
    }
}
if {[llength $loaded_gaps]} {
    error "hold correlation: [llength $loaded_gaps] drivers with loads have no wires, first [lindex $loaded_gaps 0]"
}
puts "hold correlation: $unannotated unannotated drivers, none with a load"

# Index the early clock arrival of every register, gate and SRAM by instance
set launch_arrival [dict create]
foreach pin [all_registers -clock_pins] {
    dict set launch_arrival [file dirname [get_full_name $pin]] [sta::time_ui_sta [get_property $pin arrival_min_rise]]
}

proc ps {seconds} {
    return [format %.3f [expr {$seconds * 1e12}]]
}

# Write the worst hold path of every endpoint
set ends [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack]
puts "hold correlation: [llength $ends] hold endpoints, worst [ps [[lindex $ends 0] slack]] ps"
set handle [open $table w]
puts $handle [join {endpoint master role start slack arrival required launch_clock capture_clock crpr hold_time} \t]
set written 0
foreach path_end $ends {
    if {[$path_end is_unconstrained]} continue
    set pin [$path_end pin]
    set master port
    if {![$pin is_top_level_port]} { set master [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName] }
    set start [get_full_name [$path_end startpoint]]
    set launch -
    if {[dict exists $launch_arrival [file dirname $start]]} {
        set launch [ps [dict get $launch_arrival [file dirname $start]]]
    }
    puts $handle [join [list [get_full_name $pin] $master [$path_end check_role] $start [ps [$path_end slack]] \
        [ps [$path_end data_arrival_time]] [ps [$path_end data_required_time]] $launch \
        [ps [$path_end target_clk_arrival]] [ps [$path_end crpr]] [ps [$path_end margin]]] \t]
    if {[incr written] % 5000 == 0} { puts "hold correlation: $written endpoints written" }
}
close $handle
puts "hold correlation: $written endpoints written to $table"
