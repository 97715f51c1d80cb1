Synthesis settings of ecf_band, judged by placed timing
=======================================================

The first placed band missed the slow corner by 2.78 ns. Every one of its 20 worst paths ended in a
``u_project`` product register (``residual_product[k][35:29]``), and the last 5 ns of each was a chain of
``nand2`` pairs: Yosys maps the carry of every adder as a ripple chain unless a prefix adder is given.
We then placed the band with four settings changed one at a time and kept the best.

Each run is ``make band-place`` (with ``VARIANT`` for the side runs) from the RTL in the tree at the time,
with the flow SDC ``sdc/ecf_band.sdc`` and the floorplan of ``runs/band_floorplan.rst``. The RTL's default
``CYCLES_PER_PIXEL`` moved from 8 to 10 while they ran; by their cell counts r1 was at 8 and r5 at 10. Slack is at the
slow corner after ``repair_design``, with ideal clocks, 5% derates and 300 ps of setup uncertainty.

.. list-table::
   :header-rows: 1

   * - run
     - ABC script
     - adder carry
     - synthesis buffers
     - after placement
     - cells (synthesis)
     - WNS (ns)
     - TNS (ns)
   * - r1
     - area
     - ripple
     - removed
     - repair_design
     - 40,812
     - -2.781
     - -120.8
   * - r2
     - area
     - Han-Carlson
     - removed
     - repair_design
     - 40,103
     - -0.208
     - -0.32
   * - r2b
     - area
     - Han-Carlson
     - removed
     - repair_design, ties merged
     - 40,103
     - -0.500
     - -10.2
   * - r3
     - delay (Yosys default with -D)
     - Han-Carlson
     - removed
     - repair_design
     - 33,332
     - -0.638
     - -3.89
   * - r4
     - area
     - Han-Carlson
     - kept
     - repair_design, ties merged
     - 39,421
     - -1.490
     - -36.4
   * - r5
     - area
     - Han-Carlson
     - removed
     - repair_design, ties merged, one repair_timing pass
     - 40,116
     - -0.120
     - -0.12

- The prefix adder (``synth -extra-map +/choices/han-carlson.v``, from the Yosys installation) gained 2.6 ns.
- The area script beat the delay script by 0.43 ns, although the delay script gave 17% fewer cells.
- Removing the synthesis buffers at the floorplan beat keeping them by about 1 ns.
- r2b differs from r2 only in the tie cells merged after global placement, and moved the worst slack by
  0.3 ns. Its worst paths were the same products, now behind a serial chain of five ``buf_1`` that
  ``repair_design`` built for the fanout limit of 8. One ``repair_timing -setup`` pass at placement sizes
  those chains, and the stage keeps it (r5, 101 s for the whole stage).

In r5 the only failing path is ``ring_in_data[5]`` to ``u_ring/ring_out_data[6]_reg`` (-0.120 ns, ref_clk).
It has seven gates between the pin and the flop, against the band's pin budget of 1.5 ns. That is an RTL
matter, reported to the RTL owner, and the flow leaves it alone.

The RTL kept landing while these ran. r2, r2b and r3 share one RTL (6,146 flops), r1 had 5,828 flops,
r4 5,876 and r5 6,146 again with 13 cells more. So r1 and r4 against the others mix the setting with the
RTL, and the gap they show is larger than any RTL change seen between runs.

Not checked: other prefix adders (Kogge-Stone, Sklansky), hold, which is repaired after the clock tree,
and routing.

In ``runs/runs.csv`` a commit followed by ``+`` means that run built from that commit with later,
uncommitted RTL and flow files in the tree.
