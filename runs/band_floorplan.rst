Band outline and utilization
============================

The band is three macro slots wide and two SRAM rows high, with the logic band between the rows. Its
height is the one free figure, and we set it from the synthesized area as the plan's Floorplan section
asks. Utilization here is the project's figure: standard-cell area (fill and decap aside) over the core
area left free by the macros and their 10 um halos. ``report_utilization`` in ``flow/lib/flow.tcl``
prints it with the tool's figure (cells and macros over the whole core) beside it.

Derivation
----------

The first synthesis of the band RTL (CPP 8, ABC area script) gave 626,954 um2 and 5,828 flops.

.. list-table::
   :header-rows: 1

   * - step
     - figure
   * - synthesized standard-cell area
     - 626,954 um2
   * - scan flops, 5,828 x (68.95 - 48.99) um2
     - +116,318 um2 (743,272 um2, 1.19 times)
   * - clock tree and repair, 15 to 20%
     - 855,000 to 892,000 um2
   * - sizing figure, 1.4 times the synthesized area
     - 877,736 um2
   * - free area at 52%
     - 1,687,954 um2
   * - core width, 3 x 784.48 + 2 x 20 um, on the 0.48 um site grid
     - 2,393.76 um
   * - free area outside the logic band: the south-east bay (794.80 x 201.34 um) and the pocket under
       ``u_sums`` (794.48 x 126.98 um)
     - 260,908 um2
   * - logic band, (1,687,954 - 260,908) / 2,393.76
     - 596 um
   * - core height, 2 x 191.34 + 2 x 10 + 596 um, rounded up to 265 rows of 3.78 um
     - 1,001.70 um
   * - die, with margins of 2.40 um across and one row up and down
     - 2,398.56 x 1,009.26 um

The free area comes out at 1,694,818 um2, so the sizing figure would sit at 51.8%. The 64x64 SRAM stands at
the north edge with the open pocket under it, so that its pins face the logic band like the others.

Measured
--------

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - standard cells
     - cell area (um2)
     - utilization
     - tool's figure
   * - r1
     - floorplan (scan flops in, synthesis buffers out)
     - 44,361
     - 759,740
     - 44.8%
     - 58.8%
   * - r1
     - placed, after repair_design
     - 53,154
     - 833,869
     - 49.2%
     - 61.9%
   * - r5
     - placed, ties merged, one repair_timing pass
     - 45,110
     - 778,784
     - 46.0%
     - 59.6%

The r5 RTL synthesizes to 616,247 um2 and 6,146 flops, within 2% of the sizing figures, so the outline
stands. The clock tree and hold repair are still to come, which the 6 points left to 52% are for. r1 still
gave every unreset flop a tie cell of its own (6,385 ties, 46,000 um2); the flow now merges neighbouring
ties after global placement, up to the fanout limit of 8.

The top
-------

The top's outline follows from the band's and is derived in ``runs/top_floorplan.rst``.

Target check on a bad input
---------------------------

``scripts/check_targets.py`` holds the band to these targets in CI and in ``make targets-final``. To see it
fail, we flipped one north line buffer of the final band (from the clean clone's release run) to ``MX`` with
OpenROAD's Python (``setPlacementStatus("PLACED")``, then ``setOrient("MX")`` on
``u_line_buffer/u_line0.u_macro``, written to a scratch database). The flip about the macro's origin also
moves it down by its height onto placed cells. The check exited 1::

    FAIL  macros         u_line_buffer/u_line0.u_macro is MX, not R0
    FAIL  keepouts       9532 cells inside 5 macro halos of 10 um: hold22313 in the halo of u_line_buffer/u_line0.u_macro, ...
    TARGETS FAIL build/targets_bad/flipped.odb (final), 2 failed

A database path that does not exist ends in ``FAIL  database ... does not exist``. The unchanged database
passes every item (utilization 53.2%).
