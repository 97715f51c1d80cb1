Antenna diodes for gates inside hardened blocks and at SRAM inputs
==================================================================

The antenna rule of the technology LEF sums a gate's metal area layer by layer over its gate area, and counts
a driver or a diode only from the metal that joins it to the gate. ``check_antennas`` and the router read the
views: the band's abstract and the SRAMs' LEF state no antenna figures for the gates inside them, and the
PLL is a black box with no driver in the GDS. Such gates are judged in the GDS only, where the kit's KLayout
antenna deck excuses a whole net as soon as a diode lies anywhere on it, so a long lower-metal wire on a gate
passes when only a higher metal joins the diode or the driver.

The flow
--------

The tree stage (``flow/lib/cts_repair.tcl``, section ANTENNA DIODES) places an ``sg13g2_antennanp`` diode
after its hold repair, at the pin or gate and legalized beside it, so that no repair buffer stands between a
diode and its pin:

- band (``flow/ecf_band/setup.tcl``): beside each input pin of both SRAM masters, whose own wire takes part of
  the limit beyond what their LEF states, and beside each gate that an input port drives, where the top's
  wire ends;
- top (``flow/ecf_top/setup.tcl``): beside each input pin of the band, beside each gate that a band or the PLL
  drives, and beside each gate that an input port drives.

In the build of commit ``f0ec556`` from an empty ``build/`` on a machine with 15 cores at 2.0 GHz (log of
``4_cts``), the band has 1,500 diodes and the top 761. The band's tree stage reads setup -0.004 ns and hold
+0.049 ns on its estimate, the top's +0.054 ns and +0.048 ns.

The strict check
----------------

``scripts/antenna_strict.py`` writes, at each run and outside the repository, a copy of the kit's deck in
which a diode or a driver counts for a layer only where metal no higher than that layer joins it to the gate,
runs it on a GDS and fails on any marker, and on any problem of the run or of its report.
``make antenna-strict`` runs it on the top's GDS, with the bands and SRAMs inside, as an own check of
``make signoff``; ``make antenna-cases`` in CI holds it to three drawn gates of ratio 388.5: it must flag the
bare gate and the one whose diode only Metal4 joins, and pass the one whose diode Metal1 joins.

Results
-------

