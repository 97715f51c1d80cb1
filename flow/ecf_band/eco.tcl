# ECO SETTINGS OF THE BAND
# The band's ECO reads setup about 0.04 ns better than sign-off on its own extraction: +0.060 against +0.024
# ns, and +0.007 against -0.032 ns (flow_ready to u_output/flow_data[13]_reg, an a22oi_1 into a scan flop's
# D with 0.27 ns of slew) on the two bands of the sixth pass. The repair aims 0.10 ns above zero, and a second
# round repairs on the first round's extraction.
set eco_setup_margin 0.10
set eco_rounds 2

# The SRAMs' slow Liberty bounds their inputs' slew at 0.5952 ns. On the band of commit 7326361, sign-off read
# 0.613 and 0.598 ns at two A_DIN pins of u_line2, each driven by a hold buffer 230 to 260 um away; the flow's
# extraction at the slow corner read the same. Each macro input over 0.575 ns on the kept round's extraction
# gets a buffer beside it (flow/lib/eco_slew.tcl).
set eco_macro_slew_bound 0.575
