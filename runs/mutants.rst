Mutant survivors of ecf_top and ecf_band
========================================

We ran ``signoff run signoff/ecf_top.toml --only lock,design,bench,mutants`` and the same for
``signoff/ecf_band.toml``, worked out from the RTL what each survivor changes at the ports, and answered it with
a test wherever a run can see it. The RTL did not change, so both draws are the same before and after. At the
band level the design's own bench is the top's testbench with the workload run alone, which is what binds at
a release, so most of the new checks went into that run after its rate measurement.

.. list-table:: Caught mutants
   :header-rows: 1

   * - level and benches
     - draw
     - before
     - after
   * - ``ecf_top``
     - all
     - 28 of 30 (93.3%)
     - 29 of 30 (96.7%)
   * - ``ecf_top``
     - control
     - 18 of 20 (90%)
     - 18 of 20 (90%)
   * - ``ecf_band``, workload run and band testbench
     - all
     - 26 of 30 (86.7%)
     - 29 of 30 (96.7%)
   * - ``ecf_band``, workload run and band testbench
     - control
     - 18 of 20 (90%)
     - 18 of 20 (90%)
   * - ``ecf_band``, workload run alone
     - all
     - 21 of 30 (70%)
     - 27 of 30 (90%)
   * - ``ecf_band``, workload run alone
     - control
     - 15 of 20 (75%)
     - 18 of 20 (90%)

The band run after the changes reports::

    PASS  mutants      2 of 2 items passed, 335 s
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
            note: survivor 12 (all): rtl/ecf_sync.sv:15: u_ring.u_request_sync.sync_stage2 is never reset
            note: control: 90.0% by the design's own bench alone, which is what binds at a release
            note: survivor 91 (control): rtl/ecf_project.sv:270: u_project.read_tag_last inverted
            note: survivor 105 (control): rtl/ecf_window.sv:249: u_window.command_tag is never reset

Test changes
------------

- ``extremes``, lane 2: the equal-power lane is replaced by one whose window covariance is exactly c I with c
  below 2^24, so that the solver's normalization shifts left. Each B-scan has the same line sum, but the pixel
  powers differ between B-scans, so the flow shows which two B-scans the tie-break removes. The old lane gave
  every B-scan the same power in every pixel, and a wrong tie-break did not change a single flow word.
- ``workload``, after the rate is measured: ``LINES`` = 69 and ``RANK`` = 3 are written, the core is reset for 24
  ``ref_clk`` cycles with counter reads landing in the first cycles after the release, and the first frame of
  ``config_a`` runs with sample gaps, random ``flow_ready`` and a stall of band 0's flow lane in center 2 that
  makes line 6 wait in the interlock. The run checks the 768 flow words per lane, ``FRAMES`` = 0, ``STALLS`` of
  band 0 above zero and the read-back of both registers. A second long reset with reads follows, and then
  ``test_mode`` is entered with both resets low, where no lane may accept or offer while ``core_rst_n`` is low.
- ``registers``: the same lane check in its ``test_mode`` phase.
- Band testbench: every run ends with a long core reset and nine counter reads across its release, at three
  offsets between runs. ``restart`` also runs the first frame of ``band_spread`` at ``LINES`` = 69 and then enters
  ``test_mode``, where the monitor holds every port low while a core pin is low.

Survivors answered
------------------

.. list-table::
   :header-rows: 1

   * - mutant
     - effect at the ports
     - run that fails
   * - top 18, ``widened[7]`` inverted in the left shift
     - entries of a small covariance change by 2^(7+s), and a zero pivot becomes nonzero
     - ``extremes`` (lane 2, every flow word differs)
   * - band 1, ``status_request`` never reset
     - when the reset meets the request high, the held counters of before the reset reach the ring for three
       ``ref_clk`` cycles after the release
     - ``workload`` (second long reset), and five of the six band testbench runs
   * - band 8, core reset synchronizer output stuck high in ``test_mode``
     - in ``test_mode`` the band core never resets, so ``samp_ready`` is high while ``core_rst_n`` is low
     - ``workload``, band testbench ``restart``
   * - band 19, ``lines[6]`` stuck at 0 in the clamp
     - ``LINES`` = 69 runs as 5, so only 256 of 768 words come and the frame ends after line 4
     - ``workload``, band testbench ``restart``
   * - band 0, 20, 21, 101, 108 and 102 (caught before only by the band testbench)
     - interlock count, interlock pixel compare, skid buffer, read-ahead, eigenvector load enable, ``RANK``
       write
     - ``workload``

