# Ranohira-ECF

Ranohira-ECF is the eigen-clutter flow filter of an OCT angiography processor, in IHP SG13G2 at 115 MHz.
Four sample lanes each carry one 256-pixel depth band of the A-line. Four placed band partitions
(`ecf_band`, each with four 512x64 line buffers and one 64x64 line-sum SRAM) build the five-line
4x4 Hermitian covariance of every center line and project out its one or two dominant eigenvectors.
A top level (`ecf_top`) holds the shared Jacobi eigen solver, the head of the register ring, the clock
mux, the reset logic and a black-box PLL.

![ecf_band routed: the 64x64 and two 512x64 SRAMs on the north edge, two 512x64 on the south edge, the projection bay at the south-east, Metal2 to Metal4 wiring between](runs/ecf_band_routed.png)

*The routed band (`make picture`, from `build/ecf_band/6_final.def` of commit d84b511).*

The specification is [doc/spec.rst](doc/spec.rst), with the interfaces in
[doc/interface.rst](doc/interface.rst), the solver in [doc/solver.rst](doc/solver.rst), the
constraints in [doc/constraints.rst](doc/constraints.rst) and the review table in
[doc/design_review.rst](doc/design_review.rst). Run records are in [runs/](runs/).

## Targets and results

Figures name the commit and the run behind them. Timing is sign-off's: extracted parasitics, 5% derates,
300 ps of setup and 50 ps of hold uncertainty, slow (1.08 V, 125 C), typical and fast (1.32 V, -40 C)
corners. Neither level is signed off yet. The figures below are those of the third pass
([runs/third_pass.rst](runs/third_pass.rst)): the band built from the files of commit 6ea9a1e, whose whole run
(run again at commit 0087e1e) ends in SIGNOFF OPEN on one setup miss, and the top built at commit 0087e1e on
that band's views, whose whole run is recorded in [runs/signoff_ecf_top.rst](runs/signoff_ecf_top.rst). Every
remaining miss stands in `signoff/pending`.

