# Perdita-TXS power grid

source flow/config.tcl
source flow/common.tcl

read_stage 2_1_floorplan

# Connect the supply pins of cells and SRAMs
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, narrow M5 straps between the M7 bands, and the M8 and M9
# mesh that the top feeds. The rails and M8 both run horizontally, so every rail
# reaches M8 through the M5 straps and their via stacks.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -spacing $m8_strap_spacing \
    -pitch $m8_strap_pitch -offset [expr {$m8_strap_pitch / 2}]
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -spacing $m9_strap_spacing \
    -pitch $m9_strap_pitch -offset [expr {$m9_strap_pitch / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Space the stacked cuts, since pdngen's default V6 array breaks the deck's spacing
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch [list $stack_cut_pitch $stack_cut_pitch]
# Space the M8 to M9 cuts for the same reason
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [list $m8_m9_cut_pitch $m8_m9_cut_pitch]

# Join the SRAMs' M4 supply pins to the M5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_stage 2_2_pdn
