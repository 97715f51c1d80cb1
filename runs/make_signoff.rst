make signoff from a clean checkout
==================================

``make signoff`` rebuilds both levels from their RTL to GDS, runs ``signoff run`` whole on each and then the
project's own checks (``four-state``, ``scan-shift-final``, ``keepout-final``, ``targets-final``,
``flat-timing``, ``clock-tree``), and writes each verdict to ``build/signoff/summary.txt``. The band's sign-off
runs beside the top's build.

Run at commit ``01cc01d``
-------------------------

A fresh clone of commit ``01cc01d`` with an empty ``build/``, started at 20:32 and run at the lowest CPU
priority beside the other work of the day (8 threads for each OpenROAD stage). Stage times from its log:

.. list-table::
   :header-rows: 1

   * - level
     - stages and seconds
   * - ``ecf_band``
     - synthesis 83, floorplan 14, global placement 165, placement 124, tree 69, tree repair 208, global route
       503, detailed route 2,023, antenna rounds 702, ECO 1,429, final 196, GDS 12, views 152 + 145 + 98
   * - ``ecf_top``
     - synthesis 96, floorplan 36, global placement 945, placement 342, tree 106, tree repair 2,224, global
       route 1,793; detailed routing was running when this record was written

What it has shown so far:

- The band's final netlist (``6_final.v``) and its slow view (``abstract/ecf_band_slow.lib``) are byte for byte
  those of the band built step by step in the working tree (commit ``cf4f328``), at the same thread count.
  The two GDS files differ; their content has not been compared.
- The band's whole sign-off in that run ended in ``SIGNOFF OPEN ecf_band``: 26 checks passed, slack and clocks
  open on their pending rows, as in the working tree's run.

Not shown yet:

- The top's routing, ECO, final stage and GDS, its sign-off and the own checks of that run. Commit ``01cc01d``
  still has the single-round ECO stage that made the top's setup worse; later commits replace it
  (``cf37ac1``) and change the band's flow (``6ea9a1e``). The run's folder is kept; rerun on a later commit,
  ``make`` redoes only the stages whose inputs' content changed: here the band from its floorplan on (its
  constraints changed) and the whole top.

Run at commit ``c7c650c``
-------------------------

A fresh clone of commit ``c7c650c`` (``git clean -fdx``, an empty ``build/``), started at 07:56 at the lowest CPU
priority beside the fourth pass's top build and sign-off runs (8 threads for each OpenROAD stage). Stage times
from its log:

.. list-table::
   :header-rows: 1

   * - level
     - stages and seconds
   * - ``ecf_band``
     - synthesis 57, floorplan 8, global placement 117, placement 103, tree 59, tree repair 163, global route
       484, detailed route 1,779, antenna rounds 616, ECO 1,583, final 85, GDS 10, views 41 + 39 + 39
   * - ``ecf_top``
     - synthesis 76, floorplan 19, global placement 482, placement 245, tree 92, tree repair 940, global
       route 4,790; detailed routing was running when this record was written

What it has shown so far:

- The band's synthesized netlist, ECO and final databases (``1_synth.v``, ``5_4_eco.odb``, ``6_final.odb``),
  its LEF and its three Liberty views are byte for byte those of the band built step by step in the working
  tree (commit ``b846878``'s band files), at the same thread count (``cmp``). Its ``6_final.spef`` differs only
  in the ``*DATE`` line, and its ``6_final.gds`` in 1,620 bytes, all of them in the write dates of the
  library and of its structures.
- The band's whole sign-off in that run ended in ``SIGNOFF PASS ecf_band`` (28 checks passed; lock not
  applicable in a clone that has no lock beside it).
- The top's synthesized netlist and its floorplan, placement and clock-tree databases are byte for byte those
  of the working tree's fourth-pass top. After global routing the netlist (``5_1_grt.v``) and the routing
  guides are the same and the stage's figures are the same; the database is 108 bytes longer, which has not
  been looked into further.

