set top ecf_band
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set block_lefs {}
set sdc_files [list $::env(SDC)]
set supply_nets {VDD VSS}

proc block_libs {corner} {
  return {}
}

# FLOORPLAN
set macro_halo 10.0
set logic_band_height 596.0
set remove_synthesis_buffers $::env(REMOVE_BUFFERS)

# PLACEMENT
set signal_layers Metal1-Metal5
set clock_ports {core_clk ref_clk}
set clock_cells {}
set unconstrained_fatal 1
set place_density 0.60
set port_register_ports {samp_* eig_* cov_* flow_* ring_out_*}
set sync_first_stage "*sync_stage1*"
# The flow holds no input by case analysis (flow/lib/flow.tcl, repair_electrical).
set case_held_ports {}

proc stitch_scan {} {
  return [stitch_band_scan ref_clk core_clk $::sync_first_stage]
}

# CLOCK TREE
# No macro drives a clock, no clock cell drives blocks, and no hardened block sits inside.
set clock_source_pins {}
set clock_root_pins {}
set balanced_blocks {}

# Shift runs both clock pins on ref_clk, and the band's ring tree (0.58 ns) then runs 1.8 ns ahead of its core
# tree (2.42 ns): the second pass missed hold by 1.326 ns on 19 ring-to-core synchronizer first stages. Hold
# is repaired again under shift's constraints (flow/lib/mode_hold.tcl).
set ref_clock_modes {shift}

# ROUTING
# Antenna diodes before routing (flow/lib/cts_repair.tcl): beside each SRAM input pin and each gate that an
# input port drives. No block drives a gate here.
set antenna_input_pins $sram_masters
set antenna_output_loads {}
set antenna_port_loads 1
set grt_setup_options {}
# Global-route room kept free on each layer: Metal2 carries most pin access.
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