| target | requirement | measured | commit, run |
|---|---|---|---|
| core clock, setup | 115 MHz (8.695 ns) at the slow corner, every mode | band: WNS -0.124 ns in `func`, `bypass` and `shift` (2 endpoints, `flow_ready` to the output queue's count); +0.538 ns or more at the typical corner. Top: -0.412 ns in `func` (37 of 9,221 endpoints, TNS -2.125 ns, from the solver's result-kind and decode registers to its stored matrix and pipeline inputs); `bypass` and `shift` met. Flat (both levels, `make flat-timing`): -0.412 ns in `func` | band: 6ea9a1e files, [runs/signoff_ecf_band.rst](runs/signoff_ecf_band.rst); top 0087e1e, [runs/signoff_ecf_top.rst](runs/signoff_ecf_top.rst), [runs/flat_timing.rst](runs/flat_timing.rst) |
| hold | 50 ps uncertainty at every corner | band: +0.051 ns (fast), +0.100 (typical), +0.164 (slow), every mode. Top: -0.063 ns at the fast corner (8 endpoints, 0.310 ns in all) and -0.033 ns at the typical (2), in every mode, between the solver's pipeline tag registers (stage 13 to 14); met at the slow corner. Flat: -0.788 ns (slow) and -0.289 ns (fast) in `bypass` and `shift` on the bands' core-to-ring synchronizer first stages (`u_ring/core_running_reg` to `u_run_sync.sync_stage1_reg`) | same runs |
| throughput | one pixel per 8 to 10 cycles per band; goal at least 46.0 Mpixel/s | 46.009 Mpixel/s at 10 cycles per pixel | band sign-off run, bench `workload` |
| solver latency | at most 448 cycles per band | 436 cycles | same |
| eigenvector round trip | within 2,048 cycles of a window's last sample | 1,823 cycles (worst band) | same |
| band size | about 16,000 cells (limit file: 32,000) | 40,116 synthesized, 50,318 placed after routing; sign-off's size check passes | band sign-off run |
| top size | about 14,000 cells (limit file: 28,000) | 48,051 synthesized (`reports/1_synth.cells.txt`), 51,247 on the final layout; size check passes | top sign-off run, 0087e1e |
| band utilization | 52% on the final layout | 53.4% (`make targets-final`), sign-off's figure 64.9% | band of the 6ea9a1e files |
| outline | at most 1.5:1 | die 2,817.60 x 4,105.08 um (11.57 mm2, 1.46:1); band 2,398.56 x 1,009.26 um. At 52% the band (904,850 um2 of cells) needs 1,740,096 um2 free, 45,278 more than its 1,694,818: six more rows of 3.78 um (five give 52.001%), so band 2,398.56 x 1,031.94 um and die 2,817.60 x 4,195.80 um (11.82 mm2, 1.49:1) | [runs/top_floorplan.rst](runs/top_floorplan.rst), [runs/band_floorplan.rst](runs/band_floorplan.rst), band sign-off run |
| channels | at most 30 um, no cells | 20 um | same |
| scan | full scan, chains within 10% | routed band: 2 chains of 3,073 flops; final top: 8 chip chains of 3,622 to 3,625 flops (0.1% spread), 28,979 scan flops, 8 lockup latches, each chain a top segment of 549 or 552 flops and one band chain | `make targets-final`; `make scan-shift-final` on the third-pass band and top, [runs/scan_shift.rst](runs/scan_shift.rst) |
| coverage | 90% of lines and branches at each level | band 99.88% and 99.72%; top 99.26% and 97.80% | sign-off runs of the third pass |
| mutants | 26 of 30, 14 of 20 control | band 29 of 30, 18 of 20; top 29 of 30, 18 of 20 | sign-off runs, [runs/mutants.rst](runs/mutants.rst) |
| bench time | twelve runs under 40 s together | band 5.0 s, top 36.3 s of RTL simulation (sign-off's `rtl_simulation_s`, third-pass runs), both measured under load; not timed on a quiet machine | sign-off runs |
| static IR | 3% per digital rail (1.5% a level), 2% on `VDDA` at 4 mA | band 1.292 mV (0.108%); top VSS 0.791 mV (0.066%), VDD 0.723 mV (0.060%), `VDDA` 0.236 mV (0.020%) | sign-off runs; `make keepout-final` (PASS, third-pass top), [runs/pll_keepout.rst](runs/pll_keepout.rst) |
| power | (reported) | band 39.31 mW in the workload; top 188.6 mW (with each band's own run) | sign-off runs |
| DRC, LVS, antennas | clean | band: 0 DRC markers (main and extra rules), LVS clean, 0 antenna nets, 0 router violations. Top: 0 DRC markers (main rules, 590 rules; each band as its own run), LVS clean with the PLL as a black box (140,161 instances), 0 antenna nets, 0 router violations | sign-off runs of the third pass |
| sign-off | SIGNOFF PASS at every level and flat | band SIGNOFF OPEN (slack: `flow_ready`, -0.124 ns), 27 checks passed. Top SIGNOFF OPEN (slack: setup -0.412 ns, hold -0.063 ns; levels), 28 checks passed. Flat: fails (`make flat-timing`) | [runs/signoff_ecf_band.rst](runs/signoff_ecf_band.rst), [runs/signoff_ecf_top.rst](runs/signoff_ecf_top.rst) |

## Status

Closed: the specification, interfaces and review table; the reference model and its cases; the RTL of every
unit at full size; both testbenches; coverage and mutants at both levels; constraints for every mode; both
levels through clock tree, routing, antenna repair, ECO, fill and GDS; the band's views (LEF and one Liberty
file a corner, each written in a session of its own, from the routed band); whole sign-off runs of the band
and of the top at each of three passes; the project's own checks (four-state simulation, scan shift, PLL
keep-out with `VDDA` IR, utilization, flat timing and clock trees) on the final layouts of the third pass.