Not shown in that session: the top's routing, ECO, final stage and GDS, its sign-off and the own checks. The
session ended with the run in the top's detailed routing, and the run stopped with it.

The same run, resumed at commit ``09fdcd0``
-------------------------------------------

Commits ``c7c650c`` to ``09fdcd0`` changed only ``README.md``, ``runs/`` and ``signoff/pending`` (emptied), so
every stage input of both levels is the same. In the next session the run's clone was reset to ``09fdcd0``
(``git reset --hard``, its ``build/`` kept) and ``make signoff`` started again at 12:22 at the lowest CPU priority,
beside the fifth pass's ECO and sign-off runs. ``make`` redid the stages whose outputs were missing, from the
top's detailed routing on; every stage before it stood on content stamps that matched. Both levels' sign-off ran
again, as ``make signoff`` always runs them. This run therefore began empty, but in two sessions,
and its record is of commit ``09fdcd0``, the fourth pass's design.

.. list-table::
   :header-rows: 1

   * - level
     - stages and seconds in the second session
   * - ``ecf_top``
     - detailed route 6,994 (0 violations), antenna rounds 909, ECO 1,670, final 96, GDS 20

The top's ``5_2_route.odb``, ``5_3_route.odb`` and ``5_3_route.v`` are byte for byte those of the working tree's
fourth-pass top (``cmp``); its ECO round read setup +0.054 ns and hold +0.051 ns, as the working tree's did.


``build/signoff/summary.txt`` of the run, and what each line rests on:

.. list-table::
   :header-rows: 1

   * - step
     - verdict
     - figures
   * - ``ecf_band``
     - PASS
     - ``SIGNOFF PASS ecf_band``, 28 checks passed (lock not applicable in the clone): setup +0.067 ns, hold
       +0.025 ns, 901,030 um2 of cells, 39.43 mW, as the working tree's fourth-pass run
   * - ``ecf_top``
     - PASS
     - ``SIGNOFF PASS ecf_top``, 30 checks passed (lock not applicable): setup +0.054 ns, hold +0.051 ns, 808,860
       um2 of cells, 189.3 mW
   * - ``four-state``, ``scan-shift-final``, ``keepout-final``, ``targets-final``, ``clock-tree``
     - PASS
     - 8 chip chains of 3,622 to 3,625 flops; ``VDDA`` 0.236 mV at 4 mA; band utilization 53.2% (sign-off's
       64.7%)
   * - ``flat-timing``
     - FAIL
     - the fourth pass's figures to the picosecond: hold -1.007 ns (slow) and -0.416 ns (fast) in ``bypass`` and
       ``shift``, -0.042 ns (fast ``func``), ``cov_data`` 1.554 ns inside against 1.5

``make signoff`` exited 2, on the ``flat-timing`` line. Every level was rebuilt from its RTL to GDS and signed
off from a clean clone; the design of that commit fails only the project's flat check, which the fifth pass
takes up ([fifth_pass.rst](fifth_pass.rst)). The fifth pass changes the top's ECO stage, so the top of a later
commit differs from its ECO on; ``make signoff`` has not been run on a clean clone of such a commit.

Run at commit ``de7e2cc``: every line PASS
------------------------------------------

Commit ``de7e2cc`` holds the fifth pass's design: the band of commit ``b846878`` and the top's ECO stage of
commit ``e26241c``. A fresh clone of it with an empty ``build/`` ran ``make signoff`` in one session, from 18:26
to 21:45, at the lowest CPU priority (8 threads for each OpenROAD stage, ``-j 8`` for each sign-off run). Beside
it ran only the band's ``--record`` and ``--release`` runs and the top's ``--release`` run below, on copies of
its results. The machine was otherwise quiet, so the stages took about half the time of the earlier runs.

