# Spare cell figures

source flow/config.tcl

set out_dir $env(FIGURES_OUT)
read_db $env(FIGURES_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set handle [open $out_dir/spare_cells.txt w]
puts $handle "reach $spare_reach"
puts $handle "kinds $spare_kinds"

# Tell whether a net is driven by one of the spares' tie cells
proc tied_low {net} {
    global spare_prefix
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match $spare_prefix* [$inst getName]]
            && [string match TIELO* [[$inst getMaster] getName]]} { return 1 }
    }
    return 0
}

# List the logic cells by centre, and each spare with its kind and whether
# it is still free: every input tied low, no output in use
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set box [$inst getBBox]
    set x [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
    set y [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set name [$inst getName]
    if {![string match $spare_prefix* $name]} {
        puts $handle "cell $name $x $y"
        incr cells
        continue
    }
    regsub {_ASAP7_75t_\w+$} [$master getName] {} kind
    set free 1
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {[string match TIELO* $kind]} continue
            if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { set free 0 }
        } elseif {![tied_low $net]} {
            set free 0
        }
    }
    set fixed [expr {[$inst getPlacementStatus] in {LOCKED FIRM}}]
    puts $handle "spare $name $kind $x $y $free $fixed [$inst isDoNotTouch]"
}
close $handle
puts "spare figures: $cells logic cells written to $out_dir/spare_cells.txt"
