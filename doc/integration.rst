Integration notes
=================

These notes are for the chip team that places ``ecf_top``. Ports and registers are in the interface note, and
the constraints in the constraints note.

Clocks
------

- ``ref_clk`` is the 25 MHz reference from the die's reference pad, next to the PLL in the south-west corner.
  It clocks the register ring, the PLL's reference, PLL bypass and scan shift.
- The core clock is made by the PLL (115 MHz at the reset values of the dividers) and leaves on
  ``core_clk_out``, which forwards the clock mux output. The blocks at both ends of the sample and flow lanes
  must be clocked from ``core_clk_out``.
- The lane budgets (3.9 ns on sample lanes, 3.5 ns on flow lanes, in and out) count from the mean clock arrival
  at our own registers. The chip's tree must therefore match the latency from ``core_clk_out`` to our registers,
  which will be taken from the final routed run and given here. Until then no figure stands.
- ``pll_bypass`` and ``test_mode`` are static. They may change only while both ``ref_rst_n`` and ``core_rst_n``
  are asserted.

Resets and start-up
-------------------

1. Assert ``ref_rst_n`` and ``core_rst_n`` together for at least 4 ``ref_clk`` cycles with ``ref_clk`` running.
2. Release ``ref_rst_n``. The PLL leaves reset with the default dividers and locks; ``STATUS.LOCK`` shows it.
3. While ``core_rst_n`` is still low, write ``LINES``, ``RANK`` and ``FLOW_SHIFT`` of each band over the ring.
   Writes that must take effect end at least 4 ``ref_clk`` cycles before ``core_rst_n`` rises.
4. Release ``core_rst_n``. The core domain starts once the PLL is locked, and ``core_rst_out_n`` rises.

The upstream and the flow receiver restart their frames while ``core_rst_out_n`` is low, and the upstream keeps
every lane's valid low while it is low. A loss of lock, ``ref_rst_n`` alone in ``func`` and ``PLL_CTRL.RESET`` each
reset the core domain, and each shows on ``core_rst_out_n``. In ``test_mode`` the synchronizers are bypassed and
``core_rst_out_n`` rises one core cycle after the bands leave reset.

To change the dividers, set ``PLL_CTRL.RESET``, write the dividers, then clear ``PLL_CTRL.RESET``. A divider
write while ``PLL_CTRL.RESET`` is 0 is ignored and answered with ``ACK`` = 0.

Floorplan and power
-------------------

- Sample pins are on the west edge at each band's height, flow pins on the east edge, and ring, reference
  clock, resets, test pins, ``core_clk_out`` and ``core_rst_out_n`` on the south edge between the PLL and the
  foot of ``u_band3``.
- ``VDD`` and ``VSS`` are fed at both ends of every TopMetal2 strap at the west and east die edges.
- ``VDDA`` (1.2 V, 4 mA) is fed at the south end of its own TopMetal2 straps and must never be joined to ``VDD``.
  Nothing may route over the PLL and its 20 um halo below TopMetal2.

Hand-off status
---------------

The views handed over are the GDS, LEF and Liberty of ``ecf_band`` and ``ecf_top``, the PLL views in
``views/ecf_pll/``, the band's port budgets and the exception reasons in the constraints note. Both levels are
routed and streamed (``build/ecf_band/6_final.gds``, ``build/ecf_top/6_final.gds``). The band's LEF and its
slow, typical and fast Liberty views are written from the routed band with its extracted parasitics, each
corner in a session of its own. Neither level is signed off yet; ``signoff/pending`` lists what misses.
