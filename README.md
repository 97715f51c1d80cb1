# Ranohira-ECF

Ranohira-ECF is the eigen-clutter flow filter of an OCT angiography processor, in IHP SG13G2 at 115 MHz.
Four sample lanes each carry one 256-pixel depth band of the A-line. Four placed band partitions
(`ecf_band`, each with four 512x64 line buffers and one 64x64 line-sum SRAM) build the five-line
4x4 Hermitian covariance of every center line and project out its one or two dominant eigenvectors.
A top level (`ecf_top`) holds the shared Jacobi eigen solver, the head of the register ring, the clock
mux, the reset logic and a black-box PLL.

![ecf_band routed: the 64x64 and two 512x64 SRAMs on the north edge, two 512x64 on the south edge, the projection bay at the south-east, Metal2 to Metal4 wiring between](runs/ecf_band_routed.png)

*The routed band (`make picture`, from `build/ecf_band/6_final.def` of commit b846878).*

The specification is [doc/spec.rst](doc/spec.rst), with the interfaces in
[doc/interface.rst](doc/interface.rst), the solver in [doc/solver.rst](doc/solver.rst), the
constraints in [doc/constraints.rst](doc/constraints.rst) and the review table in
[doc/design_review.rst](doc/design_review.rst). Run records are in [runs/](runs/).

## Targets and results

Figures name the commit and the run behind them. Timing is sign-off's: extracted parasitics, 5% derates,
300 ps of setup and 50 ps of hold uncertainty, slow (1.08 V, 125 C), typical and fast (1.32 V, -40 C)
corners. The figures below are those of `make signoff` run from a clean clone of commit 8409824 and resumed
in the same folder at commits c265bc7 and 308f88f ([runs/make_signoff.rst](runs/make_signoff.rst)). Its band
is the fifth pass's, rebuilt to the same netlist. Its top was rebuilt from synthesis on band views that carry
each corner's parasitics ([runs/handoff_views.rst](runs/handoff_views.rst)), and its ECO now takes a second
round on the first round's extraction. Power counts the measured part of the workload run. Both levels are
**SIGNOFF PASS** (band 28 checks, top 30, record included; the clone has no lock beside it), `signoff/pending`
is empty, and every own check passes, flat timing across the two levels included, in every mode at both corners
([runs/flat_timing.rst](runs/flat_timing.rst)).

