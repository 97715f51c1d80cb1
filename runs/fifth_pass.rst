Fifth pass: the top's ECO at the bands' pins
=============================================

The fifth pass changes no RTL and neither level's flow up to routing. It adds three steps to the ECO of the
top (``flow/lib/block_eco.tcl``, turned on by ``flow/ecf_top/eco.tcl``), which starts again from the top's
routed database of the fourth pass (``5_3_route``, commit ``6b240c6``), and it is judged by flat timing
across both levels ([flat_timing.rst](flat_timing.rst)). The band stays that of commit ``b846878``. Both ECO
runs below used 8 threads, beside the release run of ``make signoff`` ([make_signoff.rst](make_signoff.rst)).

What flat timing of the fourth pass showed
------------------------------------------

- Hold -1.007 ns (slow) and -0.416 ns (fast) in ``bypass`` and ``shift`` from ``u_ring/core_running_reg``
  to ``u_ring/u_run_sync.sync_stage1_reg`` inside each band copy. In those modes the top drives both band
  clock pins from ``ref_clk``. The band's own ``bypass`` mode takes its two clocks as asynchronous, and its
  ``shift`` mode times them as one clock with both pins at the same time. The reference balance
  (``flow/lib/ref_balance.tcl``) delays each band's ``ref_clk`` pin to the top's core registers' mean, which
  put it 1.88 to 2.51 ns after the band's ``core_clk`` pin in ``bypass`` at the slow corner (0.80 to 1.05 ns
  fast), read from the routed top with the bands as views.
- Hold -0.042 ns (fast, ``func``) from ``samp0_data[28]`` into ``u_band0``. The input delays count from the
  register nearest the mean clock arrival. The top alone leaves the bands' registers out of that mean (sign-off's
  helper skips block masters), flat they are in it: the flat ``core_clk`` mean over all 28,407 registers is
  3.462 ns (slow) and 1.540 ns (fast), over the top's 4,315 registers 4.025 and 1.765.
- ``cov_data[13]`` of ``u_band0`` took 1.554 ns inside the band against its 1.5 ns budget. The band's
  constraints put 20 fF on each output; the top's extracted net there is 58 fF of wire and 75 fF of load in
  the ECO's own timing. 118 of the 252 band output nets were over 20 fF in sign-off's slow SPEF.

The ECO steps
-------------

They run in the ECO round on the routed database, timed on its extracted parasitics at each corner, ahead
of its timing repair (``flow/lib/eco_round.tcl``):

1. Reference pins: delay cells of the reference balance come out of each band's ``ref_clk`` chain, largest
   first, until the pin lies ``eco_ref_pin_offset`` behind the band's ``core_clk`` pin in ``bypass`` at the
   named corner. Each removal moves the cell's loads to its input net and destroys that net's wires, so the
   round routes it again.
2. Output loads: a band output whose load, wire and pins but its own driver's, exceeds 20 fF gets an
   ``sg13g2_buf_8`` at the pin.
3. Input hold margins: listed chip inputs get their minimum input delay lowered for the repair, against the
   same reference register as the constraints.

The ECO stage keeps the round whatever its score against the routed input (``eco_first_round_kept``), since
the input's clock pins are the ones that flat timing fails.

ECO a: the ring pin 0.5 ns behind (slow corner)
-----------------------------------------------

``eco_ref_pin_offset`` 0.5 ns at the slow corner, input hold margin 0.25 ns on the sample lanes and
``flow*_ready``. The step took 3 or 4 of the 6 to 11 balance cells out of each chain (1.34 to 2.00 ns at the
slow corner), leaving offsets of 0.51 to 0.59 ns (slow) and 0.21 to 0.25 ns (fast). It buffered 134 band
outputs. The round's repair put in 214 hold buffers, 69 more in ``bypass`` and 4 in ``shift``, changed 425
cells and rerouted 779 nets with 0 violations and one antenna round; ECO 2,199 s.

The top's whole sign-off on it: ``SIGNOFF PASS ecf_top``, 31 checks passed, record included (setup +0.053 ns
slow ``func``, hold +0.051 ns fast, cell area 813,588 um2). Flat timing failed:

