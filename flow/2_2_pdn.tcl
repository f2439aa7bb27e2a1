# Perdita-TXS power grid

source flow/config.tcl
source flow/common.tcl

read_stage 2_1_floorplan

# Connect the supply pins of cells and SRAMs
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build a mesh from the M1 and M2 rails up to the M9 pins. Each layer joins
# the next through real straps, since stacked vias through M6 and M7 without
# straps leave pads that break the width and enclosure rules there. The M7
# straps stay between the display bands.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
    -pitch $m6_strap_pitch -offset $m6_strap_offset
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
    -pitch $m7_strap_pitch -offset $m7_strap_offset
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -spacing $m8_strap_spacing \
    -pitch $m8_strap_pitch -offset $m8_strap_offset
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -spacing $m9_strap_spacing \
    -pitch $m9_strap_pitch -offset $m9_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the cuts above M6, since pdngen's default arrays break the deck's cut spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $upper_cut_pitch $upper_cut_pitch]
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch [list $upper_cut_pitch $upper_cut_pitch]
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [list $m8_m9_cut_pitch $m8_m9_cut_pitch]

# Join the SRAMs' M4 supply pins to the M5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_stage 2_2_pdn
