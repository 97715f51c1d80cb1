# Ranohira-ECF

Ranohira-ECF is the eigen-clutter flow filter of an OCT angiography processor, in IHP SG13G2 at 115 MHz.
Four sample lanes each carry one 256-pixel depth band of the A-line. Four placed band partitions
(`ecf_band`, each with four 512x64 line buffers and one 64x64 line-sum SRAM) build the five-line
4x4 Hermitian covariance of every center line and project out its one or two dominant eigenvectors.
A top level (`ecf_top`) holds the shared Jacobi eigen solver, the head of the register ring, the clock
mux, the reset logic and a black-box PLL.

LAYOUT_PICTURE

The specification is [doc/spec.rst](doc/spec.rst), with the interfaces in
[doc/interface.rst](doc/interface.rst), the solver in [doc/solver.rst](doc/solver.rst), the
constraints in [doc/constraints.rst](doc/constraints.rst) and the review table in
[doc/design_review.rst](doc/design_review.rst). Run records are in [runs/](runs/).

## Targets and results

RESULTS_TABLE

## Status

STATUS_TEXT

## Building and testing

Tools the project needs, all installed on the `chip` machine: the `signoff` command (the project's
sign-off), OpenROAD and OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog, Python 3 with numpy and
pytest (CI installs pytest), and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2` with the platform files of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/ihp-sg13g2`, read where they lie.

The test command, which CI runs from a clean checkout:

    make ci

It runs the model tests, `signoff run --only lock,design,bench` at both levels, the band's flow through
global placement, `signoff run --early` on each level and the floorplan and scan target check.

`make` builds the band through placement and its abstract, then the top through placement. Every
stage saves a database under `build/` and is redone when the content of its inputs changes.
