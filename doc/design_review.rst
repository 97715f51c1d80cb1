Design review
=============

The architecture was reviewed before design work from the requirements and the architecture alone, by working
concrete cases through it. A second reading of the same documents added R11 to R15. Every finding below was shown
with a failing case, and the specification has the fix. The last column names the test or run that covers it and
says whether it has run.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 26 28

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - The window sum is normalized to full scale and rotations gather the trace on one diagonal entry. For tissue
       proportional to (1, 1, 0.8, 0.8), step 1 gives a_00 = 2.0 and a_02 = 1.6, both saturate, and the returned
       eigenvector is (0.5, 0.5, 0.5, 0.5) instead of (0.552, 0.552, 0.442, 0.442). The residual is -19 dB of tissue
       instead of quantization noise.
     - serious
     - Three guard bits in the solver (27-bit words, largest diagonal three bits below full scale), V in Q2.22.
     - Model tests against a double-precision solve with that window and with a 30 degree bulk phase step; bench run
       ``r1_tissue`` bit-exact to the model.
   * - R2
     - With one eigenvector register per band, V(c+1) arrives before projection of c has read pixel 255, so the band
       must refuse it. With band 0's flow lane stalled for 300 cycles, band 3's eigenvectors arrive after 2,092 cycles
       and one flow lane stalls all four sample lanes.
     - serious
     - Two eigenvector register sets per band, swapped at the start of each center line. ``eig_ready`` is high
       whenever the core domain is out of reset.
     - Bench run ``r2_flow_stall``: band 0's ``flow_ready`` low for 300 and for 3,000 cycles while the other lanes run
       at full rate.
   * - R3
     - Configuration crossing at each band's own frame boundary changes output in the middle of a line, and a
       ``LINES`` write can leave the bands' frames apart for good.
     - serious
     - Configuration is copied into the core domain only while its reset is held, and is static while it runs.
     - Bench run ``r3_config``: writes mid-frame leave output bit-exact until the next ``core_rst_n``; ``ref_rst_n``
       alone in ``bypass`` leaves core output unchanged.
   * - R4
     - The lanes were budgeted against a clock that no port carries.
     - serious
     - ``core_clk_out`` forwards the mux output; lane budgets count from the mean arrival at our registers, and the
       integration notes give the latency the chip's tree must match.
     - Top-level timing in every mode with the forwarded clock defined; latency figure from the final run.
   * - R5
     - An interlock on every buffer makes line 4 of the first frame wait forever for line 0, which is never a center.
     - moderate
     - A pending flag per buffer, set only for centers with a closed window.
     - Bench run ``lines5``: ``LINES`` = 5 over two frames at full rate.
   * - R6
     - Divider writes reached the running PLL, ``ref_rst_n`` restored them, and in ``shift`` the divider scan flops
       toggled with the PLL out of reset, so the divider false path rested on an untrue claim.
     - serious
     - ``PLL_CTRL.RESET``; divider writes are ignored unless it is set; ``RESET`` is held in ``test_mode``; in ``func``
       lock low resets the core domain.
     - Bench run ``r6_pll`` with the PLL model's assertion that its divider pins change only while ``RESET`` is high,
       and ``ref_rst_n`` alone in ``func``.
   * - R7
     - Lane budgets applied only in ``func`` and ``bypass``, and scan ports had none, so shift paths ended at ports
       with no delay.
     - moderate
     - Lane budgets in all three modes; scan and test ports 20 ns in ``shift``.
     - ``signoff run --only timing`` at both levels in ``shift``.
   * - R8
     - Keeping domains apart gives each band a 200-flop ring chain and a 2,800-flop core chain, so the longest chip
       chain is about 3,400 flops against an even 1,810.
     - moderate
     - A band chain may pass from the ring to the core domain through a lockup latch; chains within 10% of each other.
     - Scan shift simulation through every chain, reporting each chain's length.
   * - R9
     - Without a full-adder cell a 16x16 multiplier is about 1,000 to 1,300 cells, so thirteen multipliers put the band
       near 27,000 cells, not 16,000.
     - serious
     - Count per unit at the first synthesis at 8, 9 and 10 cycles per pixel, take more than 8 only where it saves
       size, and size the band from the measured area.
     - Trial synthesis report per unit (runs).
   * - R10
     - A core sized at 1.15 times the synthesized area lands at 63 to 66% after scan, tree and repair, against 52%, and
       the band height had no room for the pin-edge halos.
     - serious
     - Core sized at 1.4 times the synthesized area, 10 um halos, band height derived from them, utilization defined
       with sign-off's figure beside it.
     - The project's utilization check on the placed and on the final band.
   * - R11
     - A 3,000-cycle flow stall after projection has read pixel 255 of line c leaves the last pixels in the pipeline.
       With the pending flag cleared at the read, line c+4 completes, V(c+2) arrives 514 cycles later and overwrites
       V(c), and the last pixels of c are projected with the wrong eigenvectors.
     - serious
     - The pending flag clears, and the write of pixel 255 of the overwriting line proceeds, only when the last pixel
       has finished with its eigenvectors.
     - Bench run ``r2_flow_stall`` with the long stall started right after the last pixel of a center line.
   * - R12
     - A core reset by lock loss, ``ref_rst_n`` alone or ``PLL_CTRL.RESET`` restarts every band at line 0, but no
       port shows it, so the upstream goes on mid-frame and frames stay misaligned with normal handshakes.
     - serious
     - Output ``core_rst_out_n``, low during every core reset and released on the core clock; both ends of the lanes
       restart their frames on it.
     - Bench runs ``r6_pll`` and ``resets``: output bit-exact after a core reset of each cause.
   * - R13
     - The top's IR analysis sees the bands only as timing views with no power, so about 64,000 cells and 20 SRAMs
       draw nothing and the top grid reads a drop far below the real one.
     - serious
     - The band's workload power is carried on its supply pins in its Liberty view, as for the PLL, and the top's IR
       run must show a total current that matches the sum over all blocks.
     - Not built yet: the top's IR run in the first full pass.
   * - R14
     - With ``flow_ready`` and ``cov_ready`` registered at the pin, the output registers must act before they know
       whether the word was taken, so a word is sent twice, lost or withdrawn.
     - serious
     - These two inputs drive the output registers' enables through logic inside the band and get their own port
       budget; every other band port stays registered at the pin.
     - Bench run ``stalls`` with random ``flow_ready``; band port budgets in the band's timing.
   * - R15
     - A configuration write that meets the end of a core reset (lock returning during the write) can be copied torn
       or reach only some bands, and the bands then run different frame lengths.
     - serious
     - A ring-domain snapshot that loads only while the ``core_rst_n`` pin is low; each band's core reset waits until
       its snapshot is frozen; writes end 4 ``ref_clk`` cycles before ``core_rst_n`` rises.
     - Bench runs ``r3_config`` and ``reset_min``.