Band 1 needs the reset to fall while the status request is high, which the ports cannot choose. Its
handshake runs the same way in all four bands, so the two long resets of ``workload`` are two tries. The
first one catches it in the final bench. Before the ``RANK`` write was added, which moved both resets, the
second one did, and with the resets moved by 0 to 6 ``ref_clk`` cycles five of seven placements were caught.

Band mutants 24 and 25 in the workload run
------------------------------------------

Both survivors change the line buffer's ``read_done`` flags, which let line c+4 overwrite pixels 0 to 254 of a
pending center once projection has read them. Neither loses or adds a word, since pixel 255 stays behind the
pending flag. They give wrong flow words only when a flow stall holds a projection back until line c+4 has
caught up with it.

- 24 (``read_done[3]`` inverted in the ``and``): every release of buffers 0 to 2 toggles ``read_done[3]``, so a
  center in buffer 3 can start its projection with the flag already set, and line c+4 then overwrites pixels
  that projection has not read.
- 25 (the release never clears ``read_done[1]``): the flag that center 5 sets stays set until the core reset,
  so the second center in buffer 1 after a reset (center 9) has no interlock per pixel.

The part of ``workload`` after the measurement ran ``config_a``'s first frame, which holds centers 2 to 4 only,
so line 7 never got ahead of center 3 and buffer 1 never held a second center. It now runs the same scene as one
frame of 14 lines (``long_frame``, written by ``model/gen_cases.py``; its first 768 flow words per lane are
``config_a``'s) and stops band 0's flow lane for 3,000 cycles after word 100 of centers 3 and 9 as well as for
6,000 cycles after word 200 of center 2. Each mutant was applied by hand to a copy of the RTL. With the old bench
all twelve runs passed on both. With the new one only ``workload`` fails, and it passes on the real RTL::

    mutant 24: center 3, flow word 364 (pixel 108): 0001 read, 0002 expected
    mutant 25: center 9, flow word 1900 (pixel 108): 0000 read, 0001 expected

``signoff run signoff/ecf_band.toml --only mutants`` then reports::

    note: all: 96.7% by the design's own bench alone, which is what binds at a release
    note: survivor 12 (all): rtl/ecf_sync.sv:15: u_ring.u_request_sync.sync_stage2 is never reset
    note: control: set aside by rule, without proof, and redrawn: 103. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
    note: control: 90.0% by the design's own bench alone, which is what binds at a release

The top's draw is unchanged (29 of 30, 18 of 20, survivors 13, 100 and 102). Coverage with the new run is
99.9% of lines and 99.7% of branches at the band, 99.3% and 97.8% at the top. The workload run grew from 880 us
to 1,087 us of simulated time, and its measurement, which ends before these steps, still gives 46.009
Mpixel/s.

Band mutant 104 at 8 cycles per pixel
-------------------------------------

At 8 cycles per pixel the band's control draw holds a new survivor, 104: ``u_project.slot_count[2]`` stuck at
0 on the hold input of the slot counter's multiplexer (``rtl/ecf_project.sv``, ``$procmux$751``, selected by
``slot_open``). A projection that waits with its slot open then falls back from slot 7 to slot 3 and starts up
to four cycles late. No flow word changes, and at 10 cycles per pixel, where the last slot is 9, the bit is 0
anyway. The late start costs time only where the eigenvectors come so late that the center's projection is on
the lane's critical path.

The band testbench's new run ``absorb`` returns every window's eigenvectors exactly N cycles after its last
sample, 2,032 in the first frame and 2,031 in the second, and checks each line's length and ``STALLS`` against
the specification's rule (no stall up to 2,031 cycles, one cycle for each cycle beyond). With the mutant applied
by hand to a copy of the RTL the run fails::

    BENCH FAIL the lane lost 5 cycles at the end of line 6, expected 1
    BENCH FAIL samp_ready low for 8 cycles in a row in line 7, expected at most 4

