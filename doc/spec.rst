Ranohira-ECF specification
==========================

Ranohira-ECF is the eigen-clutter flow filter of the angiography processor, in IHP SG13G2 at 115 MHz. It
takes four sample lanes, one for each 256-pixel depth band of a 1,024-pixel A-line. Each band partition
(``ecf_band``, instances ``u_band0`` to ``u_band3``) keeps four lateral lines of four-sample ensembles,
builds the 4x4 Hermitian covariance of a sliding five-line window, and removes the one or two dominant
eigenvectors (static tissue) from the center line. The residual power leaves as one 16-bit flow word per
pixel. One eigen solver in the top (``ecf_top``) serves all four bands. The top also holds the PLL black box
(``u_pll``), the clock mux, the reset logic and the head of the register ring.

Ports, link formats and registers are in the interface note. This note gives the behaviour, the arithmetic,
the schedule, clocking and resets, and the floorplan.

Data flow in a band
-------------------

A beat is 32 bits, I in [31:16] and Q in [15:0]. A pixel is four consecutive beats, B-scans 0 to 3, and we
write its samples x_0 .. x_3 (x_b = I_b + jQ_b). A line is 256 pixels in depth order (1,024 beats), and a
frame is ``LINES`` lines. The band accepts at most one pixel every ``CYCLES_PER_PIXEL`` (CPP) core cycles on
average, and sustains exactly that rate when neither lane stalls.

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ``ecf_band_input``
     - lane skid buffer, packs two beats into one 64-bit word, writes the incoming line to its buffer,
       passes each pixel to the covariance unit
   * - ``ecf_line_buffer``
     - four 512x64 SRAMs used as a ring of lines, pending flags and the read-before-write interlock
   * - ``ecf_cov_accum``
     - x x^H per pixel and the 16 line accumulators
   * - ``ecf_window``
     - line sum to block floating point, the 64x64 line-sum SRAM, the five-line window sum, the covariance
       link
   * - ``ecf_project``
     - two eigenvector register sets, the rank-1 or rank-2 projection and the residual power
   * - ``ecf_band_output``
     - flow lane register and skid buffer
   * - ``ecf_ring_node``
     - the band's ring node, registers, configuration snapshot and status crossing

Frames and windows
^^^^^^^^^^^^^^^^^^

Each band numbers lines 0 to ``LINES``-1 from its own core reset, and starts line 0 of a new frame after line
``LINES``-1. The window of center line c is lines c-2 to c+2 of one frame, so centers 2 to ``LINES``-3 give
flow, and the first and last two lines of a frame give none. A frame therefore carries (``LINES``-4) x 256 flow
words, center by center in pixel order. When line L completes (its last beat is accepted) and L >= 4, the
window of center L-2 closes and its covariance is sent to the solver.

Frame position is known only from reset. The upstream and the flow receiver restart their frames while
``core_rst_out_n`` is low, which covers every cause of a core reset.

Configuration
^^^^^^^^^^^^^

``LINES``, ``RANK`` and ``FLOW_SHIFT`` reach the core through the snapshot and copy given in the interface note.
They are static while the core runs, so every band applies the same values from line 0 of its first frame,
and the reference model needs no timing.

Line buffer schedule
^^^^^^^^^^^^^^^^^^^^

Line L is written to buffer L mod 4, counting lines continuously across frames. When line c+2 completes, the
buffers hold c-1, c, c+1 and c+2, and line c+3 overwrites c-1.

- Each buffer has a pending flag. It is set when its line becomes a center with a closed window (that is,
  when line c+2 completes), and cleared when the projection's last pixel of that line has finished with the
  eigenvectors.
- While the flag is set, the write of pixel p of that buffer waits until projection has read pixel p, and
  the write of pixel 255 waits until the flag is clear.
- Lines that are never centers (the first and last two of a frame) are never pending, so their buffers are
  overwritten freely.
- Projection of center c starts when its eigenvectors have arrived and projection of the previous center has
  read its last pixel.

A stalled flow lane therefore stalls projection, which holds ``samp_ready`` low, and late eigenvectors stall
the sample lane in the same way. ``STALLS`` counts the cycles in which the interlock holds the lane.

Two eigenvector register sets are enough. V(c) and V(c+1) occupy the two sets. V(c+2) needs the window of
c+2, which closes when line c+4 completes, and line c+4 cannot complete before the projection of c has
finished with V(c). ``eig_ready`` is therefore high whenever the band's core domain is out of reset, and one
band's stalled flow lane never holds the shared solver.

Arithmetic
----------

