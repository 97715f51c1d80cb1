Constraints
===========

The design has two clocks. ``core_clk`` (8.695 ns, 115 MHz) runs the datapath, the links and the solver, and
``ref_clk`` (40 ns, 25 MHz) runs the register ring, PLL control, PLL bypass and scan shift. At the top,
``core_clk`` is created on ``u_pll/CLK_OUT`` and reaches the core registers and the bands through the clock
mux. In ``bypass`` and ``shift`` the mux passes ``ref_clk``, so the top has that clock alone, and the band's
``core_clk`` port carries a 40 ns clock. The forwarded clock ``core_clk_out`` is a generated clock on its
port, divided by one from the mux input that is live in the mode.

Each level has one constraint file and a small file per sign-off mode, which names the mode and reads it.

.. list-table::
   :header-rows: 1

   * - file
     - read by
   * - ``sdc/ecf_band.sdc``, ``sdc/ecf_top.sdc``
     - the flow, alone (functional clocks, ``scan_en`` free, and ``test_mode`` too in the band)
   * - ``sdc/ecf_band_func.sdc``, ``_bypass``, ``_shift``
     - sign-off of the band, one mode each
   * - ``sdc/ecf_top_func.sdc``, ``_bypass``, ``_shift``
     - sign-off of the top, one mode each
   * - ``sdc/ecf_top.sdc`` with ``ecf_mode`` set to ``view``
     - the top's timing views (``flow/ecf_top/setup.tcl``)

Every file sets 0.3 ns of setup and 0.05 ns of hold uncertainty on every clock, 5% early and late derates on
cell and net delays, ``sg13g2_buf_2`` as the driver of every input (clock ports too) and 20 fF on every
output. Timing views for hand-off are written with the Tcl variable ``ecf_views`` set, which leaves the clock
ports undriven, because the view would otherwise count that driver into every arc.

Each view is written in a session with one corner loaded, from the routed level's extraction with that
corner's capacitance scale (1.12 at the slow corner, 0.88 at the fast one), as sign-off reads it. The band's
view uses the flow's constraints. The top's view uses a mode of its own, ``view``, in which ``pll_bypass`` is
held at 1 and ``scan_en`` is free, so ``ref_clk`` runs the core through the clock mux and the chain ports get
their arcs. The PLL's clock starts inside the block, and a timing model relates its arcs to input ports only,
so in the view every arc of the lanes counts from ``ref_clk``. ``core_clk_out`` carries no generated clock in
this mode. The model gives that port two edge arcs, which pass no clock. They are replaced by one
positive-unate arc from ``ref_clk`` (``flow/bin/clock_output_arc.py``), so a chip that reads the view gets the
clock at ``core_clk_out`` in ``bypass`` and ``shift``. In ``func`` the chip creates the PLL's clock on
``core_clk_out``, and the lanes are timed by their budgets against it (see the integration notes).

Modes
-----

The sign-off modes hold the mode pins by case analysis. The flow leaves ``scan_en`` free, so that the
shift paths are timed and repaired together with the functional ones. The band's flow leaves ``test_mode``
free as well. The top's flow holds it low, because a free ``test_mode`` passes ``ref_clk`` through the clock
mux into the core domain, where the bounded crossings out of the band views read up to 3.8 ns short.

.. list-table::
   :header-rows: 1

   * - mode
     - ``pll_bypass``
     - ``test_mode``
     - ``scan_en``
     - top clocks
     - band clocks
   * - ``func``
     - 0
     - 0
     - 0
     - ``ref_clk`` 40 ns, ``core_clk`` 8.695 ns
     - ``ref_clk`` 40 ns, ``core_clk`` 8.695 ns
   * - ``bypass``
     - 1
     - 0
     - 0
     - ``ref_clk`` 40 ns
     - ``ref_clk`` 40 ns, ``core_clk`` 40 ns
   * - ``shift``
     - 0
     - 1
     - 1
     - ``ref_clk`` 40 ns
     - ``ref_clk`` 40 ns, ``core_clk`` 40 ns
   * - flow
     - 0
     - 0 (top), free (band)
     - free
     - ``ref_clk``, ``core_clk``
     - ``ref_clk``, ``core_clk``

``pll_bypass`` is static, and in ``shift`` ``test_mode`` already selects ``ref_clk``, so ``shift`` is timed
with ``pll_bypass`` low.

Port budgets
------------

A port delay counts from the mean clock arrival at our own registers (``at_mean_arrival`` of the sign-off
helper), which is the clock edge itself before the tree is built. Every minimum delay is 0 ns but at the
band's sample and eigenvector inputs (below). The lanes take the core clock of the mode, which is ``ref_clk``
in ``bypass`` and ``shift``.

