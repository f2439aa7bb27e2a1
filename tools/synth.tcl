# Perdita-TXS synthesis

# Read the settings passed as name=value words
foreach word $argv {
    if {![regexp {^(\w+)=(.*)$} $word -> name value]} { error "synth.tcl: expected name=value, got '$word'" }
    set setting($name) $value
}
foreach name {top lanes file_list sdc out_dir threads} {
    if {![info exists setting($name)]} { error "synth.tcl: $name=... is missing" }
}
set out_dir $setting(out_dir)
file mkdir $out_dir

# Libraries at the slow corner, cells before the SRAM because the first sets the units
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT RVT} {
    foreach group {INVBUF_%s_SS_nldm_220122.lib.gz AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz \
                   SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
    }
}
read_liberty $lib_dir/fakeram_256x64.lib

# Read the technology for the wire estimate
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef

# Keep out cells without a scan twin, the scan cells themselves and the
# pin-dense fractional cells that crowd routing
set_dont_use {DFFHQx4_* DFFLQ* DHLx* DLLx* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# Tie cells
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

set_thread_count $setting(threads)

# Keep every register under its own name and polarity, so that the layout's
# scan swap and the equivalence proof find them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {core_rst_n ring_rst_n}

# Keep the synchronizers whole, so that crossings stay recognizable and the
# scan swap can leave their flops out
set synchronizer_modules {txs_sync_2ff txs_reset_sync}
set_keep_hierarchy $synchronizer_modules

# Read the file list, whose paths count from the checkout or from the list
set sources {}
set list_dir [file dirname $setting(file_list)]
set handle [open $setting(file_list)]
foreach line [split [read $handle] \n] {
    set line [string trim [regsub {//.*$|#.*$} $line {}]]
    if {$line eq ""} continue
    if {[file exists $line]} {
        lappend sources $line
    } elseif {[file exists [file join $list_dir $line]]} {
        lappend sources [file join $list_dir $line]
    } else {
        error "synth.tcl: $line from $setting(file_list) not found"
    }
}
close $handle
read_rtl -top $setting(top) -parameter LANES=$setting(lanes) $sources

read_sdc -read_dir /opt/signoff $setting(sdc)

# List the synchronizer instances for the layout
set handle [open $out_dir/synchronizers.txt w]
foreach module $synchronizer_modules {
    # A module with parameters is renamed for each set of values
    foreach cell [get_cells -hierarchical -filter "ref_name =~ ${module}*"] {
        puts $handle "$module [get_full_name $cell]"
    }
}
close $handle

# Synthesize and keep the stages for the equivalence checker
synthesize -stages $out_dir/stages
write_hints $out_dir/stages

report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_design_area > $out_dir/synth_area.txt
report_estimate > $out_dir/synth_estimate.txt
write_register_record -flat $out_dir/synth_registers.tsv
write_netlist -flat $out_dir/1_synth.v
write_reference -findings $out_dir/reference.found $out_dir/reference.v
