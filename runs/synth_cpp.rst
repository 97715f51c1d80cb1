Trial synthesis of ecf_band at 8, 9 and 10 cycles per pixel
===========================================================

We synthesized ``ecf_band`` from the RTL in ``rtl/`` at ``CYCLES_PER_PIXEL`` 8, 9 and 10 with
``make synth-trial``. Each run is the flow's own synthesis (``flow/yosys/synth.tcl``): ``read_slang`` with
the parameter set on the top (``-G``, the slang form of ``chparam``), every unit of the band kept as its own
module, Booth multipliers, Han-Carlson carry for the adders, flops mapped to the slow Liberty and the kit's
ABC area script with a delay target of 8,695 ps. The SRAMs are black boxes from their Liberty views, and the
clock gates stay as instantiated. These are the settings that placed best (``runs/band_synthesis_settings.rst``).

Cells per unit
--------------

Cells are standard cells, buffers and tie cells included.

.. list-table::
   :header-rows: 1

   * - unit
     - CPP 8
     - CPP 9
     - CPP 10
     - flops
   * - ``u_project``
     - 21,421
     - 21,384
     - 21,366
     - 2,226
   * - ``u_cov_accum``
     - 8,557
     - 8,557
     - 8,557
     - 1,771
   * - ``u_window``
     - 5,573
     - 5,573
     - 5,573
     - 980
   * - ``u_input``
     - 1,403
     - 1,446
     - 1,441
     - 403
   * - ``u_line_buffer``
     - 1,274
     - 1,274
     - 1,274
     - 357
   * - ``u_ring``
     - 818
     - 818
     - 818
     - 198
   * - ``u_output``
     - 592
     - 592
     - 592
     - 125
   * - band top level and reset synchronizers
     - 495
     - 495
     - 495
     - 86
   * - total
     - 40,133
     - 40,139
     - 40,116
     - 6,146
   * - total without ``sg13g2_buf_*``
     - 37,722
     - 37,723
     - 37,699
     -
   * - cell area (um2)
     - 617,007
     - 617,170
     - 616,247
     -

A first trial on an earlier RTL, with ripple carry, gave 40,812, 40,979 and 40,645 cells in the same order.

Choice
------

The three counts lie within 0.06% of each other. The specification gives the band ceil(32/CPP) covariance
multipliers and ceil(32/CPP) + ceil(32/CPP) + ceil(8/CPP) projection multipliers, which is 4 and 9 at each
of 8, 9 and 10, so the count cannot fall inside this range. ``u_cov_accum`` is identical at the three
values, and ``u_project`` moves by 55 cells. More cycles per pixel are accepted only for a saving in size,
and CPP 9 or 10 saves none, so the band runs at CPP 8, the planned value, which gives the 57.5 Mpixel/s of
the specification for four bands (46 at CPP 10).

Every value lands at about 2.5 times the 16,000 cells of the size estimate, and 1.5 times the review's
27,000. ``u_project`` holds 53% of the band. The flop count (6,146) is twice the planned 3,000. The band is
therefore sized from the measured area (``runs/band_floorplan.rst``), as the plan asks, and nothing is
padded or cut. The band's limit file allows 1.5 times 32,000 synthesized cells, which 40,116 meets.

Not checked here: counts after scan insertion and repair, which the placed runs give.
