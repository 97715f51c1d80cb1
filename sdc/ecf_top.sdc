# MODE
# A sign-off mode file sets ecf_mode and then reads this file. The flow reads it alone and gets the
# functional clocks with scan_en left free, so that repair also sees the shift paths.
if {![info exists ecf_mode]} {
  set ecf_mode flow
}
set functional [expr {$ecf_mode in {func flow}}]

set ref_period 40.0
set core_period 8.695

# CLOCKS
create_clock -name ref_clk -period $ref_period [get_ports ref_clk]

if {$functional} {
  # The core clock starts at the PLL output and reaches the core registers and the bands through the clock mux.
  create_clock -name core_clk -period $core_period [get_pins u_pll/CLK_OUT]
  set core_clock core_clk
  set core_root [get_pins u_pll/CLK_OUT]
} else {
  set core_clock ref_clk
  set core_root [get_ports ref_clk]
  set core_period $ref_period
}

# Forwarded core clock, as the chip receives it. The timing view leaves it a plain output, so that the
# model gives it an arc from ref_clk.
if {$ecf_mode ne "view"} {
  create_generated_clock -name core_clk_out -source $core_root -master_clock $core_clock -divide_by 1 \
    [get_ports core_clk_out]
}

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE PINS
switch $ecf_mode {
  func {
    # Functional mode runs the PLL clock with scan off.
    set_case_analysis 0 [get_ports pll_bypass]
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
  bypass {
    # Bypass mode runs the core on ref_clk through the clock mux with scan off.
    set_case_analysis 1 [get_ports pll_bypass]
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    # Scan shift on ref_clk. The static pll_bypass is timed low, since test_mode already selects ref_clk.
    set_case_analysis 0 [get_ports pll_bypass]
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
  }
  view {
    # The timing view runs the core on ref_clk through the clock mux, as in bypass, with scan_en free so that
    # the chain ports get their arcs. Its arcs do not depend on the period.
    set_case_analysis 1 [get_ports pll_bypass]
    set_case_analysis 0 [get_ports test_mode]
  }
  flow {
    # The flow times the PLL clock and leaves scan_en free. A free test_mode would also pass ref_clk through
    # the clock mux into the core domain, where its bounded crossings read several nanoseconds short.
    set_case_analysis 0 [get_ports pll_bypass]
    set_case_analysis 0 [get_ports test_mode]
  }
}

# PORT DRIVE AND LOAD
if {[info exists ecf_views]} {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival $core_clock]
set ref_outside [at_mean_arrival ref_clk]

# Sample lanes
set samp_inputs [get_ports {samp*_valid samp*_data[*]}]
set samp_outputs [get_ports {samp*_ready}]

set_input_delay {*}$core_outside -max 3.9 $samp_inputs
set_input_delay {*}$core_outside -min 0.0 $samp_inputs
set_output_delay {*}$core_outside -max 3.9 $samp_outputs
set_output_delay {*}$core_outside -min 0.0 $samp_outputs

# Flow lanes and the core reset output
set flow_inputs [get_ports {flow*_ready}]
set flow_outputs [get_ports {flow*_valid flow*_data[*] core_rst_out_n}]

set_input_delay {*}$core_outside -max 3.5 $flow_inputs
set_input_delay {*}$core_outside -min 0.0 $flow_inputs
set_output_delay {*}$core_outside -max 3.5 $flow_outputs
set_output_delay {*}$core_outside -min 0.0 $flow_outputs

# Register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]

set_input_delay {*}$ref_outside -max 20.0 $ring_inputs
set_input_delay {*}$ref_outside -min 0.0 $ring_inputs
set_output_delay {*}$ref_outside -max 20.0 $ring_outputs
set_output_delay {*}$ref_outside -min 0.0 $ring_outputs

# SCAN
if {$ecf_mode in {shift flow view}} {
  set_input_delay {*}$ref_outside -max 20.0 [get_ports {scan_in[*]}]
  set_input_delay {*}$ref_outside -min 0.0 [get_ports {scan_in[*]}]
  set_output_delay {*}$ref_outside -max 20.0 [get_ports {scan_out[*]}]
  set_output_delay {*}$ref_outside -min 0.0 [get_ports {scan_out[*]}]
} elseif {[llength [get_fanout -from [get_ports {scan_in[*]}] -endpoints_only -flat]]} {
  # Scan data moves only in shift. Elsewhere the chain ports are bounded to one shift period with no hold
  # check, since they belong to neither functional clock. A netlist from before stitching has no chain, and
  # then nothing to bound.
  set_max_delay $ref_period -ignore_clock_latency -from [get_ports {scan_in[*]}]
  set_false_path -hold -from [get_ports {scan_in[*]}]
  set_max_delay $ref_period -ignore_clock_latency -to [get_ports {scan_out[*]}]
  set_false_path -hold -to [get_ports {scan_out[*]}]
}

if {$ecf_mode eq "flow"} {
  set_input_delay {*}$ref_outside -max 20.0 [get_ports scan_en]
  set_input_delay {*}$ref_outside -min 0.0 [get_ports scan_en]

  # The flow times the shift paths on the functional clocks, where scan_en and scan data cross from ref_clk
  # into core registers. This bound takes the place of the crossing bound on those paths, so that they keep
  # their shift budget.
  set_max_delay $ref_period -ignore_clock_latency -from [get_ports {scan_in[*] scan_en}]

  # core_clk_out is the source of the forwarded clock, so no data path ends at it, but the flow's check lists
  # every output without a delay. A zero delay on its master clock marks the port and times nothing.
  set_output_delay -clock $core_clock 0.0 [get_ports core_clk_out]
}

# RESETS
# The reset pins assert asynchronously and are released through two-flop synchronizers (or straight from the
# pin in test mode). Each is bounded to one period of the domain that it resets, with no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay $ref_period -ignore_clock_latency -from [get_ports ref_rst_n]
set_false_path -hold -from [get_ports ref_rst_n]

# The bands take both pins unsynchronized (core_rst_n as cfg_rst_n) and release them in their own ring domains,
# so these paths get the band's bound of one reference period.
set band_resets [get_pins {u_band*/cfg_rst_n u_band*/ref_rst_n}]
set_max_delay $ref_period -ignore_clock_latency -from [get_ports {core_rst_n ref_rst_n}] -to $band_resets

# The band view gives its reset pins setup checks, and the timer counts such an endpoint as timed only on a
# clocked path. A zero input delay on ref_clk gives the reset pins one, and the bounds above still govern.
# It names no reference pin, so that the tree's latency does not enter a bound that ignores it.
set_input_delay -clock ref_clk -max 0.0 [get_ports {core_rst_n ref_rst_n}]
set_input_delay -clock ref_clk -min 0.0 [get_ports {core_rst_n ref_rst_n}]

# PLL
# The divider pins change only while the PLL is held in reset, because PLL_CTRL.RESET gates every divider
# write and test mode holds RESET high. Their setup and hold against REF_CLK are therefore false.
set_false_path -to [get_pins {u_pll/REF_DIV[*] u_pll/FB_DIV[*] u_pll/POST_DIV[*]}]

# LOCK rises with no relation to either clock and enters the ring domain through a two-flop synchronizer.
# It is bounded to one reference period with no hold check. The timer warns that LOCK, an output with no
# arc, is no valid start point, and still starts the bounded path there.
set_max_delay $ref_period -ignore_clock_latency -from [get_pins u_pll/LOCK]
set_false_path -hold -from [get_pins u_pll/LOCK]

# CLOCK CROSSINGS
if {$functional} {
  # The PLL clock has no known phase to ref_clk, so every crossing is a two-flop synchronizer or data held
  # under one. Each direction is bounded to one period of the capturing clock with no hold check. Bypass and
  # shift have ref_clk alone.
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks core_clk]
  set_max_delay $ref_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ref_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ref_clk]
}