.. list-table:: Top ports
   :header-rows: 1

   * - ports
     - clock
     - delay outside
     - modes
   * - ``samp*_valid``, ``samp*_data`` in, ``samp*_ready`` out
     - core
     - 3.9 ns
     - all
   * - ``flow*_valid``, ``flow*_data``, ``core_rst_out_n`` out, ``flow*_ready`` in
     - core
     - 3.5 ns
     - all
   * - ``ring_in_*`` in, ``ring_out_*`` out
     - ``ref_clk``
     - 20 ns
     - all
   * - ``scan_in``, ``scan_out``
     - ``ref_clk``
     - 20 ns
     - ``shift``
   * - ``core_rst_n``, ``ref_rst_n``
     - ``ref_clk``
     - 0 ns, bounded by the reset exceptions
     - all

The reset pins are asynchronous, and their zero delay on ``ref_clk`` carries no budget. The band view gives
the bands' reset pins setup checks, and the timer counts such an endpoint as timed only on a path from a
clocked start point. The reset bounds under Exceptions govern every path from these pins. The delay names no
reference pin, because the top's tree latency of some 5 ns would otherwise enter bounds that ignore clock
latency.

A band port has 1.5 ns inside the band, from the mean clock arrival to the pin register's data pin or from
its clock to the output pin. ``flow_ready`` and ``cov_ready`` reach the output registers' enables through
logic and have 3.0 ns. ``ring_in_valid`` and ``ring_in_data`` have 4.0 ns, because the addressed ring node
decodes ``ACK`` from the address at these pins, about seven gates ahead of ``ring_out_data[6]``, which takes
more than 1.5 ns at the slow corner. The ring runs on the 40 ns ``ref_clk``, so the top keeps ample room. The
band's SDC therefore sets each delay to the period less the time inside:

.. list-table:: Band ports
   :header-rows: 1

   * - ports
     - clock
     - ``func``
     - ``bypass``, ``shift``
   * - ``samp_*``, ``eig_valid``, ``eig_data`` in, ``samp_ready``, ``flow_valid``, ``flow_data``,
       ``cov_valid``, ``cov_data``, ``eig_ready`` out
     - ``core_clk``
     - 7.195 ns
     - 38.5 ns
   * - ``flow_ready``, ``cov_ready``
     - ``core_clk``
     - 5.695 ns
     - 37.0 ns
   * - ``ring_in_valid``, ``ring_in_data``
     - ``ref_clk``
     - 36.0 ns
     - 36.0 ns
   * - ``ring_out_valid``, ``ring_out_data``
     - ``ref_clk``
     - 38.5 ns
     - 38.5 ns
   * - ``scan_in[0]``
     - ``ref_clk``
     - bounded, see below
     - 38.5 ns in ``shift``
   * - ``scan_in[1]``, ``scan_out``
     - ``core_clk``
     - bounded, see below
     - 38.5 ns in ``shift``

The sample and eigenvector inputs (``samp_valid``, ``samp_data``, ``eig_valid``, ``eig_data``) have a minimum
delay of 0.5 ns, a hold that the top's paths to them must give. Their pin registers sit on the band's free
clock branch, whose arrival moves against the mean from corner to corner (0.22 ns early at the slow corner,
0.22 ns late at the fast one). With a minimum of 0 ns, hold repair put two delay cells on each of these paths,
and the 1.5 ns inside the band then missed setup by 0.257 ns at the slow corner.

A scan port counts from the clock of the register at its end of the chain. The flow stitches chain 0 from
the ring domain into the core domain and chain 1 within the core domain, so ``scan_in[0]`` meets a ``ref_clk``
register and the other three ports meet ``core_clk`` registers. Counted from ``ref_clk``, whose mean arrival
is 1.6 ns ahead of ``core_clk``'s, the core-side ports missed shift hold by 1.374 ns.

The same figures stand in ``signoff/ecf_band.toml`` as ``[[timing.port]]`` entries, so that sign-off holds
the band's SDC to them. What the top has left for its own buffers and wires follows from one core cycle less
the setup uncertainty:

.. list-table:: Shares of a core cycle (8.695 ns) in ``func``
   :header-rows: 1

   * - path
     - outside
     - top
     - band
   * - sample lane, port to band register
     - 3.9
     - 2.995
     - 1.5
   * - flow lane, band register to port
     - 3.5
     - 3.395
     - 1.5
   * - ``flow*_ready``, port to band enable
     - 3.5
     - 1.895
     - 3.0
   * - covariance and eigenvector data, solver to band and back
     - 0
     - 6.895
     - 1.5
   * - ``cov_ready``, solver register to band enable
     - 0
     - 5.395
     - 3.0

