# kit
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C fast fast_1p32V_m55C}
set view_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set view_sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
# maximum and minimum RC from the nominal rules, capacitance times 1.12 and 0.88, as sign-off reads them
set view_capacitance_scale {slow 1.12 typ 1 fast 0.88}
set site CoreSite
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# synthesis
set abc_script $::env(FLOW_HOME)/scripts/abc_area.script
set adder_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
set tie_low {sg13g2_tielo L_LO}
set tie_high {sg13g2_tiehi L_HI}

# floorplan
# die of release 1.0, sized then at 52% utilization and an aspect ratio of 4
set die_size {3832.0 958.0}
set core_margin 10.0
set macro_halo 15.0
set narrow_channel 60.0
set sample_gap 60.0
set bank_gap 58.0
set report_gap 100.0
set spare_cells {
  sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8
  sg13g2_inv_2 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_4
  sg13g2_nand2_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_nor2_2 sg13g2_mux2_1 sg13g2_mux2_1
}
set east_density 50
set east_opening 20.0

# pins
set north_strip {u_code_ram0 u_bank_ram0 u_record_ram0 u_record_ram2}
set south_strip {u_code_ram1 u_sample_ram u_bank_ram1 u_record_ram1}
set pin_layers {Metal3 Metal4}

# power grid
set rail_width 0.44
set strap_width 3.0
set strap_pitch 60.0
set sram_strap_width 2.0
set sram_strap_pitch 20.0

# routing
set signal_layers {Metal2 Metal5}
set supply_layer TopMetal1
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# placement
set place_density 0.50
set sram_output_buffer sg13g2_buf_4
set sram_pin_reach 25.0
set stretch 500.0
set stretch_limit 0.60
set tie_share 8
set tile_of_ties 40.0

# scan
set scan_flop sg13g2_dfrbpq_1
set scan_cell sg13g2_sdfrbpq_1
set scan_chains {core_clk {0 1 2 3 4 5} fabric_clk {6} sample_clk {7}}
# synchroniser first stages, and the reset links' catch flops ahead of them, stay plain flops outside the
# chains, so that no chain can end on one
set scan_excluded {*.sync_stage$* *.catch_far$*}

# clock tree
set cts_root_buffer sg13g2_buf_8
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8}
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 400
set cts_macro_cluster_size 2
set cts_macro_cluster_diameter 300
set clock_insertion 2.70
# what routing and extraction add to each tree's mean insertion after the clock stage's pads, so the pads aim
# that much lower: from the clock stage to the routed database the sample tree gained 0.09 and 0.22 ns and the
# fabric tree 0.11 and 0.04 ns in two builds, so these are midway, and the routed-base step trims the rest
set clock_route_allowance {sample_clk 0.15 fabric_clk 0.08}
# the routed-base step's root trim stops within this of the insertion target
set clock_routed_tolerance 0.015
set gate_tolerance 0.05
set trunk_buffer sg13g2_buf_8
set trunk_spacing 300.0
set trunk_pad sg13g2_buf_4
set clock_fine_pads {sg13g2_buf_2 sg13g2_buf_1}
set clock_delay_cell sg13g2_dlygate4sd3_1
set clock_delay_step 0.75
set hold_margin 0.05
set sram_clock_spacing 300.0
set sram_column_width 100.0
set sram_clock_advance 0.10
# clock wires as extraction reads them: on the closure run's core tree these values estimated a mean insertion of
# 2.618 ns, against 2.614 ns extracted and 2.823 ns from the platform's clock values (2.49 mohm/um)
set clock_wire_resistance 6.5e-4
set clock_wire_capacitance 1.45e-4
set clock_slow_capacitance_scale 1.12
# leaf buffers by slew at the slow corner, the smallest that holds the target
set clock_buffer_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_slew_target 0.20

# route
set antenna_diode sg13g2_antennanp
set antenna_iterations 5
set antenna_margin 10
set route_hold_margin 0.05
set route_slew_margin 20
set route_cap_margin 10
set route_end_iteration 64
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set backend_sdc constraints/flow_func.sdc
