Constraint faults of the placed band and top
============================================

The placed runs band r5 and top r4 left three faults in the constraints: a band ring input that missed its
budget, a 31 ns miss at the top that is no real path, and ten endpoints that the top's flow check listed as
unconstrained. We changed only the constraints, ran ``make band-place band-abstract top-place`` (the stamps
reran the band from its floorplan and the top from its floorplan, on the new band abstract), and ran the early
sign-off of both levels on the placed databases.

Band ring inputs
----------------

The addressed ring node decodes ``ACK`` from the address at its input pins. In r5 that path ran from
``ring_in_data[5]`` through seven gates to ``u_ring/ring_out_data[6]_reg`` and missed the 1.5 ns band budget:

::

    38.500   38.500 v input external delay
     0.022   38.522 v ring_in_data[5] (in)
     ...
     0.092   39.480 ^ u_ring/_0697_/Y (sg13g2_nor2_2)
                      -0.120   slack (VIOLATED)

The ring runs on the 40 ns ``ref_clk``, so ``ring_in_valid`` and ``ring_in_data`` now have 4.0 ns inside the
band (input delay 36.0 ns), in ``sdc/ecf_band.sdc`` and in a ``[[timing.port]]`` entry of
``signoff/ecf_band.toml``. The same decode now reads:

::

    36.000   36.000 v input external delay
     0.009   36.009 v ring_in_data[3] (in)
     ...
     0.155   37.184 ^ u_ring/_0697_/Y (sg13g2_nor2_2)
                       2.160   slack (MET)

The band's worst path is now a plain pin register at the eigenvector link, ``eig_data[3]`` to
``u_project/eig_pin_data[3]_reg``, at +0.109 ns.

Top clock mux select
--------------------

The flow leaves ``test_mode`` free, and its 40 ns bound then reached the clock mux select and the driver of
``core_clk_out``, with the mux driving 1,176 clock pins unbuffered before the tree:

::

    Startpoint: test_mode (input port clocked by ref_clk)
    Endpoint: output4322/X (internal path endpoint)
    43.923   64.195 ^ u_clk_mux/u_mux/X (sg13g2_mux2_2)
     6.971   71.165 ^ output4322/X (sg13g2_buf_8)
                     -31.165   slack (VIOLATED)

The path ends at the port's driver, not at ``core_clk_out``, because the port is the source of the forwarded
clock, so an exception ``-to core_clk_out`` matches nothing. The flow now reads ``set_false_path -from
test_mode -through u_clk_mux/u_mux/S``. In the probe on the r4 database that path was the only endpoint
behind the select. ``pll_bypass`` is held in the flow and in every sign-off mode, and so is ``test_mode`` in
sign-off, so the exception stands in the flow branch alone.

Unconstrained endpoints at the top
----------------------------------

Probes on the r4 database showed how OpenSTA 26Q2 judges these endpoints:

- The bands' ``cfg_rst_n`` and ``ref_rst_n`` were already bounded (8.695 ns and 40 ns from the pins). The
  band view gives these pins setup checks, and ``check_setup`` counts such an endpoint as constrained only
  when a clocked path reaches it. A bound ``-to`` the pins did not change that. A zero input delay
  on ``ref_clk`` at ``core_rst_n`` and ``ref_rst_n`` did, and the reset bounds still govern. The paths to the
  band pins now get the band's own 40 ns bound.
- ``core_clk_out`` is listed as an output with no delay, although no data path ends at a clock source. A
  delay relative to its own clock is refused (STA-0441). A zero output delay on its master clock, in the flow
  only, takes it off the list and times nothing. Sign-off leaves clock sources off that list itself.
- ``LOCK`` has no arc in the PLL view. Only a bound ``-from u_pll/LOCK`` times the path, with the STA-1554
  warning. Bounds ``-through u_pll/LOCK``, ``-through`` its net or ``-to`` the first synchronizer stage gave
  "No paths found". We kept the ``-from`` bound, so ``u_reset/u_lock_sync.sync_stage1_reg/D`` is still
  listed, because only an unclocked path reaches it.

Results
-------

Slack is at the slow corner with ideal clocks, 5% derates and 300 ps of setup uncertainty. Hold is the
worst over both corners, and is not repaired before the tree (the band's is an SRAM input at the slow
corner).

.. list-table::
   :header-rows: 1

   * - level
     - run
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - unconstrained endpoints
     - worst path
   * - ``ecf_band``
     - r5
     - -0.120
     - -0.120
     - -0.629
     - 0
     - ``ring_in_data[5]`` to ``u_ring/ring_out_data[6]_reg``
   * - ``ecf_band``
     - r7
     - +0.109
     - 0.000
     - -0.632
     - 0
     - ``eig_data[3]`` to ``u_project/eig_pin_data[3]_reg``
   * - ``ecf_top``
     - r4
     - -31.165
     - -31.165
     - +0.091
     - 10
     - ``test_mode`` through ``u_clk_mux/u_mux`` to ``output4322/X``
   * - ``ecf_top``
     - r5
     - +0.008
     - 0.000
     - +0.098
     - 1
     - ``u_solver/normalize_count[2]_reg`` to ``u_solver/g_off[2].stored_re[12]_reg``

The top's worst path now runs inside the solver, 36 cells from the normalization count to an off-diagonal
register, and meets with 8 ps. Its worst ``ref_clk`` path has 17.3 ns. Both levels pass the placed target of
-0.43 ns.

The early sign-off passes at both levels on the placed databases (lock, sdc, constrained, exceptions), and
at the top also on the synthesized netlist, so nothing is added to ``signoff/pending``.

Not checked
-----------

- The clock tree stage, which reads the constraints again with the tree built, was not run.
- The top's flow check still lists the ``LOCK`` synchronizer, so its stages cannot yet stop on an
  unconstrained endpoint as the band's do. An arc on ``LOCK`` in the PLL view, or an input delay on that pin,
  would give it a clocked start. Sign-off forbids the second, and counts the bounded path as timed.
- The 40 ns bound to the bands' ``cfg_rst_n`` stands on the band view, which comes from the placed band
  with ideal clocks. Flat timing was not run.
