Clock trees and repair after the tree
=====================================

All figures are at the slow corner (1.08 V, 125 C) with parasitics estimated from placement or from global
routing, as named. Trial runs were made by hand from the stage scripts with another tree setting; the settings
kept are in ``flow/ecf_band/clock.tcl`` and ``flow/ecf_top/clock.tcl``.

Band
----

The first trial tree (buffers every 100 um on the trunk) left the band at -0.162 ns. Its worst paths were the
eigenvector inputs: ``u_project/eig_pin_data[3]_reg`` had been placed 1,100 um from its pin on the west edge,
and the 0.226 pF wire to it left -0.132 ns against the 1.5 ns pin budget. The flow now fixes each register that
a port feeds or drives straight beside its pin for global placement (127 registers) and releases it for
legalization, so the long wire lies inside the cycle. With that and a buffer every 200 um on the trunk, the
tree stage reached +0.032 ns.

Global routing then showed the pin registers' hold window. At the fast corner the ungated register tree, which
carries the pin registers, runs some 0.22 ns behind the mean arrival, and at the slow corner 0.09 ns ahead of
it. Hold repair had put ``sg13g2_dlygate4sd3_1`` (0.65 ns at the slow corner) on such paths, which then missed
setup. Hold repair now takes only ``sg13g2_dlygate4sd1_1``.

.. list-table::
   :header-rows: 1

   * - run
     - after the tree
     - global routing, before repair
     - global routing, after repair
   * - any delay cell
     - WNS +0.032 ns, hold +0.050 ns, 819 hold buffers, 51.6%
     - WNS -0.207 ns (``eig_ready``), hold -0.135 ns
     - WNS -0.037 ns, hold -0.131 ns (``eig_pin_data``), repair stopped (RSZ-0064)
   * - shortest delay cell only
     - WNS +0.134 ns, hold +0.049 ns, 1,885 hold buffers, 52.4%
     - WNS +0.005 ns, hold -0.153 ns
     - WNS -0.055 ns, TNS -0.169 ns, hold +0.011 ns, 52.7%

The band's ``core_clk`` registers arrive between 2.12 and 3.26 ns. The clock gates' branches and the free
registers' branch are not balanced closely, which is where the 1.1 ns spread comes from.

Top
---

The top's tree feeds some 4,300 registers of its own and the four bands' clock pins, whose views give a
``core_clk`` insertion of 2.12 to 3.00 ns (placed band with its tree). Three trial trees were built on one
placement of the top with the band views of the band's tree stage:

.. list-table::
   :header-rows: 1

   * - tree
     - bands' ``core_clk`` pins
     - top registers (min, median, p90, max)
   * - builder's own insertion delay handling
     - 1.87 to 1.92 ns
     - 2.46, 5.80, 6.05, 6.46 ns
   * - the same with ``-balance_levels``
     - 1.87 to 1.92 ns
     - 2.46, 5.80, 6.05, 6.46 ns
   * - ``-no_insertion_delay``
     - 2.38 to 2.60 ns
     - 2.26, 3.10, 3.49, 3.80 ns

With the builder's own handling, the solver's gated registers were delayed by 33 buffers and its free
registers were not, and repair after the tree began at -3.758 ns. The top now builds its tree without the
insertion delay and then balances the bands by script (``flow/lib/balance.tcl``). Each band's ``core_clk`` pin
is taken off the tree and fed from the clock mux by a buffer chain of its own, one ``sg13g2_buf_16`` per
250 um. Buffers in front of the tree then bring the mean arrival at the top's registers level with the mean,
over the four bands, of pin arrival plus the view's mean insertion. In the trial this took 8 buffers: 4.229 ns
at the top's registers against 4.205 ns for the bands. Only the slow corner is measured. The fast corner
follows from the chains and the bands' trees being built of the same buffer.

In the session that built the top's tree, the timer found no ``core_clk`` path behind the clock mux, and repair
there saw only ``ref_clk``. It put a 0.96 ns delay cell on a solver path, which read -2.6 ns at global routing.
The top therefore builds its tree in one session (``4_1_cts``) and repairs in another (``4_cts``), which reads
the database again and times ``core_clk``. The band builds and repairs in one session, where ``core_clk`` is
timed.

Not done
--------

- The band's gated and free branches are not balanced closer than 1.1 ns.
- The top's balance is set at the slow corner only; the fast corner is judged by sign-off and flat timing.
- In the first pass ``ref_clk`` was not balanced against the bands' ring registers or the core tree. The
  second pass balances it (``flow/lib/ref_balance.tcl``); its figures are in the second-pass record.
