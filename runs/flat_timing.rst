Flat timing and clock trees across both levels
==============================================

``scripts/flat_timing.tcl`` times ``ecf_top`` flat in OpenSTA, with the band's final netlist in
``u_band0`` to ``u_band3``. It reads the top's SPEF and the band's SPEF once for each copy
(``read_spef -path u_bandN``), one corner and one mode a session, with the top's SDC for that mode. It
reports setup and hold WNS and TNS, writes the 20 worst paths of each to ``build/flat/CORNER/MODE/``,
and holds every band port that has a budget in the band's limits to that budget.
``scripts/clock_tree.tcl`` gives the latency and skew of ``core_clk`` and ``ref_clk`` at the register
clock pins for the band alone, the top alone (the bands as their abstract) and flat. Both scripts read
the files that sign-off writes for each level, ``build/signoff/NAME/layout/final.v`` and
``build/signoff/NAME/parasitics/CORNER.spef``, where CORNER is ``slow_1p08V_125C`` or
``fast_1p32V_m40C``. Both share ``scripts/levels.tcl``.

A session fails on a missing file, on any message of the tool that is not listed as known, on a
driver without parasitics, and on a line of the band's ``[[timing.port]]`` or ``[[timing.clock]]``
tables that the script does not parse. Three kinds of message are known, and each is noted once:

- the top SDC's bound on ``u_band*/cfg_rst_n`` and ``ref_rst_n`` names hierarchical pins, which are
  not endpoints flat (Warning 1551)
- ``u_pll/LOCK`` is no valid start point (Warning 1554), as the SDC says
- no common period of ``core_clk`` and ``ref_clk`` in ``func`` (Warning 1010)

Second pass, routed (extracted)
-------------------------------

``make flat-timing clock-tree`` on the sign-off outputs of the band's whole run (band of commit ``cf4f328``)
and of the top's whole run (final top of commit ``cf37ac1``): the final netlists and each level's SPEF at the
slow and fast corners. Every driver was annotated. ``flat-timing`` failed (exit 2) and ``clock-tree``
passed; the runs took 25 and 12 minutes.