The builds of this record ran on a machine with 15 cores at 2.0 GHz, 8 threads a stage.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - strict check, band GDS of ``7326361``
     - 31 rules, 0 markers, PASS
   * - band sign-off ``--record``, ``15c995c`` (built on another machine of the same kind)
     - **SIGNOFF PASS**, 28 checks; setup +0.000314 ns, hold +0.050872 ns
   * - band sign-off, ``f0ec556`` from an empty ``build/`` (``make signoff``)
     - SIGNOFF FAIL: slack, -0.000561 ns at the slow corner in every mode (``cov_ready`` to
       ``u_window/cov_data[13]_reg/D``); 28 checks passed, the record 20 of 20
   * - band ECO of ``9c4cffa`` on the routed band of ``f0ec556``
     - rounds r0 -0.133 ns, r1 -0.003 ns, r2 +0.094 ns kept, hold +0.051 ns; two slew buffers at
       ``u_line2`` ``A_DIN[31]`` and ``A_DIN[30]`` (0.613 and 0.598 ns before)
   * - band sign-off ``--record``, ``9c4cffa``
     - **SIGNOFF PASS**, 28 checks; setup +0.09522 ns (slow, every mode), hold +0.050872 ns (fast); 0 antenna
       nets; 0 DRC markers (862 rules); LVS clean (136,211 instances, 57,377 nets); 52,355 cells placed,
       919,574 um2; 53.66 mW; IR VDD 1.24 mV, VSS 0.755 mV
   * - strict check, band GDS of ``9c4cffa``
     - 31 rules, 0 markers, PASS (21 minutes with 3 threads)
   * - ``make targets-final``, band of ``9c4cffa``
     - FAIL: utilization 54.3% against its window of 50 to 54% (53.7% on the band of ``f2b0625``, before the
       diodes); macros, halos, pins, chains and layers pass
   * - ``scripts/scan_shift.py --level ecf_band``, band of ``9c4cffa``
     - PASS: 2 chains of 3,072 flops shifted whole
   * - top, ``f0ec556`` (``make signoff``)
     - global routing stopped after 1,930 s: the incremental route after the timing repair ended with
       overflow (GRT-0116); the full route that the stage then ran for its report ended with none
   * - top global routing of ``dd0da37`` on a copy of the tree stage of ``f0ec556``
     - GRT-0116 again; the full route stood, the second repair's incremental route ended without overflow;
       setup -0.582 ns (TNS -39.022 ns), hold +0.050 ns, 2,766 s
   * - top, ``dd0da37`` on the band of ``9c4cffa``
     - tree stage: 761 diodes, setup +0.054 ns, hold +0.048 ns; global routing: GRT-0116, full route, then
       the second repair (from -0.861 ns) stopped in the router after 2,161 s (GRT-0228, a horizontal edge
       usage of 65535 against 5100 at (24, 562))
   * - top global routing of ``2f394d2`` with ``-congestion_iterations 100 -resistance_aware`` given to
       ``-end_incremental`` (two runs, one of them also with ``-end_incremental`` unchanged after the
       electrical repair)
     - GRT-0116 again after the timing repair (setup -0.195 and -0.212 ns at the repair's end); the second
       ``-end_incremental``, with ``-allow_congestion``, that was to close the router's incremental mode
       crashed in both (signal 11 in ``GlobalRouter::endIncremental``), after 2,062 and 2,077 s
   * - top global routing of ``d93ba19`` with Metal2 at 0.5
     - both incremental routes, with ``-allow_congestion``, left 0 congested gcells; repair ended at setup
       -0.195 ns and hold +0.050 ns; the antenna repair put 27 jumpers on 25 nets and then diodes, after which
       the last estimate stopped the stage (EST-0005: the router held no routes), cause not known
   * - top global routing of ``d93ba19`` (Metal2 at 0.45)
     - 0 congested gcells after both incremental routes; the antenna repair put 30 jumpers on 27 nets and
       265, 10, 1 and 3 diodes; setup -0.178 ns (TNS -2.060 ns), hold +0.0017 ns on the estimate, 52,616
       cells, 806,499 um2, 0 antenna violations, 1,854 s. The same stage on a second build of the tree stage
       from the same inputs, whose diodes are numbered in another order (same cell count, area and slack),
       ended with the same figures
   * - top of ``d93ba19``, from its global routing on
     - detailed routing 6,271 s (37,410 violations after the first pass, 5,851 after the second, 0 at the
       end); antenna routing 654 s, 0 violations; ECO 2,783 s, rounds r0 setup +0.172 ns and hold -0.034 ns,
       r1 +0.172 and +0.048 ns, r2 +0.172 and +0.051 ns (kept); final 90 s, GDS 14 s; 53,325 cells, 817,489
       um2 (51.5%)
   * - ``make top-targets-final``, top of ``d93ba19``
     - PASS: outline 1.457:1, three channels of 20.00 um with none of 139,905 instances in them, pin edges
   * - strict check on a GDS streamed from the top's antenna-routing stage (``5_3_route``, before the ECO)
       of ``d93ba19``, with the flow's streamer and inputs
     - 31 rules, 8 markers, FAIL (48 minutes with 6 threads): one net at a cumulative ratio of 201.4 from
       Metal4 up (Ant.b_Metal4 to Ant.b_TopMetal2, two gate shapes each), at (366.660, 2612.460) and
       (365.305, 2614.160) um in ``ecf_top``, both inside ``u_solver/_68989_`` (``sg13g2_a22oi_1``), a gate
       of the top's own logic. No marker inside a band or an SRAM
   * - strict check of the top's GDS of ``d93ba19`` (``make antenna-strict``)
     - 31 rules, 8 markers, FAIL (52 minutes with 6 threads): the same net, at the same places and ratio
       (201.4 from Metal4 up) as before the ECO; no marker inside a band or an SRAM. The fault that sign-off
       had not seen on ``u_band3/samp_data[3]`` (306 on Metal3) is not among them
   * - ``scripts/pll_keepout.py`` on the final top of ``d93ba19``
     - KEEPOUT PASS: no TopMetal1 over the keep-out, ``VDDA`` isolated, 0.236 mV (0.020%) at 4 mA
   * - ``scripts/scan_shift.py --level ecf_top`` on the final netlists of top ``d93ba19`` and band ``9c4cffa``
     - SCAN PASS: 8 chains of 3,621 to 3,624 flops (spread 0.1%), 28,971 flops, 8 band chains each behind one
       top segment, shifted whole (193 s)
   * - ``make flat-timing``, top ``d93ba19`` on band ``9c4cffa`` (sign-off's netlists and parasitics)
     - PASS at slow and fast in ``func``, ``bypass`` and ``shift`` (18 to 20 items each, 20 minutes): setup
       +0.172 ns (slow, ``func``), hold +0.051 ns (fast, every mode), +0.139 ns (slow, ``bypass`` and
       ``shift``); every band budget met
   * - top sign-off ``--record``, ``d93ba19``
     - open when this record was written: 26 checks PASS (slack 60 of 60; antenna, electrical, routing,
       power, IR, equivalence, gate-level simulation, crossings, mutants, coverage and the rest), DRC and LVS
       not ended after an hour. From its timing reports: setup +0.172 ns (slow, ``func``), +2.626 ns
       typical, +3.352 ns fast, +12.541 ns slow in ``bypass`` and ``shift``; hold +0.0506 ns (fast), +0.104
       ns (typical), +0.183 ns (slow), every mode. IR: VDD 1.02 mV (0.09%), VSS 0.605 mV, ``VDDA`` 0.232 mV

The band's miss at ``f0ec556`` came from the ECO. Its rounds read the constraints before the extracted
parasitics, so ``at_mean_arrival`` picked the port budgets' reference register on ideal wires
(``u_project/eig_arrived_reg``, reached at 2.2444 ns on the routed tree), where sign-off reads its SPEF
first and picks ``u_project/dot_product_sum[3][19]_reg`` at 2.3275 ns. With the same reference, the flow's
SPEF and sign-off's give the same +0.0826 ns on that path. Since ``9c4cffa`` the rounds read the constraints
after the parasitics, and the ECO's reading (+0.094 ns) and sign-off's (+0.095 ns) agree.

Not run
-------

- The top with the diodes has not been through ``make signoff`` whole, nor its hand-off views (``make
  handoff``); its sign-off's DRC and LVS had not ended, so the top's verdict with the diodes is open and
  its record in ``runs/signoff.csv`` is still that of ``6088fea``. ``make clock-tree`` PASSES on it. ``make keepout-final`` and ``make scan-shift-final`` were not run through make,
  whose dependencies would have built the top again after a comment of ``flow/ecf_top/setup.tcl`` changed
  (commit ``4ea3a59``); their scripts ran by hand on the same final databases and netlists.
- The strict check's one marker (201.4) stands: no layout stage ran after it. Sign-off's notes
  (``signoff help closing``) let a ratio up to 220 stand for this copy of the deck; the check fails on any
  marker, and ``make antenna-strict`` FAILS.
- ``make antenna-cases`` ran in CI of ``dd0da37`` and in a clean clone of ``d93ba19``'s tree: FAIL as
  required, with the bare gate and the Metal4 diode flagged and the Metal1 diode passed.
