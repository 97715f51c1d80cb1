Band sign-off, first full pass
==============================

``signoff run signoff/ecf_band.toml -j 6`` on ``build/ecf_band/6_final.odb`` and ``6_final.gds`` (built at commit
``d84b511``), whole, 4,482 s, most of it in the DRC decks. The verdict was
SIGNOFF FAIL: 24 checks passed; slack, clocks, electrical, gatesim and record failed. Every miss stands in
``signoff/pending``.

Passed: lock, design, size, structure, placement, equiv, crossings, antenna, bench, grid, routing (0 router
violations), parasitics, corners, coverage (99.88% lines, 99.72% branches), lvs, macros, exceptions, power,
constrained, sdc, ir, rtl, mutants (29 of 30, 18 of 20) and drc (main and extra rules, 0 markers).

.. list-table:: Worst slack (ns) and failing endpoints
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - ``func``
     - slow
     - -0.257 (81 endpoints, TNS -10.72)
     - +0.088
   * - ``func``
     - typical
     - +0.292
     - -0.019 (1)
   * - ``func``
     - fast
     - +0.617
     - -0.074 (6, TNS -0.163)
   * - ``bypass``
     - slow, typical, fast
     - -0.257, +0.292, +0.617
     - +0.088, -0.019, -0.074
   * - ``shift``
     - slow
     - -1.134 (``scan_out[0]``); 81 register endpoints as in ``func``
     - -1.374 (19)
   * - ``shift``
     - typical
     - -0.297
     - -0.902 (21)
   * - ``shift``
     - fast
     - +0.177
     - -0.659 (26)

Other figures: die 2,398.56 x 1,009.26 um, 49,608 placed cells (892,529 um2), sign-off utilisation 64.4%,
wire 2,468,610 um, power 39.07 mW in the workload, static IR drop 1.30 mV (0.109%), clock latency 2.275 ns
(``core_clk``, slow), clock skew 0.656 ns, port skew 0.171 ns, clock-pin slew 191 ps at the typical corner.

Causes
------

- Setup at the slow corner: only the band's input pin registers (``eig_data``, ``samp_data``) miss. Their
  clock branch, the one without a clock gate, runs 0.22 ns ahead of the mean arrival at the slow corner and
  0.22 ns behind it at the fast corner. Hold repair put two ``sg13g2_dlygate4sd1_1`` on each path, and the
  1.5 ns budget then has no room at the slow corner.
- Hold at the typical and fast corners: SRAM address paths in ``u_line_buffer``, repaired on estimated
  parasitics only.
- Shift mode: chain 1 begins and chain 0 ends on core registers, while the scan ports' budgets count from the
  mean arrival of ``ref_clk``, 1.6 ns earlier than that of ``core_clk``.
- Electrical: eight SRAM ``A_DOUT`` nets at up to 84.5 fF against 64 fF after detailed routing, and eleven
  clock nets with a fanout of 32 where the tree builder gave a small tree's root every leaf. The slew miss at
  ``u_project/residual_imag_load_reg/CLK`` lies behind one of them.
- gatesim: the PLL model's divider assertion fired at 20 ns in two random-start seeds, during the first
  reset. The model now reads the rule from the end of the first PLL reset and 1 ps after a change
  (``views/ecf_pll/ecf_pll_model.sv``); the gatesim rerun is in the README.
- record: ``runs/signoff.csv`` had no row, because this was not a ``--record`` run.

Second pass
-----------

``signoff run signoff/ecf_band.toml -j 6 --record`` on the band built at commit ``cf4f328`` (with its ECO
stage), whole, 3,954 s. Verdict SIGNOFF FAIL: 25 checks passed; slack and clocks failed on open items; and
electrical and record failed only on pending rows that no longer matched a miss (capacitance, fanout,
record), which are now removed. With the updated rows the run reads open in slack and clocks.