.. list-table:: Flat timing, second pass (ns)
   :header-rows: 1

   * - corner, mode
     - setup WNS / TNS
     - hold WNS / TNS
     - port budgets
   * - slow ``func``
     - -0.499 / -37.695 (``u_solver/u_pipeline.g_stage[16].u_stage.out_tag[7]_reg/Q`` to
       ``u_solver/g_off[3].stored_re[1]_reg/D``, as in the top's own run)
     - +0.141
     - 3 of 15 fail: ``cov_data`` 1.834, ``cov_valid`` 1.778, ``samp_ready`` 1.650 inside against 1.5
   * - slow ``bypass``
     - met
     - -0.751 / -59.7 (``u_band1/u_ring/core_running_reg/Q`` to ``u_band1/u_ring/u_run_sync.sync_stage1_reg/D``)
     - the same 3
   * - slow ``shift``
     - met
     - -0.751 / -59.8 (the same path)
     - the same 3, and ``scan_in`` 1.791 inside against 1.5 at ``u_band0/scan_in[1]``
   * - fast ``func``
     - met
     - met
     - all pass
   * - fast ``bypass`` and ``shift``
     - met
     - -0.288 / -25.2 (the same path)
     - all pass

The hold misses are the band's own ``shift`` misses (its ring tree runs 1.7 ns ahead of its core tree), which
``bypass`` shows flat as well, since the top drives both band clock pins from ``ref_clk`` there too; the band's
own ``bypass`` mode takes the two clocks as asynchronous. The output budgets hold in the band's own sign-off,
whose output delays count from the band's mean clock arrival; flat, the launch register's offset from that mean
is added, and every flat path meets with over 2.5 ns to spare.

.. list-table:: Clock trees at the register pins, second pass, slow corner, ``func`` (ns)
   :header-rows: 1

   * - level
     - clock
     - latency min / mean / max
     - skew
   * - band alone
     - ``core_clk``, 6,023 registers
     - 2.059 / 2.320 / 2.602
     - 0.543
   * - band alone
     - ``ref_clk``, 129 registers
     - 0.604 / 0.612 / 0.617
     - 0.013
   * - top alone (bands as views)
     - ``core_clk``, 4,319 registers
     - 1.021 / 3.865 / 4.312
     - 3.291
   * - flat
     - ``core_clk``, 28,407 registers
     - 2.980 / 3.588 / 4.312
     - 1.331
   * - flat
     - ``ref_clk``, 600 registers
     - 4.850 / 5.022 / 5.359
     - 0.509

The top alone counts the bands' clock pins, fed early from the tree, among its ``core_clk`` sinks: its minimum
of 1.021 ns is such a pin; flat, the registers behind them arrive from 2.98 ns. At the fast corner the flat
``core_clk`` skew is 0.565 ns. No SDC limits clock slew, so the script reports it as not applicable; sign-off's
clocks check held both levels to 150 ps at the typical corner and passed on the top.

Port budgets
------------

A budget is the period of the clock at the band's register less the largest delay outside that the
band's limits allow for the port in that mode. The flat path is cut at the first or last leaf pin
inside the copy, so the wire between the top's driver and the band counts outside. The inside time of
an input is the data delay from that pin, the register's setup time, the setup uncertainty (0.3 ns from
the band's limits) and the offset of the register's clock from the mean of the copy's registers on the
same band clock pin. An output takes the launch clock's offset from that mean, the clock-to-output and
data delay to the last inside pin, and the uncertainty. Clock arrivals are taken midway between early
and late, as sign-off's helper (``/opt/signoff/sdc.tcl``) measures them.

.. list-table:: Budgets inside the band
   :header-rows: 1

   * - ports
     - modes
     - budget (ns)
   * - ``samp_valid``, ``samp_data``, ``eig_valid``, ``eig_data`` in, ``samp_ready``, ``cov_valid``,
       ``cov_data``, ``eig_ready``, ``flow_valid``, ``flow_data`` out
     - all
     - 1.5
   * - ``flow_ready``, ``cov_ready``
     - all
     - 3.0
   * - ``ring_in_valid``, ``ring_in_data``
     - all
     - 4.0
   * - ``ring_out_valid``, ``ring_out_data``
     - all
     - 1.5
   * - ``scan_in``, ``scan_out``
     - ``shift``
     - 1.5

In ``bypass`` and ``shift`` both band clock pins carry ``ref_clk``, so the copy's registers are split
by the clock pin whose fanout they are in, and each group has a mean of its own, as in the band's own
check.

Runs on the placed netlists
---------------------------

No level is routed yet, so there is no SPEF. We ran both scripts with ``ECF_PARASITICS=none`` on copies
of ``build/ecf_band/4_cts.v`` (written 07:36) and ``build/ecf_top/3_place.v`` under
``build/flat/dev/inputs``, for example::

    ECF_CORNER=slow ECF_MODE=func ECF_PARASITICS=none ECF_BAND_NETLIST=build/flat/dev/inputs/4_cts.v \
      ECF_TOP_NETLIST=build/flat/dev/inputs/3_place.v sta -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl

The top has no clock tree at this stage. Its mux drives every top register, and the band pins, as one
net, so the top's latencies and the hold figures below show that net and not a design. A session took
105 to 132 s, most of it in reading the SDC, whose ``at_mean_arrival`` walks all 28,407 registers.

.. list-table:: Flat slack without parasitics (ns)
   :header-rows: 1

   * - corner, mode
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
     - budget items failed
   * - slow ``func``
     - -0.165
     - -0.717
     - -1.466
     - -720.2
     - 0 of 16
   * - slow ``bypass``
     - 7.465
     - 0
     - -10.533
     - -1816.0
     - 0 of 16
   * - slow ``shift``
     - 7.465
     - 0
     - -10.533
     - -1682.3
     - 0 of 18
   * - fast ``func``
     - 2.926
     - 0
     - -0.676
     - -357.5
     - 0 of 16
   * - fast ``bypass``
     - 14.326
     - 0
     - -4.670
     - -838.5
     - 0 of 16
   * - fast ``shift``
     - 14.326
     - 0
     - -4.670
     - -778.7
     - 0 of 18

To check the inside time we timed the same band netlist alone with its own ``func`` SDC and took
budget less slack at each port. The flat figure is lower by 0.06 to 0.22 ns. That is the derate on the
band's tree, which the band's own check counts and the flat figure leaves out: about 10% of the band's
1.66 ns core insertion delay at inputs, 5% at outputs, and a third of that on the 0.58 ns ring tree.

.. list-table:: Slow ``func``, worst copy, no parasitics (ns)
   :header-rows: 1

   * - port
     - budget
     - band alone
     - flat
   * - ``samp_data``
     - 1.5
     - 0.825
     - 0.657
   * - ``eig_data``
     - 1.5
     - 0.818
     - 0.634
   * - ``flow_ready``
     - 3.0
     - 2.342
     - 2.176
   * - ``cov_ready``
     - 3.0
     - 1.939
     - 1.718
   * - ``ring_in_data``
     - 4.0
     - 1.487
     - 1.425
   * - ``eig_ready``
     - 1.5
     - 1.127
     - 1.033
   * - ``cov_data``
     - 1.5
     - 0.950
     - 0.856
   * - ``ring_out_data``
     - 1.5
     - 0.825
     - 0.741

The flat hold misses in ``bypass`` and ``shift`` are band synchronizers such as
``u_band0/u_ring/status_acknowledge_reg`` to ``u_band0/u_ring/u_acknowledge_sync.sync_stage1_reg``,
between the band's two clock pins. Flat both pins carry ``ref_clk`` there, one through the clock mux
and one straight, and the top's SDC has no crossing exception in those modes. In ``bypass`` the band's
own SDC bounds these crossings with no hold check, so flat and band disagree on them. The size of the
miss after the top's tree is built is open.

.. list-table:: Clock latency and skew at register clock pins, no parasitics (ns)
   :header-rows: 1

   * - level, group
     - clock
     - slow mean
     - slow skew
     - fast mean
     - fast skew
   * - band alone
     - ``core_clk``
     - 1.657
     - 0.531
     - 0.726
     - 0.237
   * - band alone
     - ``ref_clk``
     - 0.577
     - 0.018
     - 0.254
     - 0.009
   * - flat, all 28,407
     - ``core_clk``
     - 10.512
     - 3.258
     - 4.631
     - 1.367
   * - flat, top's own 4,315
     - ``core_clk``
     - 9.303
     - 2.536
     - 4.153
     - 1.084
   * - flat, each band copy
     - ``core_clk``
     - 10.729
     - 0.531
     - 4.717
     - 0.237

The top alone read 47.5 ns of ``core_clk`` latency at slow, because the band abstract was written from
the placed band and gives ``core_clk`` 3.94 pF. Neither limits file sets a goal on ``clock_latency_ns``
or ``clock_skew_ns``, and sign-off gives both as figures only, so the script reports them without a
verdict. No SDC sets ``set_max_transition``, so the slew of the clock tree is reported as not
applicable. With a scratch SDC that adds ``set_max_transition -clock_path 0.3``, the band's ``core_clk``
tree had 36 of 10,364 pins over the limit and the session failed, as it should.

Reading SPEF
------------

To try the SPEF path before extraction exists, we wrote placement estimates with
``estimate_parasitics -placement -spef_file`` from both databases and changed their divider to ``|``,
as sign-off writes it. The flat session read all five files with no message and every driver of a net
annotated. At a boundary net the top's driver saw both halves: ``input4188/X`` drives 0.0709 pF, the
top's 0.0663 pF and the band's 0.0021 pF of wire and the band's input pin. These are estimates on an
unrouted top, and no figure of that run is a result.

Bad inputs
----------

Every case below ends with a ``FAIL`` line and exit code 1::

    $ ECF_CORNER=slow ECF_MODE=func sta -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl
    flat timing slow func
    FAIL missing input build/signoff/ecf_band/layout/final.v

    $ ECF_CORNER=slow ECF_MODE=func ECF_BAND_NETLIST=build/flat/dev/inputs/4_cts.v \
        ECF_TOP_NETLIST=build/flat/dev/inputs/3_place.v sta -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl
    flat timing slow func
    netlist ecf_band build/flat/dev/inputs/4_cts.v
    netlist ecf_top build/flat/dev/inputs/3_place.v
    FAIL missing input build/signoff/ecf_top/parasitics/slow_1p08V_125C.spef

    $ ECF_CORNER=slow ECF_LEVEL=ecf_band ECF_BAND_NETLIST=build/flat/dev/inputs/4_cts.v \
        ECF_BAND_SPEF=build/flat/dev/ecf_top_est_bar.spef sta -no_init -no_splash -threads 4 -exit scripts/clock_tree.tcl
    read_spef ecf_band: Warning 1650: build/flat/dev/ecf_top_est_bar.spef line 310, net clock_bypass not found.
    FAIL read_spef ecf_band: 195697 unexpected messages

The band was rebuilt while we worked, so a band SPEF estimated from the earlier ``4_cts.odb`` no longer
matched ``4_cts.v``. The flat run stopped on it with ``FAIL read_spef u_band0: 41987 unexpected
messages``. A placed top SPEF without the PLL's output net stopped with ``FAIL parasitics: 1 drivers not
annotated, the first u_pll/CLK_OUT``.

What this run does not show
---------------------------

- The first runs above came from placed netlists; only the second-pass section comes from extracted
  parasitics and routed layouts.
- The inside time leaves out the derate on the clock tree (0.06 to 0.22 ns on the placed band), which
  only the band's own check holds. Hold budgets at the band ports (the 0 ns minimum delays) are not
  compared, only flat hold slack.
- Flat, the top's SDC ranks ``at_mean_arrival`` over all registers, the bands' included, so the top's
  port delays count from a different mean than in the top's own sign-off.
- The top's bound of one reference period on the bands' reset pins does not apply flat (Warning 1551),
  so ``core_rst_n`` to the band's ring reset synchronizers is held to 8.695 ns instead of 40 ns. That is
  tighter, and it met with 7.99 ns to spare here.
- The goal branch of ``clock_tree.tcl`` was tried only outside a session, since neither limits file has
  such a goal.

Third pass, routed (extracted)
------------------------------

``make flat-timing`` and ``make clock-tree`` on the sign-off outputs of the band's whole run (band built from the
files of commit ``6ea9a1e``) and of the top's whole run (top of commit ``0087e1e``). Every driver was
annotated. ``flat-timing`` failed (exit 2) and ``clock-tree`` passed.

