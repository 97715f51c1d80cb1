Ranohira-ECF interfaces
=======================

This note gives every port, link, packet and register of the eigen-clutter flow filter, and the outcome
wherever two requests can meet on one address or resource. It is written to be verified from. Timing
budgets are in the constraints and in the specification, not here.

Top-level ports
---------------

All lane and link signals are active high. Data words are two's complement unless stated.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``samp0_valid`` .. ``samp3_valid``
     - in
     - 1
     - ``core_clk_out``
     - sample lane k offers a beat
   * - ``samp0_data`` .. ``samp3_data``
     - in
     - 32
     - ``core_clk_out``
     - beat, I in [31:16], Q in [15:0]
   * - ``samp0_ready`` .. ``samp3_ready``
     - out
     - 1
     - ``core_clk_out``
     - band k accepts the beat in this cycle
   * - ``flow0_valid`` .. ``flow3_valid``
     - out
     - 1
     - ``core_clk_out``
     - flow lane k offers a word
   * - ``flow0_data`` .. ``flow3_data``
     - out
     - 16
     - ``core_clk_out``
     - flow power, unsigned
   * - ``flow0_ready`` .. ``flow3_ready``
     - in
     - 1
     - ``core_clk_out``
     - the receiver takes the word in this cycle
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ``ref_clk``
     - register ring input
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ``ref_clk``
     - register ring output
   * - ``ref_clk``
     - in
     - 1
     -
     - 25 MHz reference, asynchronous to the core clock
   * - ``core_clk_out``
     - out
     - 1
     -
     - the core clock forwarded to the chip (PLL output, or ``ref_clk`` in ``bypass`` and ``shift``)
   * - ``ref_rst_n``
     - in
     - 1
     - async
     - ring and PLL control reset, asserted low
   * - ``core_rst_n``
     - in
     - 1
     - async
     - datapath and solver reset, asserted low
   * - ``core_rst_out_n``
     - out
     - 1
     - ``core_clk_out``
     - low while the core domain is in reset for any cause
   * - ``pll_bypass``
     - in
     - 1
     - static
     - selects ``ref_clk`` as the core clock
   * - ``test_mode``
     - in
     - 1
     - static
     - scan test: clock mux to ``ref_clk``, reset synchronizers bypassed, PLL held in reset
   * - ``scan_en``
     - in
     - 1
     - ``ref_clk``
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - ``ref_clk``
     - chip scan chains

A sample or flow beat is transferred in a cycle where both valid and ready are high. A source never
withdraws a beat it has offered, and never changes its data, until the beat is taken. A sink may raise or
lower ready in any cycle, whether valid is high or not.

The upstream and the flow receiver restart their frames while ``core_rst_out_n`` is low, and the upstream
must not assert a lane's valid while it is low. ``core_rst_out_n`` is low whenever the core domain is reset,
whether by ``core_rst_n``, by ``ref_rst_n`` in ``func`` (through the PLL), by ``PLL_CTRL.RESET`` or by a loss of
lock. It is released on a rising edge of ``core_clk_out``.

Band ports
----------

``ecf_band`` is hardened once and placed four times. Every port is registered inside the band with no
logic between pin and flop, except ``flow_ready`` and ``cov_ready``, which enable the band's own output
registers through logic and have a port budget of their own, and the ``ACK`` decode of ``ring_in_data``
(see Register ring), which gives ``ring_in_valid`` and ``ring_in_data`` a budget of 4.0 ns inside the band.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``core_clk``, ``ref_clk``
     - in
     - 1
     -
     - core and ring clocks
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core datapath reset, the top's combined core reset
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - the ``core_rst_n`` pin alone, loads the configuration snapshot
   * - ``ref_rst_n``
     - in
     - 1
     - async
     - ring reset
   * - ``samp_valid``, ``samp_data``, ``samp_ready``
     - in, in, out
     - 1, 32, 1
     - ``core_clk``
     - sample lane
   * - ``flow_valid``, ``flow_data``, ``flow_ready``
     - out, out, in
     - 1, 16, 1
     - ``core_clk``
     - flow lane
   * - ``cov_valid``, ``cov_data``, ``cov_ready``
     - out, out, in
     - 1, 32, 1
     - ``core_clk``
     - covariance link to the solver
   * - ``eig_valid``, ``eig_data``, ``eig_ready``
     - in, in, out
     - 1, 32, 1
     - ``core_clk``
     - eigenvector link from the solver
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``, ``ring_out_data``
     - in, in, out, out
     - 1, 8, 1, 8
     - ``ref_clk``
     - register ring
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 2, 2
     - ``ref_clk``
     - scan test

Covariance link
---------------

A band sends one window covariance as 16 beats of 32 bits, in this order. Each beat is a mantissa of the
window's block floating point value (see the specification, Arithmetic). The exponent is not sent.

