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

The band's miss at ``f0ec556`` came from the ECO. Its rounds read the constraints before the extracted
parasitics, so ``at_mean_arrival`` picked the port budgets' reference register on ideal wires
(``u_project/eig_arrived_reg``, reached at 2.2444 ns on the routed tree), where sign-off reads its SPEF
first and picks ``u_project/dot_product_sum[3][19]_reg`` at 2.3275 ns. With the same reference, the flow's
SPEF and sign-off's give the same +0.0826 ns on that path. Since ``9c4cffa`` the rounds read the constraints
after the parasitics, and the ECO's reading (+0.094 ns) and sign-off's (+0.095 ns) agree.

Not run
-------

- The top with the diodes has not reached detailed routing, so neither the strict check of its GDS (``make
  antenna-strict``) nor its sign-off has run. The faults that this record is about lie in the top's GDS,
  on band inputs and on the gates that the bands drive; the diodes for them are placed (761 at the tree
  stage of ``dd0da37``) but have not been measured there.
- ``make antenna-cases`` ran in CI of ``dd0da37``: FAIL as required, with the bare gate and the Metal4 diode
  flagged (10 markers) and the Metal1 diode passed.
