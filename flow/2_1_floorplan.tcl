# Perdita-TXS floorplan

source flow/config.tcl
source flow/common.tcl

read_libraries
read_verilog $env(NETLIST)
link_design $design
read_constraints

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Swap the synthesized cells that have no A to Y arc in the fast library for
# their LVT twins, so that the stages that time both corners see their paths
set twins 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $untimed_fast_cells} continue
    $inst swapMaster [[ord::get_db] findMaster [regsub {_R$} $master _L]]
    incr twins
}
puts "floorplan: $twins cells without a fast A to Y arc swapped for their LVT twins"

# Measure the synthesized cells and the SRAMs
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {[info exists macro_area] ? $macro_area + $area : $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set sram_count [expr {$sram_columns * $sram_rows}]
if {[llength $macros] != $sram_count} { error "expected $sram_count SRAMs, found [llength $macros]" }

# Size the core from the cells and SRAMs at the starting utilization, and the
# die around it at the outline's aspect ratio
foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findSite $site]] ne "NULL"} { set site_object $found }
}
set site_width [expr {[$site_object getWidth] / double($dbu)}]
set row_height [expr {[$site_object getHeight] / double($dbu)}]
set core_area [expr {($cell_area + $macro_area) / $start_utilization}]
set margin $die_margin
set die_height [expr {(5.2 * $margin + sqrt(27.04 * $margin ** 2 - 6.4 * (4 * $margin ** 2 - $core_area))) / 3.2}]
set rows [expr {round(($die_height - 2 * $margin) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {round(($aspect_ratio * ($core_height + 2 * $margin) - 2 * $margin) / $site_width) * $site_width}]
puts [format "outline: derived core %.3f x %.3f um" $core_width $core_height]

# Take the outline fixed at RTL freeze, where one is set
if {[info exists frozen_core]} {
    lassign $frozen_core core_width core_height
    puts [format "outline: fixed at RTL freeze, core %.3f x %.3f um" $core_width $core_height]
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "outline: cells %.1f um2 + SRAMs %.1f um2 = %.1f um2, so a core of %.1f um2 at %.0f%%" \
    $cell_area $macro_area [expr {$cell_area + $macro_area}] $core_area [expr {100 * $start_utilization}]]
puts [format "outline: die %.3f x %.3f um (aspect %.4f), core %.3f x %.3f um with a %.2f um margin" \
    $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height $margin]
puts [format "outline: starting utilization %.2f%%" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl

# Shift the M4 tracks onto the SRAM pins, which hang from the north core edge;
# the router finds no access to macro pins off the tracks
set m4 [[ord::get_db_tech] findLayer $sram_pin_layer]
set grid [$block findTrackGrid $m4]
lassign [$grid getGridX] x_first x_second
lassign [$grid getGridY] y_first y_second
set sram_master_object [[ord::get_db] findMaster $sram_master]
foreach mterm [$sram_master_object getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set pin_box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    break
}
set pin_y [expr {round($core_y1 * $dbu) - [$sram_master_object getHeight] + ([$pin_box yMin] + [$pin_box yMax]) / 2}]
set pitch [expr {$y_second - $y_first}]
odb::dbTrackGrid_destroy $grid
make_tracks $sram_pin_layer -x_offset [expr {double($x_first) / $dbu}] -x_pitch [expr {double($x_second - $x_first) / $dbu}] \
    -y_offset [expr {double($pin_y % $pitch) / $dbu}] -y_pitch [expr {double($pitch) / $dbu}]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Order the banks, chroma first, each by its index in the hierarchy
proc bank_index {inst} {
    regexp {\[(\d+)\]} [$inst getName] -> index
    return [expr {[info exists index] ? $index : 0}]
}
set chroma {}
set luma {}
foreach inst $macros {
    if {[string match $chroma_bank_pattern [$inst getName]]} {
        lappend chroma [list [bank_index $inst] $inst]
    } elseif {[string match $luma_bank_pattern [$inst getName]]} {
        lappend luma [list [bank_index $inst] $inst]
    } else {
        error "SRAM [$inst getName] is neither a chroma nor a luma bank"
    }
}
set banks {}
foreach entry [concat [lsort -integer -index 0 $chroma] [lsort -integer -index 0 $luma]] {
    lappend banks [lindex $entry 1]
}

# Place the SRAM array against the north and east core edges. Columns face
# each other in pairs across a bank channel; the west column of each pair is
# mirrored so that its pins, which the macro has on its left edge only, face
# the channel too.
set sram_width [expr {[[[lindex $banks 0] getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[[lindex $banks 0] getMaster] getHeight] / double($dbu)}]
set array_width [expr {$sram_columns * $sram_width + $sram_columns / 2 * $bank_channel}]
set array_height [expr {$sram_rows * $sram_height + ($sram_rows - 1) * $sram_gap}]
if {$array_height > $core_height} { error "the SRAM array ($array_height um) is taller than the core" }
set array_x0 [expr {$core_x1 - $array_width}]
puts [format "array: %.2f x %.2f um from x = %.2f um" $array_width $array_height $array_x0]
set slot 0
for {set column 0} {$column < $sram_columns} {incr column} {
    set pair [expr {$column / 2}]
    set x [expr {$array_x0 + $column * $sram_width + ($pair + $column % 2) * $bank_channel}]
    set orientation [expr {$column % 2 ? "R0" : "MY"}]
    for {set row 0} {$row < $sram_rows} {incr row} {
        set inst [lindex $banks $slot]
        set y [expr {$core_y1 - ($row + 1) * $sram_height - $row * $sram_gap}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        puts [format "  %-48s %s at (%.3f, %.3f)" [$inst getName] $orientation $x $y]
        incr slot
    }
}

# Keep rows off the SRAMs and tap every row piece
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $halo_x -halo_width_y $halo_y

# Request pins on the upper half of the west edge, results on the lower half
# beside the lanes, fill pins on the north edge above the array, and the ring,
# clocks, resets and test pins on the south edge
set middle [expr {$die_height / 2}]
set_io_pin_constraint -pin_names [get_ports $request_pins] -region left:$middle-$core_y1
set_io_pin_constraint -pin_names [get_ports $result_pins] -region left:$core_y0-$middle
set_io_pin_constraint -pin_names [get_ports $fill_pins] -region top:$array_x0-$core_x1
set_io_pin_constraint -pin_names [get_ports $south_pins] -region bottom:$core_x0-$array_x0

# Bring core_clk in at the boundary between logic and array
place_pin -pin_name core_clk -layer $pin_ver_layer -location [list $array_x0 0] -force_to_die_boundary
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer

# Block M7 in vertical bands over the whole height, centred between the M5
# straps of the power grid, so that the top can run its display bus there
set m7 [[ord::get_db_tech] findLayer M7]
set band_count 0
set first [expr {$core_x0 + $m5_strap_offset + ($m5_strap_pitch + 2 * $m5_strap_width + $m5_strap_spacing) / 2 - $display_band_width / 2}]
for {set x $first} {$x + $display_band_width <= $die_width} {set x [expr {$x + $display_band_pitch}]} {
    odb::dbObstruction_create $block $m7 [expr {round($x * $dbu)}] 0 \
        [expr {round(($x + $display_band_width) * $dbu)}] [expr {round($die_height * $dbu)}]
    incr band_count
}
puts [format "M7 bands: %d of %.2f um at a %.2f um pitch, %.1f%% of the width" $band_count \
    $display_band_width $display_band_pitch [expr {100 * $band_count * $display_band_width / $die_width}]]

# Fence the window file, its flops and the read and write logic that serves
# only them, in one region on the lanes' east side at mid-height. The lanes
# and the result buffer fill the logic west of it, so that the read ports run
# into the lanes and the results on to the pins.
set window [unit_instances $window_pattern]
set window_area [instance_area $window]
set region_x0 [expr {$core_x0 + $window_region_west}]
set region_x1 [expr {$region_x0 + $window_region_width}]
set region_y0 [expr {$core_y0 + $window_region_south}]
set region_y1 [expr {$region_y0 + $window_region_height}]
set region_area [expr {$window_region_width * $window_region_height}]
if {$region_x1 > $array_x0 - $halo_x} { error "the window file region reaches the SRAM array" }
if {$window_area > $window_region_utilization * $region_area} {
    error [format "the window file (%.1f um2) fills more than %.0f%% of its region (%.1f um2)" \
        $window_area [expr {100 * $window_region_utilization}] $region_area]
}
set region [odb::dbRegion_create $block window_file]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {round($region_x0 * $dbu)}] [expr {round($region_y0 * $dbu)}] \
    [expr {round($region_x1 * $dbu)}] [expr {round($region_y1 * $dbu)}]
set group [odb::dbGroup_create $region window_file]
foreach inst $window { $group addInst $inst }
puts [format "window file: %d cells, %.1f um2, in (%.2f %.2f) to (%.2f %.2f), %.0f%% full" [llength $window] \
    $window_area $region_x0 $region_y0 $region_x1 $region_y1 [expr {100 * $window_area / $region_area}]]

write_stage 2_1_floorplan
