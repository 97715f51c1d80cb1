Third pass
==========

The third pass takes the second pass's band flow (commit ``6ea9a1e``: hold repaired again under ``shift``'s
constraints at global routing, the scan ports on their own budgets, the ECO stage) and one synthesis change at
the top. The band's final database and views were built from the files of commit ``6ea9a1e``; the top from
its synthesis at commit ``0087e1e`` on those views. Both were built with 8 threads a stage, beside other runs.

Top synthesis
-------------

Every setup miss of the second pass's top ran from ``u_solver/u_pipeline.g_stage[16].u_stage.out_tag[7]_reg``
through one of the solver's four write-back adders (``ecf_solver_adder``, a 31-bit Kogge-Stone adder written
out gate by gate) to the stored matrix and vector registers. In the mapped netlist that adder was a chain of
about 35 gates (3.9 ns at the slow corner on the routed top).

The adder alone, synthesized with the flow's settings, gave (OpenSTA, slow corner, no wires):

.. list-table::
   :header-rows: 1

   * - mapping
     - worst sum bit
     - cells
   * - ``synth`` as in the flow, then the flow's ABC script
     - 2.59 ns
     - 269
   * - ``synth -noabc``, then the flow's ABC script
     - 1.12 ns
     - 449
   * - ``synth``, then ABC's default script
     - 3.77 ns
     - 205

``synth``'s own generic ABC pass turns the prefix tree into a chain, which the later mapping keeps. The top's
synthesis (``flow/yosys/synth.tcl``, ``MAPPED_APART`` in the ``Makefile``) now keeps the four write-back adders
apart through mapping, skips that pass on them alone, and dissolves them into the solver afterwards.
Whole-netlist figures, OpenSTA with ideal clocks and no wires (slow corner), each from a synthesis run of the top:

.. list-table::
   :header-rows: 1

   * - netlist
     - worst path from the ``g_stage[16]`` tag registers
     - top cells / area (Yosys ``stat``, the five black boxes counted as cells)
   * - second pass
     - 6.83 ns
     - 47,013 / 607,530 um2
   * - every ``ecf_solver_adder`` apart, synth's ABC pass kept
     - 6.95 ns
     - 46,103 / 580,294 um2
   * - every ``ecf_solver_adder`` apart, synth's ABC pass skipped on them
     - 5.46 ns
     - 51,399 / 629,602 um2
   * - the four write-back adders apart, synth's ABC pass skipped on them (committed)
     - 5.17 ns
     - 48,056 / 604,847 um2

The band's netlist is unchanged by the edit (byte for byte, checked by ``cmp``).

Top flow
--------

``make top-final`` (stage seconds: synthesis 110, floorplan 13, global placement 274, placement 239, tree 66,
tree repair 1,608, global route 1,159, detailed route 5,589 with 0 violations, antenna stage 859, ECO 1,890,
final 84, GDS 16).

.. list-table:: Flow figures at the slow corner
   :header-rows: 1

   * - stage
     - second pass WNS / TNS (ns), hold
     - third pass WNS / TNS (ns), hold
   * - ``4_cts`` (placement estimates)
     - -0.094 / -0.355, +0.049
     - -0.080 / -0.636, +0.050 (gate balance 1,053 cells, 637 hold buffers)
   * - ``5_1_grt`` (global routes)
     - -0.363 / -21.67, +0.042
     - -0.097 / -1.275, +0.052 (mode hold: ``bypass`` 20 cells, ``shift`` 1)
   * - routed, ECO round 0 (sign-off's corner RC)
     - -0.569 / -36.0, -0.005
     - -1.012 / -72.19, -0.004
   * - ECO round 1, kept (sign-off's corner RC)
     - -0.499 / -37.7, +0.042
     - -0.412 / -2.125, -0.063

The ECO round changed 142 cells, rerouted 300 nets with 0 violations and one antenna round, and put five clock
buffers (``eco_clkbuf_0`` to ``4``) on leaf nets of the gated clocks of pipeline stages 11 to 14, whose
clock pins came within 5 ps of the 150 ps slew bound at the typical corner.

- Setup before the ECO: the worst paths, from ``u_pipeline.g_stage[16].u_stage.out_tag[6]_reg`` and from
  ``u_solver/decode_entry[2]_reg``, carry single-drive cells on wire loads up to 0.14 pF with slews up to
  1.3 ns (the flow's electrical repair allows 1.0 ns), which global routing had not shown.
- Hold after the ECO: the misses lie between the pipeline stages' tag registers, such as
  ``g_stage[13].u_stage.out_tag[8]_reg`` to ``g_stage[14]``, whose capture registers hang on the gated
  clocks that the ECO buffered.

Sign-off
--------

- Band, whole run on the database above, again after its pending rows were updated: ``SIGNOFF OPEN ecf_band``,
  27 checks passed, slack open on ``flow_ready`` (-0.124 ns); every hold, the clock-pin slew and ``shift`` setup
  on the scan ports met ([signoff_ecf_band.rst](signoff_ecf_band.rst)).
- Top, whole run: ``SIGNOFF OPEN ecf_top``, 28 checks passed; slack open on setup -0.412 ns and hold -0.063 ns,
  levels open ([signoff_ecf_top.rst](signoff_ecf_top.rst)). Sign-off's slack equals the ECO stage's own timing
  of the kept round to the picosecond.
- Own checks on these layouts: ``four-state``, ``scan-shift-final`` (8 chains of 3,622 to 3,625 flops),
  ``keepout-final`` (``VDDA`` 0.236 mV at 4 mA), ``targets-final`` (band utilization 53.4%, sign-off's 64.9%)
  and ``clock-tree`` pass; ``flat-timing`` fails ([flat_timing.rst](flat_timing.rst)).
