Eigen solver
============

The solver (``ecf_solver``) takes one band's window covariance at a time, normalizes it to 27-bit fixed
point, runs exactly three sweeps of complex Jacobi rotations in the parallel cyclic order and returns the
eigenvectors of the two largest eigenvalues. All its arithmetic runs through one CORDIC pipeline of sixteen
stages. Every operation in that pipeline is a *double micro-rotation* steered by digits, and no angle is ever
held as a number: a vectoring operation records the digits that it chose, and the rotations that need that
angle, its half or a sum of two halves replay those digits one or two cycles behind it. The reference model
is ``model/ecf_model/solver.py``, bit-exact with the RTL.

.. list-table:: Units
   :header-rows: 1

   * - module
     - job
   * - ``ecf_solver``
     - control and schedule, issue, write-back, entry and eigenvector registers, diagonal unit, selection,
       output, ``solve_max``
   * - ``ecf_solver_intake``
     - request order, ``cov_ready``, 16-word staging register, largest diagonal and normalization shift
   * - ``ecf_solver_pipeline``
     - issue register, sixteen stages, the four digit codes and the zero code
   * - ``ecf_solver_stage``
     - one double micro-rotation and its stage register
   * - ``ecf_solver_adder``
     - Kogge-Stone adder of the stages and the write-back
   * - ``ecf_solver_shift``
     - one normalization shifter (two are used)

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - covariance mantissa (link)
     - 32-bit two's complement
   * - normalized entry (diagonal, Re and Im of a01 .. a23)
     - 27-bit signed integer, largest diagonal entry in [2^23, 2^24)
   * - eigenvector matrix V
     - 24-bit signed, Q2.22, identity at the start
   * - CORDIC word
     - 30-bit signed, an entry placed as entry x 4 (2 guard bits) and an element of V as V x 32 (5 guard
       bits)
   * - CORDIC input
     - both words saturated to 29 bits before any pre-rotation
   * - digit code
     - 16 digits of +1 or -1, one per stage
   * - eigenvector out
     - Q1.15, sat16(round7(V)), real part in [31:16]

The three guard bits of the entries hold the trace, which rotations can gather on one diagonal entry (at most
four times the largest diagonal entry, below 2^26). Inside the pipeline a vector grows by the gain G of the
first eleven stages (1.3555) before the last five stages take it back, so a 29-bit input can reach
sqrt(2) x 1.3555 x 2^28 < 2^29, and the 30-bit word never overflows.

Normalization
-------------

The four diagonal beats arrive first. The intake registers their maximum D two and three cycles after the
fourth beat, then the shift s = 24 - bitlength(D), from -7 to 23. When the solve starts, two shifters convert
two staging words per cycle to sat27(m << s) for s >= 0 and sat27(m >>> -s) otherwise, every entry by the
same s. If no diagonal entry is positive (D <= 0, which includes the all-zero covariance) every entry is
cleared. Every pivot is then zero, every rotation is suppressed (see Zero pivots), V stays the identity and
the outputs are the identity columns e0 and e1 (beats 0x7FFF0000, 0, 0, 0, 0, 0x7FFF0000, 0, 0).

Entries are loaded in the order that the first step reads them: a01, a23, a02, a13, a03, a12, then d0 with d1
and d2 with d3.

CORDIC pipeline
---------------

Stage i (i = 1 .. 16) takes (x, y) and a digit pair (u, v), each +1 or -1, and computes, with t = 2^-i and
every shift arithmetic (floor):

- rotation term, only when u = v: x' gets -u (y >>> (i-1)) and y' gets +u (x >>> (i-1)), that is 2t times
  the other component,
- diagonal term, from the table below,
- in stage 16 only, a rounding constant per operation (4 for TS and 16 for the operations on V, given
  below). VP, VA and AP add no constant.

