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
set clock_cells {}
set unconstrained_fatal 1
set place_density 0.60
set sync_first_stage "*sync_stage1*"

proc stitch_scan {} {
  return [stitch_band_scan ref_clk core_clk $::sync_first_stage]
}