The ring has 18.2 ns at the top between the 20 ns outside and the last band's 1.5 ns. Between two ring
nodes the top has 34.2 ns, one ``ref_clk`` cycle less the uncertainty, 1.5 ns in the sending band and 4.0 ns
in the receiving one. ``flow*_ready`` has the smallest share, which is why the flow lane's pins sit on the
east edge of both the die and the band. These shares are proved only by flat timing of both levels with
extracted parasitics.

Exceptions
----------

No clock groups are used, because they would remove the bound on the crossings. Each exception below has its
reason written beside it in the SDC too.

.. list-table::
   :header-rows: 1

   * - exception
     - level, modes
     - reason
   * - ``set_max_delay`` of one capturing period with ``-ignore_clock_latency``, and ``set_false_path -hold``,
       from ``ref_clk`` to ``core_clk`` and back
     - top ``func``; band ``func`` and ``bypass``
     - The two clocks have no known phase. Every crossing is a two-flop synchronizer or data held stable under
       one, so a delay within one period of the capturing clock is all it needs. At the band in ``bypass`` the
       two ports have no known phase either. In ``shift`` the band times them as one clock, because the top
       then drives both from ``ref_clk`` and the scan chain crosses between them through its lockup latch.
   * - ``set_max_delay`` and ``set_false_path -hold`` from ``core_rst_n`` (one core period), ``ref_rst_n`` and
       ``cfg_rst_n`` (40 ns)
     - both, all
     - The resets assert asynchronously and are released through two-flop synchronizers, or straight from the
       pin in test mode, so assertion needs a bound and no hold check.
   * - ``set_max_delay`` of 40 ns from ``core_rst_n`` and ``ref_rst_n`` to the bands' ``cfg_rst_n`` and
       ``ref_rst_n`` pins
     - top, all
     - The bands take both pins unsynchronized and release them in their own ring domains, which the band
       bounds to 40 ns. This bound takes the place of the core period from ``core_rst_n`` on the paths to
       ``cfg_rst_n``. The hold checks are already cut from the pins.
   * - ``set_false_path -to u_pll/REF_DIV``, ``FB_DIV``, ``POST_DIV``
     - top, all
     - The divider pins change only while the PLL is held in reset: ``PLL_CTRL.RESET`` gates every divider
       write, and ``test_mode`` holds ``RESET`` high. Sign-off does not prove a false path inside one clock, so
       this rests on the ``r6_pll`` bench run, which must show that the divider pins change only while
       ``RESET`` is high.
   * - ``set_max_delay`` of 40 ns and ``set_false_path -hold`` from ``u_pll/LOCK``
     - top, all
     - LOCK is asynchronous and enters the ring domain through a two-flop synchronizer. The PLL view gives it
       no arc. The timer then warns that LOCK is no valid start point (STA-1554) and still times the bounded
       path from it, which a bound ``-through`` LOCK or ``-to`` the synchronizer's first stage does not do.
       The flow's ``check_setup`` still lists that first stage's data pin as unconstrained, because it counts
       only paths from a clocked start point. Sign-off counts the bounded path as timed.
   * - ``set_max_delay`` of 40 ns and ``set_false_path -hold`` from ``scan_in`` and to ``scan_out``
     - both, ``func`` and ``bypass``
     - Scan data moves only in ``shift``, where the ports are timed against ``ref_clk``. Elsewhere they belong
       to no clock and are kept bounded. A synthesized netlist has no chains yet, so the bound is set only
       where ``scan_in`` reaches a register.
   * - ``create_clock`` on ``u_pll/CLK_OUT``
     - top, ``func``
     - The PLL output is the root of the core clock.
   * - case analysis on ``pll_bypass``, ``test_mode``, ``scan_en``
     - both, per mode
     - The mode pins are static in each mode (see Modes).

Flow use
--------

The flow reads ``sdc/ecf_band.sdc`` or ``sdc/ecf_top.sdc`` alone. The functional clocks stand, and
``scan_en`` is free (in the band ``test_mode`` too), so the shift paths between registers of one clock get
hold repair. The free test pins then take an input delay of 20 ns on ``ref_clk``, and ``scan_in`` and
``scan_out`` their shift budgets. Those paths cross from ``ref_clk`` into core registers, so a 40 ns bound
from these ports takes the place of the crossing bound there. The top's flow holds ``test_mode`` low, so
the clock mux passes only the PLL clock, as in ``func``.

The flow also gives ``core_clk_out`` a zero output delay on its master clock. No data path ends at the
source of a generated clock, so the delay times nothing, and it only keeps the port off the flow's list of
outputs without a delay. Sign-off leaves clock sources off that list by itself.

Before the tree is built, ``at_mean_arrival`` gives the clock alone. The flow must read the SDC again after
the tree with ``clock_tree_built`` set, and ahead of timing repair, so that the budgets count from the mean
arrival of the built tree.
