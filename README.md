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
corners. Neither level is signed off yet. The band's second-pass run (band built at commit cf4f328) ends in
SIGNOFF FAIL with every remaining miss in `signoff/pending`; the top's whole run is that of its first pass
(final database of commit fb08b5a), and the second-pass top is described under Status.

| target | requirement | measured | commit, run |
|---|---|---|---|
| core clock, setup | 115 MHz (8.695 ns) at the slow corner, every mode | band: WNS -0.049 ns (1 endpoint, `flow_ready`) in `func` and `bypass`, -0.308 ns in `shift` (2 endpoints). Top, first pass: -2.921 ns in `func` (1,164 endpoints), +11.67 ns in `bypass` and `shift`. Top, second pass (routed, before its ECO stage; `--only slack,clocks,electrical`): -0.569 ns in `func` (295 endpoints, TNS -36.0 ns) | band cf4f328, [runs/signoff_ecf_band.rst](runs/signoff_ecf_band.rst); top fb08b5a, [runs/signoff_ecf_top.rst](runs/signoff_ecf_top.rst); [runs/second_pass.rst](runs/second_pass.rst) |
| hold | 50 ps uncertainty at every corner | band: +0.047 ns in `func` and `bypass` (fast); -1.326 ns in `shift` (19 synchronizer first stages). Top, first pass: -0.115 ns in `func`, -4.72 ns in `bypass`, -4.53 ns in `shift`. Top, second pass: -0.005 ns in `func` and `bypass` (fast, 2 endpoints), -0.239 ns in `shift` (`scan_in[7]`) | same runs |
| throughput | one pixel per 8 to 10 cycles per band; goal at least 46.0 Mpixel/s | 46.009 Mpixel/s at 10 cycles per pixel | band sign-off run, bench `workload` |
| solver latency | at most 448 cycles per band | 436 cycles | same |
| eigenvector round trip | within 2,048 cycles of a window's last sample | 1,823 cycles (worst band) | same |
| band size | about 16,000 cells (limit file: 32,000) | 40,116 synthesized, 50,144 placed after routing; sign-off's size check passes | band sign-off run |
| top size | about 14,000 cells (limit file: 28,000) | 47,008 synthesized (second pass); size check passes | top function run of the second pass |
| band utilization | 52% on the final layout | 53.2% (`make targets-final`), sign-off's figure 64.8% | cf4f328 |
| outline | at most 1.5:1 | die 2,817.60 x 4,105.08 um (1.46:1); band 2,398.56 x 1,009.26 um | [runs/top_floorplan.rst](runs/top_floorplan.rst), band sign-off run |
| channels | at most 30 um, no cells | 20 um | same |
| scan | full scan, chains within 10% | routed band: 2 chains of 3,073 flops; chip chains 3,622 to 3,625 flops (first pass, 0.1% spread) | `make targets-final`; `make scan-shift-final` at d84b511 |
| coverage | 90% of lines and branches at each level | band 99.88% and 99.72%; top 99.26% and 97.80% | sign-off runs |
| mutants | 26 of 30, 14 of 20 control | band 29 of 30, 18 of 20; top 29 of 30, 18 of 20 | sign-off runs, [runs/mutants.rst](runs/mutants.rst) |
| bench time | twelve runs under 40 s together | 47 s and 34 s measured under load; not timed on a quiet machine | top bench runs |
| static IR | 3% per digital rail (1.5% a level), 2% on `VDDA` at 4 mA | band 1.30 mV (0.108%); top, first pass: VSS 0.932 mV (0.078%), VDD 0.727 mV, `VDDA` 0.237 mV (0.020%) | sign-off runs |
| power | (reported) | band 39.27 mW in the workload; top 187 mW (first pass, with each band's own run) | sign-off runs |
| DRC, LVS, antennas | clean | band: 0 DRC markers (main and extra rules), LVS clean, 0 antenna nets, 0 router violations. Top, first pass: 0 DRC markers (main rules), LVS clean with bands and PLL as black boxes, 0 antenna nets, 0 router violations | sign-off runs |
| sign-off | SIGNOFF PASS at every level and flat | band FAIL (slack and clocks open; electrical and record failed only on rows since removed). Top, first pass: FAIL (gatesim; equiv, rtl, slack, clocks, electrical, levels open) | see the run records |

## Status

Closed: the specification, interfaces and review table; the reference model and its cases; the RTL of every
unit at full size; both testbenches; coverage and mutants at both levels; constraints for every mode; both
levels through clock tree, routing, antenna repair, ECO, fill and GDS; the band's views (LEF and one Liberty
file a corner, each written in a session of its own, from the routed band); whole sign-off runs of the band
(both passes) and of the first-pass top; the project's own checks (four-state simulation, scan shift, PLL
keep-out with `VDDA` IR, utilization, flat timing and clock trees) on the first pass.

