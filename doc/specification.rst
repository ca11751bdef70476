Specification
=============

Flatfish-DEMOD demodulates the wanted carrier of a DVB-S2X superframe stream at one symbol per core_clk cycle. It finds the superframe, correlates the Walsh-Hadamard pilot fields of the 64 beams of its cluster in four correlator slices, and returns LLRs to the LDPC decoder and per-beam channel estimates to the return-link formatter. Ports and registers are given in the interface description. This page gives the arithmetic that the reference model (model/flatfish_model.py) follows bit for bit.

Notation
--------

Values are integers. ``x >>> s`` is an arithmetic right shift (floor division by 2^s). ``sat_n(x)`` limits x to the range of an n-bit signed value. ``wrap_n(x)`` keeps the low n bits as a signed value. A rotation by r quarter turns of (a, b) is: r = 0 gives (a, b), 1 gives (-b, a), 2 gives (-a, -b), 3 gives (b, -a), and every negation saturates to 12 bits. Removing a rotation r is a rotation by (4 - r) mod 4.

DELAY_TAPS (DT) is a package parameter, set to 8.

Superframe format
-----------------

A superframe is a header of HEADER_LEN symbols followed by PERIODS pilot periods. A pilot period is a 64-symbol pilot field followed by DATA_LEN (D) data symbols. The header starts with the 270-symbol start-of-superframe field (SOSF), and its other symbols are not used by this design. The superframe length is L = HEADER_LEN + PERIODS * (64 + D). The defaults give 720 + 309 * 1980 = 612,540 symbols.

D of at least 17 * DT + 8 lets every field's dump end before the next field starts. HEADER_LEN + D must also be at least 81 * DT + 40 (688 symbols at DT = 8), so that the 64 * DT sums of a superframe can be read between its last dump and the next superframe's first pilot field. That window takes D from one superframe and HEADER_LEN from the next. While sync is locked, the new HEADER_LEN must therefore also meet the rule with the D of the format in use and with the D of a pending COMMIT, which can be applied before the new one. COMMIT refuses a format outside these rules with FORMAT_ERROR.

Scramblers
^^^^^^^^^^

Both scramblers use the Gold-sequence generator of EN 302 307-1, clause 5.5.4, with two 18-bit registers x and y. At the superframe start x is loaded with the seed and y with all ones. For each symbol the scrambler covers, the rotation R (0 to 3) is formed and then both registers advance:

::

  z   = x[0] ^ y[0]
  zq  = x[4] ^ x[6] ^ x[15] ^ y[5] ^ y[6] ^ y[8] ^ y[9] ^ y[10] ^ y[11]
        ^ y[12] ^ y[13] ^ y[14] ^ y[15]
  R   = 2 * zq + z
  x   = {x[0] ^ x[7], x[17:1]}
  y   = {y[0] ^ y[5] ^ y[7] ^ y[10], y[17:1]}

z is the Gold bit of the present symbol, and zq is the Gold bit of the symbol 131,072 positions later, expressed in the present register state.

The reference scrambler (REF_SEED) covers the SOSF and every pilot symbol, in stream order. The payload scrambler (PAYLOAD_SEED) covers the header symbols after the SOSF and every data symbol. A transmitted symbol is its constellation point rotated by R quarter turns.

SOSF pattern
^^^^^^^^^^^^

The SOSF is built from Walsh-Hadamard sequences as EN 302 307-2, Annex E defines it, with the SOSF index i of the carrier in SOSF_INDEX. Symbols k = 0 to 255 take entry (i, k) of the 256-point matrix. The 14 padding symbols k = 256 to 269 take entry (i mod 16, k - 255) of the 16-point matrix, which leaves out its first and last columns. The matrices follow Sylvester's construction (H1 = [1], H2n = [[Hn, Hn], [Hn, -Hn]]), so entry (r, c) is -1 when r AND c has odd parity and +1 otherwise.

An entry of +1 is sent as (1+j)/sqrt 2 and an entry of -1 as its negation, so symbol k has the quadrant p_k = 0 or 2, meaning the point at 45 + 90 * p_k degrees. It is then rotated by the reference rotation R_k, and its expected quadrant is c_k = (p_k + R_k) mod 4.

Superframe sync
---------------

Every received symbol gives a sign pair sI = +1 if sym_i >= 0 else -1, and sQ likewise. Quadrant c has the sign pair (eI, eQ) = (+,+), (-,+), (-,-), (+,-) for c = 0 to 3. Over the last 270 symbols (oldest as k = 0)

