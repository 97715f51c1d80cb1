include = "signoff/ecf_band.limits.toml"
design = "designs/ecf_band.json"

# The layout judged. Checks that need no routing also run on an earlier database, as in -D layout=build/ecf_band/3_place.odb.
[vars]
layout = "build/ecf_band/6_final.odb"

[files]
synth = "build/ecf_band/1_synth.v"
odb = "$layout"
gds = "build/ecf_band/6_final.gds"

# POWER
# The workload's sustained part, from the first window to the last pixel that the rate counts. The run goes
# on after it with resets, stalls and test_mode, which would dilute the activity.
[power]
from_ns = "rate_start_ns"
to_ns = "rate_end_ns"

# MODES
[[mode]]
name = "func"
sdc = ["sdc/ecf_band_func.sdc"]

[[mode]]
name = "bypass"
sdc = ["sdc/ecf_band_bypass.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/ecf_band_shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Only the top's RTL, in which the band is tested, instantiates the PLL.
[[macro]]
name = "ecf_pll"
model = ["views/ecf_pll/ecf_pll_model.sv"]

# PORT BUDGETS
# Time left outside the band in a core or ring cycle. Every port has 1.5 ns inside the band from the mean
# clock arrival. The two ready inputs, which reach output register enables through logic, have 3.0 ns, and
# the ring inputs, which feed the ACK decode, 4.0 ns. The sample and eigenvector inputs stay for 0.5 ns
# after the mean clock arrival, a hold that the top's paths to them provide.
[[timing.port]]
name = ["flow_ready", "cov_ready"]
modes = ["func"]
input_ns = [0.0, 5.695]

[[timing.port]]
name = ["flow_ready", "cov_ready"]
modes = ["bypass", "shift"]
input_ns = [0.0, 37.0]

[[timing.port]]
name = ["samp_valid", "samp_data", "eig_valid", "eig_data"]
modes = ["func"]
input_ns = [0.5, 7.195]

[[timing.port]]
name = ["samp_valid", "samp_data", "eig_valid", "eig_data"]
modes = ["bypass", "shift"]
input_ns = [0.5, 38.5]

[[timing.port]]
name = ["samp*", "flow*", "cov*", "eig*"]
modes = ["func"]
input_ns = [0.0, 7.195]
output_ns = [0.0, 7.195]

[[timing.port]]
name = ["samp*", "flow*", "cov*", "eig*"]
modes = ["bypass", "shift"]
input_ns = [0.0, 38.5]
output_ns = [0.0, 38.5]

[[timing.port]]
name = ["ring_in_valid", "ring_in_data"]
input_ns = [0.0, 36.0]

[[timing.port]]
name = ["ring*"]
input_ns = [0.0, 38.5]
output_ns = [0.0, 38.5]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 38.5]
output_ns = [0.0, 38.5]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 20

# SCAN
[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "the lockup latch between the ring and core parts of chain 0, open while the ring clock is low"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches both chains after placement"

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n", "ref_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, so that the tester drives every register's reset from the pins"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n", "ref_rst_n"]
modes = ["func", "bypass"]
reason = "the reset pins assert asynchronously and are released by two-flop reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["u_ring.u_cfg_sync.sync_stage2_reg"]
to = ["u_core_rst_sync.*"]
reason = "cfg_frozen holds the core reset synchronizer in reset until the ring domain has seen cfg_rst_n high"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.status_acknowledge_reg", "u_ring.status_request_reg", "u_ring.core_running_reg"]
reason = "the status handshake toggles both ways and the core run flag into the ring domain"

[[crossing]]
scheme = "other"
from = ["u_ring.snapshot_lines[*]_reg", "u_ring.snapshot_rank2_reg", "u_ring.snapshot_flow_shift[*]_reg"]
to = ["u_ring.cfg_lines[*]_reg", "u_ring.cfg_rank2_reg", "u_ring.cfg_flow_shift[*]_reg"]
reason = "the copy loads only while the core reset synchronizer holds the core in reset, and cfg_frozen, which freezes the snapshot, releases that synchronizer two core edges later, so the snapshot is steady for at least one core cycle before the last load and a ref_rst_n that clears it after the release no longer reaches the copy; the qualifier is a reset synchronizer, which the qualified scheme does not take, and the bench run r3_config tests the release with a ring reset in each of the first two core cycles after it"

[[crossing]]
scheme = "qualified"
from = ["u_ring.status_held[*]_reg"]
to = ["u_ring.status_value[*]_reg"]
reason = "the held counters change only after the acknowledge, and the ring side loads them when the synchronized request toggles"

# BAND BENCH
# The top's bench sees only flow words, which the solver's normalization makes blind to the last bit of the
# line and window sums. This bench checks every covariance beat at the band's own link. It also drives the
# eigenvector link, so it alone can hold eigenvectors back until the wait counters saturate, and send vectors
# long enough to saturate the residual, which the solver's unit vectors never do.
[[extra_bench]]
top = "ecf_band_tb"
files = ["tb/ecf_band_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=spread", "+test=shifts +seed=2", "+test=tissue +seed=3", "+test=stall +seed=4",
            "+test=backlog +seed=5", "+test=restart +seed=6", "+test=late +seed=7", "+test=shifts +seed=8 +lines=4",
            "+test=saturate +seed=9", "+test=absorb +seed=10"]
