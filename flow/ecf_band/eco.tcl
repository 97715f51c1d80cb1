# ECO SETTINGS OF THE BAND
# The band's ECO reads setup about 0.04 ns better than sign-off on its own extraction: +0.060 against +0.024
# ns, and +0.007 against -0.032 ns (flow_ready to u_output/flow_data[13]_reg, an a22oi_1 into a scan flop's
# D with 0.27 ns of slew) on the two bands of the sixth pass. The repair aims 0.10 ns above zero, and a second
# round repairs on the first round's extraction.
set eco_setup_margin 0.10
set eco_rounds 2
