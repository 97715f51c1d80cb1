# ECO SETTINGS OF THE TOP (flow/lib/eco_round.tcl, flow/lib/eco_corners.tcl, flow/lib/block_eco.tcl)

# Each band's ref_clk pin is brought to this far behind its core_clk pin in bypass, {corner ns}. Flat
# timing of the first ECO of the fifth pass, with the pins 0.21 to 0.25 ns apart at the fast corner (0.51 to
# 0.59 at the slow one), read per band: core-to-ring hold +0.382 to +0.472 ns and ring-to-core removal
# -0.207 to -0.245 ns at the fast corner, +0.923 to +1.103 and -0.217 to -0.298 at the slow one. Moving the
# ring pin later by d takes d from the first and gives it to the second, so 0.55 ns at the fast corner
# leaves about 0.09 ns on both sides there and about 0.35 ns at the slow corner.
set eco_ref_pin_offset {fast 0.55}
# The round that moves the pins is kept over the routed input, whatever its score.
set eco_first_round_kept 1

# Band outputs whose load exceeds the 20 fF of the band's constraints get a buffer at the pin (pF).
set eco_block_output_load 0.020
set eco_block_output_buffer sg13g2_buf_8

# Chip inputs with a hold margin for the repair, {clock ports ns} (flow/lib/block_eco.tcl). The sample
# lanes and flow_ready feed the bands. The ring and scan inputs count from the ref_clk register nearest
# the mean: flat, the bands' ring registers hold that mean 0.77 ns (slow) and 0.28 ns (fast) ahead of the
# top's own ref_clk registers once the pins above move.
set eco_input_hold_margin {
  {core_clk {samp*_valid samp*_data[*] flow*_ready} 0.25}
  {ref_clk {ring_in_valid ring_in_data[*] scan_in[*]} 0.9}
}

# The same in bypass and shift, where every port counts from the ref_clk register nearest the mean over the
# core registers as well. Flat timing of ECO b missed hold by 0.267 ns (slow, shift) from scan_in[5] into a
# solver scan flop, met in the top's own run: its shift repair had no margin, and the flow's constraints
# time scan_in into core registers as a crossing without a hold check.
#
# Flat timing of the top of 7c23590 missed hold in shift by 0.207 ns (slow) and 0.135 ns (fast) from scan_in[3]
# into u_solver/u_pipeline.g_stage[10].u_stage.out_x[5]_reg, which the top's own sign-off met at +0.050 ns.
# Both time scan_in against the ref_clk register nearest the mean arrival, but the mean differs: flat, over
# the bands' registers too, it is u_band3/u_window/term_high[17]_reg at 4.276 ns (slow, early); the top's
# own run, over the top's registers only, takes u_solver/fetch_re[16]_reg, about 0.65 ns later there. The
# scan inputs therefore get 0.5 ns more than the other ports, which leaves about 0.3 ns flat at both
# corners if routing keeps what the repair sees. Shift runs at 40 ns with 20 ns of input delay, and flat
# setup in shift read +12.97 ns, so the added delay costs no setup.
set eco_mode_input_hold_margin {
  {ref_clk {samp*_valid samp*_data[*] flow*_ready ring_in_valid ring_in_data[*]} 0.5}
  {ref_clk {scan_in[*]} 1.0}
}

# A second round repairs on the first round's extraction. The resizer times the nets that a round changes
# without wires (EST-0027), so in the run of commit c265bc7 the first round's clock-slew buffers came out
# 0.33 ns later at the fast corner than it had seen, and hold stood at +0.024 ns behind them. A trial second
# round on a copy of that result inserted 8 hold buffers and timed +0.050 ns of hold and +0.190 ns of setup.
set eco_rounds 2

# Setup margin of the rounds after the first. On the top of 7c23590 the second round, at the flow's 0.05 ns,
# timed +0.051 ns on the resizer's estimate and -0.092 ns on its own extraction (one cell resized, two pins
# swapped, 35 nets routed again), so the first round's -0.072 ns was kept and sign-off read the same. The
# same round at 0.15 ns, run by hand on the first round's database (6 threads), timed +0.172 ns on the
# estimate and +0.038 ns of setup and +0.050 ns of hold on its extraction.
if {[info exists ::env(ECO_IN)] && [file tail $::env(ECO_IN)] ne "r0"} {
  set eco_setup_margin 0.15
}
