include = "signoff/ecf_top.limits.toml"
design = "designs/ecf_top.json"

# The layout judged. Checks that need no routing also run on an earlier database, as in -D layout=build/ecf_top/3_place.odb.
# A snapshot of an earlier build is judged with -D top=DIR -D band=DIR -D layout=DIR/6_final.odb.
[vars]
top = "build/ecf_top"
band = "build/ecf_band"
layout = "build/ecf_top/6_final.odb"

[files]
synth = "$top/1_synth.v"
odb = "$layout"
gds = "$top/6_final.gds"

# POWER
# The workload's sustained part, from the first window to the last pixel that the rate counts. The run goes
# on after it with resets, stalls and test_mode, which would dilute the activity.
[power]
from_ns = "rate_start_ns"
to_ns = "rate_end_ns"

# DECKS
# The top's GDS holds the four bands' layouts, some 11.5 mm2 in all. The main rules run on all of it; the
# extra rules, which took 75 minutes on one band alone, are left out as at a release, and each band's own run
# passes them on the band's GDS.
[decks]
extra_rules = false

# MODES
[[mode]]
name = "func"
sdc = ["sdc/ecf_top_func.sdc"]

[[mode]]
name = "bypass"
sdc = ["sdc/ecf_top_bypass.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/ecf_top_shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "ecf_pll"
lef = "views/ecf_pll/ecf_pll.lef"
lib = { slow = "views/ecf_pll/ecf_pll_slow.lib", typical = "views/ecf_pll/ecf_pll_typ.lib", fast = "views/ecf_pll/ecf_pll_fast.lib" }
model = ["views/ecf_pll/ecf_pll_model.sv"]

[[macro]]
name = "ecf_band"
lef = "$band/abstract/ecf_band.lef"
gds = "$band/6_final.gds"
lib = { slow = "$band/abstract/ecf_band_slow.lib", typical = "$band/abstract/ecf_band_typ.lib", fast = "$band/abstract/ecf_band_fast.lib" }

# PORT BUDGETS
[[timing.port]]
name = ["core_rst_out_n"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# SCAN
[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lockup latches where a top chain segment passes from the ring to the core domain, open while the ring clock is low"

# The bands' scan_in pins take the ends of the top segments, which the synthesized netlist and the RTL leave
# unconnected; with scan_en at 0 every band flop takes its functional input, so those pins are held at 0 too.
[[inserted]]
hold = { scan_en = 0, "u_band*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the top segments to the band chains after placement"

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ref_rst_n", "u_reset.u_lock_sync.sync_stage2_reg"]
to = ["u_band*.core_rst_n", "u_band*.cfg_rst_n", "u_band*.ref_rst_n"]
reason = "each band releases its reset pins through its own reset synchronizers, which the band's crossings check covers"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ref_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, so that the tester drives every register's reset from the pins"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ref_rst_n"]
modes = ["func", "bypass"]
reason = "the reset pins assert asynchronously and are released by two-flop reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["u_reset.u_lock_sync.sync_stage2_reg", "u_reset.u_core_pin_seen.sync_stage2_reg"]
to = ["u_reset.u_core_out.*"]
reason = "the synchronized lock and the ring domain's view of core_rst_n hold the core reset synchronizer in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_pll.LOCK", "u_ring_head.solve_request_reg", "u_ring_head.solve_ack_reg", "u_reset.u_core_out.sync_stage2_reg"]
reason = "PLL lock into the ring domain, the solve time handshake toggles both ways and the core run flag into the ring domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring_head.solve_hold[*]_reg"]
to = ["u_ring_head.solve_max_ref[*]_reg"]
reason = "the held solve time changes only after the acknowledge, and the ring side loads it when the synchronized request toggles"
