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
when its result is worse, and repairs again on the ECO's own extraction. Sign-off has not run on the top's
final database of this pass (``6_final.odb`` and its GDS exist).