The word lengths follow *Digital Signal Processing Integrated Circuits (DSP ICs)*, Chapter 10 (the
intermediate word about six bits longer than the data, the kernel word no longer than the data) and
Appendix C (block floating point for dynamic range). Every narrowing saturates. ``>>>`` is an arithmetic
shift right (rounding toward minus infinity), sat_n(z) clamps z to the n-bit two's complement range, and
round_s(z) = (z + 2^(s-1)) >>> s.

Covariance
^^^^^^^^^^

Per pixel, the band forms the upper triangle of x x^H, exactly. For p < q:

- diagonal d_p = I_p^2 + Q_p^2 (33 bits, non-negative)
- Re r_pq = I_p I_q + Q_p Q_q
- Im r_pq = Q_p I_q - I_p Q_q

These are 32 products of 16x16 bits. The 16 line accumulators (d_0 .. d_3, then Re and Im of r_01, r_02, r_03,
r_12, r_13, r_23) sum them over the 256 pixels of a line in 42-bit two's complement, which is exact.

Line sum
^^^^^^^^

A line's 16 sums s_k become a block floating point value: e is the smallest shift in 0 .. 10 for which every
s_k >>> e lies in the 32-bit range, and the mantissas are m_k = s_k >>> e. The 64x64 SRAM holds the mantissas
(eight words of two mantissas, the lower index in [31:0]) and the exponent (a ninth word), for up to seven
lines.

Window sum
^^^^^^^^^^

For center c, with the five line sums (m_ik, e_i) of lines c-2 .. c+2, E = max e_i and the aligned sums are
w_k = sum over i of (m_ik >>> (E - e_i)), exact in 35 bits. The second shift f is the smallest in 0 .. 3 for which
every w_k >>> f lies in the 32-bit range, and the covariance mantissas are a_k = w_k >>> f, sent in link order.
The exponent E + f is not sent, because eigenvectors do not depend on scale.

Solver
^^^^^^

The solver is specified in full in the solver note (``doc/solver.rst``). It normalizes the 16 mantissas to
27-bit fixed point with the largest diagonal entry three bits below full scale, runs exactly three sweeps of
complex Jacobi rotations in the parallel cyclic order {(0,1),(2,3)}, {(0,2),(1,3)}, {(0,3),(1,2)}, keeps V
in Q2.22, and returns the columns of V of the two largest diagonal entries, rounded and saturated to Q1.15.

Projection
^^^^^^^^^^

For each pixel, with x_i from the line buffer and v_k (k = 1, or k = 1 and 2) in Q1.15:

- c_k = sat20(round15(sum over i of conj(v_ki) x_i)), for the real and imaginary part each. The sums are exact
  (35 bits): Re = vr xr + vi xi, Im = vr xi - vi xr.
- y_i = sat18(x_i - round15(sum over k of v_ki c_k)), per part, with round15 applied to the exact sum over k
  (Re = vr cr - vi ci, Im = vr ci + vi cr) before the subtraction.
- P = sum over i of (Re y_i)^2 + (Im y_i)^2, exact (38 bits, unsigned).
- flow = min(P >> ``FLOW_SHIFT``, 65,535).

Products per pixel are 32 for the covariance and 32r + 8 for rank r. The band has ceil(32 / CPP) covariance
multipliers and ceil(32 / CPP) + ceil(32 / CPP) + ceil(8 / CPP) projection multipliers. CPP sets these counts
and the schedule, and nothing else, so the results do not depend on it.

Reference model
^^^^^^^^^^^^^^^

``model/`` holds the reference model in Python, bit-exact with the RTL for every step above, including the
solver's three sweeps. ``model/gen_cases.py`` writes the testbench's cases into ``tests/cases/``.

Latencies
---------

The solver takes at most 448 core cycles per band, from a covariance's last beat to the eigenvectors' last
beat. Eigenvectors for all four bands reach their partitions within 2,048 cycles of the last sample of a
window, because the line buffer holds no fifth line. A band absorbs less than that. Pixel 255 of line c+4
waits until the projection's last pixel of c has finished with its eigenvectors (Line buffer schedule), and
projection start, the last read and the buffer's release take 17 cycles of the 256 x CPP. At CPP 8,
eigenvectors whose last beat comes up to 2,031 cycles after the window's last sample therefore cost nothing,
and each cycle beyond that holds ``samp_ready`` low for one more cycle in line c+4 (at its end for the first 23
cycles beyond, at its start for the rest) and adds one to ``STALLS``.