Status of the covering tests
----------------------------

.. list-table::
   :header-rows: 1

   * - #
     - status
   * - R1
     - Model tests pass (residual of the tissue-only line 84.5 dB below the tissue, 85.2 dB with the phase step);
       bench run ``r1_tissue`` passes bit-exact.
   * - R2, R11
     - Bench run ``r2_flow_stall`` passes: bands 1 to 3 keep ``STALLS`` at 0, every ``EIG_WAIT_MAX`` is within
       2,048 cycles, the long stall starts after word 767 of band 0.
   * - R3, R15
     - Bench run ``r3_config`` passes, with the last write reaching band 3 four ``ref_clk`` cycles before
       ``core_rst_n`` rises, and with ``ref_rst_n`` pulsed in the first and in the second core cycle after
       ``core_rst_out_n`` rises, after which every flow word is that of the written configuration;
       ``reset_min`` passes.
   * - R4
     - The forwarded clock is defined in every mode. Sign-off of the routed top of 6088fea passes its clock
       checks and its slack in every mode (setup +0.043 ns in ``func`` at the slow corner). The latency
       from ``core_clk_out`` to the mean arrival at the top's registers is 0.948 ns (slow) and 0.411 ns (fast)
       on that layout (``make clock-tree``), as the integration notes give them.
   * - R5
     - Bench run ``lines5`` passes.
   * - R6, R12
     - Bench runs ``r6_pll`` and ``resets`` pass; the PLL model flags any divider change while ``RESET`` is low,
       from the end of the first PLL reset on.
   * - R7
     - ``signoff run`` times ``shift`` at both levels with the scan ports' 20 ns budgets and passes (band of
       f2b0625: setup +0.064 ns, hold +0.050 ns at the fast corner; top of 6088fea: +12.270 ns and +0.050 ns; flat timing of that top +12.988 ns slow and +0.050 ns fast).
   * - R8
     - The scan shift simulation passed through every chain of the placed and routed netlists of 308f88f (band
       chains of 3,073, chip chains of 3,622 to 3,625 flops, 0.1% spread), and through both chains of the routed
       band of f2b0625 (3,072 and 3,072 flops, ``scripts/scan_shift.py --level ecf_band`` on its final netlist)
       and through every chip chain of the top of 6088fea (3,621 to 3,624 flops, ``make scan-shift-final``).
   * - R9
     - Done: 40,133, 40,139 and 40,116 cells at 8, 9 and 10 cycles per pixel. A higher count saves no size, so
       the band runs at 8 cycles per pixel and the workload measures 57.5 Mpixel/s.
   * - R10
     - The routed band of f2b0625 is at 53.7% against 50 to 54% (``make targets-final``), sign-off's figure
       65.1%.
   * - R13
     - Sign-off's IR at the top draws each band's power from the band's own run, and the top's total includes
       the four bands. The Liberty views that sign-off reads carry no power, and the hand-off views state each
       level's workload power as a static draw. The band of f2b0625 draws 53.63 mW over the measured part of
       the workload and drops 1.244 mV on ``VDD`` and 0.756 mV on ``VSS``. The top of 6088fea on that band
       draws 252.1 mW and drops 0.638 mV on ``VDD`` and 0.766 mV on ``VSS`` (its sign-off run, SIGNOFF PASS).
   * - R14
     - Bench run ``stalls`` with random ``flow_ready`` passes; ``flow_ready`` and ``cov_ready`` have a 3.0 ns
       budget inside the band.
