Fourth pass
===========

The fourth pass takes one RTL change into the band and two changes into the top's flow. The band was built
from the files of commit ``b846878``, the top from commit ``6b240c6`` on that band's views; both with 8 threads
a stage, beside other runs.

Band: the output queue
----------------------

The third pass's band missed setup by 0.124 ns from ``flow_ready`` to ``u_output/occupied_reg/D`` and
``count[3]_reg/D``: the queue count's add, subtract and compare lay behind the ``pop`` that ``flow_ready``
forms. ``ecf_band_output`` now forms the next count and occupancy for both outcomes of ``pop`` and lets
``pop`` select between them (commit ``b846878``; the change, its equivalence run and the trial build are in
[signoff_ecf_band.rst](signoff_ecf_band.rst)). The band's whole sign-off on the new build ends in
``SIGNOFF PASS ecf_band``, 29 checks passed: setup +0.067 ns (slow), hold +0.025 ns (fast), clock-pin slew
144.89 ps.

Top: wire capacitance on the global routes
------------------------------------------

The third-pass top read -0.097 ns at global routing and -1.012 ns routed, before its ECO. Its global-route
database was read again in OpenROAD with ``estimate_parasitics -global_routing -spef_file`` and the SPEF
compared net by net (total capacitance of each ``*D_NET``) with the nominal extraction of the routed top (ECO
round 0), 44,463 nets in both; the comparison was a one-off Python run outside the flow, not kept here:

.. list-table:: Routed capacitance over global-route estimate, third-pass top (nominal extraction)
   :header-rows: 1

   * - estimate
     - nets
     - median
     - 90th percentile
   * - 20 to 40 fF
     - 3,021
     - 0.912
     - 1.308
   * - 40 to 80 fF
     - 1,373
     - 1.028
     - 1.334
   * - 80 to 200 fF
     - 945
     - 1.123
     - 1.405
   * - over 200 fF
     - 177
     - 1.090
     - 1.267

The nets behind the worst routed paths ran high in that spread: ``u_solver/_15682_`` (a 310 um two-pin net
driven by an ``sg13g2_nand2_1``) read 72.1 fF on its global route and 123.5 fF routed. Sign-off scales the
extracted capacitance by 1.12 at the slow corner, which the global-route timing did not. With the layers'
capacitance scaled by 1.25 at the slow corner (``set_layer_rc -corner``), the same global-route database read
-1.064 ns (TNS -248 ns), against -1.012 ns routed. The top's global routing now times and repairs on that
scale, 0.88 at the fast corner (``flow/lib/route_rc.tcl``, ``route_cap_scale`` in ``flow/ecf_top/setup.tcl``),
and bounds slew at 0.7 ns in place of the flow's 1.0 ns (``flow/lib/global_route_top.tcl``); the ECO times
the nets that it changes on the same scale.

Top: hold behind the ECO's clock buffers
----------------------------------------

The third pass's hold misses (-0.063 ns, fast) ran into registers whose clock pins the ECO had moved onto
new slew buffers. The ECO round of the third pass was run again outside the flow, with the slacks printed
between its steps: after the clock buffers went in, the resizer put the capture clock of
``g_stage[14].u_stage.out_tag[8]_reg`` at 1.996 ns (no parasitics on the new net, ``EST-0027``); routed
and extracted it was at 2.201 ns. The ECO now gives such pins 0.30 ns of hold uncertainty for its repair
(``eco_clock_hold_uncertainty`` in the top's setup; the flow's 0.05 ns and 0.25 ns for that gap).

Top flow
--------

``make top-final`` at commit ``6b240c6`` (stage seconds: synthesis 69, floorplan 9, global placement 166,
placement 149, tree 45, tree repair 713, global route 3,829, detailed route 5,819 with 0 violations, antenna
stage 750, ECO 1,782, final 105, GDS 20).

.. list-table:: Flow figures at the slow corner (hold at the fast corner)
   :header-rows: 1

   * - stage
     - third pass WNS / TNS (ns), hold
     - fourth pass WNS / TNS (ns), hold
   * - ``4_cts`` (placement estimates)
     - -0.080 / -0.636, +0.050
     - -0.120 / -0.120, +0.050 (gate balance 1,095 cells, 646 hold buffers)
   * - ``5_1_grt`` before repair (global routes)
     - -0.443 / -14.32, -0.019 (nominal RC)
     - -1.048 / -261.4, -0.022 (scaled RC)
   * - ``5_1_grt`` (global routes)
     - -0.097 / -1.275, +0.052 (nominal RC)
     - -1.018 / -27.94, -0.090 (scaled RC; mode hold: ``bypass`` 27 cells, ``shift`` 1)
   * - routed, ECO round 0 (sign-off's corner RC)
     - -1.012 / -72.19, -0.004
     - +0.043 / 0, -0.069
   * - ECO round 1, kept (sign-off's corner RC)
     - -0.412 / -2.125, -0.063
     - +0.054 / 0, +0.051

Global routing's electrical repair at 0.7 ns resized 741 cells and put 1,491 buffers on 1,357 nets; its setup
repair (the worst 10% of 598 failing endpoints) took the scaled estimate from -0.950 to -0.196 ns. The
stage's last figure, -1.018 ns, is one net: ``wire24581`` (``sg13g2_buf_8``) drives 0.610 pF over 1.2 mm to
the solver's lane registers ``g_lane[0]`` and ``g_lane[1]`` (``word[2]``), 2.24 ns of slew at the far pin on
the scaled estimate. Routed, the top met setup before its ECO (+0.043 ns). The ECO's one round changed 168
cells, rerouted 299 nets with 0 violations and one antenna round, and put four clock buffers on leaf nets
(one of ``ref_clk``, three of the gated clocks of pipeline stages 12 and 13).

Sign-off
--------

- Band, whole run: ``SIGNOFF PASS ecf_band``, 29 checks passed ([signoff_ecf_band.rst](signoff_ecf_band.rst)).
- Top, whole run with ``signoff/pending`` empty: ``SIGNOFF FAIL ecf_top (not signed off): 30 passed; failed:
  record``. Every slack item passed (60 of 60): setup +0.054 ns (``func``, slow), hold +0.051 ns (fast), +0.097
  (typical), +0.160 (slow), in every mode; levels passed on the band's own run. Record failed only because two
  figures moved by more than 2% from ``runs/signoff.csv``, which holds the third pass's: cell area 808,860 um2
  against 784,550, excepted endpoints 907 against 887. Run again whole with ``--record``: ``SIGNOFF PASS
  ecf_top``, 30 checks passed, record not applicable ([signoff_ecf_top.rst](signoff_ecf_top.rst)).
- Own checks on these layouts: ``four-state``, ``scan-shift-final`` (8 chip chains of 3,622 to 3,625 flops,
  28,979 scan flops, 8 lockup latches), ``keepout-final`` (``VDDA`` 0.236 mV at 4 mA), ``targets-final``
  (band utilization 53.2%, sign-off's 64.7%) and ``clock-tree`` pass. ``flat-timing`` fails
  ([flat_timing.rst](flat_timing.rst)): flat setup is met in every mode and corner (+0.054 ns, ``func``, slow),
  while hold misses by 1.007 ns (slow) and 0.416 ns (fast) in ``bypass`` and ``shift`` on the bands'
  core-to-ring synchronizer first stages, by 0.042 ns (fast, ``func``) from ``samp0_data[28]`` into
  ``u_band0``, and ``cov_data`` takes 1.554 ns inside the band against its 1.5 ns budget.
