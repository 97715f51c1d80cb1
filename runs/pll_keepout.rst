PLL keep-out and VDDA check
===========================

``scripts/pll_keepout.py`` reads the top's database and holds it to the PLL's keep-out, the isolation of
``VDDA`` and the static drop on ``VDDA``. The keep-out is the outline of ``u_pll`` as placed in the database
(160 x 160 um) plus 20 um all round.

::

    openroad -python -no_init -exit scripts/pll_keepout.py [DATABASE] [--geometry-only] [--current-ma MA] [--work DIR]

The default database is ``build/ecf_top/3_place.odb``; ``make keepout-final`` gives it the final one.

.. list-table::
   :header-rows: 1

   * - item
     - rule
   * - ``database``
     - ``u_pll`` is placed and 160 x 160 um
   * - ``cells``
     - no instance but ``u_pll`` overlaps the keep-out, and every instance is placed
   * - ``vdda``
     - ``VDDA`` is a special power net on ``u_pll/VDDA`` alone, with one block pin on the south die edge, and all
       its shapes are ``TopMetal2`` straps and pins that touch each other and the PLL's pin
   * - ``routing``
     - no special wire, signal wire, via, block pin or fill on a layer below ``TopMetal2`` overlaps the keep-out,
       except the wires to the PLL's pins
   * - ``topmetal1``
     - no ``TopMetal1`` shape of any net overlaps the keep-out
   * - ``vdda-isolation``
     - no shape of another net on ``TopMetal2`` or ``TopVia2``, and no other PLL pin, touches a ``VDDA`` shape,
       and the nets ``VDD`` and ``VSS`` exist
   * - ``ir``
     - the static drop on ``VDDA`` at the PLL's 4 mA is within the specification's limit of 2% of 1.2 V (24 mV),
       PSM feeds the net only at its block pin, and its sinks draw the stated current at ``u_pll``

We bound the wires to the PLL's pins as follows. A shape below ``TopMetal2`` inside the keep-out is allowed
only if its net is on a signal or clock pin of ``u_pll``, it lies on that pin's layer (``Metal2``), and it lies
wholly within the strip from the pins' lower edge (1 um inside the outline) to the keep-out's north edge,
over the PLL's width. That strip is where the floorplan leaves ``Metal2`` open. Vias are checked layer by
layer, so a ``Via2`` or a ``Metal3`` landing in the strip is not allowed.

IR drop
-------

The strap is drawn by the floorplan, so the IR item already runs on the placed database. It runs OpenROAD's PSM
in a session of its own, with 4 threads, on the same database. The script sets ``VDDA`` to 1.2 V and the power
of ``u_pll`` to 4 mA times 1.2 V with ``set_pdnsim_inst_power``, so the PLL's Liberty view is not read. The
floorplan brings ``VDDA`` in through its block pin on ``TopMetal2`` at the south die edge (22.40 to 42.40 um by
0 to 7.78 um), the south end of the strap, and PSM feeds the net there. Its script, log, pin voltages
(``-voltage_file``) and network (``write_pg_spice``) go to ``--work``, by default ``build/ecf_top/reports/pll_ir``,
and earlier copies are deleted first.

The item fails when PSM exits with an error or prints a warning, when a line of its report, the PLL's row of the
voltage file or the deck is missing, when a voltage source of the deck lies off the ``VDDA`` block pin, when the
sinks do not draw the stated current at ``u_pll``, or when the drop is over 24 mV. The source check is needed
because PSM places bumps of its own on a net that has no block pin and then passes. The figure is the larger of
PSM's worst node and the drop at ``u_pll/VDDA``. With ``--geometry-only`` the item is listed as ``NOT RUN`` and
not counted.

Results
-------

On the placed top, with every item:

::

    PASS     database       u_pll placed at (2.40, 3.78, 162.40, 163.78) um, 160 x 160 um; keep-out (-17.60, -16.22, 182.40, 183.78) um
    PASS     cells          0 of 44658 instances overlap the keep-out
    PASS     vdda           VDDA joins u_pll/VDDA, block pin VDDA on the south edge and 1 TopMetal2 strap, in one piece
    PASS     routing        0 of 445513 shapes lie below TopMetal2 inside the keep-out, 0 of them on the 21 signal nets of u_pll within their pins' access
    PASS     topmetal1      0 TopMetal1 shapes over the keep-out
    PASS     vdda-isolation no shape of VDD or VSS or any other net touches the 3 VDDA shapes on TopMetal2 or the cuts below them
    PASS     ir             0.236 mV (0.020% of 1.2 V) at u_pll/VDDA drawing 4 mA, limit 24 mV (2%); fed at (32.40, 3.89) on TopMetal2
    KEEPOUT PASS build/ecf_top/3_place.odb, 0 failed