Passed: lock, design, size, structure, placement, bench, equiv, antenna, crossings, parasitics, corners,
routing (0 router violations), grid, constrained, exceptions, sdc, coverage (99.88% lines, 99.72% branches),
power (39.27 mW), gatesim, macros, ir (1.30 mV, 0.108%), mutants, rtl, lvs and drc (main and extra rules,
0 markers). Electrical now passes on every limit: the SRAM outputs and the clock fanout are repaired.

.. list-table:: Worst slack (ns), second pass
   :header-rows: 1

   * - mode
     - setup slow / typical / fast
     - hold slow / typical / fast
   * - ``func``
     - -0.049 (1 endpoint) / +0.589 / +0.806
     - +0.147 / +0.091 / +0.047
   * - ``bypass``
     - -0.049 / +0.589 / +0.806
     - +0.147 / +0.091 / +0.047
   * - ``shift``
     - -0.308 (2 endpoints) / +0.236 / +0.569
     - -1.326 / -0.903 / -0.678 (19 endpoints)

- ``func`` setup: ``flow_ready`` to ``u_output/occupied_reg/D`` misses its 3.0 ns by 49 ps.
- ``shift`` setup: ``scan_in[1]`` to ``u_project/eig_pin_valid_reg/SCD``. The flow's constraints bound the
  scan inputs by the 40 ns shift period, so the 1.5 ns budget of the port was never repaired.
- ``shift`` hold: ring to core synchronizer first stages, such as ``u_ring/status_acknowledge_reg`` to
  ``u_ring/u_acknowledge_sync.sync_stage1_reg``. Shift times both clocks as one, and the band's ``ref_clk``
  tree reaches its registers at 0.58 ns against 2.42 ns for the core tree. In the first pass these 19
  endpoints stood behind the scan port misses.
- Clock-pin slew 184.5 ps at the typical corner on three registers of one leaf net
  (``clkbuf_5_30_0_core_clk_regs``), against 150 ps.

Other figures: 50,144 placed cells (902,307 um2), sign-off utilisation 64.8%, the plan's 53.2%
(``make targets-final``), wire 2,484,761 um, clock latency 2.320 ns and skew 0.543 ns (``core_clk``, slow),
port skew 0.135 ns.

Second pass, run again
~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/ecf_band.toml -j 6 --record`` on the same band (commit ``cf4f328``), after the pending rows
that no longer matched a miss had been removed, in 4,319 s: ``SIGNOFF OPEN ecf_band``, 26 checks passed, slack
and clocks open on their rows with the figures above; levels, goals, faults and record not applicable. The
whole run of ``make signoff`` from a clean checkout of commit ``01cc01d`` gave the same verdict
([make_signoff.rst](make_signoff.rst)).

Third pass
----------

The band built from the files of commit ``6ea9a1e`` (hold repaired again under ``shift``'s constraints at
global routing, the scan ports on their own budgets in the flow, the ECO stage): ``signoff run
signoff/ecf_band.toml -j 7 --record``, whole, on ``build/ecf_band/6_final.odb`` and ``6_final.gds``. Verdict
SIGNOFF FAIL: 26 checks passed; slack failed on ``flow_ready`` (-0.124 ns, worse than the pending row's
-0.049 ns), and slack and clocks on pending rows that no longer matched a miss (``shift`` hold and clock-pin
slew, both now met). Those rows are removed and the setup row carries the new figure.

Passed: lock, design, size, structure, placement, equiv, bench, grid, antenna, parasitics, electrical,
crossings, corners, coverage (99.88% lines, 99.72% branches), exceptions, constrained, sdc, routing (0 router
violations), gatesim, macros, power (39.31 mW), ir (1.292 mV, 0.108%), lvs, rtl, mutants (29 of 30, 18 of 20)
and drc (main and extra rules, 0 markers).

.. list-table:: Worst slack (ns), third pass
   :header-rows: 1

   * - mode
     - setup slow / typical / fast
     - hold slow / typical / fast
   * - ``func``
     - -0.124 (2 endpoints, 0.159 in all) / +0.585 / +0.803
     - +0.164 / +0.100 / +0.051
   * - ``bypass``
     - -0.124 / +0.585 / +0.803
     - +0.164 / +0.100 / +0.051
   * - ``shift``
     - -0.124 / +0.538 / +0.765
     - +0.164 / +0.100 / +0.051

