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
  at our own registers. The chip's tree must therefore reach the registers at the far ends of the lanes as long
  after ``core_clk_out`` as ours are. On the final layout of the top (commit 6088fea) the mean arrival at the
  top's core registers, from which the top's lane budgets count, lies 0.948 ns behind ``core_clk_out`` at the
  slow corner and 0.411 ns at the fast corner. The mean arrivals at the four bands' registers, which hold the
  lanes' pin registers, lie between 0.157 ns ahead of it and 0.457 ns behind it (slow), and between 0.057 ns
  ahead and 0.216 ns behind (fast), and flat timing holds every band budget with those arrivals. The clock-tree check (``make
  clock-tree``) reports these figures from the final layout.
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
- Antennas: the LEF views state no antenna figures. Inside each level, every gate that an input pin drives
  has an antenna diode (``sg13g2_antennanp``) beside it, so a wire that the chip brings to an input pin
  meets a protected gate; each output pin is driven by a cell inside the level. At the top, each band input
  pin and each gate that a band or the PLL drives has a diode beside it, and each SRAM input inside a band
  has one beside its pin.

Hand-off
--------

``make handoff`` gathers the views under ``build/handoff``: for ``ecf_band`` and ``ecf_top`` the GDS, the LEF,
a Liberty view and a SPEF for each corner (slow, typical, fast) and the final netlist, the PLL's views from
``views/ecf_pll/``, and the constraint files. The band's port budgets and the exception reasons are in the
constraints note. Each Liberty view is written from the routed level in a session with its corner alone, from
the extraction with that corner's capacitance scale, as sign-off reads it.

The top's Liberty view is written with ``ref_clk`` running the core through the clock mux, because the PLL's
clock starts inside the block. Every lane arc therefore counts from ``ref_clk``, and ``core_clk_out`` has a
plain arc from ``ref_clk``, which holds in ``bypass`` and ``shift``. In ``func`` the chip creates the PLL's clock
on ``core_clk_out`` and times the lanes by their budgets against it, as above.

Each hand-off Liberty view states its level's workload power from sign-off (``runs/signoff.csv``, the typical
corner over the measured part of the workload run) as ``cell_leakage_power``, the same figure at every corner.
The top's figure contains the four bands and the PLL's 4.8 mW on ``VDDA``. The views that sign-off reads carry
no power, since sign-off draws each band copy's power from the band's own run.

Both levels are signed off (see the README for the run).