::

  CI = sum_k (sI_k * eI_k + sQ_k * eQ_k)
  CQ = sum_k (sQ_k * eI_k - sI_k * eQ_k)
  metric = |CI| + |CQ|

While unlocked, the first symbol whose metric reaches SYNC_THRESHOLD is taken as SOSF symbol 269. Sync is then locked and the frame timer counts from there. While locked, the metric is checked only at SOSF symbol 269 of each superframe. A check below the threshold counts a miss, and a check that passes clears the count. When the count reaches SYNC_MISS_LIMIT, sync unlocks, sets STICKY.LOCK_LOST and searches again from the next symbol. Positions before the 270th symbol after reset, or after an unlocked COMMIT that changes REF_SEED or SOSF_INDEX, are not searched. A change of either applied while locked does not restart that count. A pending COMMIT that is loaded when sync unlocks counts as an unlocked COMMIT, so a change of REF_SEED or SOSF_INDEX restarts the 270-symbol count.

The coefficients c_k depend on REF_SEED and SOSF_INDEX. They are recomputed after every shadow load that changes either, two per cycle, and a change while locked is computed ahead from the pending values so that the check of the next superframe uses the new ones.

Forwarding
^^^^^^^^^^

While locked, symbols are forwarded from the first superframe start after lock. Every forwarded symbol goes to the demod with its tag. Pilot fields and the DT - 1 symbols after each field go to the slices. Forwarding stops at the symbol after a check that unlocks sync, so a superframe cut by lock loss gets no dump of its partial field and no report.

===========================  ========  ==========================================
Position                     sym_kind  sym_rot
===========================  ========  ==========================================
header 0 to 269 (SOSF)       2         c_k
header 270 and later         3         payload rotation
pilot symbol                 1         reference rotation
data symbol                  0         payload rotation
===========================  ========  ==========================================

sym_sof is set on header symbol 0. A superframe starts when the last symbol of the one before it has passed the frame timer. SUPERFRAMES counts each start at that point while locked, including a superframe that then loses lock at its own check, so the first forwarded superframe has the count 1. A core reset clears it and a loss of lock does not. A COMMIT that reaches the core after a superframe start waits for the following start, even while sym_valid pauses before the new header.

Pilot broadcast
---------------

The top sends pilot chip k = 0 to 63 of each field and the next DT - 1 symbols as k = 64 to 62 + DT, with pilot_rot the chip's reference rotation (0 for k of 64 and above), pilot_first for every field of period 0 and pilot_slot, which counts fields modulo 16 from 0 after a core reset.

With RAMP_EN set, the broadcast symbols are derotated by a phase ramp that removes the carrier frequency from the field estimates. At the first pilot symbol of each superframe the top samples stat_freq, the frequency that the carrier loop measured over the previous superframe, into F and sets the ramp phase phi to 0. After every forwarded symbol of that superframe, phi = (phi + F) mod 2^24. A broadcast symbol r is sent as derot(r, phi), with the derotation of the carrier loop. With RAMP_EN clear the symbols are sent as received.

Correlator slice
----------------

Slice n covers beams b = 16n to 16n + 15 (local beam l = b - 16n). The code sign of beam b at chip j is s_b(j) = (-1)^popcount(b AND j).

For tap d and chip k with d <= k <= 63 + d, let j = k - d and let P be the received symbol with the rotation R_j removed. The accumulator of beam b, tap d is loaded with s_b(j) * P at j = 0 and adds s_b(j) * P at every later j. Components are 19-bit signed and cannot overflow.

After chip 62 + DT the field is complete and the 16 * DT accumulators are dumped as words w = l * DT + d, in order of w, at one a cycle.

Superframe sums
^^^^^^^^^^^^^^^

Each dumped value A (in-phase and quadrature alike) updates the sum word w in the two-port macro:

::

  V = A >>> SUM_SHIFT
  S = V                      for the first field of a superframe
  S = wrap_24(S_old + V)     for every later field

The word holds S sign-extended to 32 bits, quadrature in 63:32 and in-phase in 31:0. Wrapping is the base revision's behaviour.

Superframe sums, ECO revision
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The ECO revision rounds each field value to nearest with ties to even, and saturates the sums where the base revision wraps them. With s = SUM_SHIFT, the s low bits of A are dropped:

::

  K = A >>> s
  R = A - K * 2^s
  V = K + 1                  if R > 2^(s-1), or if R = 2^(s-1) and K is odd
  V = K                      otherwise
  S = V                      for the first field of a superframe
  S = sat_24(S_old + V)      for every later field

