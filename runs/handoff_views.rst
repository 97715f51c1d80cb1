Hand-off views
==============

Both levels are handed over as GDS, LEF, one Liberty view and one SPEF a corner, and the final netlist,
together with the PLL's views and the constraints. ``make handoff`` gathers them under ``build/handoff``, and
``make signoff`` builds them after the checks.

Band views at sign-off's corners
--------------------------------

The band's three Liberty views had been written each in a session of its own, as they must be, but all three
from the nominal extraction (``build/ecf_band/6_final.spef``, ``*C_UNIT 1 PF``). Sign-off times the slow corner
with that capacitance scaled by 1.12 and the fast corner by 0.88, as the ``C_UNIT`` line of its own SPEF files
shows. The fast view was therefore slower than the band it stands for, which would hide a hold miss at the top.
``flow/lib/abstract.tcl`` now reads the extraction with the corner's scale (``read_scaled_spef`` in
``flow/lib/flow.tcl``, which the ECO's corner parasitics share).

We wrote the new views from the same routed band (commit 8409824) and compared them arc by arc with the old
ones. The typical view is unchanged.

.. list-table:: Change of the band's view arcs, new less old (ns)
   :header-rows: 1

   * - arcs
     - slow
     - fast
   * - clock to output (63 outputs)
     - +0.008 to +0.082
     - -0.039 to -0.004
   * - clock tree insertion (``core_clk``, ``ref_clk``)
     - +0.005 to +0.051
     - -0.027 to -0.002
   * - setup (87 inputs)
     - -0.040 to +0.238 (``scan_en``)
     - -0.089 (``scan_en``) to +0.020
   * - hold (83 inputs)
     - -0.010 to +0.040
     - -0.020 to +0.003

The routed top of the fifth pass was timed again by sign-off with the new views (``--only slack,corners`` and
``-D band=`` a folder holding them). Its worst slacks stand. Only items at the bands' lane pins moved.

.. list-table::
   :header-rows: 1

   * - item
     - old views
     - new views
   * - setup, ``func``, slow
     - +0.044 ns
     - +0.044 ns
   * - hold, every mode, fast
     - +0.051 ns
     - +0.051 ns
   * - output setup, ``func``, slow (``samp0_ready``)
     - +3.709 ns
     - +3.629 ns
   * - output hold, ``func``, slow (``flow1_valid``)
     - +0.200 ns
     - +0.256 ns
   * - setup, ``func``, fast (``samp3_data[5]``)
     - +3.270 ns
     - +3.256 ns

Flat timing had already judged the bands inside the top with sign-off's own parasitics at each corner, so its
result does not depend on the views.

Top views
---------

``make top-abstract`` writes the top's LEF and its three Liberty views in the same way, from the routed top,
in the constraints' ``view`` mode (``pll_bypass`` held at 1, ``scan_en`` free). The PLL's clock starts at
``u_pll/CLK_OUT``, and OpenSTA's timing model relates arcs to input ports only: written in ``func`` mode, the
view gave the sample and flow lanes no arc at all. In the ``view`` mode every lane arc counts from ``ref_clk``
through the clock mux.

The model gave ``core_clk_out`` a ``rising_edge`` and a ``falling_edge`` arc from ``ref_clk``, each with a
cross term half a period off (-20.003 ns for a rise after a falling edge at the slow corner). A clock passes
no edge arc, so a chip reading the view would have seen ``core_clk_out`` as data.
``flow/bin/clock_output_arc.py`` replaces the two with one positive-unate arc, the rise from the first and the
fall from the second. In a first attempt the script also moved every lane arc to ``core_clk_out`` as its
related pin. OpenSTA refuses a timing group whose related pin is an output (``Warning 1212: timing group from
output port``, 345 times), so the lane arcs stay on ``ref_clk``.

We read the slow and fast views into OpenSTA with a small chip netlist: ``ecf_top`` with ``ref_clk`` from a
port, and a ``sg13g2_dfrbp_1`` clocked from ``core_clk_out`` that captures ``flow0_valid``. The view loads
with no warning, and the clock reaches the chip's register through the view.

.. list-table::
   :header-rows: 1

   * - corner
     - ``ref_clk`` to ``core_clk_out``
     - ``ref_clk`` to ``flow0_valid``
     - setup slack at 40 ns
     - hold slack
   * - slow
     - 3.91 ns
     - 5.23 ns
     - +38.49 ns
     - +1.32 ns
   * - fast
     - 1.73 ns
     - 2.35 ns
     - +39.20 ns
     - +0.65 ns

``make handoff`` in the ``make signoff`` run of commit c265bc7 wrote the views of that top, each with 403
timing groups and the plain arc at ``core_clk_out`` (3.64 ns slow and 1.60 ns fast from ``ref_clk`` at
1 fF).

The top's LEF carries the signal pins on the die edges, ``VDD`` and ``VSS`` on the ``TopMetal2`` straps and
``VDDA`` on its strap at the south edge.

Antennas across the bands' edges
--------------------------------

The bands' abstract carries no antenna figures, so the router at the top cannot see a long wire on a gate
inside a band. The flow puts a diode beside each band input and each gate that a band output drives. Sign-off's
antenna check passes at both levels. We also ran the kit's antenna deck with the credit for diodes that only a
higher metal joins taken out on both GDS files of the fifth pass, in 9 minutes (band) and 22 minutes (top)
with 4 threads each. The copy of the deck was made and run by hand::

    D=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
    sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
        -e "s|^ *script_dir = .*|script_dir = '$D'|" $D/antenna.drc > strict.drc
    klayout -b -r strict.drc -rd input=build/ecf_top/6_final.gds -rd topcell=ecf_top -rd report=top.lyrdb -rd threads=4

.. list-table::
   :header-rows: 1

   * - GDS
     - markers
     - nets
     - worst cumulative ratio
   * - ``ecf_band``
     - 20 (``Ant.b`` on Metal3 to TopMetal2, the same gates)
     - 2, inside the band
     - 202.3 (limit 200)
   * - ``ecf_top``
     - 20, the same two nets in the band cell
     - 2, inside the band
     - 202.3

No net of the top, and none across a band's edge, breaks the stricter rule. The two band nets stand 0.3% and
1.2% over its limit of 200, where the kit's own deck, which sign-off runs, passes them.

Not done
--------

- A view of ``func`` mode with the lanes related to ``core_clk_out``: OpenSTA takes no related pin that is an
  output, and the PLL's clock enters the block at no port. In ``func`` the chip times the lanes by their
  budgets (the integration notes).
- The top's views carry no power, like the band's.