.. list-table::
   :header-rows: 1

   * - beat
     - 0 .. 3
     - 4, 5
     - 6, 7
     - 8, 9
     - 10, 11
     - 12, 13
     - 14, 15
   * - word
     - a00, a11, a22, a33
     - Re, Im a01
     - Re, Im a02
     - Re, Im a03
     - Re, Im a12
     - Re, Im a13
     - Re, Im a23

A transfer may pause between beats. The solver asserts ``cov_ready`` of one band at a time and takes all 16
beats of that band before it serves another.

Eigenvector link
----------------

The solver returns two eigenvectors as 8 beats: beats 0 to 3 are elements 0 to 3 of v1, beats 4 to 7 those
of v2. Each beat carries one complex element in Q1.15, real part in [31:16] and imaginary part in [15:0].
v1 belongs to the largest eigenvalue, v2 to the second largest. ``eig_ready`` is high whenever the band's
core domain is out of reset, and the solver sends only while it is high.

Register ring
-------------

The ring runs on ``ref_clk`` from ``ring_in`` through the top's node (node 0), then ``u_band0`` to
``u_band3`` (nodes 1 to 4), to ``ring_out``. Every node forwards each beat exactly two cycles after it
receives it, so a beat leaves ``ring_out`` 10 ``ref_clk`` cycles after it entered ``ring_in``.

A packet is four beats on consecutive cycles with ``ring_in_valid`` high:

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - field
   * - 0
     - [7]
     - ``WRITE``: 1 for a write, 0 for a read
   * - 0
     - [6]
     - ``ACK``: set by the addressed node when it serves the request
   * - 0
     - [5:3]
     - zero
   * - 0
     - [2:0]
     - ``HOP``: 0 addresses the receiving node
   * - 1
     - [7:0]
     - ``ADDR``, the register address
   * - 2
     - [7:0]
     - ``DATA[15:8]``
   * - 3
     - [7:0]
     - ``DATA[7:0]``

Beat 0 leaves a node while beat 1 is still at the node's ring input pins, so the addressed node decodes
``ACK`` from the address at the pins. This decode is the one path on the ring ports with logic between pin
and flop. At about seven gates it takes more than the 1.5 ns of the other band ports at the slow corner, so
the ring inputs have a budget of their own (see Band ports).

- A beat with valid high after a cycle with valid low, or after reset, is beat 0. The fifth consecutive
  valid beat is beat 0 of the next packet, so packets may follow each other with no gap.
- Every node forwards beat 0 with ``HOP`` decremented modulo 8, and bits [5:3] as received.
- A node that receives ``HOP`` = 0 is addressed. It forwards ``ACK`` = 1 if it serves the request and
  ``ACK`` = 0 otherwise. Other nodes forward ``ACK`` as received.
- An addressed read replaces beats 2 and 3 with the register's value (zero for an address that the node
  does not implement). An addressed write takes ``DATA`` into the register in the cycle after beat 3 arrives.
- A packet cut short by valid low before beat 3 is forwarded as received, with ``HOP`` decremented
  and ``ACK`` decided if beat 1 arrived, and read data substituted as far as it went, and writes nothing.
  Cut after beat 0, the addressed node forwards ``ACK`` = 0.
- A node served a read if the address is implemented, and a write if the register is writable and the
  write is allowed. An ignored write leaves the register unchanged.
- The ring is reset by ``ref_rst_n``. Beats that arrive while a node is in reset are lost, and the node's
  outputs are low.

Top registers (node 0)
^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - read
     - 0xEC01
     - block identity
   * - 0x01
     - ``PLL_CTRL``
     - read, write
     - 0x0000
     - [0] ``RESET``: holds the PLL in reset
   * - 0x02
     - ``PLL_REF_DIV``
     - read, write while ``RESET`` = 1
     - 0x0001
     - [4:0] ``REF_DIV``
   * - 0x03
     - ``PLL_FB_DIV``
     - read, write while ``RESET`` = 1
     - 0x002E
     - [7:0] ``FB_DIV``
   * - 0x04
     - ``PLL_POST_DIV``
     - read, write while ``RESET`` = 1
     - 0x000A
     - [3:0] ``POST_DIV``
   * - 0x05
     - ``STATUS``
     - read
     -
     - [0] ``LOCK``, [1] ``CORE_RUN`` (core domain out of reset), [2] ``BYPASS`` (core clock is ``ref_clk``)
   * - 0x06
     - ``SOLVE_MAX``
     - read
     - 0x0000
     - longest solve since core reset, in core cycles from a covariance's last beat to the eigenvectors' last
       beat, saturating

Unused field bits read as zero and ignore writes. A divider write while ``PLL_CTRL.RESET`` is 0 is ignored and
answered with ``ACK`` = 0. ``PLL_CTRL``, ``PLL_REF_DIV``, ``PLL_FB_DIV`` and ``PLL_POST_DIV`` are reset by
``ref_rst_n``. The PLL's ``RESET`` pin is high while the top's synchronized ``ref_rst_n`` is low, while
``PLL_CTRL.RESET`` is 1, or while ``test_mode`` is 1.