**RTL freeze** was declared at commit d8089e4. Since then one RTL change was made, with its reason: the
solver's `code_bits` became a packed array (commit 79a416d), because the rtl check could not pair the 735
registers that Yosys had mapped from it as a memory. The third pass changed no RTL: the top's setup miss
through the solver's write-back adders was taken by synthesis (commit 0087e1e), which now maps those four
adders apart, since synth's generic ABC pass had rebuilt their prefix tree as a chain.

The third pass ([runs/third_pass.rst](runs/third_pass.rst)) met every hold and clock limit inside the band
(`shift` hold from -1.326 to +0.051 ns, clock-pin slew from 184.5 to 82 ps), and took the top's `func` setup
from -0.499 ns on 264 endpoints (TNS -37.7) to -0.412 ns on 37 (TNS -2.125).

Open, in the order we will take them (each with its figure in `signoff/pending`):

- Band setup, -0.124 ns on `flow_ready` in every mode: the queue count's add, subtract and compare lie behind
  the `pop` that `flow_ready` forms. An RTL change with this report line as its reason, `ecf_band_output`
  forming both outcomes ahead of `flow_ready`, was built as a trial of the band (not committed here, since the
  top of this pass stands on the views of the band above): `signoff run --only slack,clocks,crossings,electrical`
  on it read setup +0.067 ns, hold +0.025 ns and clock-pin slew 144.9 ps, with crossings and electrical passing
  ([runs/signoff_ecf_band.rst](runs/signoff_ecf_band.rst)). The change is written out there. Next: take it into main with the band rebuilt, its whole run, and the top on its views.
- Top `func` setup, -0.412 ns on 37 endpoints: from the solver's result-kind register
  (`u_pipeline.g_stage[16].u_stage.out_tag[6]_reg`) and `decode_entry[2]_reg`. Before the ECO the routed top
  read -1.012 ns on single-drive cells with wire loads up to 0.14 pF and slews up to 1.3 ns (the flow's
  electrical repair bounds slew at 1.0 ns, on the global routes), where global routing had read -0.097 ns.
- Top hold, -0.063 ns (fast) and -0.033 ns (typical) in every mode on 8 endpoints between the solver's
  pipeline tag registers (stage 13 to 14): the ECO put slew buffers on the gated clocks of stages 11 to 14
  and its reroute then left these captures late. The ECO stage runs one round: a second round on the top
  stopped in the resizer (`RSZ-0074`, no tree from the global routes for a net that the first round had
  rerouted) on the second pass.
- Flat timing (`make flat-timing`): hold -0.788 ns (slow) and -0.289 ns (fast) in `bypass` and `shift` on the
  bands' core-to-ring synchronizer first stages, which each level alone meets: the top drives the bands'
  `ref_clk` and `core_clk` pins at arrivals whose difference the band's own runs do not see. Two band outputs
  (`cov_valid`, `cov_data`) take 1.854 ns inside the band at the slow corner against their 1.5 ns budget, with
  flat slack to spare; see [runs/flat_timing.rst](runs/flat_timing.rst).
- `make signoff` from a clean checkout (commit 01cc01d) reproduced the band byte for byte and its sign-off
  verdict, and had reached the top's detailed routing when that run was stopped
  ([runs/make_signoff.rst](runs/make_signoff.rst)); it has not been run again on the third pass's commits.
- The band's Liberty view carries no power; sign-off's power and IR at the top add each band's own run's
  power instead.
- The top bench has not been timed on a quiet machine; under load sign-off gave 36.3 s of RTL simulation in the
  third pass's run (47 and 48 s in the second pass's) against 40 s.
- Mutant survivors: three at each level, in [runs/mutants.rst](runs/mutants.rst).
- The PLL view gives `LOCK` no arc, so the flow's check lists the lock synchronizer's first stage as
  unconstrained; sign-off times it through its `set_max_delay`.
- Levels: the top's levels check stays open while the band's own run is not SIGNOFF PASS.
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