.. list-table:: Diagonal term of stage i
   :header-rows: 1

   * - stages
     - term added to x' (y' alike)
     - gain of the stage
   * - 1 to 5
     - -(x >>> 2i) when u = v, +(x >>> 2i) when u != v
     - 1 + t^2 for every digit pair (exact double rotation)
   * - 6 to 11
     - -(x >>> (2i-1)) when u = v, none when u != v
     - 1 within 2 t^4 (unit-gain form)
   * - 12
     - +(x >>> 16)
     - gain compensation 1 + 2^-16
   * - 13, 14, 15
     - -(x >>> 12), -(x >>> 11), -(x >>> 6)
     - 1 - 2^-12, 1 - 2^-11, 1 - 2^-6
   * - 16
     - -(x >>> 2)
     - 1 - 2^-2

The t^2 term is dropped in stages 12 to 16, where it is below 2^-23. The negations are exact: the operand is
inverted and the two carry-ins fill the free low bits of the carry words, so each stage is one 3:2
compression (two in stage 16, for the constant) and one carry-propagate adder.

With u = v the stage rotates by u beta_i, and with u != v it does not rotate at all. beta_i is 2 atan(t)
for stages 1 to 5 and atan(2t / (1 + e_i)) after that, with e_i the unit-gain or compensation term. The total
range is 1.9158 rad (109.8 degrees) and the last angle beta_16 is 4.07e-5 rad. The gain of the first eleven
stages is G = 1.35547 and the five compensation factors multiply to 0.73775, so every operation has gain
1 - 5.3e-7, whatever its digits.

Leaders and followers
^^^^^^^^^^^^^^^^^^^^^

A *leader* is a vectoring operation. At stage i it sets u = v = -sign(y_i) (+1 for y >= 0 counts as sign +1)
and records sign(y_i) as digit i of its code. It turns (x, y) onto the positive x axis, so its code c stands
for the angle phi(c) = sum of c_i beta_i of the input vector, and x comes out as its magnitude (gain 1 - 5.3e-7).

A *follower* takes u from one signed code and v from another: u_i = s_a c_a,i and v_i = s_b c_b,i. It rotates
by (s_a phi(c_a) + s_b phi(c_b)) / 2. A follower one cycle behind its leader finds each digit in time, because
stage i writes digit i+1 of the leader's code in the cycle that computes it (digit 1 at issue).

There are four codes per step: VP1 and VP2 (phase of the two pivots) and VA1 and VA2 (angle of the two
rotations), plus the constant *zero code* Z = (+ - - - - - + + + + + - + - + -), the 16-digit sequence with the
smallest angle, phi(Z) = -1.52e-5 rad. A rotation by half of one angle pairs its code with Z.

Pre-rotation
^^^^^^^^^^^^

A phase leader whose x is negative starts from the ones' complement of both words and adds pi to its angle
(flag n). A follower that needs a multiple k of pi/2 from these flags rotates its input by k quarter turns
with ones' complement negation: (x, y) becomes (~y, x), (~x, ~y) or (y, ~x). The angle leader needs none,
because its x is never negative.

Jacobi step
-----------

A step rotates the pairs (p, q) and (r, t) of its type:

.. list-table::
   :header-rows: 1

   * - type
     - steps
     - rotation 1
     - rotation 2
     - cross block m11, m12, m21, m22 (stored entry, conjugated)
   * - 0
     - 1, 4, 7
     - (0, 1)
     - (2, 3)
     - a02, a03, a12, a13
   * - 1
     - 2, 5, 8
     - (0, 2)
     - (1, 3)
     - a01, a03, a12 (conj), a23
   * - 2
     - 3, 6, 9
     - (0, 3)
     - (1, 2)
     - a01, a02, a13 (conj), a23 (conj)

Rotation b is J_b = U_b R_b with U_b = diag(e^(j phi_b / 2), e^(-j phi_b / 2)), phi_b = arg(a_pq), and the real
rotation R_b = [[c, -s], [s, c]] by theta_b with tan(2 theta_b) = 2 abs(a_pq) / (a_pp - a_qq), principal value.
Splitting the phase evenly between both columns makes every cross-block phase a half sum of the two pivot
phases, which a follower can replay. The step then computes A' = J^H A J and V' = V J with these operations:

.. list-table::
   :header-rows: 1

   * - operation
     - input (x, y)
     - digits (u; v), quarter turns
     - result
   * - VP_b, phase vectoring
     - (Re, Im) of a_pq x 4
     - leader, code VP_b
     - r_b = max(0, x); a_pq set to zero
   * - AP m11 .. m22, cross-block phase
     - (Re, Im) of the stored entry x 4
     - m11 (VP2; -VP1), m12 (-VP1; -VP2), m21 (VP1; VP2), m22 (VP1; -VP2), quarters from n alike; a
       conjugated entry negates both codes and the quarters
     - kept in word units for the butterflies
   * - VA_b, angle vectoring
     - (abs(Δ_b) x 4, σ 2 r_b), ones' complement when σ < 0
     - leader, code VA_b
     - rho_b = max(0, x)
   * - TS, two-sided rotation (4)
     - butterflies (P, Q) and (G, H), Re then Im
     - alpha (VA2; -VA1) or (VA1; -VA2) in a conjugated frame, beta (-VA1; -VA2)
     - four entries of one part
   * - VPh, eigenvector phase (16)
     - (Re, Im) of V x 32
     - first column of a pair (VP_b; Z), second (-VP_b; Z), quarters +-n_b
     - sat24(x >>> 5), sat24(y >>> 5)
   * - VR, eigenvector rotation (16)
     - (v_kp, v_kq) of one part x 32
     - (-VA_b; Z)
     - both parts, sat24(word >>> 5)

Here Δ_b = a_pp - a_qq and σ_b its sign (+1 for Δ_b >= 0). The angle leader vectors (abs(Δ), σ 2r), whose angle
is 2 theta_b, so half of its code is theta_b, and the two-sided rotation needs only the half sums
theta_2 - theta_1 and -(theta_1 + theta_2).

Two-sided rotation
^^^^^^^^^^^^^^^^^^

For a real 2x2 block M, R(-theta_1) M R(theta_2) turns (P, Q) = (m11 + m22, m21 - m12) by theta_2 - theta_1
and (G, H) = (m11 - m22, m12 + m21) by -(theta_1 + theta_2). The Re and the Im part of the phased cross block
are each such a block. Stored conjugated entries flip the sign of their Im part, which we absorb by choosing
the butterfly signs and, where Q changes sign, by negating the alpha angle:

.. list-table::
   :header-rows: 1

   * - part
     - into the pipeline
     - out (each then >>> 3 and sat27)
   * - Re, and Im of type 0
     - P = m11 + m22, G = m11 - m22, Q = m21 - m12, H = m12 + m21
     - s11 = xa + xb, s22 = xa - xb, s12 = yb - ya, s21 = ya + yb
   * - Im of type 1
     - P = m11 + m22, G = m11 - m22, Q = m12 + m21, H = m12 - m21
     - s11 = xa + xb, s22 = xa - xb, s12 = yb + ya, s21 = ya - yb
   * - Im of type 2
     - P = m11 - m22, G = m11 + m22, Q = m12 + m21, H = m12 - m21
     - s11 = xa + xb, s22 = xb - xa, s12 = yb + ya, s21 = ya - yb

Here m and s are stored values, a is the alpha result and b the beta result. Butterflies are saturated to 29
bits. The rounding constant 4 (half of the 8 divided away) is added in stage 16 to the minuend of each
difference: x of alpha and y of beta for Re and type 0, x and y of alpha for Im of type 1, y of alpha and x
of beta for Im of type 2. Phase and rotation operations on V add 16 to both words.

Diagonal update
^^^^^^^^^^^^^^^

