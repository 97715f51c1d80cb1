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
corners. Neither level is signed off yet. The band's whole run (band built at commit cf4f328, run again at
commit ac148f7) ends in SIGNOFF OPEN, with every remaining miss in `signoff/pending`. The top's whole run is that
of its second pass (final database from the ECO stage of commit cf37ac1, with the band of cf4f328), recorded in
[runs/second_pass.rst](runs/second_pass.rst).

| target | requirement | measured | commit, run |
|---|---|---|---|
| core clock, setup | 115 MHz (8.695 ns) at the slow corner, every mode | band: WNS -0.049 ns (1 endpoint, `flow_ready`) in `func` and `bypass`, -0.308 ns in `shift` (2 endpoints). Top, second pass: -0.499 ns in `func` (264 of 9,220 endpoints, TNS -37.7 ns, all from one solver register through the write-back adders), +16.09 ns in `bypass` and `shift`. Flat (both levels, `make flat-timing`): -0.499 ns in `func` | band cf4f328, [runs/signoff_ecf_band.rst](runs/signoff_ecf_band.rst); top cf37ac1, [runs/second_pass.rst](runs/second_pass.rst), [runs/flat_timing.rst](runs/flat_timing.rst) |
| hold | 50 ps uncertainty at every corner | band: +0.047 ns in `func` and `bypass` (fast); -1.326 ns in `shift` (19 synchronizer first stages). Top, second pass: +0.042 ns in `func` and `bypass` (fast), -0.0025 ns in `shift` (fast, 1 endpoint, `scan_in[7]`). Flat: -0.751 ns in `bypass` and `shift` (the band's ring-to-core synchronizers) | same runs |
| throughput | one pixel per 8 to 10 cycles per band; goal at least 46.0 Mpixel/s | 46.009 Mpixel/s at 10 cycles per pixel | band sign-off run, bench `workload` |
| solver latency | at most 448 cycles per band | 436 cycles | same |
| eigenvector round trip | within 2,048 cycles of a window's last sample | 1,823 cycles (worst band) | same |
| band size | about 16,000 cells (limit file: 32,000) | 40,116 synthesized, 50,144 placed after routing; sign-off's size check passes | band sign-off run |
| top size | about 14,000 cells (limit file: 28,000) | 47,008 synthesized (second pass); size check passes | top function run of the second pass |
| band utilization | 52% on the final layout | 53.2% (`make targets-final`), sign-off's figure 64.8% | cf4f328 |
| outline | at most 1.5:1 | die 2,817.60 x 4,105.08 um (11.57 mm2, 1.46:1); band 2,398.56 x 1,009.26 um. At exactly 52% the band (902,307 um2 of cells on the second pass) would need 1,735,206 um2 free, five more rows: band 2,398.56 x 1,028.16 um, die 2,817.60 x 4,180.68 um (11.78 mm2, 1.48:1) | [runs/top_floorplan.rst](runs/top_floorplan.rst), [runs/band_floorplan.rst](runs/band_floorplan.rst), band sign-off run |
| channels | at most 30 um, no cells | 20 um | same |
| scan | full scan, chains within 10% | routed band: 2 chains of 3,073 flops; final second-pass top: 8 chip chains of 3,622 to 3,625 flops (0.1% spread), 28,979 flops, each through one band chain | `make targets-final`; `make scan-shift-final` on the band of cf4f328 and the top of cf37ac1, [runs/scan_shift.rst](runs/scan_shift.rst) |
| coverage | 90% of lines and branches at each level | band 99.88% and 99.72%; top 99.26% and 97.80% (second pass) | sign-off runs |
| mutants | 26 of 30, 14 of 20 control | band 29 of 30, 18 of 20; top 29 of 30, 18 of 20 (second pass) | sign-off runs, [runs/mutants.rst](runs/mutants.rst) |
| bench time | twelve runs under 40 s together | band 34 s, top 48 s (second-pass run), both measured under load; not timed on a quiet machine | sign-off runs |
| static IR | 3% per digital rail (1.5% a level), 2% on `VDDA` at 4 mA | band 1.30 mV (0.108%); top, second pass: VSS 1.21 mV (0.101%), VDD 0.702 mV (0.059%), `VDDA` 0.236 mV (0.020%) | sign-off runs; `make keepout-final`, [runs/pll_keepout.rst](runs/pll_keepout.rst) |
| power | (reported) | band 39.27 mW in the workload; top 188.8 mW (second pass, with each band's own run) | sign-off runs |
| DRC, LVS, antennas | clean | band: 0 DRC markers (main and extra rules), LVS clean, 0 antenna nets, 0 router violations. Top, second pass: 0 DRC markers (main rules, 590 rules; the band inside as its own signed-off run), LVS clean with the PLL as a black box, 0 antenna nets, 0 router violations | sign-off runs |
| sign-off | SIGNOFF PASS at every level and flat | band SIGNOFF OPEN (slack and clocks; run again at ac148f7). Top, second pass: SIGNOFF FAIL, 26 checks passed; slack fails on -0.499 ns of setup and -0.0025 ns of `shift` hold, and rtl, slack and clocks on pending rows that no longer matched a miss (since updated); levels open. Flat: fails (`make flat-timing`) | [runs/signoff_ecf_band.rst](runs/signoff_ecf_band.rst), [runs/signoff_ecf_top.rst](runs/signoff_ecf_top.rst) |

## Status

Closed: the specification, interfaces and review table; the reference model and its cases; the RTL of every
unit at full size; both testbenches; coverage and mutants at both levels; constraints for every mode; both
levels through clock tree, routing, antenna repair, ECO, fill and GDS; the band's views (LEF and one Liberty
file a corner, each written in a session of its own, from the routed band); whole sign-off runs of the band
and of the top, at both passes; the project's own checks (four-state simulation, scan shift, PLL keep-out
with `VDDA` IR, utilization, flat timing and clock trees) on the final layouts of the second pass.

