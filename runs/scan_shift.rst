Scan shift through the placed chains
====================================

Both levels were shifted through every chain in shift mode with ``scripts/scan_shift.py``, on the placed
netlists ``build/ecf_band/3_place.v`` and ``build/ecf_top/3_place.v``. At the top the band netlist fills
``u_band0`` to ``u_band3``, so the top model is flat (about 225,000 cells). Every chain came out whole, at
the lengths that the flow's stitching reports.

Model and stimulus
------------------

The model is built by Verilator (``--binary --timing``) from the netlists and these cell models:

- every standard cell with a Liberty function, from ``read_liberty`` in Yosys on the typical library
  (``sg13g2_stdcell_typ_1p20V_25C``), written back with ``write_verilog``
- ``sg13g2_slgcp_1`` and ``sg13g2_lgcp_1``, which have a state table and no function there, and the lockup
  latch ``sg13g2_dllrq_1``, written by hand as latches
- the SRAMs and the PLL as stubs with the pins of their Liberty views and every output low

The testbench holds ``test_mode`` and ``scan_en`` high, and ``pll_bypass`` low as in the shift constraints,
since ``test_mode`` alone selects ``ref_clk``. The resets are held low for four cycles and then released.
In test mode the reset synchronizers are bypassed, so the reset pins reach the flops directly. The clock
runs at 25 MHz. At the top it enters at ``ref_clk`` and passes the clock mux to the core domain. The band
gets the same clock on ``core_clk`` and ``ref_clk``, as the mux would give it.

Each chain gets a pseudo-random stream of its own (seed 1), as many bits as the level has scan flops plus
1,024, so that even a chain that held every flop would be measured. The length of a chain is the cycle at
which the first 64 bits of its stream appear at its ``scan_out``. From there every bit that comes out must
equal the bit shifted in. At the top the nets on each band's ``scan_in`` and ``scan_out`` pins are sampled
too, which measures the top segment and the band chain of each chip chain apart. The checks are:

- each chain's stream comes out unchanged at its own ``scan_out``
- the chains of a level are within 10% of each other
- the chain lengths add up to the number of ``sg13g2_sdfrbp_1`` in the level, so that no flop is skipped
- at the top, each chip chain is its top segment plus one band chain, and each of the eight band chains
  follows exactly one segment

Results
-------

.. list-table:: Band, ``python3 scripts/scan_shift.py --level ecf_band``
   :header-rows: 1

   * - chain
     - length
     - lockup latches
   * - 0
     - 3,073
     - 1
   * - 1
     - 3,073
     - 0

.. list-table:: Top, ``python3 scripts/scan_shift.py --level ecf_top``
   :header-rows: 1

   * - chip chain
     - top segment
     - band chain
     - length
   * - 0
     - 549
     - ``u_band0`` chain 0, 3,073
     - 3,622
   * - 1
     - 552
     - ``u_band0`` chain 1, 3,073
     - 3,625
   * - 2, 4, 6
     - 549
     - chain 0 of ``u_band1``, ``u_band2``, ``u_band3``, 3,073
     - 3,622
   * - 3, 5, 7
     - 549
     - chain 1 of ``u_band1``, ``u_band2``, ``u_band3``, 3,073
     - 3,622

The top's chains hold 28,979 flops in all (4,395 of the top and 6,146 in each band) and pass eight lockup
latches, four in the top and one in each band. The spread is 0.1% at the top and zero in the band. The top
run ends with:

::

    LENGTHS ecf_top 3622 to 3625, spread 0.1% of at most 10% PASS
    FLOPS ecf_top 28979 on chains of 28979 PASS
    BANDS ecf_top 8 of 8 band chains, each behind one top segment PASS
    scan: 217 s in all
    SCAN PASS

Run time
--------

Almost all of the time is Verilator's conversion of the netlist. The simulation itself takes seconds. The
first band build took 90 s. Since then ``opt`` in Yosys merges the two state variables that the Liberty
gives every flop, Verilator's data-flow pass is left out, and the C++ is split into more files and compiled
at -O1 with four jobs, which brought the band to about a minute. Every Verilator warning but PINMISSING (the
unused ``Q_N`` pins) stops the build, and neither level gave one. An unchanged model is not built again.

.. list-table::
   :header-rows: 1

   * - level
     - cycles
     - build (s)
     - simulation (s)
     - whole run (s)
   * - ``ecf_band``
     - 7,170
     - 57 to 73
     - under 1
     - 58 to 74
   * - ``ecf_top``
     - 30,003
     - 153 to 212
     - 2 to 3
     - 156 to 217
   * - ``ecf_band``, unchanged model
     - 7,170
     - 0
     - under 1
     - 1
   * - ``ecf_top``, unchanged model
     - 30,003
     - 0
     - 2
     - 5