.. list-table:: Round trip at CPP 8 with all four windows closing in one cycle
   :header-rows: 1

   * - item
     - first band served
     - fourth band served
   * - last beat waits for its pixel slot (CPP - 4)
     - 4
     - 4
   * - last pixel's products and line sum
     - 13
     - 13
   * - line store, five-line window sum and normalization
     - 54
     - 54
   * - ``cov_valid`` register
     - 1
     - 1
   * - covariance transfer (request, ``cov_ready`` and 16 beats)
     - 17
     - 17
   * - waiting for the solver (three solves ahead, granted 3 cycles before the last one ends)
     - 0
     - 1,296
   * - solve, as ``SOLVE_MAX`` counts it
     - 433
     - 436
   * - total, against 2,031 in the band and 2,048 in the specification
     - 522
     - 1,821

The solver starts a solve every 433 cycles, so the four bands wait 522, 955, 1,388 and 1,821 cycles. A band
served alone waits 514 + CPP cycles. ``EIG_WAIT_MAX`` counts from two cycles after the last sample's
acceptance to two cycles after the eigenvectors' last beat, so the link registers back add nothing. The
solver note gives the cycle count of a solve. The testbench's workload run reads ``SOLVE_MAX`` 436 and
``EIG_WAIT_MAX`` 1,821.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - mode
     - pins held
     - core clock
     - ring clock
   * - ``func``
     - ``pll_bypass`` = 0, ``test_mode`` = 0, ``scan_en`` = 0
     - ``core_clk`` from the PLL, 115 MHz (8.695 ns)
     - ``ref_clk``, 25 MHz
   * - ``bypass``
     - ``pll_bypass`` = 1, ``test_mode`` = 0, ``scan_en`` = 0
     - ``ref_clk`` through the mux
     - ``ref_clk``
   * - ``shift``
     - ``test_mode`` = 1, ``scan_en`` = 1
     - ``ref_clk`` through the mux
     - ``ref_clk``

``ecf_clock_mux`` selects ``ref_clk`` while ``pll_bypass`` or ``test_mode`` is high. ``pll_bypass`` and
``test_mode`` are static, and change only while both resets are asserted. In ``func`` the two clocks are
asynchronous. Every crossing is a two-flop synchronizer or data held stable and qualified by one, bounded by a
maximum delay of one destination period. ``core_clk_out`` forwards the mux output.

Resets
^^^^^^

Both reset pins are asynchronous in assertion. Each band and the top synchronize deassertion locally for each
domain with two flops. In ``test_mode`` the synchronizers are bypassed, so that reset stays controllable.

.. list-table::
   :header-rows: 1

   * - reset alone
     - ``func``
     - ``bypass``
   * - ``ref_rst_n``
     - ring, ring registers and snapshot to reset values; PLL reset, so lock is lost and the core domain is
       reset until lock returns
     - ring, ring registers and snapshot to reset values; the core keeps running on its copy
   * - ``core_rst_n``
     - datapath, solver and counters reset; the snapshot reloads; the core restarts at line 0 of a frame
     - the same
   * - ``PLL_CTRL.RESET``
     - PLL reset, so the core domain is reset until lock returns
     - PLL reset only

- The core domain is reset while ``core_rst_n`` is low, and in ``func`` also while the top's synchronized
  ``LOCK`` is low. The top drives this combined reset to every band's ``core_rst_n`` and the pin alone to every
  band's ``cfg_rst_n``.
- A band's core reset is released two core cycles after both its ``core_rst_n`` input is high and its ring
  domain has seen ``cfg_rst_n`` high. The top's core domain and ``core_rst_out_n`` follow the same rule.
  ``cfg_rst_n`` is seen whether or not ``ref_rst_n`` is low, so a core released under ``ref_rst_n`` runs on
  the reset values.
- While the core domain is in reset, no lane or link accepts a transfer: ``samp_ready``, ``flow_valid``,
  ``cov_valid``, ``eig_ready`` and the solver's ``cov_ready`` and ``eig_valid`` are low. While a ring node is in
  reset, its ring outputs are low.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - reset
     - minimum low time
     - what it must clear
   * - ``ref_rst_n``
     - 4 ``ref_clk`` cycles (160 ns)
     - the ring's two-cycle nodes and the reset synchronizers of every ring domain
   * - ``core_rst_n``
     - 4 ``ref_clk`` cycles (160 ns)
     - the snapshot load (two synchronizer stages and one load cycle) and every core pipeline, which resets
       asynchronously

Writes that must reach the core at a ``core_rst_n`` pulse end at least 4 ``ref_clk`` cycles before it rises.

PLL
^^^

