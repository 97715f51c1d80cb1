# ECO SETTINGS OF THE BAND
# The repair aims 0.10 ns above zero, and a second round repairs on the first round's extraction. The
# rounds read the constraints on their extracted parasitics, as sign-off does (flow/lib/eco_round.tcl): on
# the band routed at commit f0ec556 the kept round read setup +0.094 ns and sign-off +0.095 ns.
set eco_setup_margin 0.10
set eco_rounds 2

# The SRAMs' slow Liberty bounds their inputs' slew at 0.5952 ns. On the band of commit 7326361, sign-off read
# 0.613 and 0.598 ns at two A_DIN pins of u_line2, each driven by a hold buffer 230 to 260 um away; the flow's
# extraction at the slow corner read the same. Each macro input over 0.575 ns on the kept round's extraction
# gets a buffer beside it (flow/lib/eco_slew.tcl).
set eco_macro_slew_bound 0.575