Band registers (nodes 1 to 4)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - read
     - 0xEC10
     - band identity
   * - 0x01
     - ``LINES``
     - read, write
     - 0x0100
     - [11:0] lines per frame; the core uses 5 for values below 5
   * - 0x02
     - ``RANK``
     - read, write
     - 0x0002
     - [1:0] removed eigenvectors; the core uses rank 1 for 1 and rank 2 for any other value
   * - 0x03
     - ``FLOW_SHIFT``
     - read, write
     - 0x000C
     - [4:0] right shift of the residual power
   * - 0x04
     - ``STATUS``
     - read
     -
     - [0] ``CORE_RUN`` (the band's core domain is out of reset)
   * - 0x05
     - ``FRAMES``
     - read
     - 0x0000
     - frames completed since core reset, modulo 65,536
   * - 0x06
     - ``STALLS``
     - read
     - 0x0000
     - core cycles in which the line-buffer interlock held the sample lane, saturating
   * - 0x07
     - ``EIG_WAIT_MAX``
     - read
     - 0x0000
     - longest wait since core reset, in core cycles from the acceptance of a window's last sample to the
       last beat of its eigenvectors, saturating

``LINES``, ``RANK`` and ``FLOW_SHIFT`` act on the core only through the configuration copy described below.
The counters in 0x04 to 0x07 are kept in the core domain and reset by the core reset. A read returns a value
that the core held at most 16 ``ref_clk`` cycles before beat 2 of the read arrived.

Configuration copy
^^^^^^^^^^^^^^^^^^

Each band keeps a snapshot of ``LINES``, ``RANK`` and ``FLOW_SHIFT`` in the ring domain. The snapshot loads
from the registers in every ``ref_clk`` cycle while the band's synchronized ``cfg_rst_n`` is low, and holds
otherwise. The core domain copies the snapshot at every core edge while its synchronized reset is asserted,
the last time at the edge that releases it, and holds its copy while it runs. The band's core reset is
released only after its ring domain has seen ``cfg_rst_n`` high, so the snapshot is frozen before the core's
last copy. At the top, in ``func`` and ``bypass``, the bands' release edge is the ``core_clk_out`` edge at which
``core_rst_out_n`` rises; in ``test_mode`` the outcome is free.

- A write to ``LINES``, ``RANK`` or ``FLOW_SHIFT`` takes effect at the end of the next ``core_rst_n`` pulse.
  A reset of the core domain by lock loss or ``ref_rst_n`` alone does not reload the snapshot.
- Writes that must take effect at a ``core_rst_n`` pulse must end (beat 3 received by the band) at least 4
  ``ref_clk`` cycles before ``core_rst_n`` rises. A write that ends later may take effect in some bands and
  not in others.
- ``ref_rst_n`` resets the ring registers and the snapshot to their reset values.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - ring register
     - write from the ring, and a read of it in a later packet
     - the read returns the written value
   * - ring register
     - ``ref_rst_n`` during a packet
     - the packet is lost from the node in reset onwards; no register is written
   * - configuration
     - write within 4 ``ref_clk`` cycles of the ``core_rst_n`` rising edge
     - free: the band applies the old or the new value
   * - configuration copy
     - ``ref_rst_n`` asserted before, at or after the core edge that releases the band's core reset (at the
       top, in ``func`` and ``bypass``, the edge at which ``core_rst_out_n`` rises)
     - before: the reset values. After: the written values, kept until the next ``core_rst_n`` pulse. At the
       edge itself each bit of the copy takes its written or its reset value, so a field can hold neither. At
       the top in ``test_mode`` the outcome is free
   * - divider registers
     - write while ``PLL_CTRL.RESET`` = 0
     - ignored, ``ACK`` = 0
   * - solver
     - covariance requests from several bands
     - served in order of request (the cycle in which ``cov_valid`` rose); requests in the same cycle in order
       of band index
   * - line buffer
     - write of pixel p of line c+4 while line c still needs pixel p
     - the write waits until projection of line c has read pixel p; the write of pixel 255 waits until the
       projection has finished with line c's eigenvectors
   * - line buffer SRAM port
     - read and write request in one cycle
     - the read goes first; the write is taken in the next free cycle, within the pixel's
       ``CYCLES_PER_PIXEL`` cycles
   * - eigenvector register set
     - eigenvectors of c+2 arriving while line c is still projected
     - cannot happen: line c+4 cannot complete before projection of c has finished with its eigenvectors
   * - core reset
     - reset during a covariance or eigenvector transfer
     - every core domain is reset together; the transfer is abandoned and the band starts a new frame
