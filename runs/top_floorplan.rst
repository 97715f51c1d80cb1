Top outline and first placement
===============================

The top is a column of four placed bands, R0, with 20 um channels that hold no rows, and a top column on
their west for the solver, the ring head, the reset logic, the clock mux and the PLL. A strip on the east
of the bands carries the flow lanes' port buffers. The bands enter as the abstract of the placed band
(``make band-abstract``: ``write_abstract_lef`` and one Liberty view a corner, each corner in a session of
its own).

Sizing the top column
---------------------

The first top placement used a throwaway solver with the right ports, and a top column of 320 um, the
narrowest that keeps the outline within 1.5:1 (300 um gives 2,733.6 x 4,105.1 um, 1.502:1). The solver RTL
then landed and synthesized to 577,187 um2, so we sized the column from the measured area as for the band.

.. list-table::
   :header-rows: 1

   * - step
     - figure
   * - synthesized top (4,142 flops; ``u_solver`` 577,187 um2)
     - 585,558 um2
   * - sizing figure, 1.4 times
     - 819,781 um2
   * - free area at 52%
     - 1,576,502 um2
   * - free area with a 320 um column (measured)
     - 1,324,921 um2
   * - free area with a 384 um column (measured)
     - 1,586,506 um2
   * - sizing figure over that
     - 51.7%

The die is 2,817.60 x 4,105.08 um (1.46:1): 2.40 um margins, the 384 um column, the band (2,398.56 um) and
a 30 um strip across, and four bands of 1,009.26 um with three channels up.

Floorplan
---------

- ``u_pll`` sits at the south-west corner of the core. Its keep-out, the PLL and 20 um all round, has no
  rows, a placement blockage, and routing obstructions on Metal1 to TopMetal1. Metal2 stays open in the
  strip north of the PLL, where its pins are.
- ``VDDA`` is a TopMetal2 strap of its own from the south edge to the PLL's pin, with a pin at the edge.
  The PLL's ``VSS`` goes north on TopMetal2 to the lowest VSS strap.
- TopMetal2 straps (8 um, 100 um pitch, VSS first) cross the die above the keep-out and are the top's
  supply pins at both ends. A macro grid joins them to each band's TopMetal1 straps. TopMetal1 straps
  (4 um, 60 um pitch) stand in the top column and the east strip, where Metal1 rails feed the cells. The
  keep-out obstruction keeps TopMetal1 off the PLL.
- Sample lanes are on the west edge at each band's sample pins, flow lanes on the east edge at each band's
  flow pins. Ring, ``ref_clk``, resets, ``pll_bypass``, test and scan pins, ``core_clk_out`` and
  ``core_rst_out_n`` are on the south edge between the keep-out and ``u_band3``.
- ``check_power_grid`` finds every shape of VDD, VSS and VDDA connected.

Scan
----

Chip chain 2k + j is a top segment followed by chain j of band k/2. In r3 the top segments hold 549 flops
(one 552) and each band chain 3,073, so the eight chip chains are 3,622 to 3,625 flops long. Segments into a band's chain 0 end
with top ring-domain flops, since that chain starts in the band's ring domain. Four lockup latches sit where
segments pass from core to ring flops.

Placed timing
-------------

.. list-table::
   :header-rows: 1

   * - run
     - solver
     - core_clk WNS (ns)
     - ref_clk WNS (ns)
     - set_max_delay paths (ns)
     - hold (ns)
     - cells
     - utilization
   * - top r1
     - throwaway
     - -0.857
     - 17.3
     - -23.5
     - 0.080
     - 25,245
     - 22.8% (320 um column)
   * - top r2
     - RTL
     - 0.028
     - 17.3
     - -30.9
     - 0.071
     - 42,914
     - 40.7% (384 um column)
   * - top r3
     - RTL, an hour later (47,056 cells synthesized)
     - 0.047
     - 17.2
     - -31.2
     - 0.079
     - 44,194
     - 41.3% (384 um column)
   * - top r4
     - RTL of cea1e5b and later (47,141 cells synthesized)
     - 0.058
     - 17.2
     - -31.2
     - 0.091
     - 44,758
     - 41.6% (384 um column)

The worst core paths of r2 to r4 run inside ``u_solver``, from ``u_pipeline.g_stage[16]`` outputs and
``normalize_count`` to the ``g_off`` stored registers, and all meet. r3 removed 18 chained rebuffer cells. The one failing path is ``test_mode`` through the clock
mux's select to ``core_clk_out``: before the clock tree the mux drives over 1,100 pins unbuffered (43.7 ns in r2),
against the 40 ns bound that the flow's constraints put on ``test_mode``. It says nothing until the tree
is built. The flow keeps the mux and its net away from repair. Before that, repair worked on this path and
stopped on a cloned gate with RSZ-2008.

An earlier r2 attempt, on the solver RTL of an hour before, read -0.60 ns on core_clk. Its worst path ran
through 30 ``rebuffer`` cells in series that ``repair_timing`` had strung on a side path. Taking them out
gave -0.35 ns, so the place and clock tree stages now remove runs of four or more such buffers after each
repair pass.

Not checked
-----------

- The top's constraints leave ``u_band*/cfg_rst_n``, ``u_band*/ref_rst_n``, ``core_clk_out`` and
  ``u_reset/u_lock_sync.sync_stage1_reg/D`` unconstrained, and OpenSTA rejects ``u_pll/LOCK`` as a start
  point (STA-1554). The top's stages list these and go on. The band's stages stop on any such endpoint.
- No clock tree, routing or IR analysis at the top yet. The band abstract comes from the placed band, with
  ideal clocks.
