# MODE
# A sign-off mode file sets ecf_mode and then reads this file. The flow reads it alone and gets the
# functional clocks with test_mode and scan_en left free, so that repair also sees the shift paths.
if {![info exists ecf_mode]} {
  set ecf_mode flow
}
set functional [expr {$ecf_mode in {func flow}}]

set ref_period 40.0
set core_period [expr {$functional ? 8.695 : 40.0}]

# CLOCKS
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ref_clk -period $ref_period [get_ports ref_clk]

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE PINS
switch $ecf_mode {
  func -
  bypass {
    # Functional and bypass modes run with scan off.
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    # Scan shift, with the reset synchronizers and clock gates bypassed.
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
  }
}

# PORT DRIVE AND LOAD
# Hand-off timing views are written with ecf_views set, so that the clock ports' driver is not counted into
# every arc of the view.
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
set core_outside [at_mean_arrival core_clk]
set ref_outside [at_mean_arrival ref_clk]

set pin_budget 1.5                     ;# inside the band, from the mean clock arrival
set enable_budget 3.0                  ;# flow_ready and cov_ready
set ring_budget 4.0                    ;# ring_in_valid and ring_in_data
# The sample and eigenvector inputs are held for 0.5 ns after the mean clock arrival: at the top they come
# from registers clocked at the bands' mean arrival, and the top pads those paths where needed. The
# band's input registers sit on a free branch whose arrival moves against the mean from corner to corner,
# and with a hold of 0.0 ns their hold repair spent the setup budget at the slow corner.
set pin_hold 0.5

# Sample lane, covariance and eigenvector links, flow lane
set core_inputs [get_ports {samp_valid samp_data[*] eig_valid eig_data[*]}]
set core_enables [get_ports {flow_ready cov_ready}]
set core_outputs [get_ports {samp_ready flow_valid flow_data[*] cov_valid cov_data[*] eig_ready}]

set_input_delay {*}$core_outside -max [expr {$core_period - $pin_budget}] $core_inputs
set_input_delay {*}$core_outside -min $pin_hold $core_inputs
set_input_delay {*}$core_outside -max [expr {$core_period - $enable_budget}] $core_enables
set_input_delay {*}$core_outside -min 0.0 $core_enables
set_output_delay {*}$core_outside -max [expr {$core_period - $pin_budget}] $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# Register ring
# The addressed node decodes ACK from the address at its ring input pins, about seven gates ahead of
# ring_out_data[6], so the ring inputs have 4.0 ns inside the band. The 40 ns ref_clk cycle leaves room for it.
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]

set_input_delay {*}$ref_outside -max [expr {$ref_period - $ring_budget}] $ring_inputs
set_input_delay {*}$ref_outside -min 0.0 $ring_inputs
set_output_delay {*}$ref_outside -max [expr {$ref_period - $pin_budget}] $ring_outputs
set_output_delay {*}$ref_outside -min 0.0 $ring_outputs

# SCAN
# Each chain port counts from the clock of the register at its end of the chain: the flow stitches chain 0
# from the ring domain into the core domain and chain 1 within the core domain (flow/lib/scan.tcl), so
# scan_in[0] meets a ref_clk register and the other three ports meet core_clk registers.
if {$ecf_mode in {shift flow}} {
  set ring_scan_ports [get_ports {scan_in[0]}]
  set core_scan_inputs [get_ports {scan_in[1]}]
  set_input_delay {*}$ref_outside -max [expr {$ref_period - $pin_budget}] $ring_scan_ports
  set_input_delay {*}$ref_outside -min 0.0 $ring_scan_ports
  set_input_delay {*}$core_outside -max [expr {$core_period - $pin_budget}] $core_scan_inputs
  set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
  set_output_delay {*}$core_outside -max [expr {$core_period - $pin_budget}] [get_ports {scan_out[*]}]
  set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]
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
  set_input_delay {*}$ref_outside -max 20.0 [get_ports {test_mode scan_en}]
  set_input_delay {*}$ref_outside -min 0.0 [get_ports {test_mode scan_en}]

  # The flow times the shift paths on the functional clocks, where the test pins cross from ref_clk into
  # core registers. This bound takes the place of the crossing bound on those paths, so that they keep their
  # shift budget. The chain ports keep the budgets above, as sign-off's shift mode times them: bounded by
  # the shift period instead, scan_in[1] went unrepaired against its 1.5 ns and missed setup by 0.308 ns.
  set_max_delay $ref_period -ignore_clock_latency -from [get_ports {test_mode scan_en}]
}

# RESETS
# The reset pins assert asynchronously and are released through two-flop synchronizers (or straight from the
# pin in test mode). Each is bounded to one period of the domain that it resets, with no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay $ref_period -ignore_clock_latency -from [get_ports {cfg_rst_n ref_rst_n}]
set_false_path -hold -from [get_ports {cfg_rst_n ref_rst_n}]

# CLOCK CROSSINGS
if {$ecf_mode ne "shift"} {
  # The ring and core clocks reach the band on separate pins with no known phase, so every crossing is a two-flop
  # synchronizer or data held under one. Each direction is bounded to one period of the capturing clock with no
  # hold check. Shift times them as one clock, because the top then drives both pins from ref_clk.
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks core_clk]
  set_max_delay $ref_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ref_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ref_clk]
}