.. list-table:: Flat timing of ECO a (ns)
   :header-rows: 1

   * - corner, mode
     - worst hold
     - path
   * - slow ``func``
     - -0.750
     - ``ring_in_data[2]`` to ``u_ring_head/in_data[2]_reg/D``
   * - slow ``bypass``
     - -0.298
     - ``u_band1/u_ring/u_cfg_sync.sync_stage2_reg/Q`` to ``u_band1/u_core_rst_sync/sync_stage1_reg/RESET_B``
       (removal)
   * - slow ``shift``
     - -0.280
     - ``scan_in[5]`` to a solver scan flop (``SCD``)
   * - fast ``func``
     - -0.418
     - ``ring_in_data[5]`` to ``u_ring_head/in_data[5]_reg/D``
   * - fast ``bypass``
     - -0.245
     - the removal path of ``u_band1``
   * - fast ``shift``
     - -0.152
     - ``scan_in[5]``, as at the slow corner

Setup was met everywhere (+0.053 ns, slow ``func``), and every port budget passed, ``cov_data`` included. The
core-to-ring misses were gone, and the sample lanes' inputs met hold. Two kinds of miss were new:

- The ring's release of the core reset synchronizer (``u_cfg_sync`` to ``u_core_rst_sync``, a removal check)
  crosses from the ring to the core registers. Neither of the band's modes times it as one clock: ``bypass``
  takes the clocks as asynchronous, and ``shift`` bypasses the reset synchronizers. With the ring pin less far
  behind, its slack fell.
- The ring and scan inputs count from the ``ref_clk`` register nearest the mean. Flat, 516 of the 600
  ``ref_clk`` registers are the bands' ring registers, which the step had brought 1.1 to 1.7 ns ahead of the
  top's own at the slow corner.

A flat probe (OpenSTA on the same netlists and SPEF files, the bands' ring and core registers told apart by
the root of their clock nets in the band's netlist) read the worst hold of each crossing per copy in
``bypass``: core to ring +0.382 (``u_band0``) and +0.472 ns (``u_band1``) at the fast corner, +0.923 to
+1.103 ns at the slow; ring to core -0.207 and -0.245 ns fast, -0.217 to -0.298 ns slow. In ``shift`` the
ring-to-core worst was +0.283 ns (fast). Moving the ring pin later by d takes d from the first and gives it to
the second, so the fast corner leaves a window of about 0.18 ns, centred near an offset of 0.55 ns.

ECO b: the ring pin 0.55 ns behind (fast corner)
------------------------------------------------

``eco_ref_pin_offset`` {fast 0.55}; input hold margins 0.25 ns on the sample lanes and ``flow*_ready``
(``core_clk``) and 0.9 ns on ``ring_in_valid``, ``ring_in_data`` and ``scan_in`` (``ref_clk``), for the 0.77 ns
(slow) by which the bands' ring registers would then hold the flat mean ahead of the top's own. The step took
1 to 4 balance cells out of each chain (0.246 to 0.492 ns at the fast corner), leaving offsets of 0.546 to
0.561 ns (fast). It buffered 134 band outputs. The repair put in 304 hold buffers, 71 more in ``bypass`` and 4
in ``shift``, changed 517 cells and rerouted 910 nets with 0 violations and one antenna round; ECO 2,049 s,
final 99 s, GDS 18 s. The round read setup +0.054 ns and hold +0.051 ns on its own extraction.

The top's whole sign-off on it: ``SIGNOFF PASS ecf_top``, 31 checks passed, record included (setup +0.054 ns
slow ``func``, +2.706 typical, +3.490 fast; ``bypass`` and ``shift`` +12.175 slow; hold +0.160 / +0.097 /
+0.051 ns slow / typical / fast in every mode; 53,023 cells, 814,998 um2; clock-pin slew 131.6 ps; IR 1.084 mV;
drc 0, lvs clean; ``rtl_simulation_s`` 38.4 under load). Flat timing passed slow and fast ``func`` and
``bypass`` (hold +0.160 and +0.110 ns slow, +0.025 fast, the band's own worst) and failed ``shift`` at both
corners on ``scan_in[5]``: -0.267 ns (slow) and -0.146 ns (fast) into a solver scan flop. In ``shift`` every
port counts from the ``ref_clk`` register nearest the mean over the core registers too, and the ECO's
margin reached only the flow's constraints, where ``scan_in`` into core registers is a crossing without a
hold check.

The band's ECO with the scripts of this ECO (no ``flow/ecf_band/eco.tcl``, so none of the steps runs) was run
again in a scratch folder from the band's ``5_3_route.odb``: its ``5_4_eco.odb`` and ``5_4_eco.v`` are byte for
byte those of the fourth pass (``cmp``), its SPEF differs in the date line.

ECO c: hold margin in the bypass and shift repair too
-----------------------------------------------------

The settings of ECO b, and ``eco_mode_input_hold_margin``: 0.5 ns on the sample lanes, ``flow*_ready``,
``ring_in_valid``, ``ring_in_data`` and ``scan_in`` in the ``bypass`` and ``shift`` repair, against each
mode's own ``ref_clk`` reference register (commit ``e26241c``). The pins moved as in ECO b (offsets 0.546 to
0.561 ns fast). The repair put in 304 hold buffers, 260 in ``bypass`` and 23 in ``shift``, changed 725 cells
and rerouted 1,189 nets with 0 violations and one antenna round (6 diodes); ECO 2,218 s, final 93 s, GDS
16 s. The round read setup +0.044 ns and hold +0.051 ns on its own extraction.