| target | requirement | measured | commit, run |
|---|---|---|---|
| core clock, setup | 115 MHz (8.695 ns) at the slow corner, every mode | band: +0.067 ns in `func`, +0.074 ns in `bypass` and `shift`; +0.556 ns at the typical corner and +0.794 ns at the fast, every mode. Top: +0.190 ns in `func` (TNS 0), +2.368 typical, +3.296 fast; `bypass` and `shift` +12.329 or more. Flat (both levels, `make flat-timing`): +0.067 ns in `func` (inside a band copy), met in every mode and corner (TNS 0) | 308f88f, [runs/make_signoff.rst](runs/make_signoff.rst) |
| hold | 50 ps uncertainty at every corner | band: +0.025 ns (fast), +0.089 (typical), +0.181 (slow), every mode. Top: +0.050 ns (fast `func`), +0.031 (fast `bypass` and `shift`), +0.108 (typical), +0.181 (slow). Flat: +0.025 ns (fast, every mode, inside a band copy), +0.130 (slow `bypass` and `shift`, a band's core-to-ring synchronizer), +0.181 (slow `func`) | 308f88f, [runs/make_signoff.rst](runs/make_signoff.rst) |
| throughput | one pixel per 8 to 10 cycles per band; goal at least 46.0 Mpixel/s | 46.009 Mpixel/s at 10 cycles per pixel (goal passes in the top's run) | band and top sign-off runs, bench `workload` |
| solver latency | at most 448 cycles per band | 436 cycles | same |
| eigenvector round trip | within 2,048 cycles of a window's last sample | 1,823 cycles (worst band) | same |
| band size | about 16,000 cells (limit file: 32,000) | 40,138 synthesized, 37,707 by sign-off's count (buffers and ties aside), 50,130 placed after routing; size check passes | band sign-off run, b846878 and 308f88f |
| top size | about 14,000 cells (limit file: 28,000) | 48,051 synthesized, 38,174 by sign-off's count, 53,548 on the final layout (821,611 um2); size check passes | top sign-off run, 308f88f, [runs/make_signoff.rst](runs/make_signoff.rst) |
| band utilization | 52% on the final layout | 53.2% (`make targets-final`, PASS in its 50 to 54% window), sign-off's figure 64.7% | band b846878 |
| outline | at most 1.5:1 | die 2,817.60 x 4,105.08 um (11.57 mm2, 1.46:1); band 2,398.56 x 1,009.26 um. At 52% the band (901,027 um2 of cells) needs 1,732,744 um2 free, 37,926 more than its 1,694,818; at the third pass's 9,049 um2 a row of 3.78 um, four more rows give 52.05% and five 51.78%, so band 2,398.56 x 1,028.16 um and die 2,817.60 x 4,180.68 um (11.78 mm2, 1.48:1) | [runs/top_floorplan.rst](runs/top_floorplan.rst), [runs/band_floorplan.rst](runs/band_floorplan.rst), band sign-off run |
| channels | at most 30 um, no cells | 20 um | same |
| scan | full scan, chains within 10% | routed band: 2 chains of 3,073 flops; final top: 8 chip chains of 3,622 to 3,625 flops (0.1% spread), 28,979 scan flops, 8 lockup latches, each chain a top segment and one band chain | `make scan-shift-final` in the run of 308f88f, [runs/make_signoff.rst](runs/make_signoff.rst), [runs/scan_shift.rst](runs/scan_shift.rst) |
| coverage | 90% of lines and branches at each level | band 99.88% and 99.73%; top 99.26% and 97.81% | sign-off runs of 308f88f, [runs/make_signoff.rst](runs/make_signoff.rst) |
| mutants | 26 of 30, 14 of 20 control | band 29 of 30, 18 of 20, and as many by the design's own bench alone (the workload run now catches 24 and 25); top 29 of 30, 18 of 20 | sign-off runs, [runs/mutants.rst](runs/mutants.rst) |
| bench time | twelve runs under 40 s together | top 22.8 s of RTL simulation (sign-off's `rtl_simulation_s`) on an idle machine at c77f55b, `workload` 4.4 s of it; with the longer workload run of b15305e, 17.7 to 23.5 s beside other jobs and 22.1 s in the top's sign-off run of 308f88f; band 4.6 s (workload run alone) | [runs/mutants.rst](runs/mutants.rst), [runs/make_signoff.rst](runs/make_signoff.rst) |
| static IR | 3% per digital rail (1.5% a level), 2% on `VDDA` at 4 mA | band VSS 0.671 mV (0.056%), VDD 0.574 mV (0.048%); top VSS 0.756 mV (0.063%), VDD 0.715 mV (0.060%), `VDDA` 0.236 mV (0.020%) | sign-off runs of 308f88f; `make keepout-final` (PASS), [runs/pll_keepout.rst](runs/pll_keepout.rst), [runs/make_signoff.rst](runs/make_signoff.rst) |
| power | (reported) | band 46.28 mW and top 219.54 mW (with each band's own run) over the measured part of the workload, typical corner; 39.43 and 189.2 mW over the whole run before 308f88f | sign-off runs of 308f88f, [runs/make_signoff.rst](runs/make_signoff.rst) |
| DRC, LVS, antennas | clean | band: 0 DRC markers (862 KLayout rules, main and extra decks), LVS clean (135,046 instances), 0 antenna nets, 0 router violations. Top: 0 DRC markers (590 rules of the main deck; each band as its own run), LVS clean with the PLL as a black box (139,778 instances), 0 antenna nets, 0 router violations. The kit's antenna deck without the credit for diodes joined only on a higher metal finds two nets inside the band at ratios of 200.6 and 202.3 against 200, and none at the top (fifth-pass GDS) | band and top: 308f88f, [runs/make_signoff.rst](runs/make_signoff.rst); [runs/handoff_views.rst](runs/handoff_views.rst) |
| sign-off | SIGNOFF PASS at every level and flat | band SIGNOFF PASS (28 checks passed in the clone, which has no lock). Top SIGNOFF PASS, 30 checks passed (every slack item, clocks, levels, drc, lvs, ir, record). Flat: passes (`make flat-timing`, every mode and corner; `make clock-tree` passes); every port budget met, the smallest margin `cov_data` 0.143 ns (slow). `signoff lock` passes in the working tree, and `--release` passes at both levels (band 29 checks, top 31) | 308f88f, [runs/make_signoff.rst](runs/make_signoff.rst), [runs/flat_timing.rst](runs/flat_timing.rst) |

## Status

Closed: the specification, interfaces and review table; the reference model and its cases; the RTL of every
unit at full size; both testbenches; coverage and mutants at both levels; constraints for every mode; both
levels through clock tree, routing, antenna repair, ECO, fill and GDS; the views of both levels (LEF and one
Liberty file a corner, each written in a session of its own from the routed level, with that corner's
parasitics) and `make handoff`, which gathers GDS, LEF, Liberty, SPEF and netlist of both levels with the PLL's
views and the constraints; whole sign-off runs of both levels at each of five passes and since; flat timing
across both levels met in every mode at both corners; the project's own checks (four-state simulation, scan
shift, PLL keep-out with `VDDA` IR, utilization, flat timing and clock trees).

`make signoff` from a clean clone of commit 8409824, resumed in the same folder at commit c265bc7 after two ECO
changes and at commit 308f88f after the second ECO round, the longer workload run and its power window, gave
SIGNOFF PASS at both levels, PASS for every own check and built the hand-off views
([runs/make_signoff.rst](runs/make_signoff.rst)). By the exit criteria of the specification this run signs the
design off. The run before, from a clean clone of de7e2cc (the fifth pass's design), had passed every line in one
go. The release bars (`signoff run --release`, lock included) pass at both levels on the results of 308f88f,
copied into the working tree (band 29 checks, top 31), as they did on those of c265bc7.

**RTL freeze** was declared at commit d8089e4. Since then two RTL changes were made, each with its reason:
the solver's `code_bits` became a packed array (commit 79a416d), because the rtl check could not pair the 735
registers that Yosys had mapped from it as a memory; and the band's output queue forms both outcomes of
`pop` ahead of `flow_ready` (commit b846878), because the band's sign-off slack read -0.124 ns from
`flow_ready` to `u_output/occupied_reg/D` (third pass). A Yosys induction run proved the new queue equal to
the old one ([runs/signoff_ecf_band.rst](runs/signoff_ecf_band.rst)).

The fourth pass ([runs/fourth_pass.rst](runs/fourth_pass.rst)) met setup and hold at both levels: the band by
the queue change, the top by timing its global routes on layer capacitance scaled to what routing and
sign-off's corners give (the third pass read -0.097 ns at global routing on the kit's nominal layer RC and
-1.012 ns routed; the fourth reads -1.018 ns there on the scaled RC and +0.043 ns routed, both before the ECO)
and by more hold margin in the ECO behind its clock-slew buffers.

The fifth pass ([runs/fifth_pass.rst](runs/fifth_pass.rst)) changes only the top's ECO
(`flow/lib/block_eco.tcl`, set in `flow/ecf_top/eco.tcl`), from the fourth pass's routed top. Flat timing had
missed hold by 1.007 ns in `bypass` and `shift` inside the band copies: there the top drives both band clock
pins from `ref_clk`, and its reference balance had put each band's `ref_clk` pin 1.9 to 2.5 ns behind its
`core_clk` pin (slow), where the band's own `shift` timing assumes them together. The ECO takes balance cells
out of each band's `ref_clk` chain until the pin lies 0.55 ns behind at the fast corner (the middle of the
window that a flat probe measured between the core-to-ring and ring-to-core crossings), buffers the 134 band
outputs whose load exceeds the band's 20 fF, and repairs the chip's data inputs with hold margin for the mean
clock arrival that the bands' registers move flat. The band's ECO with these scripts writes the same database
byte for byte.

Open, in the order we will take them:

- Some registers of the solver pipeline's stages 9 to 15 stand far from the rest of their stage (stage 14's
  `out_tag` registers near y = 1,850 um, the others near 2,850 to 3,100 um), and the tree builder's leaf nets
  for those gated clocks span up to 1.25 mm. The ECO gives such leaf nets 18 buffers near their registers to
  hold the typical corner's clock slew under 0.150 ns (worst 0.122 ns after it), and a second ECO round repairs
  hold behind them on the routed wires (top hold +0.050 ns in `func`, +0.031 ns in `bypass` and `shift` at the
  fast corner). The tree itself is not rebuilt. We plan to give each distant group a clock gate of its own
  before the tree is built.
- The margins between the bands' core and ring registers in `bypass` are thin: flat on the fifth-pass top, the
  core-to-ring synchronizer stages keep +0.063 to +0.082 ns of hold at the fast corner (+0.109 to +0.225 slow;
  +0.130 slow on the tops of c265bc7 and 308f88f) and the ring's release of the core reset synchronizer +0.065 to +0.136 ns
  of removal (+0.399 to +0.602 slow). Neither of the band's own modes times those crossings as one clock with a
  ring pin behind its core pin, so the band's flow repairs neither for it; the top holds them by where it puts
  the band's `ref_clk` pin.
- The top's Liberty view relates every lane arc to `ref_clk`, as in `bypass`, because the PLL's clock starts
  inside the block and OpenSTA takes no related pin that is an output. In `func` the chip times the lanes by
  their budgets against `core_clk_out` ([doc/integration.rst](doc/integration.rst)). The hand-off views state
  each level's workload power as one static draw (`cell_leakage_power`, the typical corner's figure at every
  corner), not as power tables on the supply pins.