**RTL freeze** was declared at commit d8089e4. Since then one RTL change was made, with its reason: the
solver's `code_bits` became a packed array (commit 79a416d), because the rtl check could not pair the 735
registers that Yosys had mapped from it as a memory. On the second-pass top the rtl check pairs them all.

The second pass (record in [runs/second_pass.rst](runs/second_pass.rst)) took the top from -2.921 to
-0.499 ns of setup in `func` and from -4.7 ns of hold in `bypass` and `shift` to +0.042 and -0.0025 ns; the
top's clock trees, electrical limits, equiv, rtl and gatesim now pass. Its ECO stage times each corner at
sign-off's RC (the nominal extraction with capacitance times 1.12 and 0.88) and reads the routed top exactly
as sign-off does; it keeps the best of its rounds.

Open, in the order we will take them (each with its figure in `signoff/pending`):

- Top `func` setup, -0.499 ns on 264 endpoints: every miss starts at the solver's result-kind register
  (`u_pipeline.g_stage[16].u_stage.out_tag[7]_reg`) and runs through the write-back decode and one 31-bit
  adder to the stored matrix and vector registers, some 45 cells in a cycle. Next: a register after the
  write-back adders in the solver RTL (a change with this report line as its reason), then both levels again.
- Band: its signed-off build (commit cf4f328) misses `shift` hold by 1.326 ns on 19 ring-to-core synchronizer
  first stages (flat: -0.751 ns in `bypass` and `shift`), `shift` setup on `scan_in[1]` by 0.308 ns, `func`
  setup on `flow_ready` by 0.049 ns, and clock-pin slew on one leaf net (184.5 ps). Commit 6ea9a1e changes the
  band's flow for its next pass: hold repaired again under `shift`'s constraints at global routing, the scan
  ports on their own budgets in the flow, and the ECO stage of the top. A build of the band from those files,
  judged with `--only slack,clocks,crossings,electrical`, met hold in every mode (+0.051 ns), `shift` setup on
  the scan ports and the clock slew limit, and passed crossings and electrical; `flow_ready` to
  `u_output/occupied_reg` then missed by 0.124 ns in every mode ([runs/second_pass.rst](runs/second_pass.rst)).
  The band's whole run, its views and the top on them come next.
- Top `shift` hold, -0.0025 ns on `scan_in[7]` at the fast corner: the ECO repairs the modes' hold on
  placement estimates.
- Flat timing (`make flat-timing`): three band outputs (`cov_valid`, `cov_data`, `samp_ready`) take more than
  their 1.5 ns budget inside the band at the slow corner (up to 1.834 ns), with flat slack to spare; see
  [runs/flat_timing.rst](runs/flat_timing.rst).
- `make signoff` from a clean checkout (commit 01cc01d) reproduced the band byte for byte and its sign-off
  verdict, and had reached the top's detailed routing when this tree landed ([runs/make_signoff.rst](runs/make_signoff.rst)).
- The band's Liberty view carries no power; sign-off's power and IR at the top add each band's own run's
  power instead.
- The top bench has not been timed on a quiet machine; under load it took 47 and 48 s against 40 s.
- Mutant survivors: three at each level, in [runs/mutants.rst](runs/mutants.rst).
- The PLL view gives `LOCK` no arc, so the flow's check lists the lock synchronizer's first stage as
  unconstrained; sign-off times it through its `set_max_delay`.
- Levels: the top's levels check stays open while the band's own run is not SIGNOFF PASS.
- The ECO stage runs one round: a second round on the top stopped in the resizer (`RSZ-0074`, no tree from the
  global routes for a net that the first round had rerouted). The stage's repair estimates changed nets on
  the kit's nominal wire RC; a trial with that RC scaled to the corners and 0.3 ns of margin routed worse.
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