The band's whole sign-off run at commit ``59b6f2f`` counts 104 as caught: 29 of 30 (survivor 12)
and 18 of 20 (survivors 91 and 105), as at 10 cycles per pixel. The top's draw is the same as before (29 of 30,
18 of 20, survivors 13, 100 and 102).

Survivors that no test at the ports can show
--------------------------------------------

- Top 13, ``A_REN`` high during writes of ``u_band1.u_line1``. The kit model then writes through, so
  ``A_DOUT`` shows the written word after a write edge. The capture register behind the macro loads only at
  the edge after a read edge, before a write at that edge has changed ``A_DOUT``, and the next capture follows
  another read that replaces it. In ``test_mode`` the capture runs in every cycle, but ``read_data`` is used
  only in the cycle that ``read_valid`` marks, which is the one after a read. This is a read that no output
  uses, which the tool sets aside on the band but cannot finish proving on the top.
- Top 100 (``access_tag.term`` of ``u_band3``), band 105 (``command_tag.last_word``) and band 12
  (``u_request_sync.sync_stage2``) never reset. Each register keeps loading from a register that is reset, and
  its source holds the reset value from the first clock edge in reset (``seq_word`` resets to the exponent word,
  so ``last_word`` is 0). Every reset that the specification allows gives such an edge before release: the two
  synchronizer flops in ``func`` and ``bypass``, and in ``test_mode`` the 4 ``ref_clk`` cycles of minimum
  ``core_rst_n`` with ``ref_clk`` as the core clock. Only a pulse with no clock edge could show them.
- Band 91, ``read_tag_last`` inverted. The inverted output also feeds the register's own hold path, so it
  toggles in every cycle between issues. The dot tag takes it exactly four cycles after the issue that loaded
  it, because the line-buffer read always goes first, and the three toggles and the inversion cancel. Issues are
  at least 8 cycles apart (one pixel slot), so no other issue comes between. The mutant is equivalent on every
  reachable path.
- Top 102, ``status_held`` loads in every core cycle. The held word then follows the counters instead of
  staying still while the ring side captures it. In zero-delay simulation the capture is consistent and at
  most a few core cycles newer, which the specification allows (any value held in the last 16 ``ref_clk``
  cycles). Only a real crossing, where the word changes while it is sampled, tells the two apart.

Bench time
----------

Other jobs loaded the machine while we measured, so we ran the committed bench and the changed one back to
back twice (``signoff run signoff/ecf_top.toml --only bench``). The sum of all runs is ``rtl_simulation_s``.
The first pair ran the changed bench before the ``RANK`` write and its eight read-backs were added.

.. list-table::
   :header-rows: 1

   * - pair
     - committed, workload run
     - committed, all runs
     - changed, workload run
     - changed, all runs
   * - first
     - 3.9 s
     - 40.7 s
     - 4.7 s
     - 39.9 s
   * - second
     - 3.4 s
     - 34.7 s
     - 5.6 s
     - 42.3 s

The unchanged runs differ by up to 4.8 s between the two benches of one pair (``reset_min``, 6.8 s and
11.6 s), so the sums say little. The workload run grew from 595 us to 874 us of simulated time, which at its
own speed is about 1.6 s. Against the 30.8 s that the committed bench reported in its earlier sign-off run,
that gives about 32.4 s.

On an idle machine, ``signoff run signoff/ecf_top.toml --only bench`` on commit ``c77f55b`` gave
``rtl_simulation_s`` 22.8 s, the ``workload`` run 4.4 s of it and ``r3_config`` the longest at 4.8 s. The bench
with the longer run after the measurement gave 17.7, 23.5 and 22.5 s in three runs beside other jobs, against
18.9, 22.0 and 20.8 s for the bench before it in the same conditions.

Open points
-----------

- Band 1 is caught by the workload run only in the handshake phase that this bench happens to meet.