- The kit's antenna deck without the credit for diodes joined only on a higher metal finds two nets inside the
  band at ratios of 200.6 and 202.3 against 200. The kit's own deck and sign-off pass them, and they are not
  repaired.
- The top's global routing reads setup on a scaled estimate (-0.223 ns in the runs of c265bc7 and 308f88f, -1.018 ns in that
  of de7e2cc from one long net, `wire24581`), met once routed. Its setup repair works on the worst 10% of the
  failing endpoints only.
- Mutant survivors, in [runs/mutants.rst](runs/mutants.rst): top 13, 100 and 102; band 12 of the whole draw and 91
  and 105 of the control draw. Each is argued there to be equivalent or to need a reset pulse with no clock edge,
  or a real crossing, that no zero-delay run can give.
- The PLL view gives `LOCK` no arc, so the flow's check lists the lock synchronizer's first stage as
  unconstrained; sign-off times it through its `set_max_delay`.
- The top's own stage scripts still remove no rebuffer chains at global routing (the router crashes on it,
  `flow/lib/global_route_top.tcl`), and the band's global routing removes them outside the incremental route.
- The reference balance at the tree stage (`flow/lib/ref_balance.tcl`) still delays the bands' `ref_clk` pins
  to the top's core registers; the ECO undoes part of it on the routed top.