**RTL freeze** was declared at commit d8089e4. Since then one RTL change was made, with its reason: the
solver's `code_bits` became a packed array (commit 79a416d), because the rtl check could not pair the 735
registers that Yosys had mapped from it as a memory.

The second pass (record in [runs/second_pass.rst](runs/second_pass.rst)) cleared the band's electrical
misses, its SRAM hold misses and its input-register setup miss (from -0.257 to -0.049 ns), and took the
top's global-route setup from -1.755 to -0.363 ns. On the routed second-pass top (commit 6a911d7 with the band
of cf4f328), a sign-off run of slack, clocks and electrical only, before the ECO stage, found every
electrical limit met, `ref_clk` port registers within the port skew limit in every mode, clock-pin slew at
161.7 ps on 4 of 4,399 pins (431 ps on 1,065 in the first pass), setup -0.569 ns in `func`, and hold
-0.005 ns in `func` and `bypass` and -0.239 ns in `shift`, against -4.7 ns in the first pass. Its ECO stage
then made setup worse (nominal extraction -0.069 to -1.234 ns, weak buffers on long solver nets), and the
final stage and GDS were built from it; sign-off has not run on that final database.

Open, in the order we will take them (each with its figure in `signoff/pending`):

- Band `shift`: the band's `ref_clk` tree runs 1.8 ns ahead of its core tree, which `shift` times as one clock
  (hold -1.326 ns on 19 synchronizer first stages); the flow bounds the scan inputs by the shift period, so
  `scan_in[1]` was not repaired against its 1.5 ns budget (setup -0.308 ns). Next: delay the band's
  `ref_clk` tree to the core mean, as the top does, and time the scan ports on their own budgets in the flow.
- Band `func` setup: -0.049 ns on `flow_ready`; one leaf clock net at 184.5 ps of slew.
- Top ECO stage: it made setup worse (-1.234 ns on the nominal extraction of `6_final`); it must keep the
  routed database when its result is worse, size buffers for the routed wire, and repair at sign-off's
  maximum RC at the slow corner.
- Top: the second pass's whole sign-off, flat timing, clock trees, scan shift and keep-out on the routed
  second-pass top have not run yet (see Status above for what has).
- Top equiv and rtl: the band `scan_in` pins take stitched top segments, which `[[inserted]]` cannot list (it
  takes top ports only, and refused a band pin again with signoff 1.6d). `scripts/scan_shift.py` traces
  every chain through both levels instead.
- `make signoff` has not yet run from a clean checkout; each stage and check behind it has run in this tree,
  as named above.
- The band's Liberty view carries no power; sign-off's power and IR at the top add each band's own run's
  power instead.
- The top bench has not been timed on a quiet machine; under load it took 47 s against 40 s.
- Mutant survivors: three at each level, in [runs/mutants.rst](runs/mutants.rst).
- The PLL view gives `LOCK` no arc, so the flow's check lists the lock synchronizer's first stage as
  unconstrained; sign-off times it through its `set_max_delay`.
- `flow/lib/cts_tree.tcl` still says that the PLL's buffer is placed there; it is placed by
  `flow/ecf_top/clock.tcl`. The band stage scripts were left untouched while the band's runs stood, and the
  band's global routing still removes rebuffer chains outside the incremental route (the top's no longer
  does, `flow/lib/global_route_top.tcl`).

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
