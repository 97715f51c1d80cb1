set top ecf_top
set sram_masters {}
# A trial top may read the band's views from an earlier stage in BAND_VIEWS.
set band_views [expr {[info exists ::env(BAND_VIEWS)] ? $::env(BAND_VIEWS) : "build/ecf_band/abstract"}]
set block_lefs [list $band_views/ecf_band.lef views/ecf_pll/ecf_pll.lef]
set sdc_files [list $::env(SDC)]
set supply_nets {VDD VSS VDDA}

proc block_libs {corner} {
  return [list $::band_views/ecf_band_$corner.lib views/ecf_pll/ecf_pll_$corner.lib]
}

# FLOORPLAN
set top_column_width 384.0
set band_channel 20.0
set east_strip 30.0
set band_halo 10.0
set pll_halo 20.0
set macro_halo $band_halo
set remove_synthesis_buffers $::env(REMOVE_BUFFERS)

# PLACEMENT
set signal_layers Metal1-TopMetal1
set clock_ports {}
set clock_cells {u_clk_mux/u_mux}
# The top's constraints still leave the bands' reset pins, core_clk_out and the PLL's LOCK
# synchronizer without a check. The stages list them and go on, the band's stages stop.
set unconstrained_fatal 0
set place_density 0.60
set port_register_ports {}
set sync_first_stage "*sync_stage1*"
# test_mode is held at 0 in the flow's constraints and freed for electrical repair (flow/lib/flow.tcl).
set case_held_ports {test_mode 0}

proc stitch_scan {} {
  return [stitch_top_scan ref_clk core_clk $::sync_first_stage]
}

# CLOCK TREE
# Band clock pins fed apart from the tree, and the tree delayed to their registers' mean arrival.
set balanced_blocks {ecf_band}
set balanced_clocks {core_clk u_clk_mux/u_mux/X}
# The clock mux gets a buffer at its output after the gate balance (flow/lib/gate_balance.tcl), ahead of the
# reference clock balance; the PLL's output gets one in flow/ecf_top/clock.tcl.
set clock_source_pins {}
set clock_root_pins {}
set top_clock_root_pins {u_clk_mux/u_mux/X}
# In bypass and shift the core registers get ref_clk through the clock mux. ref_clk reaches the PLL and the
# mux ahead of its other loads, which are delayed to the core registers' arrival (flow/lib/ref_balance.tcl).
set ref_clock_port ref_clk
set ref_early_pins {u_pll/REF_CLK u_clk_mux/u_mux/A1}
set ref_bypass_port pll_bypass         ;# selects ref_clk at the mux while it is 1
# Modes that run the core registers on ref_clk, where hold is repaired again (flow/lib/mode_hold.tcl).
set ref_clock_modes {bypass shift}

# ROUTING
# Antenna diodes before routing (flow/lib/cts_repair.tcl): beside each band input pin, each gate that a
# band or the PLL drives, and each gate that an input port drives. The PLL's inputs get none: it has no
# layout, and its keep-out has no rows.
set antenna_input_pins {ecf_band}
set antenna_output_loads {ecf_band ecf_pll}
set antenna_port_loads 1
# Setup repair at global routing took over 20 minutes on the top without finishing a pass; there it
# works on the worst 10% of the failing endpoints only.
set grt_setup_options {-repair_tns 10}
# Global-route room kept free on each layer: Metal2 carries most pin access. The bands block every signal
# layer, so the top column carries all vertical wiring between the solver and the four bands. With 0.65 on
# Metal2, the first route of a top placed on the sixth-pass band's views ended with an overflow of 31 after
# 73 extra iterations, all but two of them vertical, in one row of gcells across the whole column at
# y = 2,153 to 2,160 um; with 0.5 it ended with none after 9. On the top with its antenna diodes, on the band
# of 9c4cffa, both 0.5 and 0.45 routed and repaired without overflow; with 0.5 the stage then stopped at its
# last estimate (EST-0005: the router held no routes after the antenna repair), for a cause not known, and
# with 0.45 it ended.
set route_adjustments {Metal2 0.45 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
# Capacitance scale of the layers per corner on the global routes (flow/lib/route_rc.tcl). On the
# third-pass top, the nominal extraction of the routed nets over 40 fF came out at a median of 1.03 to 1.12
# times their global-route estimate (90th percentile 1.33 to 1.41), and the nets behind the worst routed
# paths up to 1.7 times: setup read -0.097 ns on the estimate and -1.012 ns routed. Read again with the
# layers' capacitance scaled by 1.25 at the slow corner, that global-route database read -1.064 ns. The fast
# corner takes sign-off's own factor.
set route_cap_scale {slow 1.25 fast 0.88}
# Hold uncertainty in the ECO on the clock pins behind its clock-slew buffers (flow/lib/eco_round.tcl). In
# the third-pass top's ECO, the resizer put such a buffer's loads at 1.996 ns on the estimate, and they
# were at 2.201 ns routed and extracted (fast corner), so the hold paths into them missed by 0.063 ns. The
# flow's 0.05 ns and 0.25 ns for that gap.
set eco_clock_hold_uncertainty 0.30

# TIMING VIEW
# The view is written with ref_clk running the core through the clock mux, as in bypass, since the PLL's
# clock starts inside the block and a view relates its arcs to input ports only. core_clk_out then gets one
# plain arc from ref_clk, so that the clock passes through the view (flow/bin/clock_output_arc.py).
set view_mode view
set view_clock_output {ref_clk core_clk_out}