R lies in 0 to 2^s - 1 for either sign of A, so an exact half rounds to the even one of K and K + 1 whatever the sign. With s = 1, A = 5 gives 2, A = 7 gives 4, A = -5 gives -2 and A = -7 gives -4. With SUM_SHIFT 0 nothing is dropped and V = A. Both components of every word saturate at -2^23 and 2^23 - 1 (-8,388,608 and 8,388,607), and a sum that sits at a bound moves off it with the next field value of the other sign.

Each slice holds one overflow flag. It is set when S_old + V lies outside the 24-bit range in either component of any of its words, that is when a sum saturates. It holds through the rest of the superframe and its report, even where later fields bring the sum back inside the range. It is cleared by the slice reset and when the dump of the next superframe's first field sums its first word. The first field cannot set it, because V lies between -2^18 and 2^18.

The flag is cleared together with the sums that it describes, so each report tells whether any of its own sums saturated, and an overflow in one superframe does not mark the reports of later ones. Firmware that needs to know of any overflow over a longer time ORs the flags of the reports. A flag that only a reset clears would stay set for the life of a link after a single overflow, because the top has no other way to clear it and a core reset drops lock.

The report takes the flags as they stand when its trailer is formed. With est_ready high this is always before the next superframe's first dump. A trailer that is formed after that dump has begun, because est_ready held the report back, carries the new superframe's flags, which stay clear until the dump of its second field.

History
^^^^^^^

Each dumped value is also written to the history as it is, sign-extended into a 64-bit word, at slot pilot_slot and word w. Slot s lies in history macro s / 2 at address 128 * (s mod 2) + w.

Estimate report
---------------

When the last field of a superframe has been dumped, and REPORT_EN is set, the top sends a report:

=======================  =====================================================================
Word                     Contents
=======================  =====================================================================
header                   63:48 0xF1A7, 47:32 superframe count, 31:16 number of sum words (64 * DT)
sum words                slice 0 words 0 to 16 * DT - 1, then slices 1, 2 and 3
trailer, with est_last   63:48 0xF1A8, 47:32 superframe count, 31:16 sum words sent, 8 cut, 3:0 est_spare of slices 3 to 0
=======================  =====================================================================

Bits not listed are zero. The sum words and trailer bits 3:0 depend on the revision:

========  =====================================  ==========================================
Revision  Sum words                              Trailer bits 3:0
========  =====================================  ==========================================
base      truncated field values, sums wrap      0
ECO       rounded field values, sums saturate    overflow flag of slice n in bit n
========  =====================================  ==========================================

The superframe count is the value of SUPERFRAMES for that superframe, modulo 2^16. The top reads the sums only until the first pilot field of the next superframe begins. A report that has not read every sum by then is cut. The words already read are sent, then the trailer with the cut bit set, and STICKY.REPORT_CUT is set. If a report is due while the trailer of the previous one has not yet been taken, the new report is skipped and STICKY.REPORT_SKIPPED is set. A loss of lock does not stop a report in progress.

Demodulator
-----------

The demod takes every forwarded symbol. The equalizer and the carrier loop advance once for each arriving symbol, whatever its kind, so their state is indexed by symbol n. Their outputs of symbol n depend only on symbols up to n, and no symbol waits in the demod for a later one. The equalizer and loop settings of symbol n are those sampled at the last marked symbol up to n.

Equalizer
^^^^^^^^^

::

  y_n = sum over d < DT of h_d * x_(n-d)
  yr  = sat_12((sum of (hr_d * xr - hi_d * xi) + 512) >>> 10)
  yi  = sat_12((sum of (hr_d * xi + hi_d * xr) + 512) >>> 10)

x before the first symbol after reset is zero.

Carrier loop
^^^^^^^^^^^^

The loop holds a 24-bit phase theta and a 24-bit signed integrator f, both zero after reset. COS and SIN are 512-entry tables, COS[a] = round(2047 cos(2 pi a / 512)) and SIN[a] = round(2047 sin(2 pi a / 512)), with halves rounded away from zero.

::

  a   = theta_n[23:15]
  zr  = sat_12((yr * COS[a] + yi * SIN[a] + 1024) >>> 11)
  zi  = sat_12((yi * COS[a] - yr * SIN[a] + 1024) >>> 11)
  u_n = z_n with sym_rot removed

The phase detector works on data symbols. With t = u >>> 4 (8-bit), the decision a_n is the point (Pr, Pi) of the symbol's modulation with the smallest L1 distance ``|tr - Pr| + |ti - Pi|``, the lowest label on a tie, and

::

  e_n = ti * Pr - tr * Pi        for data symbols, else 0
  E_n = e_n * 2^7

