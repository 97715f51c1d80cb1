Second pass
===========

The second pass takes the first pass's sign-off misses into the flow and the constraints. The band's final
database and views were built at commit ``cf4f328`` (from the floorplan on), and the top from its synthesis
once those views were written.

Changes
-------

- Band constraints: the sample and eigenvector inputs hold for 0.5 ns after the mean clock arrival, and each
  scan port counts from the clock of the register at its end of the chain (``doc/constraints.rst``).
- Electrical repair, at placement and global routing, bounds slew to 1.0 ns in the flow, keeps a 30% cap
  margin, and frees the inputs that the flow's constraints hold by case analysis (the top's ``test_mode``).
- Hold repair gives paths into an SRAM 0.10 ns more margin, by a hold uncertainty on its clock pin.
- The band builds its tree in two stages like the top, and splits clock nets with more than eight loads.
- A new stage, ``5_4_eco``, repairs electrical, hold and setup misses on the routed database, timed on
  parasitics extracted in a session of its own, moves only new and resized cells, and reroutes the nets that
  changed. On the first pass's band it took setup from -0.187 to -0.043 ns and hold from -0.052 to
  -0.021 ns with 287 cells.
- Top: a buffer at the PLL output and at the clock mux output, a clock buffer ahead of each gate balance
  delay chain that drives several registers, ``ref_clk`` balanced with the core registers' bypass arrival,
  hold repaired again under the bypass and shift constraints, and setup repaired at global routing with
  resistance-aware layer assignment.
- Top RTL: the solver's ``code_bits`` is a packed array, so that synthesis keeps its registers by name (the
  rtl check's 735 unproved registers). The lane bench leaves the first core clock edge of a run unjudged,
  since a reset already low at time 0 gives a random-start simulation no edge (top gatesim, seeds 2 and 3).

Band stages
-----------

