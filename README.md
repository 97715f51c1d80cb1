# Ranohira-ECF

Ranohira-ECF is the eigen-clutter flow filter of an OCT angiography processor, in IHP SG13G2 at 115 MHz.
Four sample lanes each carry one 256-pixel depth band of the A-line. Four placed band partitions
(`ecf_band`, each with four 512x64 line buffers and one 64x64 line-sum SRAM) build the five-line
4x4 Hermitian covariance of every center line and project out its one or two dominant eigenvectors.
A top level (`ecf_top`) holds the shared Jacobi eigen solver, the head of the register ring, the clock
mux, the reset logic and a black-box PLL.

![ecf_band routed: the 64x64 and two 512x64 SRAMs on the north edge, two 512x64 on the south edge, the projection bay at the south-east, Metal2 to Metal4 wiring between](runs/ecf_band_routed.png)

*The routed band (`make picture`, from `build/ecf_band/6_final.def` of commit 9c4cffa).*

![ecf_top routed: the top's column of cells on the west side, the four bands stacked east of it with 20 um channels between them, the PLL at the south-west corner](runs/ecf_top_routed.png)

*The routed top (`make picture-top`, from `build/ecf_top/6_final.odb` of commit d93ba19, with the antenna
diodes): bands and PLL as their abstracts, supplies and the upper metals left out.*

The specification is [doc/spec.rst](doc/spec.rst), with the interfaces in
[doc/interface.rst](doc/interface.rst), the solver in [doc/solver.rst](doc/solver.rst), the
constraints in [doc/constraints.rst](doc/constraints.rst) and the review table in
[doc/design_review.rst](doc/design_review.rst). Run records are in [runs/](runs/).

## Targets and results

Figures name the commit and the run behind them. Timing is sign-off's: extracted parasitics, 5% derates,
300 ps of setup and 50 ps of hold uncertainty, slow (1.08 V, 125 C), typical and fast (1.32 V, -40 C)
corners. The band runs at 8 cycles per pixel. Its figures come from its layout at commit 9c4cffa, with the
antenna diodes ([runs/antenna_diodes.rst](runs/antenna_diodes.rst)), routed from an empty `build/` at commit
f0ec556, and from its whole sign-off run (`--record`) at 9c4cffa, which is **SIGNOFF PASS** with 28 checks.
The top's figures come from its layout at commit d93ba19, with the diodes, on the band of 9c4cffa, and its
whole sign-off run (`--record`) at that commit: 26 of its checks PASS (slack 60 of 60, antenna, electrical, routing, power, IR, equivalence, gate-level simulation, crossings, mutants, coverage and the rest), and its DRC and LVS were still running when this table was written, so the top's verdict with the diodes is open. Where a row names commit 6088fea, its figure
comes from the top of that commit, on the band of f2b0625 and without the diodes, which passed its sign-off
(30 checks), flat timing, the clock-tree check and every own check.

| target | requirement | measured | commit, run |
|---|---|---|---|
| core clock, setup | 115 MHz (8.695 ns) at the slow corner, every mode | band: +0.095 ns in every mode; +0.574 ns typical and +0.794 ns fast in `func` and `bypass`, +0.515 and +0.747 in `shift`. Top: +0.172 ns in `func` at the slow corner, +2.626 ns typical and +3.352 ns fast, +12.541 ns slow in `bypass` and `shift`. Flat (`make flat-timing`, top d93ba19 on band 9c4cffa): +0.172 ns (slow, `func`), every other mode and corner and every band budget met | band 9c4cffa, its sign-off run; top d93ba19, its sign-off run (slack 60 of 60; figures from that run's timing reports); [runs/antenna_diodes.rst](runs/antenna_diodes.rst) |
| hold | 50 ps uncertainty at every corner | band: +0.051 ns (fast), +0.112 (typical), +0.181 (slow), every mode. Top: +0.051 ns (fast), +0.104 (typical), +0.183 (slow), every mode. Flat: +0.051 ns (fast) in every mode, +0.139 ns (slow) in `bypass` and `shift`, +0.181 ns (slow) in `func` (top d93ba19 on band 9c4cffa) | band 9c4cffa, its sign-off run; top d93ba19, its sign-off run and `make flat-timing` |
| throughput | one pixel per 8 cycles per band, 57.5 Mpixel/s for four bands | 57.511 Mpixel/s at 8 cycles per pixel (the top's limit, at least 57.5, passes) | bench `workload`, band sign-off run of 59b6f2f and CI of d2a3582 |
| solver latency | at most 448 cycles per band | 436 cycles | same |
| eigenvector round trip | within 2,048 cycles of a window's last sample | 1,821 cycles (fourth band), within the 2,031 cycles that a band absorbs at 8 cycles per pixel | same, band testbench run `absorb` |
| band size | about 16,000 cells (limit file: 32,000) | 40,154 synthesized, 37,727 by sign-off's count (buffers and ties aside), 52,355 placed after routing (919,574 um2), 1,500 of them antenna diodes; size check passes | band sign-off run of 9c4cffa |
| top size | about 14,000 cells (limit file: 28,000) | 48,051 synthesized; 53,325 on the final layout (817,489 um2, the flow's final report), 1,114 of them antenna diodes (761 placed at the tree stage); sign-off's size check passes (2 of 2) | top d93ba19, its flow and sign-off run |
| band utilization | 52% on the final layout | **54.3%: missed** (`make targets-final` FAILS against its 50 to 54% window; 53.7% on the band of f2b0625 before the diodes), sign-off's figure 65.5% | band 9c4cffa |
| outline | at most 1.5:1 | die 2,817.60 x 4,105.08 um (11.57 mm2, 1.457:1, `scripts/check_top_targets.py` on the top that CI places); band 2,398.56 x 1,009.26 um. At 52% the band of 9c4cffa (919,574 um2 of cells) needs 1,768,412 um2 free, 73,594 more than its 1,694,818; at 9,049 um2 a row of 3.78 um, eight more rows give 52.04%, so band 2,398.56 x 1,039.50 um and die 2,817.60 x 4,226.04 um (1.4999:1); nine rows (51.77%) would give 1.505:1 (arithmetic on these figures, not built) | CI of d2a3582, [runs/top_floorplan.rst](runs/top_floorplan.rst), [runs/band_floorplan.rst](runs/band_floorplan.rst), band sign-off run of 9c4cffa |
| channels | at most 30 um, no cells | three channels of 20.00 um, none of 46,370 placed cells in them (CI); on the final top, none of 139,905 instances | CI of d2a3582; `make top-targets-final` on top d93ba19 (`scripts/check_top_targets.py`) |
| pin edges | sample lanes west, flow lanes east, ring and reference south beside the PLL | band: 149 signal pins on their sides (9c4cffa). Top: 136 west, 72 east and 42 south pins in place, the south pins at x 187.58 to 382.18 um between the PLL (162.40 um) and the foot of `u_band3` (386.40 um) | `make targets-final` on band 9c4cffa; CI of d2a3582 and `make top-targets-final` on top d93ba19 |
| scan | full scan, chains within 10% | routed band: 2 chains of 3,072 flops, one lockup latch fed by a synchronizer's last stage, shifted whole (`scripts/scan_shift.py --level ecf_band` on the final netlist). Chip: 8 chains of 3,621 to 3,624 flops (spread 0.1%), 28,971 flops, each top segment of 549 flops in front of one band chain, shifted whole | band: `make targets-final` and `scripts/scan_shift.py --level ecf_band` on band 9c4cffa; chip: `scripts/scan_shift.py --level ecf_top` on the final netlists of top d93ba19 and band 9c4cffa |
| coverage | 90% of lines and branches at each level | band 99.88% and 99.73%; top 99.26% and 97.81% | band sign-off run of 9c4cffa; top in CI of d2a3582 |
| mutants | 26 of 30, 14 of 20 control | band 29 of 30, 18 of 20 (survivors 12, 91 and 105); top 29 of 30, 18 of 20 (survivors 13, 100 and 102) | band sign-off run of 9c4cffa; top in CI of d2a3582; [runs/mutants.rst](runs/mutants.rst) |
| bench time | twelve runs under 40 s together | top 19.6 s of RTL simulation (sign-off's `rtl_simulation_s`) in CI of d2a3582 at the lowest priority beside a layout; band 3.7 s (workload run alone) | CI of d2a3582, band sign-off run of 59b6f2f |
| static IR | 3% per digital rail (1.5% a level), 2% on `VDDA` at 4 mA | band VDD 1.24 mV (0.103%), VSS 0.755 mV (0.063%). Top: VDD 1.02 mV (0.09%), VSS 0.605 mV (0.05%), `VDDA` 0.232 mV (`scripts/pll_keepout.py`: 0.236 mV at 4 mA against 24 mV) | band sign-off run of 9c4cffa; top d93ba19, its sign-off run (ir 3 of 3) and `scripts/pll_keepout.py` |
| power | (reported) | band 53.66 mW over the measured part of the workload, typical corner (46.28 mW at 10 cycles per pixel, band of 59b6f2f); top 252.1 mW with each band at its own 53.63 mW of f2b0625 (219.5 mW at 10 cycles per pixel) | band sign-off run of 9c4cffa; top 6088fea (the top of d93ba19 passed sign-off's power check, 3 of 3; its figure is written at the run's end, which had not come) |
| DRC, LVS, antennas | clean | band: 0 DRC markers (862 KLayout rules, main and extra decks), LVS clean (136,211 instances, 57,377 nets), 0 antenna nets, 0 router violations; the strict antenna check (`scripts/antenna_strict.py`) on its GDS: 31 rules, 0 markers. Top with the diodes: 0 antenna nets (sign-off's antenna check), 0 router violations; its DRC and LVS had not ended in its sign-off run (open); the strict check on its GDS, bands and SRAMs inside: **FAIL**, 8 markers on one net of the top's logic at a cumulative ratio of 201.4 against 200 (`u_solver/_68989_`, Metal4 up), none inside a band or SRAM | band sign-off run of 9c4cffa and `scripts/antenna_strict.py` on its GDS; top d93ba19, its sign-off run and `make antenna-strict`; [runs/antenna_diodes.rst](runs/antenna_diodes.rst) |
| sign-off | SIGNOFF PASS at every level and flat | band **SIGNOFF PASS** at 9c4cffa (28 checks, `--record`). Top with the diodes, d93ba19 (`--record`): **open**, 26 checks PASS and DRC and LVS not ended; `make flat-timing` and `make clock-tree` PASS on it (forwarded clock 0.877 ns slow and 0.378 ns fast ahead of the top's core registers); `make antenna-strict` FAILS (one net at 201.4). Band before the diodes: 29 checks with the record 20 of 20 at 59b6f2f, 7c23590 and 6743f25. Top without the diodes **SIGNOFF PASS**: 30 checks at 6088fea (`--record`), 31 at 6743f25 with the record compared (20 of 20). The release bars (`--release`) pass at both levels at 6743f25. `make signoff` of 6743f25 passes every line: `four-state`, `scan-shift-final`, `keepout-final`, `targets-final`, `top-targets-final`, `flat-timing`, `clock-tree` (forwarded clock 0.948 ns slow and 0.411 ns fast ahead of the top's core registers) and `handoff` | band sign-off runs of 9c4cffa, 59b6f2f, 7c23590 and 6743f25; top d93ba19 (its run, flat timing, clock tree, strict check), 6088fea and 6743f25; [runs/make_signoff.rst](runs/make_signoff.rst), [runs/sixth_pass.rst](runs/sixth_pass.rst) |

## Status

Closed: the specification, interfaces and review table; the reference model and its cases; the RTL of every
unit at full size, with the band at 8 cycles per pixel; both testbenches; coverage and mutants at both levels;
constraints for every mode; the band from its RTL through clock tree, antenna diodes, routing, antenna repair,
ECO, fill, GDS and its views, signed off (commit 9c4cffa); the top with the antenna diodes from its
global routing, which ends since d93ba19, through detailed routing, ECO and GDS (commit d93ba19); the project's own checks of the band (utilization,
macros, halos, pin sides, chains, layers) and of the top (outline, channels, pin edges) in CI; the strict
antenna check held to its drawn cases in CI.

Open: on the top with the antenna diodes (commit d93ba19, band of 9c4cffa) the sign-off's DRC and LVS had not
ended and the hand-off views have not run; the top of commit 6088fea, on the band of f2b0625 and without the
diodes, passed both. Flat timing, the clock-tree check, scan shift through the chip chains, the PLL
keep-out check and the top's outline, channel and pin checks passed on it. The strict antenna check of the top's GDS (`make
antenna-strict`), with the bands and SRAMs inside, FAILS on one net of the top's own logic at a cumulative
ratio of 201.4 against 200, from Metal4 up; no marker lies inside a band or an SRAM, and the band input
`u_band3/samp_data[3]` no longer breaks the rule ([runs/antenna_diodes.rst](runs/antenna_diodes.rst)).

`make signoff` passed every line at commit 6743f25 on the built layouts of that design (both whole sign-off
runs with their records compared, every own check and the hand-off; no layout stage ran again). At commit
f0ec556, from an empty `build/`, it wrote `ecf_band FAIL` (slack, -0.000561 ns) and `four-state PASS`, and
was stopped when the top's global routing ended with overflow. Commit 9c4cffa answers the first; the second
is open (below). The
last `make signoff` from a clean checkout that passed every line was that of commit 8409824, resumed at
308f88f, with the bands at 10 cycles per pixel ([runs/make_signoff.rst](runs/make_signoff.rst)).

**RTL freeze** was declared at commit d8089e4. RTL changes since then, each with its reason: the solver's
`code_bits` became a packed array (commit 79a416d), because the rtl check could not pair the registers that
Yosys had mapped from it as a memory; the band's output queue forms both outcomes of `pop` ahead of
`flow_ready` (commit b846878) for the band's setup; the configuration copy loads only while the band's core
reset is asserted, and the band runs at 8 cycles per pixel (commit 2299e2b, [runs/sixth_pass.rst](runs/sixth_pass.rst)).

Open, in the order we will take them:

- The strict antenna check of the top's GDS of d93ba19 (`make antenna-strict`, 52 minutes with 6 threads)
  FAILS: 8 markers (Ant.b_Metal4 to Ant.b_TopMetal2, two gate shapes each) on one net at a cumulative ratio
  of 201.4, at (366.660, 2612.460) and (365.305, 2614.160) um, both inside `u_solver/_68989_`
  (`sg13g2_a22oi_1`), which sign-off's antenna check and the router's pass. The same net read 201.4 on the
  layout before the ECO. Sign-off's notes (`signoff help closing`) let a ratio up to 220 stand for this
  copy of the deck; the check itself fails on any marker, and this one is listed as a miss.
- The top's sign-off with the diodes: 26 checks PASS, DRC and LVS not ended in the run of d93ba19, so its
  record (`runs/signoff.csv`, still the top of 6088fea) is not renewed.
- The own checks that have not run on the top with the diodes: the hand-off views (`make handoff`); `make signoff` has not run whole since f0ec556. `scan-shift-final` and `keepout-final` ran on
  it by their commands (`scripts/scan_shift.py`, `scripts/pll_keepout.py`), not through make, whose
  dependencies would have built the top again after 4ea3a59.
- The top's global routing ends since d93ba19 with Metal2 at 0.45, both incremental routes with congestion
  allowed and 0 congested gcells. With Metal2 at 0.5 the same stage stopped at its last estimate (EST-0005:
  the router held no routes after the antenna repair); the cause is not known.
- Two builds of the top's tree stage from the same inputs numbered its antenna diodes in different orders
  (same cell count, area and slack; global routing on either ended with the same figures); the cause is not
  found. The top's layout of d93ba19 grew from the first of them, built before that commit from the same
  stage scripts; its `flow/ecf_top/setup.tcl` differed only in the Metal2 adjustment and its comment, which
  only global routing reads.
- The top's layout is that of commit d93ba19. Commit 4ea3a59 changed a comment in `flow/ecf_top/setup.tcl`,
  an input of every top stage, so the next `make` builds the top again from its floorplan.
- The band's utilization on its final layout is 54.3% (9c4cffa), over the 52% target and the 50 to 54% window
  of `make targets-final`, which fails; the 1,500 antenna diodes and the ECO's buffers added 10,218 um2 of
  cells to the 909,356 um2 of f2b0625. Eight more rows would give 52.04% and an outline of 1.4999:1 (the
  outline row).
- The top's detailed routing took 6,271 s (37,410 violations after the first pass) on the top of d93ba19,
  5,262 s (25,137) with Metal2 at 0.5 on the top of 6088fea, and 2,119 s on the top of 15c995c.
- Some registers of the solver pipeline's stages 9 to 15 stand far from the rest of their stage, and the tree
  builder's leaf nets for those gated clocks span up to 1.25 mm (308f88f). The ECO buffers such leaf nets and a
  second round repairs hold behind them. At the tree stage of 7c23590 the top's core registers are clocked
  between 4.334 and 4.908 ns (slow corner), stage 12 of the pipeline alone over 0.40 ns, and the worst paths
  at global routing lose up to 0.53 ns to that skew. We plan to give each distant group a clock gate of its
  own before the tree is built.
- The margins between the bands' core and ring registers in `bypass` are thin when timed flat: +0.063 to
  +0.082 ns of hold at the fast corner on the tops of the fifth pass to 308f88f. The top holds them by where it
  puts the band's `ref_clk` pin.
- The snapshot-to-copy crossing of the band is listed with sign-off's scheme `other`, which sign-off takes on
  its reason and prints as not verified, because its qualifier is the core reset synchronizer. The bench run
  `r3_config` tests it.
- The top's Liberty view relates every lane arc to `ref_clk`, as in `bypass`, because the PLL's clock starts
  inside the block and OpenSTA takes no related pin that is an output. In `func` the chip times the lanes by
  their budgets against `core_clk_out` ([doc/integration.rst](doc/integration.rst)). The hand-off views state
  each level's workload power as one static draw (`cell_leakage_power`), not as power tables on the supply pins.
- The top's global routing reads setup on a scaled estimate, and its setup repair works on the worst 10% of the
  failing endpoints only.
- Mutant survivors, argued in [runs/mutants.rst](runs/mutants.rst): top 13, 100 and 102; band 12 of the whole
  draw and 91 and 105 of the control draw.
- The PLL view gives `LOCK` no arc, so the flow's check lists the lock synchronizer's first stage as
  unconstrained; sign-off times it through its `set_max_delay`.
- The top's own stage scripts remove no rebuffer chains at global routing (the router crashes on it,
  `flow/lib/global_route_top.tcl`), and the band's global routing removes them outside the incremental route.
- The reference balance at the tree stage (`flow/lib/ref_balance.tcl`) delays the bands' `ref_clk` pins to the
  top's core registers; the ECO undoes part of it on the routed top.

The ECO of each level is a stage of the flow (`flow/lib/eco_corners.tcl`, with each level's settings in
`flow/ecf_band/eco.tcl` and `flow/ecf_top/eco.tcl`) that every build runs. No ECO script or metal patch stands
outside it.

## Building and testing

Tools the project needs, all installed on the `chip` machine: the `signoff` command (the project's
sign-off), OpenROAD and OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog, KLayout with its Python
module, Python 3 with numpy and pytest (CI installs pytest), and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2` with the platform files of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/ihp-sg13g2`, read where they lie.

The test command, which CI runs from a clean checkout:

    make ci

It runs the model tests, the strict antenna check on three drawn gates (`make antenna-cases`: it must flag a
bare gate and one whose diode only Metal4 joins, and pass one whose diode Metal1 joins),
`signoff run --only lock,design,bench,mutants,coverage` at both levels, the band's flow
through placement (stopping on an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply), `signoff run --early` on the band's global placement and on the top's
netlist, and `scripts/check_targets.py`, which holds the placed band to the floorplan and scan targets. It also
places the top on views of the placed band, under `build/ci`, and holds it to its outline, channel and pin edge
targets with `scripts/check_top_targets.py`. A clean clone of the tree of commit d93ba19 passed it with an empty HOME in
18 min 54 s at nice 10 beside the top's detailed routing, and one of commit 0ce14af in 16 min 22 s on a
machine with 15 cores at 2.0 GHz and little else running (dd0da37: 14 min 24 s at nice 10
beside the band's sign-off and the top's global routing; 8caba44: 12 min 38 s on an otherwise idle machine).

`make band-final band-abstract top-final top-abstract` builds the band from its RTL to GDS and its views, then
the top with four copies of the band's abstract, and its own views. `make handoff` builds them and gathers
the hand-off views under `build/handoff`. Every stage saves a database under `build/` and is redone when the
content of its inputs changes. `make signoff` rebuilds every level to GDS, runs `signoff run` whole on each,
then the project's own checks (`four-state`, `scan-shift-final`, `keepout-final`, `targets-final`,
`top-targets-final`, `flat-timing`, `clock-tree`, `antenna-strict`), and writes each verdict to
`build/signoff/summary.txt`. `antenna-strict` (`scripts/antenna_strict.py`) runs a copy of the kit's KLayout
antenna deck on the top's GDS, bands and SRAMs inside, in which a diode or driver counts for a layer only where
metal no higher than that layer joins it to the gate, where the kit's deck counts it wherever it joins the
net. It fails on any marker. `make signoff`
fails unless every line says PASS. It takes several hours (3 h 19 min for commit de7e2cc on a machine with 15 cores and little
else running), most of it in the top's global and detailed routing and the DRC decks, and runs outside CI. The GDS streamer needs KLayout's Python module (`PYTHON_EXE`).
