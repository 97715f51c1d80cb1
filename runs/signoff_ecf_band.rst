Band sign-off, first full pass
==============================

``signoff run signoff/ecf_band.toml -j 6`` on ``build/ecf_band/6_final.odb`` and ``6_final.gds`` (built at commit
``d84b511``), whole, 4,482 s, most of it in the DRC decks. The verdict was
SIGNOFF FAIL: 24 checks passed; slack, clocks, electrical, gatesim and record failed. Every miss stands in
``signoff/pending``.

Passed: lock, design, size, structure, placement, equiv, crossings, antenna, bench, grid, routing (0 router
violations), parasitics, corners, coverage (99.88% lines, 99.72% branches), lvs, macros, exceptions, power,
constrained, sdc, ir, rtl, mutants (29 of 30, 18 of 20) and drc (main and extra rules, 0 markers).

.. list-table:: Worst slack (ns) and failing endpoints
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - ``func``
     - slow
     - -0.257 (81 endpoints, TNS -10.72)
     - +0.088
   * - ``func``
     - typical
     - +0.292
     - -0.019 (1)
   * - ``func``
     - fast
     - +0.617
     - -0.074 (6, TNS -0.163)
   * - ``bypass``
     - slow, typical, fast
     - -0.257, +0.292, +0.617
     - +0.088, -0.019, -0.074
   * - ``shift``
     - slow
     - -1.134 (``scan_out[0]``); 81 register endpoints as in ``func``
     - -1.374 (19)
   * - ``shift``
     - typical
     - -0.297
     - -0.902 (21)
   * - ``shift``
     - fast
     - +0.177
     - -0.659 (26)

Other figures: die 2,398.56 x 1,009.26 um, 49,608 placed cells (892,529 um2), sign-off utilisation 64.4%,
wire 2,468,610 um, power 39.07 mW in the workload, static IR drop 1.30 mV (0.109%), clock latency 2.275 ns
(``core_clk``, slow), clock skew 0.656 ns, port skew 0.171 ns, clock-pin slew 191 ps at the typical corner.

Causes
------

- Setup at the slow corner: only the band's input pin registers (``eig_data``, ``samp_data``) miss. Their
  clock branch, the one without a clock gate, runs 0.22 ns ahead of the mean arrival at the slow corner and
  0.22 ns behind it at the fast corner. Hold repair put two ``sg13g2_dlygate4sd1_1`` on each path, and the
  1.5 ns budget then has no room at the slow corner.
- Hold at the typical and fast corners: SRAM address paths in ``u_line_buffer``, repaired on estimated
  parasitics only.
- Shift mode: chain 1 begins and chain 0 ends on core registers, while the scan ports' budgets count from the
  mean arrival of ``ref_clk``, 1.6 ns earlier than that of ``core_clk``.
- Electrical: eight SRAM ``A_DOUT`` nets at up to 84.5 fF against 64 fF after detailed routing, and eleven
  clock nets with a fanout of 32 where the tree builder gave a small tree's root every leaf. The slew miss at
  ``u_project/residual_imag_load_reg/CLK`` lies behind one of them.
- gatesim: the PLL model's divider assertion fired at 20 ns in two random-start seeds, during the first
  reset. The model now reads the rule from the end of the first PLL reset and 1 ps after a change
  (``views/ecf_pll/ecf_pll_model.sv``); the gatesim rerun is in the README.
- record: ``runs/signoff.csv`` had no row, because this was not a ``--record`` run.