- Setup: ``flow_ready`` to ``u_output/occupied_reg/D`` and ``u_output/count[3]_reg/D`` in every mode. The
  input enters 5.695 ns after the clock of the register that its budget counts from, passes two hold buffers
  (0.24 ns, the port's hold budget), and then the queue count's add, subtract and compare that lie behind
  ``pop``; the capture register's clock comes 0.15 ns before the reference register's.
- ``shift`` hold, which missed by 1.326 ns in the second pass, is met (+0.051 ns at the fast corner), as is
  ``shift`` setup on the scan ports and the clock-pin slew limit (82 ps worst).

Other figures: 50,318 placed cells (904,850 um2), sign-off utilisation 64.9%, wire 2,485,662 um, clock latency
2.323 ns and skew 0.547 ns (``core_clk``, slow), port skew 0.134 ns.

Third pass, run again
~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/ecf_band.toml -j 4 --record`` on the same band after the pending rows were updated, in
4,552 s: ``SIGNOFF OPEN ecf_band``, 27 checks passed, slack open on its row with the figures above; levels,
goals, faults and record not applicable.

A trial build of the band with ``ecf_band_output`` forming both outcomes of ``pop`` ahead of ``flow_ready``
(an RTL change not committed with this record, since the top of this pass is built on the views of the band
above) met setup after routing: the routed band read +0.068 ns on the flow's nominal extraction before its
ECO, where this build read -0.236 ns. ``signoff run --only slack,clocks,crossings,electrical`` on that trial
(not a sign-off) read setup +0.067 ns (``func``, slow; +0.074 in ``bypass`` and ``shift``), hold +0.025 ns
(fast, every mode), clock-pin slew 144.9 ps against 150, and passed crossings and electrical; slack and
clocks failed there only on the pending rows that the trial's older checkout still had.

The trial's change to ``rtl/ecf_band_output.sv``, as ``git diff`` gave it against the RTL of this pass. A
Yosys run outside the flow (``equiv_make`` of the old and the new module, ``equiv_induct -seq 4``,
``equiv_status -assert``) proved the two equal; the same run with ``popped_occupied`` compared against 1 in
place of 0 stopped on one unproven cell. ``signoff run --only lock,design,bench,mutants`` with it (the CI set, not a sign-off) passed: bench 5 of 5,
mutants 29 of 30 and 18 of 20. Sign-off's own equiv and rtl checks have not yet run on it:

.. code-block:: diff

   diff --git a/rtl/ecf_band_output.sv b/rtl/ecf_band_output.sv
   index 38aab38..f689e7c 100644
   --- a/rtl/ecf_band_output.sv
   +++ b/rtl/ecf_band_output.sv
   @@ -39,6 +39,19 @@ module ecf_band_output #(
        end
      end

   +  // NEXT COUNT
   +  // Both outcomes of pop are formed without flow_ready, which then only selects between them: the port has
   +  // 3.0 ns inside the band, and the sum and compare behind the select missed it by 0.124 ns.
   +  logic [3:0] count_kept;
   +  logic [3:0] count_popped;
   +  logic       kept_occupied;
   +  logic       popped_occupied;
   +
   +  assign count_kept = count + {3'd0, word_valid};
   +  assign count_popped = count_kept - 4'd1;
   +  assign kept_occupied = count_kept != 4'd0;
   +  assign popped_occupied = count_popped != 4'd0;
   +
      // QUEUE
      // The projection issues a pixel only when a place is free, so a word never
      // arrives at a full queue.
   @@ -56,8 +69,8 @@ module ecf_band_output #(
          if (pop) begin
            read_pointer <= (read_pointer == 3'(DEPTH - 1)) ? 3'd0 : read_pointer + 3'd1;
          end
   -      count <= count + {3'd0, word_valid} - {3'd0, pop};
   -      occupied <= (count + {3'd0, word_valid} - {3'd0, pop}) != 4'd0;
   +      count <= pop ? count_popped : count_kept;
   +      occupied <= pop ? popped_occupied : kept_occupied;
          word_taken <= pop;
        end
      end

Fourth pass: SIGNOFF PASS
-------------------------

The band of commit ``b846878`` (the output queue's change above, taken into main with the third pass's slack
line as its reason): the band's files of that commit built it from synthesis to GDS and views with 8 threads
a stage. Its ECO stage ran again with the files of commit ``6b240c6`` (``flow/lib/eco_round.tcl`` and
``flow/lib/route_rc.tcl``, whose new settings only the top sets) and wrote the same database byte for byte
(``cmp``), so the final database and views were not rebuilt. ``signoff run
signoff/ecf_band.toml -j 5``, whole, on ``build/ecf_band/6_final.odb`` and ``6_final.gds``, in about 86 minutes
beside the top's build: ``SIGNOFF PASS ecf_band: 29 passed; not applicable: frozen, rebuilt, levels, goals,
faults``. The pending row for setup was removed before the run; the band has no pending row.

Passed: lock, design, size (37,707 cells, buffers and ties aside), structure, equiv, crossings, antenna,
placement, routing (0 violations, 0 opens, 0 shorts), grid, electrical, parasitics, slack (60 of 60), corners,
coverage (99.878% lines, 99.728% branches), lvs (135,046 instances, 0 opens, 0 shorts), bench, exceptions,
constrained, clocks, sdc, gatesim, macros, power (39.43 mW in the workload), ir (VSS 0.652 mV, 0.054%; VDD
0.562 mV, 0.047%), rtl, mutants (29 of 30, 18 of 20), drc (862 KLayout rules, 0 markers) and record.

.. list-table:: Worst slack (ns), fourth pass (sign-off's slack check)
   :header-rows: 1

   * - mode
     - setup slow / typical / fast
     - hold slow / typical / fast
   * - ``func``
     - +0.067 / +0.656 / +0.856
     - +0.181 / +0.089 / +0.025
   * - ``bypass``
     - +0.074 / +0.656 / +0.856
     - +0.181 / +0.089 / +0.025
   * - ``shift``
     - +0.074 / +0.588 / +0.804
     - +0.181 / +0.089 / +0.025

The worst setup path is now ``u_line_buffer/u_line2.u_macro/A_DOUT[2]`` to a capture register in ``func``, and
``cov_ready`` to ``u_window/cov_data[29]_reg`` in ``bypass`` and ``shift``; the worst output setup is
``cov_data[19]`` (+0.124 ns). Clocks: clock-pin slew 144.89 ps at the typical corner (at most 150), port skew
0.099 ns (``core_clk``, slow) and 0.005 ns (``ref_clk``).

Other figures: 50,130 placed cells (901,027 um2), utilization 53.2% as the plan defines it and 64.7% as sign-off
gives it (``make targets-final``, PASS), wire 2,479,500 um, 163,059 pins annotated for power.

Fourth-pass band, recorded
--------------------------

The band's rows of ``runs/signoff.csv`` were still the third pass's (setup -0.124 ns). We built the band from a
clean clone of commit ``de7e2cc`` (the release run in [make_signoff.rst](make_signoff.rst)), took its
``build/ecf_band`` into the working tree, which holds the same sources, and ran
``signoff run signoff/ecf_band.toml --record -j 4`` with its own ``--out``. It ended in
``SIGNOFF PASS ecf_band: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record``, lock
passed, with the fourth pass's figures to the last digit.

.. list-table:: Band rows of runs/signoff.csv
   :header-rows: 1

   * - figure
     - third pass
     - recorded now
   * - ``setup_slack_ns``
     - -0.124022
     - 0.066962
   * - ``hold_slack_ns``
     - 0.050565
     - 0.024916
   * - ``cell_area_um2``
     - 904,850
     - 901,027
   * - ``power_mw``
     - 39.3143
     - 39.4337
   * - ``synth_cells``
     - 40,116
     - 40,138
   * - ``wire_length_um``
     - 2,485,660
     - 2,479,540