With S = a_pp + a_qq before the step, a_pp' = sat27((4 S + σ rho + 4) >>> 3) and a_qq' = sat27(S - a_pp'), so
the trace is kept exactly. One adder, between a register of operands and a register of its sum, does the
work: S + 1, Δ and -Δ of both rotations from operands chosen in slots 8 to 13, the upper entries from
operands chosen in slots 40 and 41 and the lower ones in slots 43 and 44. Each result is written two slots
after its operands were chosen. Keeping S + 1 supplies the rounding constant of the upper entry, 4 (S + 1)
+- rho, and gives the lower one as (S + 1) + ~a_pp' = S - a_pp'.

Zero pivots
^^^^^^^^^^^

If both parts of a pivot are exactly zero, the rotation is the identity: every follower takes Z in place of
that rotation's codes, its n flag is 0, its diagonal update is skipped, and the writes of its eigenvector
operations are suppressed. Cross-block operations are suppressed when both pivots are zero. A diagonal
covariance, and c I, therefore leave V exactly the identity.

Schedule
--------

An operation issued in slot s is written back at the end of slot s + 17 and can be read in slot s + 18. A
step is 45 slots, the same for all nine steps:

.. list-table::
   :header-rows: 1

   * - slots
     - operations
   * - 0, 1
     - VP1, VP2
   * - 2, 3, 4, 5
     - AP m11, m22, m12, m21 (butterflies P, G written in slot 20, Q, H in slot 22)
   * - 6 .. 21
     - VPh, four per row of V, rows 0 to 3; per row the two columns that rotation 1 of the previous step
       wrote come first (p1, then the b2 column of that rotation), then q1 and the other b2 column
   * - 22, 23
     - VA1, VA2 (rho in slots 40, 41)
   * - 24 .. 27
     - TS Re alpha, Re beta, Im alpha, Im beta (entries written in slots 42 and 44)
   * - 28 .. 43
     - VR, four per row: rotation 1 Re, Im, rotation 2 Re, Im
   * - 44
     - idle
   * - 8 .. 13, 40, 41, 43, 44
     - operands of the diagonal unit (outside the pipeline)

The critical chain runs through the cross block: the last phase operation (slot 5) is read by the first
two-sided rotation in slot 24 (the angle vectorings of slots 22 and 23 lead it), and the last two-sided
rotation (slot 27) delivers the next pivots for slot 45, which is slot 0 of the next step. The eigenvector
operations fill the other 32 slots. A row of V needs 18 slots from its phase to its rotation and
18 more to its next phase, which is why the rows are staggered by four slots and the rotations of a row follow
its phases by 22.

.. list-table:: Solve time, last covariance beat to last eigenvector beat
   :header-rows: 1

   * - item
     - cycles
   * - start, normalization of the pivots, slot 0 of the first step
     - 3
   * - nine steps of 45 slots
     - 405
   * - drain until the last rotation of V is written, and the fetch
     - 17
   * - eight beats
     - 8
   * - total, against 448
     - 433 (436 when the next covariance waits in the staging register)

When all four bands request in one cycle, the fourth band's eigenvectors end 1,732 cycles after the first
covariance's last beat (four solves of 433 cycles), which puts the round trip in the specification at 1,821
cycles against the limit of 2,048.

Selection and output
--------------------

After the last step the two largest diagonal entries give the columns k1 and k2 of V (signed comparison,
ties to the lower index). Beats 0 to 3 are rows 0 to 3 of column k1, beats 4 to 7 those of column k2, each
element sat16((V + 64) >>> 7) per part. An element is fetched into a register one cycle before its beat and
rounded on the way to the band's ``eig_data`` register. ``eig_valid[k]`` is high while a beat waits and
``eig_ready[k]`` decides the transfer, so with the band's ready high the eight beats go out on consecutive
cycles.

Arbitration and staging
-----------------------

Each band has a request flag, set in the cycle in which its ``cov_valid`` is high while it has no request
waiting and is not being served, and a 4x4 age matrix orders the requests: earlier requests are older, and
requests of the same cycle go by band index. The oldest request is granted when the staging register is
empty and the solver allows a load, which is while idle, during the output, and from slot 6 of the drain
after the last step. This timing puts the next covariance's last beat just before the current solve ends, so
its own solve time stays below 448 cycles. ``cov_ready`` of the granted band is a flop that stays high until
its sixteenth beat is taken, and each beat goes from ``cov_data`` through the band multiplexer into its
staging word.

``solve_max`` counts the cycles from the last covariance beat to the last eigenvector beat of every solve
(one counter for the staged covariance, one for the solve in progress) and keeps the largest, saturating at
0xFFFF.

Clock gating
------------

Every wide register that holds is behind ``ecf_clock_gate`` (test enable on ``test_mode``): each staging
word, each entry and each part of each eigenvector element, each pipeline stage (enabled by the valid bit of
the operation entering it), the issue register and each band's output word, 85 gates in all. Valid bits,
counters and the request state have asynchronous resets. Data registers, which are loaded before use, have
none.

Accuracy
--------

``model/tests/test_solver.py`` compares the model with double precision on random PSD matrices of rank 1 to
4 at scales from 2^31 down to 2^4, and on the cases listed under Verification. For v1 we use the residual
\|(I - v v^H) u\| of the exact unit eigenvector u, for the pair the largest element of the difference of
the projectors onto span(v1, v2), each where the relative eigenvalue gap is at least 0.05.

.. list-table:: Errors over 2,000 random matrices, and the bounds that the tests assert
   :header-rows: 1

   * - against
     - v1, largest
     - v1, bound
     - span(v1, v2), largest
     - span, bound
   * - the same three sweeps in double precision
     - 8.9e-5
     - 1.5e-4
     - 1.3e-4
     - 2.5e-4
   * - ``numpy.linalg.eigh``
     - 3.2e-4
     - 6.0e-4
     - 7.8e-4
     - 1.5e-3

The first row is the error of the arithmetic, about three LSBs of Q1.15. The second adds what three sweeps
leave undone: the double-precision Jacobi with this order also ends at off-diagonal entries of 3.5e-4 of the
largest diagonal on some matrices.

The second row is what the random sample showed, not a bound on every matrix, because three sweeps leave
some matrices above it. A matrix with eigenvalues 1, 0.26, 0.14 and 0 at scale 2^21 gives a v1 error of
1.8e-3 against the exact eigenvector, and the same three sweeps in double precision give 1.8e-3 as well
(``test_three_sweeps_can_exceed_the_sampled_error``).

V stays unitary within 2.2e-5 (bound 6e-5). For the rank-1 tissue window proportional to (1, 1, 0.8, 0.8)
at full scale, v1 is (0.5522, 0.5522, 0.4417, 0.4417) up to a common phase, with residual 2.2e-5, and 4.9e-6
with a 30 degree bulk phase step between B-scans.

Implementation figures
----------------------

The solver alone was synthesized with Yosys 0.69 (``read_slang``, ``synth -top ecf_solver -flatten``,
``dfflibmap`` and ``abc`` with the slow-corner Liberty, 1.08 V and 125 C) and timed with OpenSTA at 8.695 ns
with no wires, no uncertainty and ideal clocks. These are estimates before scan insertion.

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - flops
     - worst slack
   * - plain ``abc -liberty``
     - 28,756
     - 4,289 (85 clock gates)
     - -17.3 ns, unbuffered nets of up to 190 loads
   * - delay-oriented ABC script with buffering, then OpenROAD ``repair_design``
     - 33,361 plus 640 buffers
     - 4,289
     - -0.86 ns, all in the CORDIC stages
   * - the same, then ``repair_timing`` (12 cells upsized)
     - 33,361 plus 640 buffers
     - 4,289
     - 0.00 ns
   * - the same with the clock at 7.8 ns (0.3 ns uncertainty, 0.18 ns for scan flops and 5% taken off)
     - 33,361 plus 680 buffers
     - 4,289
     - -0.38 ns on 13 endpoints after 115 upsizes

A stage is one 3:2 compression and one 30-bit carry-propagate adder (``ecf_solver_adder``, a Kogge-Stone
tree). ABC maps that tree to about 26 levels of AOI and OAI gates, so a stage takes about 9.3 ns from clock to
the next stage's digit controls after buffering alone (1.4 ns of it the clock-to-output of a control flop with
94 loads), against the 6 ns that we aimed for. Every other path has positive slack after buffering. Sixteen stages at about
1,000 cells each make up most of the area, and the staging register, the entries, V and the pipeline
registers most of the flops.

Verification
------------

``tests/unit/run_solver.sh`` writes 400 covariances with their expected beats from the model (random PSD,
the all-zero and no-positive-diagonal cases, both tissue windows, c I at three scales, diagonal matrices with
and without ties, tiny values, full-scale and random non-PSD words) and runs ``tests/unit/ecf_solver_tb.sv``
on Verilator three times: with all four bands requesting in one cycle on every other round (checking the
service order, the 448-cycle limit, ``solve_max`` and the time of four solves), again with random pauses
between covariance beats, and once with one expected beat corrupted, which must fail.
