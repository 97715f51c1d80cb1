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