- Flat timing (``make flat-timing``) **passes** in every mode at both corners: hold +0.160 ns (slow ``func``),
  +0.109 (slow ``bypass`` and ``shift``, ``u_band3`` core-to-ring), +0.025 ns fast in every mode (inside a band
  copy, the band's own worst); setup +0.044 ns (slow ``func``, the top's own solver path), +12.756 (slow
  ``bypass`` and ``shift``), +3.438 (fast ``func``), +16.895 (fast ``bypass`` and ``shift``). Every port budget
  passes; the least margin is ``cov_data`` at 1.365 ns inside against 1.5. ``make clock-tree`` passes.
- ``make scan-shift-final``: 8 chip chains of 3,622 to 3,625 flops, 28,979 scan flops, PASS.
  ``make keepout-final``: PASS, ``VDDA`` 0.236 mV at 4 mA.
- The top's first whole sign-off on it: ``SIGNOFF FAIL ecf_top (not signed off): 30 passed; failed: record``.
  Every slack item passed: setup +0.044 ns (slow ``func``), +2.476 (typical), +3.270 (fast); ``bypass`` and
  ``shift`` +12.163 or more; hold +0.160 / +0.097 / +0.051 ns slow / typical / fast in every mode. Record failed
  on one figure: ``excepted_endpoints`` 911 against 907 in ``runs/signoff.csv``. ``signoff run --only exceptions
  --record`` (its own ``--out``) wrote 911 there, and the top was run whole again
  ([signoff_ecf_top.rst](signoff_ecf_top.rst)).

The flat probe of ECO a, run again on ECO c's sign-off outputs in ``bypass``, per copy ``u_band0`` to
``u_band3`` (ns):

.. list-table::
   :header-rows: 1

   * - corner
     - core to ring (hold)
     - ring to core (the reset release, removal)
   * - fast
     - +0.082, +0.079, +0.063, +0.076
     - +0.065, +0.111, +0.136, +0.073
   * - slow
     - +0.225, +0.203, +0.133, +0.109
     - +0.399, +0.516, +0.602, +0.510

In ``shift`` at the fast corner the core-to-ring figures are the same and ring to core reads +0.59 to +0.66 ns,
since the reset synchronizers are bypassed there. The probe is a scratch OpenSTA session beside
``scripts/flat_timing.tcl``, not kept in the project; ``make flat-timing`` covers the same paths in its worst
slack.