Over the SOSF symbols of each superframe the loop sums u. After SOSF symbol 269 (the 270th SOSF symbol since the marker), with the sum (Ar, Ai), q is 0 for Ar >= 0 and Ai >= 0, 1 for Ar < 0 and Ai >= 0, 2 for both negative and 3 for Ar >= 0 and Ai < 0. With AMBIG_EN set, C_n = q * 2^22 for that symbol, else 0, and C_n = 0 for every other symbol. This removes the quarter-turn ambiguity of the decision-directed loop at every superframe. It does not resolve the finer ambiguity of an 8PSK or APSK ring, so a link acquires in QPSK and moves to a higher order by COMMIT once the loop has settled. After a reset the integrator starts at zero, so the first superframe after lock can be lost at a large carrier offset.

::

  theta_(n+1) = (theta_n + f_n + (E_(n-8) >>> KP_SHIFT) + C_(n-8)) mod 2^24
  f_(n+1)     = wrap_24(f_n + (E_(n-8) >>> KI_SHIFT))

E and C are zero before the first symbol. KP_SHIFT and KI_SHIFT are those of symbol n, the symbol whose phase the update produces. An error therefore reaches the derotator nine symbols later through the proportional path and ten through the integrator, within the limit of ten cycles.

Frequency measurement
^^^^^^^^^^^^^^^^^^^^^

stat_freq is the loop's mean phase step over the span from one marked symbol to the next. The step of symbol n leaves out the quarter turn:

::

  v_n = wrap_24(f_n + (E_(n-8) >>> KP_SHIFT))

v is zero before the first symbol. A sum S and a count N are zero after reset. Every symbol n that enters the loop adds v_(n-3) to S and 1 to N. A marked symbol does so only after it has closed the span: if N is above zero, stat_freq takes the magnitude of S divided by N, rounded down and given the sign of S, and then S and N restart from zero. stat_freq is zero after reset. The new value is in place 26 cycles after the marked symbol enters the loop, long before the first pilot symbol of its superframe reaches the top.

A single sample of f is off by tens of units at the default loop settings, and from KI_SHIFT 16 up the floor of E >>> KI_SHIFT biases it by hundreds. Over a 612,540-symbol superframe such an error turns the ramp by several radians. The mean step over a superframe is off by the loop's phase jitter divided by the span. The quarter turns are left out because the first of them after a cold start corrects the start phase, not the frequency. Over the first span after a cold start the loop takes no step before the first data symbol, HEADER_LEN + 64 symbols after the marked symbol, since f and E are zero until then. Its steps then also remove the phase error left at that symbol, up to an eighth of a turn (2^21) either way, and a quarter turn for each cycle slip while it pulls in. The next superframe's F therefore falls short of the carrier's step by (HEADER_LEN + 64) / N of it, where N is that span's count, and is off by up to 2^21 / N more either way, and by 2^22 / N more for each slip. Its ramp drifts by that error times the superframe's length, and the ramp is right from the superframe after that.

Symbol buffer
^^^^^^^^^^^^^

Data symbols u_n go into a buffer of 2,048 entries, each with its modulation, LLR_SHIFT and a flag for the first data symbol of a superframe. A data symbol is read out in order when a credit is available. Overflow is handled as the interface description states.

Demapper
^^^^^^^^

With t = u >>> 4, for each point m of the modulation the distance is d_m = (tr - Pr_m)^2 + (ti - Pi_m)^2. For label bit i,

::

  LLR_i = sat_6((min of d_m over labels with bit i = 1 - min over bit i = 0) >>> LLR_SHIFT)

with sat_6 limiting to -31 to 31.

Constellations
^^^^^^^^^^^^^^

Points are listed ring by ring from the inside, each ring counterclockwise. Label m is the position in that list. Ring r has N_r points at radius R_r and angles (2 pi k + pi) / N_r for k = 0 to N_r - 1, except 8PSK, whose angles are 2 pi k / 8. Coordinates are round(R cos), round(R sin), halves away from zero.

==========  ===============  ===========================
Modulation  Points per ring  Radii
==========  ===============  ===========================
QPSK        4                100
8PSK        8                100
16APSK      4, 12            38.9, 100
32APSK      4, 12, 16        19.0, 53.9, 100
64APSK      4, 12, 20, 28    14.3, 34.3, 61.4, 100
==========  ===============  ===========================

Every ring has a multiple of four points, so each constellation maps onto itself under a quarter turn.

Reset
-----

Control state is reset synchronously, and so is every register whose next value depends on its own, unless its first valid input loads it. Clock gates that drive reset registers are enabled while their reset is asserted, so the reset reaches them whatever the valid bits do.