Flow figures at the slow corner (placement estimates up to ``4_cts``, global routes at ``5_1_grt``, and
the kit's nominal extraction after routing):

.. list-table::
   :header-rows: 1

   * - stage
     - first pass WNS / hold (ns)
     - second pass WNS / hold (ns)
   * - ``3_place``
     - +0.085 / -0.603
     - +0.195 / -0.603
   * - ``4_cts``
     - +0.134 / +0.049 (1,885 hold buffers)
     - +0.103 / +0.049 (2,295 hold buffers, 28 clock fanout buffers)
   * - ``5_1_grt``
     - -0.055 / +0.011
     - -0.014 / +0.047
   * - routed, before the ECO
     - -0.187 / -0.052
     - -0.160 / +0.005
   * - ``6_final``
     - -0.187 / -0.052
     - -0.059 / +0.052 (ECO: 85 cells, 174 nets rerouted)

Detailed routing ended with 0 violations, and the ECO's routing with 0 violations after one antenna round.

Top trials
----------

Before the band's new views existed, the second pass's top flow ran as a trial on the new synthesis with
the first pass's band views (``build/top_try``, not a release database):

.. list-table::
   :header-rows: 1

   * - step
     - first pass
     - trial
   * - after the tree, setup WNS (slow)
     - -0.233 ns
     - -0.105 ns
   * - global routing before repair, WNS / TNS
     - -1.131 / -277.3 ns
     - -1.419 / -432.8 ns with the stock layer assignment, -0.713 / -135.9 ns resistance-aware
   * - global routing after repair, WNS / TNS / hold
     - -1.755 / -340.3 / -0.126 ns (hold repair only)
     - -0.295 / -44.75 / +0.050 ns

Setup repair at global routing then crashed in ``remove_buffers`` (``GlobalRouter::removeNet``, signal 11),
inside an incremental route as well, so the top's global routing keeps its rebuffer chains.

The ``ref_clk`` balance ran on the first pass's tree (placement estimates, slow corner):

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - core registers' mean arrival in ``bypass``
     - 6.529 ns
     - 5.085 ns
   * - top ``ref_clk`` registers' mean arrival
     - 2.440 ns
     - 5.081 ns
   * - bands' ``ref_clk`` pins with the view's insertion
     - 3.032 to 4.030 ns
     - 5.022 to 5.079 ns
   * - ``bypass`` and ``shift`` hold, slow / fast
     - -3.647 / -1.919 ns
     - -0.248 / -0.289 ns, then +0.140 / +0.050 ns after the flow's and the modes' hold repair (56 cells)

Not done in the trials: the balance is set at the slow corner only (the reference groups end 0.06 to
0.26 ns early at the fast corner, which the modes' hold repair takes up), and nothing balances it again after
global routing.

Top, second pass
----------------

``make top-final`` with the band's second-pass views (top at commit ``6a911d7``): 4_cts 731 s, global
routing 1,338 s, detailed routing 4,794 s with 0 violations, antenna stage 1,375 s (two rounds, 0 nets).

.. list-table:: Flow figures at the slow corner
   :header-rows: 1

   * - stage
     - WNS / TNS (ns)
     - hold (ns)
     - notes
   * - ``4_cts``
     - -0.094 / -0.355
     - +0.049
     - gate balance 1,166 cells; ``ref_clk`` groups 5.059 to 5.126 ns against 5.108 ns through the mux
   * - ``5_1_grt`` before repair
     - -0.817 / -120.1
     - -0.069
     - resistance-aware layer assignment
   * - ``5_1_grt``
     - -0.363 / -21.67
     - +0.042
     - mode hold: ``bypass`` -0.106 to +0.050 ns with 47 cells, ``shift`` +0.022 to +0.050 ns with 1
   * - routed, nominal extraction
     - -0.069 / -0.468
     - -0.002
     - ECO stage: 174 cells, 365 nets rerouted
   * - ``5_4_eco`` and ``6_final``, nominal extraction
     - -1.234 / -17.48
     - +0.046
     - worse than before the ECO

``signoff run signoff/ecf_top.toml --only slack,clocks,electrical -D layout=build/ecf_top/5_3_route.odb``
on the routed top before its ECO stage:

.. list-table:: Sign-off timing (ns), first pass final against second pass routed
   :header-rows: 1

   * - item
     - first pass
     - second pass
   * - ``func`` setup, slow
     - -2.921 (1,164 endpoints)
     - -0.569 (295 endpoints, TNS -36.0)
   * - ``func`` hold, fast
     - -0.115
     - -0.005 (2 endpoints)
   * - ``bypass`` hold, slow / fast
     - -4.722 / -2.056
     - met / -0.005
   * - ``shift`` hold, slow / fast
     - -4.526 / -1.997
     - -0.239 / -0.145 (``scan_in[7]``)
   * - ``ref_clk`` port skew, ``bypass`` slow
     - 4.999
     - within the limit
   * - clock-pin slew, typical
     - 431 ps on 1,065 pins
     - 161.7 ps on 4 pins
   * - electrical
     - 188 slew and 6 capacitance misses
     - none

The flow's nominal extraction reads the slow corner 0.5 ns more optimistic than sign-off's maximum RC
(1.12 times the capacitance), so the ECO stage, which repairs on the nominal figures, will leave setup misses
that sign-off sees. The next pass extracts the slow corner at sign-off's maximum RC for the ECO.

The top's ECO stage made setup worse, from -0.069 to -1.234 ns on the nominal extraction. Its electrical
repair put ``sg13g2_buf_1`` cells on long solver nets (``u_solver/wire26829`` at 1.34 ns of slew on 211 fF,
``u_solver/fanout26828`` at 1.48 ns on 234 fF, on ``u_solver/decode_class[5]_reg`` to
``u_solver/u_pipeline.x[507]_reg``), sized on global routes that the detailed router then lengthened. The
stage was accepted as it stands, since it checks no slack; the next pass makes it keep the routed database
when its result is worse, and repairs again on the ECO's own extraction. That final database was replaced as
below before sign-off ran on it.

ECO stage in rounds at each corner's RC (commit ``cf37ac1``)
------------------------------------------------------------

Sign-off's parasitics are the kit's nominal extraction with the capacitance scaled by 1.12 at the slow corner
and 0.88 at the fast one (the ``*C_UNIT`` lines of its SPEF files; its ``corners`` check says so). The top's
ECO stage (``flow/lib/eco_corners.tcl``, ``flow/lib/eco_round.tcl``) now reads the flow's own extraction so
scaled, one file a corner, and runs in rounds, each in a session of its own: time the input, repair it, route
what changed, extract and time the result; the stage keeps the best database, the routed input included. A
round buffers the register clock pins whose typical slew is within 5 ps of the 150 ps limit, repairs hold and
setup with no electrical repair (whose margins had put ``sg13g2_buf_1`` cells on long nets), and repairs hold
again under the ``bypass`` and ``shift`` constraints on placement estimates.

.. list-table:: Top ECO rounds, flow timing at the corners' RC (ns)
   :header-rows: 1

   * - database
     - setup WNS / TNS (slow)
     - hold (fast)
     - clock pins over 145 ps (typical)
     - note
   * - ``r0``, routed (``5_3_route``)
     - -0.569 / -36.015
     - -0.005
     - 4
     - equal to sign-off's own run on the same database (-0.56913, TNS -36.01, hold -0.00511)
   * - ``r1``, one round
     - -0.499 / -37.695
     - +0.042
     - 0
     - one ``sg13g2_buf_8`` on the four far clock pins of a leaf net; 58 hold, 33 ``bypass`` and 1 ``shift`` hold
       buffers, 32 cells resized; 122 cells changed, 244 nets rerouted, 0 router violations; kept
   * - ``r2`` (a second round)
     - stopped
     -
     -
     - the resizer stopped on ``RSZ-0074`` (no tree from the global routes for a net that ``r1`` had rerouted);
       the stage runs one round
   * - ``r1`` with the wire RC scaled to the corners and 0.3 ns of setup margin (trial)
     - -0.570 / -50.066
     - +0.043
     - 0
     - 222 cells changed; worse, not taken

Every setup miss left starts at one register, ``u_solver/u_pipeline.g_stage[16].u_stage.out_tag[7]_reg``
(the result kind), and runs through the write-back decode, one of the 31-bit sum and difference adders, the
saturation and the role mux to the off-diagonal and vector registers (worst: ``u_solver/g_off[3].stored_re[1]_reg/D``,
some 45 cells in one cycle). Repair at this stage moves such a path by tenths of a nanosecond at most; a
register after the write-back adders, in the solver RTL, is the next step.

Top of the second pass, whole sign-off
--------------------------------------

``signoff run signoff/ecf_top.toml -j 8 --record`` on ``build/ecf_top/6_final.odb`` and its GDS (ECO stage of
commit ``cf37ac1``, band views of commit ``cf4f328``). The band's whole run ran beside it (see below); the
top's ``lvs`` check, which looks for the band's own passing run, found the band's folder emptied by that run
and ended in ERROR (``inside/ecf_band: nothing shows that this macro is clean``).

.. list-table:: Worst slack (ns), final top of the second pass
   :header-rows: 1

   * - mode
     - setup slow / typical / fast
     - hold slow / typical / fast
   * - ``func``
     - -0.499 (264 of 9,220 endpoints, TNS -37.7) / +2.820 / +3.583
     - +0.141 / +0.093 / +0.042
   * - ``bypass``
     - +16.095 / +17.436 / +18.261
     - +0.141 / +0.093 / +0.042
   * - ``shift``
     - +16.095 / +17.436 / +18.261
     - +0.141 / +0.069 / -0.0025 (1 endpoint, ``scan_in[7]`` to ``u_solver/g_v[11].stored_im[9]_reg/SCD``)

Clocks passed every item (clock-pin slew at the typical corner and ``ref_clk`` port registers in every mode);
electrical, parasitics, corners, sdc, constrained and exceptions passed. The ``shift`` miss of -0.239 ns that
the routed database showed at ``scan_in[7]`` was an artifact of that database: there the scan port buffers'
nets kept their bracketed names, which sign-off's SPEF reader does not match, so they were timed with no wire;
the final stage renames them (``flow/lib/scan_names.tcl``), and the wire's 0.35 ns then count.

Other checks of the run: lock, design, size, placement, structure, crossings, antenna, grid, bench (15 runs,
48 s in all), equiv (with the band ``scan_in`` pins held at 0), coverage, routing, macros, power, gatesim (24
runs, on the synthesized and final netlists; the first pass failed it), ir and mutants passed. rtl passed
every item but a pending row that no longer matched a miss (the solver registers now pair with the RTL's).


Band for its next pass (trial build, commit ``6ea9a1e``)
--------------------------------------------------------

The band's flow changed in three ways: hold is repaired again at global routing under the ``shift``
constraints (``flow/lib/mode_hold.tcl``, as the top does for ``bypass`` and ``shift``); the flow's constraints
bound only ``test_mode`` and ``scan_en`` by the shift period and leave the chain ports on their 1.5 ns budgets;
and the band takes the top's ECO stage (rounds at each corner's RC). A build of the band from these files,
outside this tree's ``build/``, gave:

.. list-table:: Band trial build, flow figures (ns)
   :header-rows: 1

   * - stage
     - setup WNS / TNS (slow)
     - hold
     - note
   * - ``5_1_grt``
     - -0.014 / -0.015
     - +0.027
     - ``shift`` hold -1.380 to -0.207 ns with 144 cells
   * - ``5_4_eco`` ``r0`` (routed, at the corners' RC)
     - -0.236 / -3.441
     - +0.005
     - 3 clock pins near the slew bound
   * - ``5_4_eco`` ``r1``, kept
     - -0.210 / -0.331
     - +0.051
     - no clock pin near the bound

``signoff run signoff/ecf_band.toml --only slack,clocks,crossings,electrical`` on that build:

::

    PASS  crossings    10 of 10 items passed, 65 s
    PASS  electrical   28 of 28 items passed, 366 s
    FAIL  slack        57 of 61 items passed, 367 s
            fail pending/hold/shift/*: nothing fails under the pending row ecf_band:slack:hold/shift/*: remove the row
            fail setup/func/slow_1p08V_125C: -0.12402 ns (at least 0), flow_ready to u_output/occupied_reg/D; 2 of 12710 endpoints miss, by 0.1593 ns in all
            fail setup/bypass/slow_1p08V_125C: -0.12402 ns (at least 0), flow_ready to u_output/occupied_reg/D; 2 of 12710 endpoints miss, by 0.1593 ns in all
            fail setup/shift/slow_1p08V_125C: -0.12402 ns (at least 0), flow_ready to u_output/occupied_reg/D; 2 of 12707 endpoints miss, by 0.1593 ns in all
    FAIL  clocks       24 of 25 items passed, 665 s
            fail pending/slew/*/typ_1p20V_25C: nothing fails under the pending row ecf_band:clocks:slew/*/typ_1p20V_25C: remove the row
    figures: period_ns=40 setup_slack_ns=-0.12402 hold_slack_ns=0.050565

Every hold item passed, the ``shift`` hold misses and clock slew among them, and the ``shift`` setup miss on
``scan_in[1]`` is gone; the failures on pending rows only say that those rows no longer match a miss. The one
miss left is the ``flow_ready`` input inside its 3.0 ns budget. The whole run of this band, its views and the
top on them have not run.
