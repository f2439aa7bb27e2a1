# Perdita-TXS layout settings

# Design and kit. LANES selects the block: the planned 8 lanes, or the
# 12-lane derivative with its own outline and build folder, whose settings
# that differ stand in flow/config_l12.tcl.
set design txs_sampler
set lanes [expr {[info exists env(LANES)] ? $env(LANES) : 8}]
if {$lanes ni {8 12}} { error "config: no layout settings for $lanes lanes" }
set block_name [expr {$lanes == 8 ? $design : "${design}_l$lanes"}]
set build_dir [expr {[info exists env(BUILD_DIR)] ? $env(BUILD_DIR) : "build/$block_name"}]
set threads [expr {[info exists env(THREADS)] ? $env(THREADS) : 8}]
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set site asap7sc7p5t
set vt_flavours {LVT SLVT RVT}
set sram_master fakeram_256x64
set corner_tags {slow SS fast FF}
set func_sdc constraints/txs_sampler_func.sdc

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7

# Floorplan
set start_utilization 0.62
set aspect_ratio 1.6
set die_margin 1.08
# Outline fixed at RTL freeze: 11,350.8 um2 of cells and 8,426.9 um2 of SRAMs
# at 62% give 31,899.5 um2, a core of 226.368 x 140.670 um at 1.6 : 1 with the
# margin, and a die of 228.528 x 142.830 um
set frozen_core {226.368 140.670}
set sram_columns 4
set sram_rows 3
set bank_channel 10.0
# Stacked SRAMs stand apart by whole M4 tracks, so that wires to the lowest pin
# of one keep their spacing to the one below
set sram_gap 0.48
set halo_x 0.54
set halo_y 1.08
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set min_row_piece 14.0
set sram_pin_layer M4
# Instance patterns of the banks; the chroma banks go to the column pair nearer the logic
set chroma_bank_pattern *chroma*
set luma_bank_pattern *luma*
set pin_hor_layer M4
set pin_ver_layer M5
set request_pins {req_valid req_ready req_data*}
set result_pins {out_valid out_ready out_data* out_tag* out_miss}
set fill_pins {fill_valid fill_ready fill_data* fill_addr* fill_cmd*}
set south_pins {ring_* core_rst_n scan_en test_mode scan_in* scan_out*}
# A third of the M7 tracks stays free for the display bus above the block
set display_band_width 1.92
set display_band_pitch 5.4

# Window file region: 18 x 60 um on the lanes' east side at mid-height, its
# west edge 78 um into the core, about half full. The instances are those
# named below and the logic that serves only them.
set window_pattern {u_back.u_window.*}
set window_region_west 78.0
set window_region_south 40.0
set window_region_width 18.0
set window_region_height 60.0
set window_region_utilization 0.65

# Power grid
# A mesh of straps on every layer from M5 to M9, each joined to the next.
# Sheet resistances are 0.46 ohm/sq on M5 and about 0.4 on M6 to M9. The
# workload draws about 1 uA/um2 and the slow corner at default activity about
# 11, with local peaks ten times that.
# M5 keeps the 5.4 um pitch that the display bands are aligned to. Fed by M6 at
# both ends of every 5.4 um span, a 0.12 um strap (3.9 ohm/um) that collects
# 5.4 um of rows drops J * 5.4 * 3.9 * 5.4^2 / 8 = 76 ohm um2 * J.
# M6 and M7 widths come from the width table (0.032 to 0.544 um), and M6 also
# stays below the deck's 0.64 um maximum. An M7 pair of 0.544 um straps spans
# 1.16 um and sits over each M5 pair, inside the 3.48 um between two bands, so
# M6 only carries current across the pair. Fed by M8 every 10.8 um, an M7 strap
# (0.74 ohm/um) drops 5.4 * 0.74 * 10.8^2 / 8 = 58 ohm um2 * J.
# An M8 strap of 1.6 um (0.25 ohm/um) that carries 10.8 um of rows to M9 straps
# 21.6 um apart drops 10.8 * 0.25 * 21.6^2 / 8 = 157 ohm um2 * J.
# The mesh above M5 so drops about 290 ohm um2 * J, under 0.1% at the workload
# and about 0.5% at the slow corner. The rest of the drop is in the rails and
# the via stacks from M2 to M5, which only the M5 pitch sets.
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
# The offset puts two whole M5 pairs over the rows of each bank channel, at
# least 1.3 um from the rows' ends. At 0.3 um the west VSS strap of the east
# channel fell 0.13 um outside its rows, in the SRAM halo, with no via to the
# rails, and the channel's VSS rails drew from one strap.
set m5_strap_offset 1.89
set m6_strap_width 0.288
set m6_strap_spacing 0.072
set m6_strap_pitch 5.4
set m6_strap_offset 1.35
set m7_strap_width 0.544
set m7_strap_spacing 0.072
set m7_strap_pitch 5.4
set m7_strap_offset 1.678
set m8_strap_width 1.6
set m8_strap_spacing 1.0
set m8_strap_pitch 10.8
set m8_strap_offset 5.4
set m9_strap_width 1.6
set m9_strap_spacing 1.0
set m9_strap_pitch 21.6
set m9_strap_offset 10.8
# Cut pitches that keep the V6 and V7 spacing and the M8 to M9 vias clean
set upper_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# Scan
set scan_chains_core 30
set scan_chains_ring 2
set scan_chain_limit 600
set scan_skip_modules {txs_sync_2ff txs_reset_sync}
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Spare cells
# Clusters of spare gates, a scan flop and a clock gate for metal-only fixes,
# each with its inputs on the clusters' own tie-low cells. The pitch sets the
# distance from any cell to the nearest cluster (specification, section Spare
# cells).
set spare_prefix spare_
set spare_flavour R
set spare_kinds {NAND2x1 NOR2x1 AOI21x1 AOI22x1 OAI21x1 OAI22x1 XOR2x1 XNOR2x1 INVx1 INVx2 BUFx2 BUFx4 SDFHx1 ICGx1}
set spare_tie TIELOx1
set spare_pitch 20.0
set spare_rows 2
set spare_reach 25.0

