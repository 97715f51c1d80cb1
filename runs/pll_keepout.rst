PLL keep-out and VDDA check
===========================

``scripts/pll_keepout.py`` reads the top's database and holds it to the PLL's keep-out and the isolation of
``VDDA``. The keep-out is the outline of ``u_pll`` as placed in the database (160 x 160 um) plus 20 um all round.

::

    openroad -python -no_init -exit scripts/pll_keepout.py [DATABASE] [--geometry-only]

The default database is ``build/ecf_top/3_place.odb``. The final database is given on the command line once it
exists.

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
     - static IR on ``VDDA`` at the PLL's 4 mA against the specification's limit of 2%

We bound the wires to the PLL's pins as follows. A shape below ``TopMetal2`` inside the keep-out is allowed
only if its net is on a signal or clock pin of ``u_pll``, it lies on that pin's layer (``Metal2``), and it lies
wholly within the strip from the pins' lower edge (1 um inside the outline) to the keep-out's north edge,
over the PLL's width. That strip is where the floorplan leaves ``Metal2`` open. Vias are checked layer by
layer, so a ``Via2`` or a ``Metal3`` landing in the strip is not allowed.

The IR item is not computed yet, because it needs the routed grid. It prints ``NOT RUN`` and counts as a
failure unless ``--geometry-only`` is given, and then it is listed but not counted.

Results
-------

On the placed top, with ``--geometry-only``:

::

    PASS     database       u_pll placed at (2.40, 3.78, 162.40, 163.78) um, 160 x 160 um; keep-out (-17.60, -16.22, 182.40, 183.78) um
    PASS     cells          0 of 44658 instances overlap the keep-out
    PASS     vdda           VDDA joins u_pll/VDDA, block pin VDDA on the south edge and 1 TopMetal2 strap, in one piece
    PASS     routing        0 of 445513 shapes lie below TopMetal2 inside the keep-out, 0 of them on the 21 signal nets of u_pll within their pins' access
    PASS     topmetal1      0 TopMetal1 shapes over the keep-out
    PASS     vdda-isolation no shape of VDD or VSS or any other net touches the 3 VDDA shapes on TopMetal2 or the cuts below them
    NOT RUN  ir             static IR on VDDA at 4 mA against 2% is not computed by this script (left out by --geometry-only)
    KEEPOUT PASS build/ecf_top/3_place.odb (geometry only), 0 failed

Without ``--geometry-only`` the same run ends in ``KEEPOUT FAIL build/ecf_top/3_place.odb, 1 failed`` with exit 1.
A run takes about 5 seconds.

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

A missing database and a band database given in place of the top each failed on the ``database`` item.

Not checked
-----------

- IR on ``VDDA`` is not computed.
- The placed top has no signal wires, so the pin access rule has met only the wires of the bad copy. It lets a
  PLL net run across the whole strip on ``Metal2``, not only above its own pin.
- Only touching shapes count as joined to ``VDDA``. Spacing to the strap is left to DRC.
- The PLL's own LEF content (its obstructions up to ``TopMetal1``) is not judged, and its pins are taken as their
  bounding boxes.