The PLL's ``RESET`` is high while the top's synchronized ``ref_rst_n`` is low, while ``PLL_CTRL.RESET`` is 1, or
in ``test_mode``. Divider writes are ignored unless ``PLL_CTRL.RESET`` is already 1, so the dividers change
only under PLL reset, in every mode. ``LOCK`` is synchronized into the ring domain at the top. The divider pins
have a written false path for that reason. The reset values give 25 MHz x 46 / (1 x 10) = 115 MHz.

Test
----

Full scan with ``sg13g2_sdfrbp_1``. Each band has two chains, and the top stitches eight chip chains, each a
top segment followed by one band chain. Shift runs on ``ref_clk`` at 25 MHz. Clock gates are
``sg13g2_slgcp_1`` behind ``ecf_clock_gate``, with the test enable on ``test_mode``, on the projection,
covariance and solver registers. A chain passes from the ring domain to the core domain only through a lockup
latch (``sg13g2_dllrq_1``), so that chains stay within 10% of each other, and no chain ends on a
synchronizer's first stage.

Floorplan
---------

The die is a column of four bands with a top column on the west. Samples enter on the west edge and cross
the top column to each band's west end. Flow leaves each band's east end straight to the east edge. The PLL,
the clock mux and the clock root sit at the foot of the top column, and the solver halfway up it, so that no
band's west end is more than about 1.3 mm from it. All four bands are placed R0, with 20 um channels that hold
no cells.

Band
^^^^

The band is three macro slots wide. The 64x64 and two 512x64 SRAMs stand along the north edge (R0), and two
512x64 along the south edge (MX), so that every SRAM's pins face the logic band between the rows. The third
south slot is a logic bay for the projection. Samples, links, ring, clocks, resets and scan are on the west
edge, flow on the east edge. Every macro has a 10 um halo.

We size the band from its measured synthesis, because the first count came out at 2.5 times the estimate
(runs, trial synthesis). Utilization is our own figure: standard-cell area, fill and decap aside, over the
core area left free by the macros and their halos. Sign-off's ``utilisation_pct`` counts macros over the whole
core and reads higher, so both are reported.

.. list-table:: Band outline
   :header-rows: 1

   * - item
     - value
   * - sizing area, 1.4 times the synthesized area (scan flops, then 15 to 20% for the tree and repair)
     - 877,736 um2
   * - free area at 52% utilization
     - 1,687,954 um2
   * - core width, three slots of 784.48 um and two 20 um gaps
     - 2,393.76 um
   * - free area beside the macros (south-east bay, pocket under the 64x64)
     - 260,908 um2
   * - logic band, (1,687,954 - 260,908) / 2,393.76
     - 596 um
   * - core height, 2 x 191.34 + 2 x 10 + 596 um on the 3.78 um row grid
     - 1,001.70 um
   * - band die
     - 2,398.56 x 1,009.26 um

Top
^^^

The top column holds the solver, which synthesized to 577,187 um2, so it is sized like the band: 1.4 times the
synthesized top area at 52% gives a column of 384 um. A 30 um strip on the east holds the flow lanes' port
buffers. Four bands and three channels then give a die of 2,817.60 x 4,105.08 um (1.46:1), inside the 1.5:1
limit. The PLL (160 x 160 um) sits in the south-west corner with a 20 um halo free of cells, and
nothing routes over it below TopMetal2 but the wires to its pins. Its ``VDDA`` comes in on its own TopMetal2
straps from the south edge and is never joined to ``VDD``. Ring, reference clock, resets and test pins are on
the south edge between the PLL and the foot of ``u_band3``, sample pins on the west edge and flow pins on the
east edge, each at its band's height.

Power
^^^^^

.. list-table::
   :header-rows: 1

   * - level
     - grid
   * - band
     - Metal1 rails joined by via stacks to TopMetal1 straps, which are the band's supply pins, and a Metal5
       macro grid across the SRAMs' Metal4 supply pins up to TopMetal1. Metal5 carries no straps over the
       logic
   * - top
     - Metal1 rails in the top column, TopMetal1 straps, TopMetal2 straps across the die joined to the bands'
       TopMetal1 by a macro grid, no TopMetal1 over the PLL keep-out
   * - PLL
     - ``VDDA`` alone on TopMetal2 straps from the south edge

The 3% static IR limit per digital rail is shared out as 1.5% in the band and 1.5% at the top, because the
drops of the two levels add. The top's IR analysis must draw the bands' own current. Sign-off takes each band
copy's power from the band's own run, and the hand-off Liberty views of both levels state the level's
workload power as a static draw, as the PLL's view states its 4 mA on ``VDDA``.