# Placement
set place_density 0.70
# The fast RVT library has no A to Y arc for these four, so in a session with
# both corners their paths from A go untimed at either corner. The floorplan
# swaps the synthesized ones for LVT, and repair and recovery keep them out.
set untimed_fast_cells {XNOR2x1_ASAP7_75t_R XNOR2x2_ASAP7_75t_R XOR2x1_ASAP7_75t_R XOR2x2_ASAP7_75t_R}
set dont_use_cells [concat {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_* DFFLQ* DHLx* DLLx*} $untimed_fast_cells]
# The hold buffers are fractional cells, but few enough to free
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set max_fanout 24
set port_buffer_cell BUFx4_ASAP7_75t_L
set unbuffered_ports {core_clk ring_clk scan_en test_mode}
# Setup repair aims 5 ps past zero at every stage, which leaves room for
# routing and for sign-off's own extraction
set setup_margin 5
# Every stage that repairs or recovers times the port paths 10 ps inside their
# budgets, with the data inputs driven by an 80 ps edge, the slowest that the
# integration notes allow at the block's pins. The ports then keep at least
# 10 ps of setup at SS at any such edge (the integration notes, section Timing
# views).
set port_margin 10
set port_edge 80

# Scan enable and reset trees
# Buffer trees on scan_en and on the logic reset of each synchronizer of the
# module below. The sinks are bisected into clusters of at most tree_fanout
# pins within tree_leaf_span um of half perimeter, and the buffers above them
# into clusters of tree_upper_fanout. A leaf of 24 SE pins of 1.0 fF and about
# 25 um of wire at 0.17 fF/um loads its buffer with about 28 fF, which a BUFx8
# drives at SS with a slew of about 50 ps and a BUFx4 with about 90 ps. Each
# buffer starts at the smallest master and is sized up while a load's slew at
# SS exceeds tree_slew, well inside the kit's limit of 320 ps. At 150 ps the
# leaves are BUFx4: against a limit of 80 ps, which made them BUFx8, the
# trees take 83 um2 less and scan_en settles in about 440 ps at SS in place
# of 340, still a small share of the 10 ns shift cycle. On the placed
# layout, upper fanouts of 8 to 16 gave settle times within 30 ps of each
# other, and 4 was slower by one level.
set reset_sync_module txs_reset_sync
set tree_masters {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set tree_inverters {INVx4_ASAP7_75t_L INVx8_ASAP7_75t_L INVx11_ASAP7_75t_L}
set tree_fanout 24
set tree_leaf_span 20.0
set tree_upper_fanout 12
set tree_slew 150

# Clock tree
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer BUFx12_ASAP7_75t_L
# The clock gates drive their leaf buffers themselves. The x1 gate of the RTL
# needed a buffer behind it, one tree level (about 40 ps at SS) for nothing.
set clock_gate_master ICGx4_ASAP7_75t_L
# Leaves drive up to 40 clock pins, where the signal nets keep 24. The slew at
# the registers stays under 50 ps at SS, and a quarter of the leaf buffers,
# about 0.2 mW on the workload, goes.
set cts_max_fanout 40
set clock_wire_layer M5
# Leaf balancing after the tree is built. A buffer or clock gate is resized
# where all its registers lie on one side of their tree's median and reach
# more than cts_balance_threshold ps past it at SS on the global route. The
# band leaves room for extraction, which moves single leaves up to about
# 10 ps either way against the global route. Cells step along these ladders,
# in LVT like the tree and with the sizes between those that the builder
# uses. A step may not raise the slew at SS above cts_balance_slew ps at the
# output of the cell or at a register below it.
set cts_balance_ladders {
    {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
     BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
    {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
}
set cts_balance_threshold 10
set cts_balance_rounds 8
set cts_balance_slew 60
# Hold repair aims 8 ps past zero here and in the change and recovery stages.
# The flow's extraction reads up to 4.6 ps more hold slack than the
# sign-off's on the worst 300 hold ends at FF (make hold-correlation on the
# 1.2 layout, run r20), and the sign-off is to keep 3 ps.
set hold_margin 8
# A register that captures an input port path which repair leaves short of
# the setup margin gets its clock through one more buffer (28 ps at SS and
# 16 ps at FF on the 12-lane layout), where the paths that it launches keep
# at least port_skew_keep ps
set port_skew_buffer BUFx4_ASAP7_75t_L
set port_skew_keep 60

# Routing
set routing_adjustment 0.25

# Engineering change on the routed database. It runs where the extracted
# slack falls short of these margins and repairs up to them, which leaves room
# for sign-off's own extraction.
set eco_setup_margin 12
set eco_area_per_period 20
set eco_hold_margin 8

# Recovery stage: downsizing and threshold swaps always, and the removal of
# repair buffers where set. The removal times on estimated wires, which the
# routed result can miss by more than the margins in a crowded block.
set recover_buffers 1

# Final stage
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
set physical_cells [concat $tap_master $filler_cells]

# The settings of the 12-lane block that differ
if {$lanes == 12} { source flow/config_l12.tcl }