.. list-table:: Stage times (seconds) from the run's log
   :header-rows: 1

   * - level
     - stages and seconds
   * - ``ecf_band``
     - synthesis 37, floorplan 6, global placement 76, placement 61, tree 27, tree repair 91, global route
       325, detailed route 1,070, antenna rounds 269, ECO 768, final 46, GDS 5, views 21 + 18 + 18
   * - ``ecf_top``
     - synthesis 43, floorplan 8, global placement 136, placement 104, tree 27, tree repair 373, global
       route 2,052, detailed route 2,613 (0 violations), antenna rounds 343, ECO 801, final 49, GDS 9
   * - sign-off
     - band 2,027 (beside the top's build), top 1,447, own checks about 19 minutes

Global routing left no overflow at either level. The top's ECO read what the fifth pass's did on its own
extraction: ``r1: setup WNS 0.044 ns, TNS 0.000 ns; hold 0.051 ns``, kept over r0 (hold -0.069 ns).

``build/signoff/summary.txt`` of the run, and ``make signoff`` exited 0::

    ecf_band PASS
    ecf_top PASS
    four-state PASS
    scan-shift-final PASS
    keepout-final PASS
    targets-final PASS
    flat-timing PASS
    clock-tree PASS

.. list-table:: What each line rests on
   :header-rows: 1

   * - step
     - figures
   * - ``ecf_band``
     - ``SIGNOFF PASS ecf_band: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults``
       (the clone has no lock beside it). Setup +0.067 ns, hold +0.025 ns, 901,027 um2 of cells, 39.43 mW,
       record within 2% of ``runs/signoff.csv``
   * - ``ecf_top``
     - ``SIGNOFF PASS ecf_top: 30 passed; not applicable: lock, frozen, rebuilt, faults``. Setup +0.044 ns,
       hold +0.051 ns, 818,044 um2 of cells, 189.39 mW, 911 excepted endpoints, record included
   * - ``four-state``
     - ``func`` and ``bypass``: 200 core cycles from the core release, no unknown control output
   * - ``scan-shift-final``
     - band 2 chains of 3,073 flops; top 8 chains of 3,622 to 3,625 flops (spread 0.1%), 28,979 flops
   * - ``keepout-final``
     - no cell in the keep-out, 23 shapes below TopMetal2 there, all on the PLL's 21 signal nets at its pins;
       ``VDDA`` in one piece with its strap; 0.236 mV (0.020%) at 4 mA
   * - ``targets-final``
     - band utilization 53.2% (901,027 um2 of cells in 1,694,818 um2), macros, halos, pins, chains and layers
   * - ``flat-timing``
     - every mode at both corners, TNS 0 throughout; worst setup +0.044 ns (slow ``func``), worst hold
       +0.025 ns (fast, inside ``u_band3``), +0.109 ns (slow ``bypass`` and ``shift``, a band's core-to-ring
       synchronizer); every port budget met, the smallest margin ``cov_data`` 0.135 ns (slow)
   * - ``clock-tree``
     - band ``core_clk`` skew 0.545 ns; flat ``core_clk`` over all 28,407 registers 1.890 ns (slow)

The slack items of both levels and the flat figures are those of the fifth pass to the picosecond. The two
sign-off runs in the clone have no lock to compare; the same results, copied into the working tree, passed
lock in the runs below. ``make signoff`` had not been run before on a commit with the fifth pass's ECO, so this
is the first run from a clean checkout in which every level and every own check passes.

Release bars
~~~~~~~~~~~~

``signoff run --release`` ran whole on the clone's results, copied into the working tree's ``build/`` (the
band's sign-off folder taken as the band's own run for the top):

- ``signoff run signoff/ecf_band.toml --release -j 5``: ``SIGNOFF PASS ecf_band: 29 passed; not applicable:
  frozen, rebuilt, levels, goals, faults``, in 858 s. The kit's extra DRC rules are not run at a release of
  over 10,000 cells. Coverage by the design's own bench alone is 98.3% of lines and 96.2% of branches, and
  mutants 90% in both draws.
- ``signoff run signoff/ecf_top.toml --release -j 6``: ``SIGNOFF PASS ecf_top: 31 passed; not applicable:
  frozen, rebuilt, faults``, levels included. ``rtl_simulation_s`` was 19.7 s beside the clone's own checks
  (22.4 s in the clone's top run).

The table of runs
~~~~~~~~~~~~~~~~~

``runs/runs.csv`` now holds one row for each whole sign-off run of a pass and for this run's two levels. In
those rows WNS and TNS are ``core_clk`` setup in ``func`` at the slow corner, hold is the worst of every mode
and corner (removal included for the first pass's top), DRC is sign-off's marker count, and area is its cell
area without the macros. Overflow is given only where the run's global routing log was read (this run: 0 at
both levels). Figures the records of a pass do not give are left empty.

Run at commit 8409824: views at sign-off's corners
--------------------------------------------------

Commit ``8409824`` writes each band view from the extraction with its corner's capacitance scale
([handoff_views.rst](handoff_views.rst)), which changes the top's inputs, and adds the top's own views and
``make handoff``. The band's netlist came out identical to that of ``de7e2cc`` (``6_final.v``, same checksum).
A fresh clone ran ``make signoff`` from 22:16 to 01:05 at the lowest CPU priority, beside a local CI run and a
KLayout antenna run for the first half hour.

.. list-table:: Stage times (seconds) from the run's log
   :header-rows: 1

   * - level
     - stages and seconds
   * - ``ecf_band``
     - synthesis 36, floorplan 4, global placement 67, placement 53, tree 29, tree repair 78, global route 258,
       detailed route 775, antenna rounds 236, ECO 558, final 32, GDS 3, views 17 + 15 + 15
   * - ``ecf_top``
     - synthesis 43, floorplan 5, global placement 99, placement 65, tree 21, tree repair 251, global route
       2,137, detailed route 2,613, antenna rounds 320, ECO 1,095, final 51, GDS 11

The new views moved the top's path through its stages. Its flow read better slack at each step than the run
of ``de7e2cc``:

.. list-table::
   :header-rows: 1

   * - stage (flow's own timing)
     - ``de7e2cc``
     - ``8409824``
   * - tree repair
     - -0.120 ns
     - +0.025 ns
   * - global route (scaled capacitance)
     - -1.018 ns, TNS -27.9 ns
     - -0.223 ns, TNS -4.8 ns
   * - routed, before the ECO
     - +0.043 ns, hold -0.069 ns
     - -0.110 ns, hold -0.047 ns
   * - after the ECO
     - +0.044 ns, hold +0.051 ns
     - +0.192 ns, hold 0.000 ns

The band passed (``SIGNOFF PASS ecf_band: 28 passed``, setup +0.067 ns, hold +0.025 ns, as before). The top
failed two checks::

    FAIL  clocks       15 of 18 items passed, 334 s
            fail slew/func/typ_1p20V_25C: 260.68 ps (at most 150), u_solver/u_pipeline.g_stage[11].u_stage.out_y[27]_reg/CLK; 7 of 4399 pins over
    FAIL  record       17 of 18 items passed, 0 s
            fail excepted_endpoints: 897, recorded as 911 (within 0.02)
    SIGNOFF FAIL ecf_top (not signed off): 28 passed; failed: clocks, record; not applicable: lock, frozen, rebuilt, faults

Setup read +0.192 ns and hold +0.000439 ns (fast corner, ``g_stage[15]`` to ``g_stage[13]`` of the solver's
pipeline). The seven slow clock pins hung on one ECO clock buffer. The ECO had found 37 clock pins near its
0.145 ns bound at the typical corner and given each leaf net's group one ``sg13g2_buf_8`` at the group's centre.
One group of five held ``out_y[27]_reg`` at (104.6, 2914.4) um with four registers near (340, 1740) um, so the
buffer stood 1.2 mm from that register. The ECO now splits each leaf net's pins into groups within 100 um
(commit ``d3d3a62``). The recorded ``excepted_endpoints`` was renewed from this top by
``signoff run signoff/ecf_top.toml --only exceptions --record``. The own checks that ran before the run was
resumed passed on this top: four-state, scan shift (28,979 flops on 8 chains), PLL keep-out (0.236 mV on
``VDDA``) and the band's targets.

The run was resumed in the same folder at commit ``d3d3a62``. The band's ECO wrote the same database, so only
its sign-off ran again, and the top's ECO gave 12 clock buffers, four of them for a single pin::

    r1: setup WNS 0.086 ns, TNS 0.000 ns; hold 0.022 ns
    eco: r1 setup 0.086 ns, TNS 0.000 ns, hold 0.022 ns, 1 clock pins near the slew bound

The pin near the bound, ``g_stage[14].u_stage.out_code[0]_reg/CLK``, read 0.152 ns at the typical corner on
the flow's extraction. It had not been slow before the ECO, but its leaf net now also carried the wires to two
new buffers 1 mm away, and its leaf buffer stands 320 um from it. We stopped the run during the band's
sign-off, since the top's would have failed ``clocks`` on this pin. From commit ``c265bc7`` every register clock
pin of such a leaf net is grouped, so the leaf net drives only the new buffers.

The run was resumed once more at commit ``c265bc7``, from 01:44 to 03:13. The band's ECO again wrote the same
database, and its sign-off ran again. The top's ECO gave 18 clock buffers::

    r1: setup WNS 0.190 ns, TNS 0.000 ns; hold 0.024 ns
    eco: r1 setup 0.190 ns, TNS 0.000 ns, hold 0.024 ns, 0 clock pins near the slew bound

``build/signoff/summary.txt`` of the run, and ``make signoff`` exited 0::

    ecf_band PASS
    ecf_top PASS
    four-state PASS
    scan-shift-final PASS
    keepout-final PASS
    targets-final PASS
    flat-timing PASS
    clock-tree PASS
    handoff PASS

.. list-table:: What each line rests on
   :header-rows: 1

   * - step
     - figures
   * - ``ecf_band``
     - ``SIGNOFF PASS ecf_band: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults``.
       The fifth pass's figures: setup +0.067 ns, hold +0.025 ns, 901,027 um2 of cells, 39.43 mW
   * - ``ecf_top``
     - ``SIGNOFF PASS ecf_top: 30 passed; not applicable: lock, frozen, rebuilt, faults``. Setup +0.190 ns
       (``func``, slow), +12.329 ns (``bypass`` and ``shift``); hold +0.024 ns (fast), +0.108 ns (typical),
       +0.181 ns (slow); clock slew at most 0.122 ns at the typical corner; 53,532 cells, 821,306 um2; 189.22 mW;
       IR 0.702 mV on ``VDD``, 0.742 mV on ``VSS``, 0.236 mV on ``VDDA``; 0 DRC markers, LVS clean (139,781
       instances); ``rtl_simulation_s`` 19.3 s; record included
   * - ``four-state``
     - ``func`` and ``bypass``: 200 core cycles from the core release, no unknown control output
   * - ``scan-shift-final``
     - band 2 chains of 3,073 flops; top 8 chains of 3,622 to 3,625 flops, 28,979 flops, 8 lockup latches
   * - ``keepout-final``
     - no cell in the keep-out, 23 shapes below TopMetal2 there, all on the PLL's 21 signal nets at its pins;
       ``VDDA`` 0.236 mV (0.020%) at 4 mA
   * - ``targets-final``
     - band utilization 53.2%, macros, halos, pins, chains and layers
   * - ``flat-timing``
     - every mode at both corners, TNS 0; setup +0.067 ns (slow ``func``, inside ``u_band0``), +12.712 ns
       (``bypass`` and ``shift``); hold +0.024 ns (fast, the top's solver), +0.130 ns (slow ``bypass`` and
       ``shift``, ``u_band2``'s core-to-ring synchronizer), +0.181 ns (slow ``func``); every port budget met,
       the smallest margin ``cov_data`` 0.143 ns (slow)
   * - ``clock-tree``
     - the top's core registers lie 0.898 ns (slow) and 0.400 ns (fast) behind ``core_clk_out``, the bands'
       registers 0.146 to 0.756 ns and 0.105 to 0.377 ns
   * - ``handoff``
     - ``build/handoff`` with GDS, LEF, three Liberty views, three SPEF files and the netlist of each level, the
       PLL's views and the constraints

The first run was stopped while it ran ``flat-timing`` on the top of ``8409824``, so that top has no flat or
clock-tree result. ``signoff lock`` passes in the working tree.

The results were copied into the working tree's ``build/``, and the release bars ran there whole, side by side,
each with its own ``--out``:

- ``signoff run signoff/ecf_band.toml --release -j 5``: ``SIGNOFF PASS ecf_band: 29 passed; not applicable:
  frozen, rebuilt, levels, goals, faults``, lock included. The design's own bench alone covers 98.3% of lines
  and 96.2% of branches, and catches 90% of both mutant draws.
- ``signoff run signoff/ecf_top.toml --release -j 6``: ``SIGNOFF PASS ecf_top: 31 passed; not applicable:
  frozen, rebuilt, faults``, levels included; ``rtl_simulation_s`` 20.1 s beside the band's run.

The same run, resumed at commit ``308f88f``: a second ECO round and the workload's power window
----------------------------------------------------------------------------------------------

The top of ``c265bc7`` held +0.024 ns of hold at the fast corner from ``u_solver/hold_y[0]_reg`` to
``g_stage[14].u_stage.out_tag[0]_reg``, whose clock comes through one of the ECO's clock-slew buffers. That
buffer stands with its four registers near y = 1,890 um, 700 um from the leaf buffer that feeds it, and sign-off
put 0.398 ns on the buffer's stage at the fast corner, most of it the long input wire. The round's log shows why
its own hold repair did not see it::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.
    [INFO RSZ-0046] Found 199 endpoints with hold violations.

The round times every net on the extraction, but a net that it changes gets no wire at all. With the 0.30 ns
of extra hold uncertainty that the top gives these clock pins, the repair ended at +0.05 ns on its own view and
the extraction after routing read +0.024 ns, so the wire was worth about 0.33 ns. Estimating the changed nets on
placement beside the extraction is refused by the tool (``EST-0104 inconsistent parasitics state`` at the first
``insert_buffer``). A second round on the first one's extraction sees the routed wires, so the top now runs two
rounds (commit ``045c040``), and the bands' reference pins move in the first round only. A trial second round on
a copy of the first round's result inserted 8 hold buffers and read +0.050 ns of hold at +0.190 ns of setup on
the flow's extraction, with 0 routing violations.

The cause of the far clock buffers is in the tree. The solver pipeline's stages 9 to 15 each put a few
registers far from the rest of the stage (stage 14's ``out_tag`` registers near y = 1,850 um, the others near
y = 2,850 to 3,100 um), and the builder's leaf nets for those gated clocks span up to 1.25 mm (found on the
database after the tree, ``4_1_cts.odb``). We have not changed the tree.

The same commit range also changed sign-off's inputs. The workload run after the measurement now runs a frame
of 14 lines with two more flow stalls, so that the design's own bench catches band mutants 24 and 25
([mutants.rst](mutants.rst)), and both configurations count power over the measured part of the workload only
(``rate_start_ns`` to ``rate_end_ns``, which the run prints). The recorded power rose to 46.283 mW for the band
and 219.541 mW for the top, renewed with ``--only bench,power --record`` (band on its unchanged layout, top on
the two-round ECO), and the band's whole run with these rows passed with record 20 of 20 before the resume.

The folder was resumed twice: at ``045c040`` for the stages (the band's ECO wrote the same database and
nothing after it ran again; the top's ECO took 1,800 s for both rounds), then at ``308f88f`` for ``make
signoff``::

    r1: setup WNS 0.190 ns, TNS 0.000 ns; hold 0.024 ns
    eco: r1 changed the clock pins of the blocks and is kept over r0
    r2: setup WNS 0.190 ns, TNS 0.000 ns; hold 0.050 ns
    eco: r2 kept

The second round buffered 8 band outputs whose load had grown to 20.4 to 21.6 fF behind the first round's
cells, inserted 8 hold buffers and rerouted 32 nets, with 0 routing violations and no antenna round.

.. list-table:: The top before and after the second round (sign-off)
   :header-rows: 1

   * - figure
     - ``c265bc7``
     - ``308f88f``
   * - setup, slow ``func``
     - +0.190 ns
     - +0.190 ns
   * - hold, fast ``func``
     - +0.024 ns
     - +0.050 ns
   * - hold, fast ``bypass`` and ``shift``
     - +0.024 ns
     - +0.031 ns (``u_ring_head/solve_hold[5]_reg`` to ``solve_max_ref[5]_reg``)
   * - cells, area
     - 53,532, 821,306 um2
     - 53,548, 821,611 um2
   * - power (measured part of the workload)
     - 189.2 mW (whole run)
     - 219.5 mW
   * - IR ``VSS``, ``VDD``, ``VDDA``
     - 0.742, 0.702, 0.236 mV
     - 0.756, 0.715, 0.236 mV

``build/signoff/summary.txt`` of the resumed run, and ``make signoff`` exited 0::

    ecf_band PASS
    ecf_top PASS
    four-state PASS
    scan-shift-final PASS
    keepout-final PASS
    targets-final PASS
    flat-timing PASS
    clock-tree PASS
    handoff PASS

.. list-table:: What each line rests on, at ``308f88f``
   :header-rows: 1

   * - step
     - figures
   * - ``ecf_band``
     - ``SIGNOFF PASS ecf_band: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults``.
       Setup +0.067 ns, hold +0.025 ns, 46.28 mW, IR 0.671 mV on ``VSS`` and 0.574 mV on ``VDD``; coverage
       99.88% and 99.73%; mutants 29 of 30 and 18 of 20, as many by the workload run alone
   * - ``ecf_top``
     - ``SIGNOFF PASS ecf_top: 30 passed; not applicable: lock, frozen, rebuilt, faults``, record 20 of 20.
       Setup +0.190 ns (``func``, slow), +12.329 ns (``bypass`` and ``shift``); hold +0.050 ns (fast ``func``),
       +0.031 ns (fast ``bypass`` and ``shift``), +0.108 ns (typical), +0.181 ns (slow); clock slew at most
       0.122 ns at the typical corner; 53,548 cells, 821,611 um2; 219.54 mW; IR 0.715 mV on ``VDD``, 0.756 mV
       on ``VSS``, 0.236 mV on ``VDDA``; 0 DRC markers, LVS clean (139,778 instances); ``rtl_simulation_s``
       22.1 s beside the band's run
   * - ``four-state``, ``scan-shift-final``, ``keepout-final``, ``targets-final``
     - as at ``c265bc7``: no unknown control output, 8 chip chains of 3,622 to 3,625 flops, no cell in the
       keep-out and ``VDDA`` 0.236 mV, band utilization 53.2%
   * - ``flat-timing``
     - every mode at both corners, TNS 0; setup +0.067 ns (slow ``func``, inside ``u_band3``), +12.712 ns
       (``bypass`` and ``shift``); hold +0.025 ns (fast, every mode, inside a band's ``u_project``), +0.130 ns
       (slow ``bypass`` and ``shift``), +0.181 ns (slow ``func``); every port budget met, the smallest margin
       ``cov_data`` 0.143 ns (slow)
   * - ``clock-tree``
     - unchanged: the top's core registers 0.898 ns (slow) and 0.400 ns (fast) behind ``core_clk_out``, the
       bands' registers 0.146 to 0.756 ns and 0.105 to 0.377 ns
   * - ``handoff``
     - as before, and each Liberty view now states its level's recorded power (46.283 mW for the band,
       219.541 mW for the top) as ``cell_leakage_power``

The results were copied into the working tree's ``build/``, and the release bars ran there whole, side by side,
each with its own ``--out``:

- ``signoff run signoff/ecf_band.toml --release -j 5``: ``SIGNOFF PASS ecf_band: 29 passed; not applicable:
  frozen, rebuilt, levels, goals, faults``, lock included (the kit's extra rules are left out at a release of
  this size, and the band's own run passed them).
- ``signoff run signoff/ecf_top.toml --release -j 6``: ``SIGNOFF PASS ecf_top: 31 passed; not applicable:
  frozen, rebuilt, faults``, levels included; ``rtl_simulation_s`` 22.2 s beside the band's run.

Run at commit ``6743f25``: every line PASS, on the built layouts
----------------------------------------------------------------

Commit ``6743f25`` holds the sixth pass's design: the band of commit ``f2b0625`` and the top whose ECO stage
was rebuilt at commit ``6088fea`` (``runs/sixth_pass.rst``, "The top of 6088fea"). ``make
signoff`` ran in the working tree on the ``build/`` that held those layouts, from 05:48 to 07:21, so every
stage was up to date and no layout stage ran again: the run is the two whole sign-off runs, the project's own
checks and the hand-off. It is not a rebuild from a clean checkout; the last of those that passed every line
is the run of ``8409824`` above, resumed at ``308f88f``, with the bands at 10 cycles per pixel. Beside it ran CI on a clean clone of
the same commit (17 min 52 s, passed) at the lowest priority.

``build/signoff/summary.txt`` of the run, and ``make signoff`` exited 0::

    ecf_band PASS
    ecf_top PASS
    four-state PASS
    scan-shift-final PASS
    keepout-final PASS
    targets-final PASS
    top-targets-final PASS
    flat-timing PASS
    clock-tree PASS
    handoff PASS

- ``ecf_band``: ``SIGNOFF PASS ecf_band: 29 passed``, record 20 of 20, in about 46 minutes beside CI (its DRC ended at 2,760 s).
- ``ecf_top``: ``SIGNOFF PASS ecf_top: 31 passed; not applicable: frozen, rebuilt, faults``, record 20 of 20
  against the figures that the top's ``--record`` run of ``6088fea`` wrote.
- ``flat-timing``: setup +0.043 ns (slow ``func``), +12.988 ns (slow ``bypass`` and ``shift``), +3.606 ns (fast
  ``func``); hold +0.050 ns (fast, every mode), +0.146 ns (slow ``bypass`` and ``shift``), +0.159 ns (slow
  ``func``); every band budget met.
- ``clock-tree``: the top's core registers 0.948 ns (slow) and 0.411 ns (fast) behind ``core_clk_out``.

After it, the release bars ran whole on its results, side by side, each with its own ``--out`` (07:22 to 07:52):

- ``signoff run signoff/ecf_band.toml --release -j 7``: ``SIGNOFF PASS ecf_band: 29 passed; not applicable:
  frozen, rebuilt, levels, goals, faults``, record 20 of 20, lock included.
- ``signoff run signoff/ecf_top.toml --release -j 7``: ``SIGNOFF PASS ecf_top: 31 passed; not applicable:
  frozen, rebuilt, faults``, record 20 of 20, levels included.