PSM's own report of that run:

::

    [INFO PSM-0040] All shapes on net VDDA are connected.
    Total power      : 4.80e-03 W
    Supply voltage   : 1.20e+00 V
    Worstcase IR drop: 2.32e-04 V
    Percentage drop  : 0.02 %

The deck has one source, ``V0 Node_TopMetal2_32400_3890 0 DC 1.200000`` at the centre of the block pin, and one
sink, ``I0 ITermNode_Metal1_32400_83780 0 DC 4.000e-03`` at the centre of the PLL's pin. The voltage there is
1.199764 V. By hand, the 80 um of 20 um strap between the two are 4 squares at 0.0145 ohm, 0.058 ohm, or 0.23 mV
at 4 mA, which agrees. PSM joins the pin node to the strap with a further 1 milliohm.

.. list-table::
   :header-rows: 1

   * - run
     - ``ir``
     - verdict
   * - before, ``build/ecf_top/3_place.odb``
     - ``NOT RUN``
     - ``KEEPOUT FAIL``, 1 failed (``KEEPOUT PASS`` only with ``--geometry-only``)
   * - after, ``build/ecf_top/3_place.odb``
     - 0.236 mV, 0.020%
     - ``KEEPOUT PASS``, 0 failed

A whole run takes about 5 seconds.

Bad inputs
----------

A short odb script under ``build/pll_keepout/`` wrote five copies of the placed database, each with one kind of
fault. Each copy was checked with ``--geometry-only`` and failed with exit 1.

.. list-table::
   :header-rows: 1

   * - copy
     - change
     - items failed
   * - ``bad_cell``
     - a buffer (``u_solver/place22273``) moved to x = 167.40 um, y = 52.92 um, 5 um east of the PLL
     - ``cells``
   * - ``bad_wires``
     - on ``pll_lock``, a ``Metal2`` wire from its pin up to the keep-out's edge and one 30 um down over the PLL,
       and on ``core_rst_n`` a ``Metal3`` wire with a ``Via2`` in the halo
     - ``routing`` (the first ``pll_lock`` wire passes as pin access, the other five shapes fail)
   * - ``bad_topmetal1``
     - a ``TopMetal1`` strap of ``VDD`` across the PLL
     - ``routing``, ``topmetal1``
   * - ``bad_vdda``
     - a ``TopMetal2`` stub of ``VDD`` touching the ``VDDA`` strap, and a ``Metal5`` piece of ``VDDA``
     - ``vdda``, ``routing``, ``vdda-isolation``
   * - ``bad_fill``
     - a ``Metal4`` fill shape over the PLL
     - ``routing``

::

    FAIL     cells          1 of 44658 instances overlap the keep-out: u_solver/place22273 (sg13g2_buf_1) at (167.40, 52.92, 169.32, 56.70)
    FAIL     routing        6 of 445519 shapes lie below TopMetal2 inside the keep-out, 1 of them on the 21 signal nets of u_pll within their pins' access: wire of pll_lock on Metal2 at (125.66, 133.68, 125.86, 163.08); wire of core_rst_n on Metal3 at (172.30, 173.76, 192.50, 173.96); ...
    FAIL     topmetal1      1 TopMetal1 shapes over the keep-out: special wire of VDD at (62.40, 3.78, 66.40, 203.78)
    FAIL     vdda           special wire on Metal5
    FAIL     vdda-isolation 1 shapes touch VDDA: special wire of VDD on TopMetal2 at (42.40, 20.00, 72.40, 28.00)

A missing database and a band database given in place of the top each failed on the ``database`` item, and
listed ``ir`` as ``NOT RUN``, counted.

A second short odb script under ``build/pll_ir/`` wrote three more copies for the IR item. These and two runs at
another current were checked without ``--geometry-only``.

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - ``bad_no_pin``, the ``VDDA`` block pin removed
     - ``vdda`` and ``ir`` fail, exit 1. PSM put bumps at (32.40, 65.00) and (32.40, 155.00) and reported 0.047 mV.
   * - ``bad_no_net``, ``VDDA`` renamed
     - ``ir`` fails on ``[ERROR PSM-0028] Cannot find net VDDA in the design.``, with ``vdda`` and
       ``vdda-isolation``, exit 1
   * - ``--current-ma 500``
     - ``ir`` fails at 29.460 mV (2.455%), exit 1
   * - ``--current-ma 40``
     - ``ir`` passes at 2.357 mV (0.196%). The drop scales with the current, so the limit is reached only at about
       410 mA.
   * - ``bad_no_strap``, the ``TopMetal2`` strap removed
     - ``vdda`` fails and ``ir`` passes at 0.236 mV. The PLL's own ``TopMetal2`` pin abuts the block pin, and PSM
       takes the pin as metal.
   * - an ``openroad`` placed first on the ``PATH`` that prints one line and exits 0
     - ``ir`` fails with ``unparsed result, no net, Worstcase IR drop, Supply voltage, u_pll/VDDA in
       3_place.VDDA.voltage.csv, 3_place.VDDA.sp``, exit 1

