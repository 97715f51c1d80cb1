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
corners. The figures below are those of the fourth pass ([runs/fourth_pass.rst](runs/fourth_pass.rst)): the
band of commit b846878, whose whole run is **SIGNOFF PASS**, and the top of commit 6b240c6 on that band's
views, whose whole run with `--record` is **SIGNOFF PASS** (30 checks passed; its first whole run had passed
the same 30 and failed only `record`, on two figures more than 2% from the third pass's in `runs/signoff.csv`;
[runs/signoff_ecf_top.rst](runs/signoff_ecf_top.rst)). `signoff/pending` is empty. Flat timing across the two
levels, the project's own check, still fails.

| target | requirement | measured | commit, run |
|---|---|---|---|
| core clock, setup | 115 MHz (8.695 ns) at the slow corner, every mode | band: +0.067 ns in `func`, +0.074 ns in `bypass` and `shift`; +0.588 ns or more at the typical corner, +0.804 or more at the fast. Top: +0.054 ns in `func` (TNS 0), +2.706 typical, +3.490 fast; `bypass` and `shift` +16.152 or more. Flat (both levels, `make flat-timing`): +0.054 ns in `func`, met in every mode and corner | band b846878, [runs/signoff_ecf_band.rst](runs/signoff_ecf_band.rst); top 6b240c6, [runs/signoff_ecf_top.rst](runs/signoff_ecf_top.rst), [runs/flat_timing.rst](runs/flat_timing.rst) |
| hold | 50 ps uncertainty at every corner | band: +0.025 ns (fast), +0.089 (typical), +0.181 (slow), every mode. Top: +0.051 ns (fast), +0.097 (typical), +0.160 (slow), every mode. Flat: -1.007 ns (slow) and -0.416 ns (fast) in `bypass` and `shift` on the bands' core-to-ring synchronizer first stages (`u_ring/core_running_reg` to `u_run_sync.sync_stage1_reg`), and -0.042 ns (fast, `func`) from `samp0_data[28]` into `u_band0` | same runs |
| throughput | one pixel per 8 to 10 cycles per band; goal at least 46.0 Mpixel/s | 46.009 Mpixel/s at 10 cycles per pixel (goal passes in the top's run) | band and top sign-off runs, bench `workload` |
| solver latency | at most 448 cycles per band | 436 cycles | same |
| eigenvector round trip | within 2,048 cycles of a window's last sample | 1,823 cycles (worst band) | same |
| band size | about 16,000 cells (limit file: 32,000) | 40,138 synthesized, 37,707 by sign-off's count (buffers and ties aside), 50,130 placed after routing; size check passes | band sign-off run, b846878 |
| top size | about 14,000 cells (limit file: 28,000) | 48,051 synthesized, 38,174 by sign-off's count, 52,684 on the final layout; size check passes | top sign-off run, 6b240c6 |
| band utilization | 52% on the final layout | 53.2% (`make targets-final`, PASS in its 50 to 54% window), sign-off's figure 64.7% | band b846878 |
| outline | at most 1.5:1 | die 2,817.60 x 4,105.08 um (11.57 mm2, 1.46:1); band 2,398.56 x 1,009.26 um. At 52% the band (901,027 um2 of cells) needs 1,732,744 um2 free, 37,926 more than its 1,694,818; at the third pass's 9,049 um2 a row of 3.78 um, four more rows give 52.05% and five 51.78%, so band 2,398.56 x 1,028.16 um and die 2,817.60 x 4,180.68 um (11.78 mm2, 1.48:1) | [runs/top_floorplan.rst](runs/top_floorplan.rst), [runs/band_floorplan.rst](runs/band_floorplan.rst), band sign-off run |
| channels | at most 30 um, no cells | 20 um | same |
| scan | full scan, chains within 10% | routed band: 2 chains of 3,073 flops; final top: 8 chip chains of 3,622 to 3,625 flops (0.1% spread), 28,979 scan flops, 8 lockup latches, each chain a top segment of 549 or 552 flops and one band chain | `make targets-final`; `make scan-shift-final` on the fourth-pass band and top, [runs/scan_shift.rst](runs/scan_shift.rst) |
| coverage | 90% of lines and branches at each level | band 99.88% and 99.73%; top 99.26% and 97.81% | sign-off runs of the fourth pass |
| mutants | 26 of 30, 14 of 20 control | band 29 of 30, 18 of 20; top 29 of 30, 18 of 20 | sign-off runs, [runs/mutants.rst](runs/mutants.rst) |
| bench time | twelve runs under 40 s together | band 4.7 s, top 40.4 s of RTL simulation (sign-off's `rtl_simulation_s`, fourth-pass runs), both measured under load beside two builds; not timed on a quiet machine | sign-off runs |
| static IR | 3% per digital rail (1.5% a level), 2% on `VDDA` at 4 mA | band VSS 0.652 mV (0.054%), VDD 0.562 mV (0.047%); top VSS 0.864 mV (0.072%), VDD 1.088 mV (0.091%), `VDDA` 0.236 mV (0.020%) | sign-off runs; `make keepout-final` (PASS, fourth-pass top), [runs/pll_keepout.rst](runs/pll_keepout.rst) |
| power | (reported) | band 39.43 mW in the workload; top 189.3 mW (with each band's own run) | sign-off runs |
| DRC, LVS, antennas | clean | band: 0 DRC markers (862 KLayout rules, main and extra decks), LVS clean (135,046 instances), 0 antenna nets, 0 router violations. Top: 0 DRC markers (590 rules of the main deck; each band as its own run), LVS clean with the PLL as a black box (140,020 instances), 0 antenna nets, 0 router violations | sign-off runs of the fourth pass |
| sign-off | SIGNOFF PASS at every level and flat | band SIGNOFF PASS, 29 checks passed. Top SIGNOFF PASS, 30 checks passed (every slack item, levels, drc, lvs, ir; record not applicable in a `--record` run, and failed in the run before it on the third pass's figures alone). Flat: fails (`make flat-timing`, hold above) | [runs/signoff_ecf_band.rst](runs/signoff_ecf_band.rst), [runs/signoff_ecf_top.rst](runs/signoff_ecf_top.rst) |

## Status

Closed: the specification, interfaces and review table; the reference model and its cases; the RTL of every
unit at full size; both testbenches; coverage and mutants at both levels; constraints for every mode; both
levels through clock tree, routing, antenna repair, ECO, fill and GDS; the band's views (LEF and one Liberty
file a corner, each written in a session of its own, from the routed band); whole sign-off runs of the band
and of the top at each of four passes; both levels signed off (SIGNOFF PASS: the band of commit b846878,
the top of commit 6b240c6 on its views); the project's own checks (four-state simulation,
scan shift, PLL keep-out with `VDDA` IR, utilization, flat timing and clock trees) on the final layouts of the
fourth pass.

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

Open, in the order we will take them:

- `runs/signoff.csv` holds the top's fourth-pass figures and the band's third-pass ones; the band's fourth-pass
  run met them within 2% and has not been run with `--record`.
- Flat timing (`make flat-timing`): hold -1.007 ns (slow) and -0.416 ns (fast) in `bypass` and `shift` on the
  bands' core-to-ring synchronizer first stages, which each level alone meets. The top delays each band's
  `ref_clk` pin to the top's own core registers' mean (`flow/lib/ref_balance.tcl`), so the copies' ring
  registers arrive 1.4 to 2.0 ns after their core registers, where inside the band alone they run 1.47 ns
  ahead. Next: balance each band's `ref_clk` pin against that band's own core registers. Also flat: 42 ps of
  hold at the fast corner from `samp0_data[28]` into `u_band0`, met in the top's own run; and `cov_data`
  takes 1.554 ns inside the band at the slow corner against its 1.5 ns budget, with 4.0 ns of flat slack
  ([runs/flat_timing.rst](runs/flat_timing.rst)).
- `make signoff` from a clean checkout: run at commit c7c650c, it rebuilt the band byte for byte (the GDS
  apart from its write dates) and its sign-off verdict, SIGNOFF PASS; its top was still building when this
  record was written ([runs/make_signoff.rst](runs/make_signoff.rst)).
- The top's global routing leaves one long net on the scaled estimate: `wire24581` drives 0.61 pF over 1.2 mm
  to the solver's lane registers (-1.018 ns there, met routed). Its setup repair works on the worst 10% of the
  failing endpoints only.
- The band's Liberty view carries no power; sign-off's power and IR at the top add each band's own run's
  power instead.
- The top bench has not been timed on a quiet machine; under load sign-off gave 40.4 s of RTL simulation in the
  fourth pass's run (36.3 s in the third's) against 40 s.
- Mutant survivors: three at each level, in [runs/mutants.rst](runs/mutants.rst).
- The PLL view gives `LOCK` no arc, so the flow's check lists the lock synchronizer's first stage as
  unconstrained; sign-off times it through its `set_max_delay`.
- The top's own stage scripts still remove no rebuffer chains at global routing (the router crashes on it,
  `flow/lib/global_route_top.tcl`), and the band's global routing removes them outside the incremental route.