## Building and testing

Tools the project needs, all installed on the `chip` machine: the `signoff` command (the project's
sign-off), OpenROAD and OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog, KLayout with its Python
module, Python 3 with numpy and pytest (CI installs pytest), and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2` with the platform files of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/ihp-sg13g2`, read where they lie.

The test command, which CI runs from a clean checkout:

    make ci

It runs the model tests, `signoff run --only lock,design,bench,mutants,coverage` at both levels, the band's flow
through placement (stopping on an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply), `signoff run --early` on the band's global placement and on the top's
netlist, and `scripts/check_targets.py`, which holds the placed band to the floorplan and scan targets. It also
places the top on views of the placed band, under `build/ci`, and holds it to its outline, channel and pin edge
targets with `scripts/check_top_targets.py`.

`make band-final band-abstract top-final top-abstract` builds the band from its RTL to GDS and its views, then
the top with four copies of the band's abstract, and its own views. `make handoff` builds them and gathers
the hand-off views under `build/handoff`. Every stage saves a database under `build/` and is redone when the
content of its inputs changes. `make signoff` rebuilds every level to GDS, runs `signoff run` whole on each,
then the project's own checks (`four-state`, `scan-shift-final`, `keepout-final`, `targets-final`,
`top-targets-final`, `flat-timing`, `clock-tree`), and writes each verdict to `build/signoff/summary.txt`; it fails unless every
line says PASS. It takes several hours (3 h 19 min for commit de7e2cc on a machine with 15 cores and little
else running), most of it in the top's global and detailed routing and the DRC decks, and runs outside CI. The GDS streamer needs KLayout's Python module (`PYTHON_EXE`).
