Top sign-off, first full pass
=============================

The top's sign-off ran in parts, because the routed top arrived late in the session:

- ``--only lock,design,bench,coverage,mutants,size,equiv,rtl,structure,crossings`` before routing ended
  (``build/signoff/ecf_top_function``): lock, design, size, bench, coverage (99.26% lines, 97.80% branches)
  and mutants (29 of 30, 18 of 20; survivors 13, 100 and 102) passed. The other four need the final database.
- ``--only structure,crossings,rtl,equiv,placement,macros,grid -D layout=build/ecf_top/5_1_grt.odb``
  (``build/signoff/ecf_top_grt``), on the globally routed top: placement, structure, crossings, grid and macros
  passed; equiv and rtl failed.
- ``--only parasitics,corners,slack,clocks,electrical,sdc,constrained,exceptions,routing,antenna,power,ir,levels
  -D layout=build/ecf_top/5_2_route.odb`` (``build/signoff/ecf_top_route``), on the routed top before the
  antenna stage: corners, routing (0 router violations, 3,882,876 um of wire), constrained, exceptions and sdc
  passed; slack, clocks, electrical, antenna (79 nets), parasitics, power, ir and levels failed.
- Not run on the final database when this was recorded: gatesim, drc, lvs, and the layout checks again. The
  antenna stage had run two rounds and the final stage and GDS had not run.

.. list-table:: Worst slack (ns), routed top before antenna repair, top timed with the band views
   :header-rows: 1

   * - mode
     - setup slow / typical / fast
     - hold slow / typical / fast
   * - ``func``
     - -2.958 / +1.910 / +3.314
     - -0.076 / -0.064 / -0.115
   * - ``bypass``
     - +11.692 / +14.561 / +16.149
     - -4.722 / -3.018 / -2.055 (removal and hold)
   * - ``shift``
     - +11.692 / +14.561 / +16.149
     - -4.527 / -2.911 / -1.997

Clock latency 7.45 ns and register skew 5.65 ns at the slow corner, clock-pin slew 431 ps at the typical corner.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, TNS (slow)
     - hold
     - notes
   * - after the tree (``4_cts``)
     - -0.233 ns, -7.52 ns
     - +0.041 ns
     - 944 balance cells on 232 register groups, 759 hold buffers, 571 block pin diodes
   * - global routing, before repair
     - -1.131 ns, -277.3 ns
     - -0.349 ns
     -
   * - global routing, after hold repair
     - -1.755 ns, -340.3 ns
     - -0.126 ns
     - setup is not repaired at this stage on the top (flow/lib/global_route_top.tcl)

Misses and causes
-----------------

- equiv and rtl, macros item: the eight band ``scan_in`` pins are driven by the ends of the stitched top
  segments in the layout and not in the synthesized netlist. ``[[inserted]]`` takes only ports of the top
  (a band pin there is refused: "matches no port of the final netlist"). ``scripts/scan_shift.py`` traces
  every chain through both levels instead.
- rtl, registers item: 735 of 4,405 registers' next states differ from the RTL, and 39 RTL registers have no
  partner. Yosys maps the solver's ``code_bits`` array (``rtl/ecf_solver_pipeline.sv``) as a memory, and the
  words it writes out do not carry the RTL's names; equiv between the synthesized and the final netlist
  passes on every register. The next pass keeps the array as registers in synthesis.
- Setup: the solver's paths from the gated pipeline stages to the free butterfly registers, -1.755 ns at
  global routing, after the gate balance took the skew between register groups from 1.5 ns to 0.6 ns.
