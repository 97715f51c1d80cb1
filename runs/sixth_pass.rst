Sixth pass: configuration copy, 8 cycles per pixel, top targets
================================================================

The sixth pass changes the RTL of the band twice and lays both levels out again from synthesis.

- The configuration copy (``rtl/ecf_ring_node.sv``) had loaded while ``frozen_core`` was low. That flag was
  ``cfg_frozen`` through a two-flop synchronizer that the band's core reset held, so it rose two core edges
  after the release and the copy loaded at both while the core already ran. A ``ref_rst_n`` in either cycle
  cleared the snapshot, and the running core took ``LINES`` 256, ``RANK`` 2 and ``FLOW_SHIFT`` 12. The copy
  now loads only while the band's synchronized core reset is asserted, and the synchronizer is gone. No other
  core register loads from ring-domain state: the top's core domain reads nothing from the ring, and the
  band's status crossing runs from the core to the ring.
- The band runs at 8 cycles per pixel again. The trial synthesis gives 40,133 cells at CPP 8 and 40,116 at
  CPP 10 ([synth_cpp.rst](synth_cpp.rst)), so CPP 10 saved no size and gave only 46.0 Mpixel/s.
- ``scripts/check_top_targets.py`` holds the top to its outline ratio, its channels and its pin edges, in CI on
  a top placed on views of the placed band, and in ``make signoff`` on the final top.

The bench's new ``r3_config`` steps pulse ``ref_rst_n`` in the first and in the second core cycle after
``core_rst_out_n`` rises. On the old ring node the run fails at lane 0, word 0 (0000 against 0120); on the new
one it passes.

The first layout and what sign-off found in it
----------------------------------------------

``make band-final band-abstract top-final top-abstract`` from an empty ``build/`` at commit ``2299e2b`` built the
band in 56 minutes. Its whole sign-off (``--record``) failed one check::

    FAIL  crossings    8 of 10 items passed
      fail synchroniser/u_ring.status_acknowledge_reg: ... stage 1 of 2 (u_ring.u_request_sync.sync_stage1_reg)
        must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup0, ...
      fail qualified/u_ring.snapshot_lines[*]_reg: u_ring.cfg_flow_shift[0]_reg takes
        u_ring.snapshot_flow_shift[*]_reg with no select, enable or clock gate that follows from a listed
        synchroniser out of ref_clk ...

- The scan stitching kept a chain from ending on a synchronizer's first stage, but not the ring segment of
  band chain 0, which ends in the lockup latch. The new placement put ``u_request_sync.sync_stage1_reg`` last
  in that segment. ``flow/lib/scan.tcl`` now applies the rule to each domain's segment at both levels, and the
  latch is fed by ``u_request_sync.sync_stage2_reg``. The top was stopped in its clock tree stage, and both
  levels were built again from global placement (commit ``39ab568``).
- The copy's qualifier is now the core reset synchronizer, which the qualified scheme does not take. The
  crossing is listed as scheme ``other`` with its reason, so sign-off prints it as not verified, and the bench
  run ``r3_config`` tests it. A ``--only crossings`` run then passed that entry.

The rest of that run passed. Over the measured part of the workload the band drew 53.62 mW at CPP 8, against
46.28 mW at CPP 10.

The second layout
-----------------

The band of ``39ab568`` (new stitching) routed with 0 violations, and its ECO read setup +0.007 ns and hold
+0.050 ns on its own extraction. Sign-off read less::

    FAIL  slack        57 of 60 items passed
      fail setup/func/slow_1p08V_125C: -0.031639 ns (at least 0), flow_ready to u_output/flow_data[13]_reg/D;
        2 of 12706 endpoints miss, by 0.03771 ns in all

The path is ``flow_ready`` through three hold buffers to ``u_output/_838_`` (``sg13g2_a22oi_1``), which drives
the flop's D with 0.267 ns of slew, so the library setup time is 0.425 ns. On the first layout the ECO had read
+0.060 ns where sign-off read +0.024 ns, so the ECO's reading is about 0.04 ns better than sign-off's on this
band. ``flow/ecf_band/eco.tcl`` now gives the band's ECO a setup margin of 0.10 ns (0.05 before, which the top
keeps) and a second round on the first round's extraction (commit ``f2b0625``). The band was built again from
its ECO stage and the top from its floorplan.

