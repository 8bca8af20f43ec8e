# Layout flow settings

# Design
set design_top cdr_seek_chip

# Die and pad ring
# The core side was set at RTL freeze from the placed cell and macro area at the utilization target (see the specification).
set core_side 1894.08
set utilization_target 56.0
# The outline is derived once, from one placement of the frozen RTL, and later placements of the same
# RTL differ by a few tenths of a point, so the floorplan check allows this much either side.
set utilization_tolerance 0.5
set seal_ring_offset 70.0
set bond_pad_size 70.0
set pad_length 180.0
set ring_channel 45.0
set bond_pad_master bondpad_70x70
set corner_master sg13g2_Corner
set pad_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

# Pad order
# West and east run from south to north, north and south from west to east. A supply entry takes the next pad of that kind on the side.
set pad_order(west) {adc_data[0] adc_data[1] adc_data[2] adc_data[3] adc_data[4] adc_data[5] adc_data[6] VDD VSS adc_data[7] adc_data[8] adc_data[9] adc_data[10] adc_data[11] adc_iq adc_clk IOVSS}
set pad_order(north) {clk VDD rst_n spi_sck VSS spi_cs_n spi_mosi VDD spi_miso irq VSS IOVDD}
set pad_order(east) {IOVDD bist_fail bist_done test_mode scan_out[5] scan_out[4] scan_out[3] scan_out[2] scan_out[1] scan_out[0] VSS VDD scan_in[5] scan_in[4] scan_in[3] scan_in[2] scan_in[1] scan_in[0] scan_en scan_mode scan_clk}
set pad_order(south) {VSS VDD IOVSS VSS VDD}

# South pad positions
# The south edge has supplies only: core pads at the centres of the edge's quarters and IOVSS at mid-edge.
set pad_fractions(south) {0.125 0.375 0.5 0.625 0.875}

# Supply pad masters
set supply_master(VDD) sg13g2_IOPadVdd
set supply_master(VSS) sg13g2_IOPadVss
set supply_master(IOVDD) sg13g2_IOPadIOVdd
set supply_master(IOVSS) sg13g2_IOPadIOVss

# Macro placement
set macro_channel 40.0
set macro_halo 10.0
set pin_edge_band 15.12
set llr_band 160.0
set result_ram_gap 80.0
set macro_orientations {R0 MX}
set capture_banks {u_cap_bank0 u_cap_bank1 u_cap_bank2 u_cap_bank3}

# Power grid
set ring_width 9.0
set ring_spacing 3.0
set ring_core_offset 2.0
set pad_ring_width 7.0
set pad_ring_core_offset 26.0
set rail_width 0.44
set mesh_width 8.0
set mesh_pitch 120.0
set mesh_offset 30.0
set sram_strap_width 4.0
set sram_strap_pitch 24.0
set sram_strap_offset 6.0

# Routing layers
set signal_layer_min Metal2
set signal_layer_max TopMetal1
set power_only_layer TopMetal2

# Scan
set scan_chains 6
set scan_stripe_height 50.0
set scan_swap(sg13g2_dfrbp_1) sg13g2_sdfrbp_1
set scan_swap(sg13g2_dfrbp_2) sg13g2_sdfrbp_2
set scan_swap(sg13g2_dfrbpq_1) sg13g2_sdfrbpq_1
set scan_swap(sg13g2_dfrbpq_2) sg13g2_sdfrbpq_2
set clock_gate_masters {sg13g2_slgcp_1 sg13g2_lgcp_1}

# Placement
set place_density 0.62
set setup_target -0.48

# Spare cells
# Each cluster holds the gates, flip-flops, diodes and tie cells of a small metal-only fix. Tie cells are added
# until each drives at most the kit's fanout limit.
set spare_pitch 200.0
set spare_clusters 67
set spare_gates {sg13g2_inv_2 sg13g2_inv_2 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_and2_1 sg13g2_or2_1 sg13g2_xor2_1 sg13g2_mux2_1 sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_buf_4}
set spare_flops {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_1}
set spare_diodes {sg13g2_antennanp sg13g2_antennanp}
set spare_tie_high sg13g2_tiehi
set spare_tie_low sg13g2_tielo
set spare_tie_fanout 8
set spare_high_pins {RESET_B}
set spare_width 24.0
set spare_channel_width 18.0
set spare_clearance 30.0
set spare_reach 240.0
set spare_clock_pin u_clock_mux_core.u_cell/X

# Constraints
# Release 2.1's layout is rebuilt from the constraints that built it, so that it stays equal to its release run.
set flow_constraints constraints/release_2_1
set flow_sdc $flow_constraints/flow.sdc

# Clock tree and timing repair
set timing_modes [list flow $flow_sdc scan_shift $flow_constraints/scan_shift.sdc]
set cts_cluster_size 8
set cts_max_skew 0.25
set sram_clock_gates {u_core.u_cap_bank0.u_macro_gate.u_cell u_core.u_cap_bank1.u_macro_gate.u_cell u_core.u_cap_bank2.u_macro_gate.u_cell u_core.u_cap_bank3.u_macro_gate.u_cell u_core.u_pilot_ram.u_macro_gate.u_cell u_core.u_llr_ram.u_macro_gate.u_cell u_core.u_msg_ram0.u_macro_gate.u_cell u_core.u_msg_ram1.u_macro_gate.u_cell u_core.u_result_ram.u_macro_gate.u_cell}
set sram_clock_lift 3
set scan_en_pad u_pad_e_scan_en
set scan_en_delay_cell sg13g2_dlygate4sd1_1
set scan_en_delay_limit 16
set scan_en_half_cycle_flops {u_core.u_spi.miso_bit*}
set setup_margin 0.2
set hold_margin 0.1

# Routing
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4-TopMetal1 0.15}
set detail_layer_min Metal1
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set route_time_limit 5400
set route_threads 4
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ECO
# The stage extracts with the flow's rules in one model, where sign-off uses the kit's rules for each corner. On the
# routed design of run r07 it read fast-corner hold 0.015 ns better than sign-off, so repair aims past zero.
set eco_modes [list func $flow_constraints/func.sdc scan_shift $flow_constraints/scan_shift.sdc bist $flow_constraints/bist.sdc]
set eco_corners {slow typ fast}
set eco_setup_margin 0.05
set eco_hold_margin 0.03
set eco_setup_moves {size buffer}
set eco_hold_cell sg13g2_dlygate4sd3_1
set eco_hold_rounds 3
set eco_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dlhq* sg13g2_dlhr* sg13g2_dllr* sg13g2_antennanp}

# Metal-only ECO
# The touched nets are routed on Metal1 to Metal4 only, so Metal5 and the TopMetal layers of the supply grid keep
# release 2.1's masks.
set eco_layer_min Metal2
set eco_layer_max Metal4