## Building and testing

Tools the project needs, all installed on the `chip` machine: the `signoff` command (the project's
sign-off), OpenROAD and OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog, KLayout with its Python
module, Python 3 with numpy and pytest (CI installs pytest), and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2` with the platform files of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/ihp-sg13g2`, read where they lie.

The test command, which CI runs from a clean checkout:

    make ci

It runs the model tests, `signoff run --only lock,design,bench,mutants` at both levels, the band's flow
through placement (stopping on an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply), `signoff run --early` on the band's global placement and on the top's
netlist, and `scripts/check_targets.py`, which holds the placed band to the floorplan and scan targets.

`make band-final band-abstract top-final` builds the band from its RTL to GDS and its views, then the top
with four copies of the band's abstract. Every stage saves a database under `build/` and is redone when the
content of its inputs changes. `make signoff` rebuilds every level to GDS, runs `signoff run` whole on each,
then the project's own checks (`four-state`, `scan-shift-final`, `keepout-final`, `targets-final`,
`flat-timing`, `clock-tree`), and writes each verdict to `build/signoff/summary.txt`; it fails unless every
line says PASS. It takes several hours, most of it in detailed routing and the DRC decks, and runs outside
CI. The GDS streamer needs KLayout's Python module (`PYTHON_EXE`).