.. list-table:: Band ECO rounds, setup (slow) and hold (fast) on the ECO's own extraction
   :header-rows: 1

   * - round
     - first layout (margin 0.05 ns, one round)
     - second layout, before
     - second layout, margin 0.10 ns and two rounds
   * - r0 (routed)
     - -0.075 / -0.015
     - -0.067 / -0.018
     - -0.067 / -0.018
   * - r1
     - +0.060 / +0.050
     - +0.007 / +0.050
     - +0.095 / +0.050
   * - r2
     -
     -
     - +0.102 / +0.050 (kept)

The band of ``f2b0625``
-----------------------

The band was built again from its ECO stage, and its whole sign-off run at commit ``59b6f2f`` (``-j 7``, 46
minutes beside the top's build) ended in ``SIGNOFF PASS ecf_band: 29 passed``, with the record of the first
layout compared (20 of 20). ``make targets-final`` and ``make four-state`` pass on it.

.. list-table:: The band before and after
   :header-rows: 1

   * - figure
     - 308f88f (CPP 10)
     - first layout, 2299e2b
     - f2b0625
   * - setup, slow, every mode (ns)
     - +0.067
     - +0.024
     - +0.064
   * - setup, typical / fast, ``func`` (ns)
     - +0.556 / +0.794
     -
     - +0.578 / +0.815
   * - hold, fast / typical / slow (ns)
     - +0.025 / +0.089 / +0.181
     - +0.050 / - / -
     - +0.050 / +0.100 / +0.167
   * - power over the workload's measured part (mW)
     - 46.28
     - 53.62
     - 53.63
   * - IR, VDD / VSS (mV)
     - 0.574 / 0.671
     -
     - 1.244 / 0.756
   * - cells placed, cell area (um2)
     - 50,130, 901,027
     - -, 909,380
     - 50,721, 909,356
   * - utilization (plan / sign-off)
     - 53.2% / 64.7%
     -
     - 53.7% / 65.1%
   * - DRC markers, LVS instances
     - 0, 135,046
     - 0, -
     - 0, 135,100
   * - mutants, all / control
     - 29 of 30 / 18 of 20
     - 29 of 30 / 17 of 20
     - 29 of 30 / 18 of 20

The kit's antenna deck with the credit for diodes that only a higher metal joins taken out, run by hand on the
band's GDS as in [handoff_views.rst](handoff_views.rst) (15 minutes with 4 threads), gives no marker on this
band, where it gave two nets at 200.6 and 202.3 on the fifth pass's.

The top
-------

The top was started again from its floorplan on the views of this band (floorplan 8 s, global placement 137
s, placement 115 s, tree 43 s, tree repair 512 s). Its global routing first needed 17 extra iterations to end
without overflow, and then read setup -1.094 ns (TNS -213.440 ns,
``u_solver/u_pipeline.g_stage[8].u_stage.out_control[1]_reg`` to ``g_stage[9].u_stage.out_x[29]_reg``, with
the capture clock 0.44 ns ahead of the launch) before its repair, against -0.223 ns in the run of 308f88f. The
electrical repair found 1,504 slew violations against the top's bound of 0.7 ns and inserted 1,515 buffers;
the setup repair of the worst 10% of 601 failing endpoints ended at -0.200 ns (TNS -2.7 ns), and the hold
repair ended at +0.008 ns in ``func`` and +0.050 ns in ``bypass`` and ``shift``. The incremental route that follows the timing repair
then stopped the stage after 3,977 s::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    Error: global_route_top.tcl, 54 GRT-0116

The stage wrote no congestion report. A copy of the stage script with ``-allow_congestion`` on its two
incremental routes, run by hand on the same tree database outside the flow, repeated the stage to the figure
(setup -1.094 ns before the repair) and ended the second incremental route with ``GRT-0115`` (the same
congestion, as a warning). It wrote no congestion report either, and stopped at the next
``estimate_parasitics -global_routing`` (``EST-0005``), so where the overflow lies is still not known. The next
step is a routed database saved after the repair and a full global route of it with a congestion report, read
against the layout picture, before any change to the stage.

The top's layout, its sign-off, flat timing and the chip's own checks were not reached in this session, so the
top is not signed off at this commit.

The top's global routing, mended
--------------------------------

With ``build/`` empty again, ``make -j2 band-final band-abstract`` at commit ``059f2aa`` rebuilt the band in 51
minutes to the same layout (50,721 cells, 909,355.5 um2 of cell area in ``6_final.metrics``). A top placed on
views of the placed band (``make ci-top-place``, then its tree stages, with 4 threads) gave the stage's first
route, which ended::

    [WARNING GRT-0230] Congestion iterations cannot increase overflow, reached the maximum number of times
    the total overflow can be increased.
    Metal2          150606         90579           60.14%             0 /  1 / 14
    Metal4          368209        205922           55.93%             0 /  1 /  7
    Metal5          468928         54521           11.63%             1 /  0 /  2
    TopMetal1          60028         24325           40.52%             0 /  1 /  8
    Total          1489053        502878           33.77%             1 /  3 / 31
    [ERROR GRT-0116] Global routing finished with congestion.

after 73 extra iterations. Its congestion report (read with a short script that bins the entries) puts 29 of
the 31 overflows in one row of gcells, y = 2,152.8 to 2,160.0 um, across the whole top column (x = 7 to 396
um), each at a usage of one over capacity (19 or 20), vertical, with the solver's nets and the covariance
lanes among the sources. The bands block every signal layer, so the column carries all vertical wiring
between the solver and the four bands, and the row is the cut that most of it crosses. The derate of 0.65 on
Metal2 left 150,606 of its 462,749 tracks. The same first route with Metal2 at 0.5 ended without overflow
after 9 extra iterations (Metal2 217,784 tracks, 54.5% used), and with 0.4 on Metal2 and Metal3 and 0.1 on
Metal4 and TopMetal1 after 3. ``flow/ecf_top/setup.tcl`` now sets Metal2 to 0.5 and leaves the rest
(commit ``b8750c9``).

That commit also followed the repairs' incremental route by a full route that the stage kept. On the routed
band's views the top's first route then needed 6 extra iterations and read setup -1.080 ns (TNS -213.1 ns)
before the repair; the setup repair of the worst 10% of 568 failing endpoints ended at -0.194 ns (TNS -3.4
ns), both incremental routes ended clean, and the full route after them (0 overflow, 1 min 28 s) read
-0.883 ns (TNS -148.8 ns), since it laid the repaired nets out again. The full route now serves only to write
the congestion report and save the database when an incremental route ends with overflow (commit
``7c23590``). Run again from ``4_cts``, the stage ended without overflow in 36 minutes at setup -0.344 ns (TNS
-13.4 ns) and hold +0.049 ns, with 52,651 cells (808,575 um2).

The worst path before the repair, ``g_stage[12].u_stage.out_control[4]_reg`` to
``g_stage[13].u_stage.out_control[3]_reg``, has its capture clock at 3.924 ns against a launch at 4.452 ns.
At the tree stage the core registers of the top are clocked between 4.334 and 4.908 ns (slow corner,
placement parasitics), so up to 0.57 ns of the solver's setup goes to skew. Grouped by register name, most of
the spread lies inside the pipeline's gated stages: stage 12 spans 4.498 to 4.898 ns, stages 11 to 15 each
0.35 to 0.41 ns, while the stage means lie between 4.529 (stage 7) and 4.812 ns (stage 3) and the solver's
plain registers between 4.33 and 4.75 ns. This is the open item of the far registers of stages 9 to 15 on
one gated leaf net each.

The top of ``7c23590``
----------------------

From ``5_1_grt`` the top's build ran on: detailed routing 5,262 s (25,137 violations after the first pass,
4,868 after the second, 0 after the last), antenna routing 838 s, the ECO stage 1,884 s, final and GDS 79 s.
The ECO's rounds, on their own extraction (setup at the slow corner, hold at the fast one):

