# Ranohira-ECF

Ranohira-ECF is the eigen-clutter flow filter of an OCT angiography processor, in IHP SG13G2 at 115 MHz.
Four sample lanes each carry one 256-pixel depth band of the A-line. Four placed band partitions
(`ecf_band`, each with four 512x64 line buffers and one 64x64 line-sum SRAM) build the five-line
4x4 Hermitian covariance of every center line and project out its one or two dominant eigenvectors.
A top level (`ecf_top`) holds the shared Jacobi eigen solver, the head of the register ring, the clock
mux, the reset logic and a black-box PLL.

![ecf_band placed: the 64x64 and two 512x64 SRAMs on the north edge, two 512x64 on the south edge, the projection bay at the south-east, logic between](runs/ecf_band_placed.png)

*The placed band (`make picture`, from `build/ecf_band/3_place.odb` of commit 2909ec3).*

The specification is [doc/spec.rst](doc/spec.rst), with the interfaces in
[doc/interface.rst](doc/interface.rst), the solver in [doc/solver.rst](doc/solver.rst), the
constraints in [doc/constraints.rst](doc/constraints.rst) and the review table in
[doc/design_review.rst](doc/design_review.rst). Run records are in [runs/](runs/).

## Targets and results

Figures name the commit and the run behind them. The placed timing is at the slow corner (1.08 V, 125 C)
with ideal clocks, scan flops and clock gates in, 5% derates and 300 ps of setup uncertainty. Nothing is
routed yet, so no figure below is a sign-off figure.

| target | requirement | measured | commit, run |
|---|---|---|---|
| core clock, setup | 115 MHz (8.695 ns) at the slow corner | placed WNS +0.109 ns (band), +0.008 ns (top), TNS 0 | 2909ec3, band r7 and top r5 in [runs/runs.csv](runs/runs.csv) |
| hold | 50 ps uncertainty, also at the fast corner | not repaired before the clock tree: placed band -0.632 ns, top +0.098 ns (ideal clocks) | 2909ec3, same runs |
| throughput | one pixel per 8 to 10 cycles per band; goal at least 46.0 Mpixel/s | 46.009 Mpixel/s at 10 cycles per pixel | bcb521a, bench run `workload` in `make ci` |
| solver latency | at most 448 cycles per band | 436 cycles (workload), 433 per solve in the unit bench | bcb521a, bench run `workload`; [doc/solver.rst](doc/solver.rst) |
| eigenvector round trip | within 2,048 cycles of a window's last sample | 1,823 cycles (worst band, workload) | bcb521a, bench run `workload` |
| band size | about 16,000 cells (limit file: 32,000) | 40,116 cells synthesized (37,699 without buffers), 45,102 placed | e675bca, [runs/synth_cpp.rst](runs/synth_cpp.rst); 2909ec3 band r7 |
| top size | about 14,000 cells (limit file: 28,000) | 47,141 synthesized (37,085 without buffers; the solver 46,686), 44,654 placed | 2909ec3, top r5 |
| band utilization | 52% on the final layout | 46.0% placed (sign-off's figure 59.6%) | 2909ec3, band r7, `scripts/check_targets.py` |
| outline | at most 1.5:1 | die 2,817.60 x 4,105.08 um (1.46:1); band 2,398.56 x 1,009.26 um | [runs/top_floorplan.rst](runs/top_floorplan.rst), [runs/band_floorplan.rst](runs/band_floorplan.rst) |
| channels | at most 30 um, no cells | 20 um | same |
| scan | full scan, chains within 10% | 8 chip chains of 3,622 to 3,625 flops, 2 band chains of 3,073 | top r3, band r7 |
| mutants | 26 of 30, 14 of 20 control | top 29 of 30, 18 of 20; band 29 of 30, 18 of 20 with the band bench, 27 of 30 and 18 of 20 with the top's workload run alone | bcb521a, [runs/mutants.rst](runs/mutants.rst) |
| bench time | twelve runs under 40 s together | 30.8 s on a quiet machine before the last changes; 39.9 s to 49 s measured under load since | [runs/mutants.rst](runs/mutants.rst) |
| static IR | 3% per digital rail, 2% on VDDA | not run | open |
| DRC, LVS, antennas | clean | not run | open |
| sign-off | SIGNOFF PASS at every level and flat | only lock, design, bench, mutants and the early checks have run | open |

## Status

Closed, at both levels: the specification, interfaces and review table; the reference model and its cases; the
RTL of every unit at full size; the testbench, whose twelve runs pass on the RTL (`signoff run --only
lock,design,bench` passes at both levels, the band tested where it stands) together with the band's own bench;
mutants at both levels; constraints for every mode; both levels placed on their floorplans within 5% of the
period; early sign-off of both levels; the floorplan and scan target check; the four-state reset
simulation (`scripts/four_state.py`, func and bypass) and the PLL keep-out geometry (`scripts/pll_keepout.py`,
whose IR item waits for the routed grid and is pending).

Open, in the order we will take them:

- The clock tree, routing, GDS and the whole sign-off run at both levels, with flat timing, the PLL keep-out
  and `VDDA` checks, the scan shift and four-state simulations and the band's power in its Liberty view. None
  of these has run, so nothing is signed off.
- Hold is not repaired before the clock tree.
- Sizes: the band is 2.5 times and the top 3.4 times its estimate (the solver alone is 46,686 cells), measured,
  not padded. The top's own logic may exceed 1.5 times its locked planned size once buffers are counted; this
  will show in sign-off's size check.
- Mutant survivors left: three at each level, each with the reason no short run reaches it, in
  [runs/mutants.rst](runs/mutants.rst).
- The top bench has not been timed on a quiet machine since its last extension; under load it took up to
  49 s against the 40 s it must stay under.
- The scan shift simulation (`make scan-shift`) passes on the placed netlists only: band chains 3,073 and
  3,073, chip chains 3,622 to 3,625 ([runs/scan_shift.rst](runs/scan_shift.rst)); it has no delays, so the
  lockup latches' hold across skew waits for timing in `shift`.
- The PLL view gives `LOCK` no arc, so the flow's check still lists the lock synchronizer's first stage as
  unconstrained; sign-off times it through its `set_max_delay`.

## Building and testing

Tools the project needs, all installed on the `chip` machine: the `signoff` command (the project's
sign-off), OpenROAD and OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog, Python 3 with numpy and
pytest (CI installs pytest), and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2` with the platform files of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/ihp-sg13g2`, read where they lie.

The test command, which CI runs from a clean checkout:

    make ci

It runs the model tests, `signoff run --only lock,design,bench,mutants` at both levels, the band's flow
through placement (stopping on an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply), `signoff run --early` on the band's global placement and on the top's
netlist, and `scripts/check_targets.py`, which holds the placed band to the floorplan and scan targets.

`make` builds the band through placement and its abstract, then the top through placement. Every
stage saves a database under `build/` and is redone when the content of its inputs changes.