The ranges are over five band runs and four top runs on the same 15-core machine, which other jobs shared
for some of them. Verilator alone took 202 and 215 s for the top in two runs back to back, so a top run
does not always stay within three minutes.

Bad inputs
----------

We made two faulty copies of the band netlist under ``build/scan/bad/``, by a few lines of Python that
replace one ``.SCD(...)`` connection each in the text of ``build/ecf_band/3_place.v``:

- ``ecf_band_swapped.v`` swaps the scan inputs of ``u_line_buffer/g_capture[1].word[45]_reg`` (flop 1,500
  of chain 0) and ``u_output/queue[1][8]_reg`` (flop 1,500 of chain 1), so that each chain continues in the
  other one's tail
- ``ecf_band_skipped.v`` connects the scan input of ``u_output/queue[2][8]_reg`` to the scan input of the
  flop before it, so that chain 1 passes that flop by

Both fail with exit code 1. The swap is seen at every chain, and the skipped flop only in the flop count,
because chain 1 is whole and one flop shorter:

::

    $ python3 scripts/scan_shift.py --level ecf_band --netlist build/scan/bad/ecf_band_swapped.v \
          --out build/scan/bad/swapped
    scan: chain 0: the pattern never reaches scan_out[0], it leaves at scan_out[1] after 3073
    CHAIN ecf_band 0 length none FAIL
    scan: chain 1: the pattern never reaches scan_out[1], it leaves at scan_out[0] after 3073
    CHAIN ecf_band 1 length none FAIL
    LENGTHS ecf_band 0 of 2 chains measured FAIL
    FLOPS ecf_band 0 on chains of 6146 FAIL
    SCAN FAIL

    $ python3 scripts/scan_shift.py --level ecf_band --netlist build/scan/bad/ecf_band_skipped.v \
          --out build/scan/bad/skipped
    CHAIN ecf_band 0 length 3073 PASS
    CHAIN ecf_band 1 length 3072 PASS
    LENGTHS ecf_band 3072 to 3073, spread 0.0% of at most 10% PASS
    FLOPS ecf_band 6145 on chains of 6146 FAIL
    SCAN FAIL

The swapped band at the top (``--level ecf_top --band-netlist build/scan/bad/ecf_band_swapped.v``) failed
all eight chip chains in the same way, each stream leaving at its neighbour's ``scan_out`` after 3,622 or
3,625 cycles. A missing netlist, a band netlist that does not define ``ecf_band`` or an unset ``PDK_ROOT``
ends the run with ``SCAN FAIL`` and exit code 2.

What this run does not show
---------------------------

- The model has no delays. It shows that each lockup latch passes the data, with its reset tied off, and
  adds no bit, but not that it holds the data across the skew between the domains. That is for the timing
  of the shift mode.
- The runs above are on placed netlists, before the clock tree. The routed band of the second pass
  (``build/ecf_band/6_final.logic.v``, commit ``cf4f328``) passes too: two chains of 3,073 flops, 6,146 flops
  on chains, 69 s. ``make scan-shift-final`` on the final second-pass top (ECO of commit ``cf37ac1``) with
  that band passed as well: eight chip chains of 3,622 to 3,625 flops (0.1% spread), 28,979 flops on chains,
  8 lockup latches, each of the eight band chains behind one top segment of 549 flops; the whole target took
  4 minutes.
- Third pass: ``make scan-shift-final`` on the band built from the files of commit ``6ea9a1e`` and the top of
  commit ``0087e1e`` passed: band chains of 3,073 and 3,073 flops (6,146 on chains, 1 lockup latch); eight chip
  chains of 3,622 to 3,625 flops (0.1% spread), 28,979 flops on chains, 8 lockup latches, each band chain
  behind one top segment of 549 or 552 flops; the top's part took 177 s.
- Fourth pass: ``make scan-shift-final`` on the band of commit ``b846878`` and the top of commit ``6b240c6``
  passed with the same chains: band chains of 3,073 and 3,073 flops (1 lockup latch); eight chip chains of
  3,622 to 3,625 flops, 28,979 flops on chains, 8 lockup latches, each band chain behind one top segment of
  549 or 552 flops; the top's part took 216 s.
- Fifth pass: ``make scan-shift-final`` on the same band and the top of commit ``e26241c`` (ECO c of
  [fifth_pass.rst](fifth_pass.rst)) passed with the same chains: eight chip chains of 3,622 to 3,625 flops,
  28,979 flops on chains, 8 lockup latches, each band chain behind one top segment of 549 or 552 flops; the
  top's part took 196 s.
- Only shift is simulated. Capture and the cones that it loads are not.
- ``make scan-shift`` and ``make scan-shift-final`` run the script on the placed and the final netlists.