.. list-table::
   :header-rows: 1

   * - round
     - setup WNS / TNS (ns)
     - hold (ns)
   * - r0, routed
     - -0.225 / -0.776
     - +0.004
   * - r1 (kept: it moves the bands' reference pins)
     - -0.072 / -0.083
     - +0.050
   * - r2, setup margin 0.05 ns
     - -0.092 / -0.101
     - +0.050
   * - r1 again at 0.15 ns, by hand on a copy (6 threads)
     - +0.038 / 0.000
     - +0.050

In r2 the resizer resized one cell and swapped two pins and timed +0.051 ns on its estimate, and 35 nets were
routed again. At 0.15 ns it resized three cells and swapped six pins (+0.172 ns on the estimate, 37 nets
routed again). ``flow/ecf_top/eco.tcl`` now gives the rounds after the first that margin (commit ``a85c593``).
The ECO stage of that commit (``flow/lib/eco_corners.tcl``, 8 threads), run on a copy of the routed database
in a folder of its own, read r0 and r1 exactly as above and ended::

    r2: setup WNS 0.038 ns, TNS 0.000 ns; hold 0.050 ns
    eco: r2 kept

Final, GDS and sign-off have not run on it.

The whole sign-off run of that top (``signoff run signoff/ecf_top.toml -j 8 --record``, 28 minutes beside the
ECO trial) ended::

    FAIL  slack        59 of 60 items passed
      fail setup/func/slow_1p08V_125C: -0.072098 ns (at least 0), u_solver/u_pipeline.g_stage[16].u_stage.out_tag[1]_reg/Q
        to u_solver/butterfly_q[0][17]_reg/D; 2 of 9225 endpoints miss, by 0.08281 ns in all
    SIGNOFF FAIL ecf_top (not signed off): 29 passed; failed: slack; not applicable: frozen, rebuilt, faults, record

The path leaves the stage-16 register through an ``sg13g2_inv_2`` on 153 fF (0.427 ns) and an
``sg13g2_nand2_2`` on 88 fF (0.533 ns); its capture clock comes through five gate-balance cells. Every other
check passed: hold +0.050 ns (fast), +0.093 (typical), +0.160 (slow) in every mode; IR VDD 0.638 mV, VSS
0.766 mV, VDDA 0.236 mV; power 252.1 mW over the workload's measured part with each band at 53.63 mW; 0 DRC
markers (590 rules), LVS 139,769 instances, 57,271 nets and 253 ports; 0 router violations; 48,051
synthesized cells, 38,174 by sign-off's count, 53,403 placed (819,788 um2). The run wrote its 18 figures to
``runs/signoff.csv``. On the same layout ``make own-four-state``, ``own-scan-shift-final`` (8 chip chains of
3,621 to 3,624 flops), ``own-keepout-final``, ``own-targets-final`` and ``own-top-targets-final`` passed.
``make own-flat-timing`` then failed on three items of six runs::

    HOLD fast shift wns -0.135 tns -0.158 ns, worst scan_in[3] to u_solver/u_pipeline.g_stage[10].u_stage.out_x[5]_reg/SCD FAIL
    SETUP slow func wns -0.072 tns -0.083 ns, worst u_solver/u_pipeline.g_stage[16].u_stage.out_tag[1]_reg/Q to u_solver/butterfly_q[0][17]_reg/D FAIL
    HOLD slow shift wns -0.207 tns -0.318 ns, worst scan_in[3] to u_solver/u_pipeline.g_stage[10].u_stage.out_x[5]_reg/SCD FAIL

Hold in ``func`` and ``bypass`` is +0.050 ns at the fast corner, and every band budget is met. The shift miss
is the gap that the ECO's 0.5 ns of input hold margin in ``bypass`` and ``shift`` was set for (``flow/ecf_top/eco.tcl``);
on this top it no longer covers it (its cause is read in the next section). ``make own-clock-tree`` on the same
top passed (forwarded clock 0.948 ns slow, 0.411 ns fast ahead of the top's core registers); the hand-off was
not run to the end on it.

The top of ``6088fea``
----------------------

**The shift hold gap.** Flat timing and the top's own sign-off both time ``scan_in`` against the ``ref_clk``
register nearest the mean clock arrival (sign-off's ``at_mean_arrival``), but over different registers. Flat,
the mean runs over the bands' registers too and picks ``u_band3/u_window/term_high[17]_reg``, clocked at
4.276 ns (slow, early edge); the top's own run picks ``u_solver/fetch_re[16]_reg``, about 0.65 ns later there.
The capture flop ``u_solver/u_pipeline.g_stage[10].u_stage.out_x[5]_reg`` is clocked at 5.489 ns (slow),
through its stage's clock gate. The same input path thus arrives about 0.65 ns earlier against its capture
clock when timed flat. The ECO's 0.5 ns of input hold margin in ``bypass`` and ``shift``, repaired on placement
estimates, left -0.207 ns (slow) and -0.135 ns (fast) flat. Commit ``6088fea`` gives the scan inputs 1.0 ns in
``shift`` and keeps 0.5 ns for the other ports (``flow/ecf_top/eco.tcl``); shift runs at 40 ns with 20 ns of
input delay, so the added delay costs no setup there.

**The ECO stage** ran again from the routed top of ``7c23590`` (``make signoff``, 2,013 s at 8 threads beside
the band's sign-off), with the setup margin of 0.15 ns for the rounds after the first (``a85c593``)::

    r0: setup WNS -0.225 ns, TNS -0.776 ns; hold 0.004 ns
    mode hold shift: worst hold -1.120 ns before, 0.050 ns after, 54 cells added
    r1: setup WNS -0.068 ns, TNS -0.081 ns; hold 0.048 ns
    eco: r1 changed the clock pins of the blocks and is kept over r0
    r2: setup WNS 0.043 ns, TNS 0.000 ns; hold 0.050 ns
    eco: r2 kept

The shift repair of r0 added 54 cells, against 22 at 0.5 ns. Final and GDS took 72 s; the final stage read
+0.342 ns of setup and +0.047 ns of hold on its own estimate, 53,460 cells, 820,733 um2.

**Sign-off.** The whole run in ``make signoff`` read the layout as passing every check but the record, which
still held the figures of ``7c23590``: ``excepted_endpoints`` 927 against 903 recorded, and the other figures moved
with the new ECO (setup from -0.072 to +0.043 ns). Which endpoints the 24 are was not read. The whole run again with ``--record``
(``signoff run signoff/ecf_top.toml -j 8 --record``, its own ``--out``, 29 minutes beside flat timing) ended::

    PASS  slack        60 of 60 items passed
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ecf_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup +0.043 ns (``func``, slow: ``u_solver`` stage 16 to ``butterfly_q[0][17]``), +2.587 ns typical, +3.364 ns
fast; +12.270 ns slow in ``bypass`` and ``shift``. Hold +0.050 ns fast, +0.093 typical, +0.159 slow in every mode.
IR VDD 0.638 mV, VSS 0.766 mV, VDDA 0.236 mV; power 252.1 mW; 0 DRC markers (590 rules); LVS 139,785 instances,
57,322 nets and 253 ports; 0 router violations on 52,782 signal nets.

**Own checks** of that ``make signoff`` (commit ``6088fea``), each PASS: ``four-state``, ``scan-shift-final``
(8 chip chains of 3,621 to 3,624 flops, 28,971 flops), ``keepout-final`` (0 of 139,784 instances in the keep-out,
VDDA 0.236 mV at 4 mA), ``targets-final``, ``top-targets-final`` (1.457:1; three 20.00 um channels, none of
139,781 cells in them; 136 west, 72 east, 42 south pins), ``clock-tree`` (forwarded clock 0.948 ns slow and
0.411 ns fast ahead of the top's core registers), ``handoff``, and ``flat-timing``::

    SETUP slow func wns 0.043 tns 0.000 ns, worst u_solver/u_pipeline.g_stage[16].u_stage.out_tag[1]_reg/Q to u_solver/butterfly_q[0][17]_reg/D PASS
    HOLD slow shift wns 0.146 tns 0.000 ns, worst u_band3/u_ring/core_running_reg/Q to u_band3/u_ring/u_run_sync.sync_stage1_reg/D PASS
    HOLD fast shift wns 0.050 tns 0.000 ns, worst u_solver/diagonal_b[0]_reg/Q to u_solver/diagonal_a[0]_reg/SCD PASS

No ``scan_in`` path is among the 20 worst hold paths of ``shift`` flat (the 20th: +0.052 ns fast, +0.180 ns
slow). Hold in ``func`` and ``bypass`` flat is +0.050 ns fast, and every band budget is met.