Routed top, second pass
-----------------------

``make keepout-final`` on ``build/ecf_top/6_final.odb`` (second pass, ECO stage of commit ``cf37ac1``) first
failed on ``routing``: the 21 signal wires of the PLL's pins on ``Metal2`` run straight north from the pin edge
(y = 163.59 um) to 184.48 to 186.58 um, past the keep-out's north edge at 183.78 um, and the pin-access rule
asked the whole wire, not its part inside the keep-out, to lie in the access strip. The rule now clips each
shape to the keep-out before it compares it with the strip. The run after that change:

::

    PASS     database       u_pll placed at (2.40, 3.78, 162.40, 163.78) um, 160 x 160 um; keep-out (-17.60, -16.22, 182.40, 183.78) um
    PASS     cells          0 of 138642 instances overlap the keep-out
    PASS     vdda           VDDA joins u_pll/VDDA, block pin VDDA on the south edge and 1 TopMetal2 strap, in one piece
    PASS     routing        21 of 1818860 shapes lie below TopMetal2 inside the keep-out, 21 of them on the 21 signal nets of u_pll within their pins' access
    PASS     topmetal1      0 TopMetal1 shapes over the keep-out
    PASS     vdda-isolation no shape of VDD or VSS or any other net touches the 3 VDDA shapes on TopMetal2 or the cuts below them
    PASS     ir             0.236 mV (0.020% of 1.2 V) at u_pll/VDDA drawing 4 mA, limit 24 mV (2%); fed at (32.40, 3.89) on TopMetal2
    KEEPOUT PASS build/ecf_top/6_final.odb, 0 failed

The five bad copies of the placed top were checked again with the changed rule and failed as before: each
with exit 1, on the same items (``bad_wires``: ``routing``, with the same six shapes and the first
``pll_lock`` wire again passing as pin access).

Not checked
-----------

- PSM draws the PLL's current at one node in the middle of its pin. Drawn at the pin's north end instead, it
  would cross about 7.8 squares, roughly 0.45 mV by hand.
- The supply is taken at 1.2 V and the current is set on the instance. The Liberty's 4.8 mW on ``VDDA`` is not
  compared with it.
- The PLL's return through its ``VSS`` strap is not analysed here, and current density on the strap is not judged.
- Resistance is the technology LEF's (0.0145 ohm per square on ``TopMetal2``), without the flow's ``set_layer_rc``.
- The pin access rule lets a PLL net run across the whole strip on its pin's layer, not only above its own
  pin, and it judges a wire that leaves the keep-out only by its part inside.
- Only touching shapes count as joined to ``VDDA``. Spacing to the strap is left to DRC.
- The PLL's own LEF content (its obstructions up to ``TopMetal1``) is not judged, and its pins are taken as their
  bounding boxes.

Third pass
----------

``make keepout-final`` on the final top of commit ``0087e1e`` passed every item: 0 of 140,160 instances in the
keep-out, 25 of 1,880,096 shapes below ``TopMetal2`` inside it, all on the PLL's 21 signal nets within their
pins' access, 0 ``TopMetal1`` shapes over it, ``VDDA`` in one piece and touched by no other net, and 0.236 mV
(0.020%) of drop on ``VDDA`` at 4 mA.

Fourth pass
-----------

``make keepout-final`` on the final top of commit ``6b240c6`` passed every item: 0 of 140,019 instances in the
keep-out, 23 of 1,934,460 shapes below ``TopMetal2`` inside it, all on the PLL's 21 signal nets within their
pins' access, 0 ``TopMetal1`` shapes over it, ``VDDA`` in one piece and touched by no other net, and 0.236 mV
(0.020%) of drop on ``VDDA`` at 4 mA.

Fifth pass
----------

``make keepout-final`` on the final top of commit ``e26241c`` (ECO c) passed every item: 0 of 139,977 instances
in the keep-out, 23 of 1,946,529 shapes below ``TopMetal2`` inside it, all on the PLL's 21 signal nets within
their pins' access, 0 ``TopMetal1`` shapes over it, ``VDDA`` in one piece and touched by no other net, and
0.236 mV (0.020%) of drop on ``VDDA`` at 4 mA.