.. list-table:: Flat timing, third pass (ns)
   :header-rows: 1

   * - corner, mode
     - setup WNS / TNS
     - hold WNS / TNS
     - port budgets
   * - slow ``func``
     - -0.412 / -2.125 (``u_solver/u_pipeline.g_stage[16].u_stage.out_tag[6]_reg/Q`` to
       ``u_solver/g_off[2].stored_re[16]_reg/D``, as in the top's own run)
     - +0.033
     - 2 of 15 fail: ``cov_valid`` 1.854, ``cov_data`` 1.852 inside against 1.5 (flat slack +2.430, +3.117)
   * - slow ``bypass``
     - +15.925
     - -0.788 / -66.171 (``u_band2/u_ring/core_running_reg/Q`` to ``u_band2/u_ring/u_run_sync.sync_stage1_reg/D``)
     - the same 2
   * - slow ``shift``
     - +15.925
     - -0.788 / -66.179 (the same path)
     - the same 2; ``scan_in`` and ``scan_out`` now within theirs
   * - fast ``func``
     - +3.521
     - -0.063 / -0.322 (``g_stage[13].u_stage.out_tag[8]_reg`` to ``g_stage[14]``, as in the top's own run)
     - all pass
   * - fast ``bypass`` and ``shift``
     - +18.162
     - -0.289 / -28.4 (the same synchronizer path)
     - all pass

.. list-table:: Clock trees at the register pins, third pass, slow corner, ``func`` (ns)
   :header-rows: 1

   * - level
     - clock
     - latency min / mean / max
     - skew
   * - band alone
     - ``core_clk``, 6,023 registers
     - 2.063 / 2.323 / 2.610
     - 0.547
   * - band alone
     - ``ref_clk``, 129 registers
     - 0.605 / 0.612 / 0.618
     - 0.014
   * - top alone (bands as views)
     - ``core_clk``, 4,319 registers
     - 1.022 / 3.990 / 4.647
     - 3.625
   * - flat
     - ``core_clk``, 28,407 registers
     - 2.986 / 3.644 / 4.647
     - 1.661
   * - flat, by copy
     - ``core_clk`` mean in ``u_band0`` to ``u_band3``
     - 3.885, 3.376, 3.246, 3.818
     - 0.547 each
   * - flat
     - ``ref_clk``, 600 registers
     - 4.833 / 5.005 / 5.326
     - 0.493

At the fast corner the flat ``core_clk`` skew is 0.749 ns. The band's own ``shift`` hold is met on repaired
paths, while its ``ref_clk`` registers arrive 1.7 ns before its core registers inside the band. Flat, in
``func``, the copies' core registers arrive at means of 3.2 to 3.9 ns and their ring registers at 5.0 ns; the
clock-tree script reports ``func`` only, so the offset in ``bypass``, where the core tree hangs on ``ref_clk``
through the clock mux, is not measured here; the synchronizer hold miss there is 0.788 ns. The four copies'
core means spread over 0.64 ns, which the top's tree, balancing the band pins with the insertion that the
band's view gives, does not see.

Fourth pass, routed (extracted)
-------------------------------

``make flat-timing`` and ``make clock-tree`` on the sign-off outputs of the band's whole run (band of commit
``b846878``, SIGNOFF PASS) and of the top's first whole run (top of commit ``6b240c6``). Every driver was
annotated. ``flat-timing`` failed (exit 2) and ``clock-tree`` passed.

.. list-table:: Flat timing, fourth pass (ns)
   :header-rows: 1

   * - corner, mode
     - setup WNS / TNS
     - hold WNS / TNS
     - port budgets
   * - slow ``func``
     - +0.054 / 0 (``u_solver/normalize_count[2]_reg/Q`` to ``u_solver/g_off[5].stored_re[5]_reg/D``, as in
       the top's own run)
     - +0.054
     - 1 of 15 fails: ``cov_data`` 1.554 inside against 1.5 at ``u_band0/cov_data[13]`` (flat slack +4.007);
       ``cov_valid`` now 1.312
   * - slow ``bypass``
     - +16.152
     - -1.007 / -105.9 (``u_band2/u_ring/core_running_reg/Q`` to ``u_band2/u_ring/u_run_sync.sync_stage1_reg/D``)
     - the same 1
   * - slow ``shift``
     - +16.152
     - -1.007 / -106.6 (the same path)
     - the same 1
   * - fast ``func``
     - +3.640
     - -0.042 / -0.138 (``samp0_data[28]`` to ``u_band0/u_input/pin_data[28]_reg/D``)
     - all pass
   * - fast ``bypass``
     - +18.205
     - -0.416 / -44.5 (the same synchronizer path)
     - all pass
   * - fast ``shift``
     - +18.205
     - -0.416 / -45.0 (the same path)
     - all pass

The top's own run met hold at every corner and mode; flat, two kinds of miss remain:

- The synchronizer first stages in ``bypass`` and ``shift``, as in every pass, now by 1.007 ns: in ``func`` the
  copies' ring registers arrive at 5.03 to 5.08 ns and their core registers at means of 3.02 to 3.66 ns (slow),
  while inside the band alone the ring registers run 1.47 ns ahead of the core registers (0.613 against 2.083 ns).
  The top delays each band's ``ref_clk`` pin to the top's own core registers' mean arrival
  (``flow/lib/ref_balance.tcl``), not to the band's own core registers. A balance that sets each band's
  ``ref_clk`` pin so that its ring registers keep their offset to that band's core registers, as the band's
  own ``shift`` timing assumes, would meet these; it has not been built.
- ``samp0_data[28]`` into ``u_band0`` at the fast corner, 42 ps: the input's hold is met in the top's run with
  the band as its view, and missed flat. It has not been looked into further.

.. list-table:: Clock trees at the register pins, fourth pass, slow corner, ``func`` (ns)
   :header-rows: 1

   * - level
     - clock
     - latency min / mean / max
     - skew
   * - band alone
     - ``core_clk``, 6,023 registers
     - 1.840 / 2.083 / 2.385
     - 0.545
   * - band alone
     - ``ref_clk``, 129 registers
     - 0.607 / 0.613 / 0.618
     - 0.011
   * - top alone (bands as views)
     - ``core_clk``, 4,319 registers
     - 1.034 / 4.022 / 4.635
     - 3.601
   * - flat
     - ``core_clk``, 28,407 registers
     - 2.779 / 3.462 / 4.635
     - 1.856
   * - flat, by copy
     - ``core_clk`` mean in ``u_band0`` to ``u_band3``
     - 3.658, 3.144, 3.022, 3.622
     - 0.545 each
   * - flat
     - ``ref_clk``, 600 registers
     - 4.880 / 5.039 / 5.354
     - 0.473

At the fast corner the flat ``core_clk`` skew is 0.848 ns (1.240 / 1.540 / 2.088). The four copies' core
means spread over 0.64 ns, as in the third pass.

Fifth pass, routed (extracted)
------------------------------

The band of commit ``b846878`` as in the fourth pass; the top of the fifth pass's ECO runs
([fifth_pass.rst](fifth_pass.rst)), each after its whole sign-off run. Every driver was annotated in every
session.

.. list-table:: Flat hold, fifth pass (ns); setup was met in every mode and corner of each
   :header-rows: 1

   * - corner, mode
     - ECO a (ring pin 0.5 ns behind, slow)
     - ECO b (ring pin 0.55 ns behind, fast)
   * - slow ``func``
     - -0.750 (``ring_in_data[2]`` to ``u_ring_head/in_data[2]_reg/D``)
     - +0.160
   * - slow ``bypass``
     - -0.298 (``u_band1/u_ring/u_cfg_sync.sync_stage2_reg/Q`` to ``u_band1/u_core_rst_sync/sync_stage1_reg/RESET_B``)
     - +0.110 (``u_band3/u_ring/core_running_reg/Q`` to ``u_band3/u_ring/u_run_sync.sync_stage1_reg/D``)
   * - slow ``shift``
     - -0.280 (``scan_in[5]`` to ``u_solver/u_pipeline.g_stage[8].u_stage.out_y[11]_reg/SCD``)
     - -0.267 (the same path)
   * - fast ``func``
     - -0.418 (``ring_in_data[5]`` to ``u_ring_head/in_data[5]_reg/D``)
     - +0.025 (inside ``u_band3``, the band's own worst)
   * - fast ``bypass``
     - -0.245 (the ``u_band1`` reset release, as at slow)
     - +0.025 (inside ``u_band0``)
   * - fast ``shift``
     - -0.152 (``scan_in[5]``)
     - -0.146 (``scan_in[5]``)

Setup of ECO b: +0.054 ns (slow ``func``, the top's own solver path), +12.767 (slow ``bypass`` and ``shift``),
+3.641 (fast ``func``), +16.898 (fast ``bypass`` and ``shift``). Every port budget passed in both ECO runs;
in ECO b ``cov_data`` takes 1.362 ns inside the band (1.554 in the fourth pass). ``make clock-tree`` passed on
ECO b. Its flat ``ref_clk`` registers at the slow corner: the top's 84 at a mean of 4.925 ns, the copies' ring
registers at 4.435, 3.992, 3.947 and 4.513 ns, against the copies' ``core_clk`` means of 3.658, 3.143, 3.022
and 3.621.

ECO b's one miss is ``scan_in[5]`` in ``shift``. In that mode every port counts from the ``ref_clk``
register nearest the mean over the core registers as well, and flat that mean takes in the bands' 24,092
core registers. The top's own shift repair had no margin on it, and the flow's constraints time ``scan_in``
into core registers as a crossing without a hold check, so the margin of ECO b did not reach it.

ECO c (commit ``e26241c``) gives the chip's data inputs 0.5 ns of hold margin in the top's ``bypass`` and
``shift`` repair as well, against each mode's own reference. ``make flat-timing`` on its sign-off outputs
**passed** every session (exit 0):

.. list-table:: Flat timing of ECO c (ns)
   :header-rows: 1

   * - corner, mode
     - setup WNS
     - hold WNS
   * - slow ``func``
     - +0.044 (``u_solver/normalize_count[2]_reg/Q`` to ``u_solver/g_off[5].stored_re[5]_reg/D``)
     - +0.160
   * - slow ``bypass``
     - +12.756
     - +0.109 (``u_band3/u_ring/core_running_reg/Q`` to ``u_band3/u_ring/u_run_sync.sync_stage1_reg/D``)
   * - slow ``shift``
     - +12.756
     - +0.109 (the same path)
   * - fast ``func``
     - +3.438
     - +0.025 (inside ``u_band3``, the band's own worst)
   * - fast ``bypass``
     - +16.895
     - +0.025
   * - fast ``shift``
     - +16.895
     - +0.025

TNS is 0 in every session. Every port budget passed in every session; the least margin is ``cov_data`` at
1.365 ns inside against its 1.5 ns budget (``u_band0/cov_data[19]``, slow). ``make clock-tree`` passed.

Top of commit c265bc7
---------------------

``make flat-timing`` in the ``make signoff`` run of commit c265bc7 ([make_signoff.rst](make_signoff.rst)), on
the band of the fifth pass and the top rebuilt on views with each corner's parasitics:

.. list-table:: Worst slack (ns)
   :header-rows: 1

   * - session
     - setup
     - hold
   * - slow ``func``
     - +0.067 (``u_band0/u_line_buffer/u_line2.u_macro/A_DOUT[2]`` to ``g_capture[2].word[2]_reg/D``)
     - +0.181
   * - slow ``bypass`` and ``shift``
     - +12.712
     - +0.130 (``u_band2/u_ring/core_running_reg/Q`` to ``u_band2/u_ring/u_run_sync.sync_stage1_reg/D``)
   * - fast ``func``
     - +3.348
     - +0.024 (``u_solver/hold_y[0]_reg/Q`` to a ``g_stage[14]`` register)
   * - fast ``bypass`` and ``shift``
     - +16.863
     - +0.024 (the same path)

TNS is 0 in every session, and every port budget passed; the least margin is ``cov_data`` at 1.357 ns inside
against 1.5 ns (``u_band3/cov_data[19]``, slow). ``make clock-tree`` passed.
