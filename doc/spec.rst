frogbit-cpr design specification
=================================

frogbit-cpr recovers the carrier phase of one polarization-multiplexed carrier
for the LLR demapper of an 800G coherent receiver. It takes superframes from the
equalizer, 8 symbols per polarization per clock at 1.45 GHz, estimates the phase
of every symbol from known QPSK pilots and from the data, and sends the
derotated symbols and their phase on, ``L = 174`` cycles later, at the same
rate. Eight instances on the chip take the superframes of one 92 GBd carrier in
turn.

The algorithm is the multi-pilot estimator of "Experimental Demonstration of
Multi-Pilot Aided Carrier Phase Estimation for DP-64QAM and DP-256QAM" (section
"Multi-Pilot CPE Algorithm") with ``2K = 4`` pilots, two EM iterations and a
five-symbol moving average in which only the reliable symbols count, with the
interpolated phase as a prior. This specification fixes every step to the bit,
so that the reference model and the RTL give identical outputs.

Ports, registers and their timing are given in the interface manual.

Data flow
---------

The design has two levels. The top, ``cpr_top``, holds everything that needs a
whole polarization at once. The partition, ``cpr_partition``, is hardened once
and placed eight times, four per polarization. Partition ``p`` of a
polarization holds lanes ``LANES*p`` to ``LANES*p+LANES-1``. ``LANES`` is 2, so
a polarization carries ``N = 4*LANES = 8`` symbols per cycle.

1. The input stage registers the symbols on the west edge, follows the
   superframe, marks the pilots and sends each partition its lanes.
2. Each polarization's pilot extractor takes the pilot of a cycle, removes the
   known QPSK value, and computes the pilot's phase and its scaled Fisher
   information.
3. Each polarization's smoother unwraps the pilot phases and solves the
   four-pilot fixed-interval smoothing problem for every data block. It emits
   one block record per block.
4. Each polarization's block scheduler holds the records until the partitions
   read that block's samples, and drives a stateless broadcast word each cycle.
5. Each partition writes its lanes' samples into its SRAM on arrival and reads
   them ``D_mem = 92`` cycles later.
6. Each lane interpolates the initial phase, runs two EM iterations, passes
   the residual phase and its weight to the moving average, which takes the
   estimates it lacks from the neighboring partitions, and derotates the
   sample.
7. The output stage collects the partitions and registers the results on the
   east edge.

Units
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Function
   * - top
     - ``cpr_input_stage``
     - input registers, framing, pilot marks, superframe verdicts, framing delay
       line, sample fan-out registers
   * - top
     - ``cpr_pilot_extract`` (x2)
     - pilot selection, PRBS, pilot phase and information
   * - top
     - ``cpr_kalman_smoother`` (x2)
     - unwrap, four-pilot smoother, block records
   * - top
     - ``cpr_block_scheduler`` (x2)
     - record queue, per-cycle broadcast word
   * - top
     - ``cpr_output_stage``
     - result collection, output flags, output registers
   * - top
     - ``cpr_ahb_slave``
     - AHB-Lite registers, commit, derived constants, on ``clk_fabric``
   * - top
     - ``cpr_config_sync``, ``cpr_status_sync``
     - configuration and status handshakes between the clock domains
   * - partition
     - ``cpr_sample_ram``
     - wrapper of the 1R1W 128x64 macro
   * - partition
     - ``cpr_lane`` (x LANES)
     - ``cpr_interpolator``, two ``cpr_em_stage``, final ``cpr_rotator``
   * - partition
     - ``cpr_em_stage``
     - ``cpr_rotator``, ``cpr_soft_decision``, ``cpr_vectoring``
   * - partition
     - ``cpr_ma_filter``
     - five-symbol weighted moving average with neighbor exchange
   * - both
     - ``cpr_clock_gate``, ``cpr_sync``
     - wrappers of the kit's ICG and of a two-flop synchronizer

``LANES = 1`` is refused at elaboration. At one lane a polarization carries 4
symbols per cycle, the wait for the second pilot after a block alone is 100
cycles, ``L`` would exceed 176 and ``D_mem`` the macro's 128 words, and the
moving average would need estimates from two partitions away.

Superframes
-----------

A superframe starts on a cycle with ``in_sof`` and ``in_valid`` high, with
symbol 0 in lane 0, and lasts while ``in_valid`` stays high without
``in_sof``. It ends before the next ``in_sof`` or at the first cycle without
``in_valid``. A superframe is therefore a whole number of cycles. Symbol ``n``
of a superframe is in cycle ``n / N`` (integer division), lane ``n mod N``.
Superframes may follow each other with no idle cycle.

Symbol ``n`` is a pilot when ``n mod P = 0``, where ``P`` (49 to 199) is the
pilot spacing of the superframe's configuration bank. Pilot ``k`` is symbol
``k*P``. Both polarizations carry pilots at the same positions. Data block
``k`` is the symbols from pilot ``k`` up to the symbol before pilot ``k+1``;
the pilot itself belongs to its block. The tail block holds the symbols after
the last pilot.

A superframe must hold at least three pilots, that is at least ``2P+1``
symbols. A shorter one is dropped: its cycles leave with ``out_valid`` low and
it is counted in ``DROP_COUNT``. A cycle with ``in_valid`` high that belongs to
no superframe (no superframe open, ``in_sof`` low) is counted in
``STRAY_COUNT`` and leaves with ``out_valid`` low. Cycles with ``in_valid`` low
leave with ``out_valid`` low. While ``out_valid`` is low every other output is
zero.

Latency
-------

Every input cycle reappears at the outputs exactly ``L = 174`` cycles later,
for every pilot spacing, format and ``LANES`` setting. ``out_valid``,
``out_sof`` and ``out_pilot`` are aligned with the results of the same input
cycle.

The budget below counts cycles from the input cycle ``t`` on the ports. Every
row is exact: a unit that needs fewer cycles is padded with registers so that
the alignment holds.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Cycle at which the step's register holds input cycle ``t``
   * - input registers
     - 1
     - ``t+1``
   * - fan-out register in the channel, to the partition pins
     - 1
     - ``t+2``
   * - partition input register, SRAM write at the end of the cycle
     - 1
     - ``t+3``
   * - SRAM distance ``D_mem``, read, read-data register
     - ``D_mem + 2 = 94``
     - ``t+97`` (``R``)
   * - interpolation
     - 2
     - ``R+2``
   * - EM iteration 1
     - 28
     - ``R+30``
   * - EM iteration 2 (residual and weight registers, neighbor outputs)
     - 28
     - ``R+58``
   * - moving average with exchange
     - 5
     - ``R+63``
   * - final rotation, partition output register
     - 12
     - ``R+75``
   * - collection register in the channel
     - 1
     - ``t+173``
   * - output registers
     - 1
     - ``t+174``

The records must reach the partitions in time. Pilot ``k+2`` lies at most
``ceil(2P/N) = 50`` cycles after pilot ``k`` (``P = 199``), and a superframe's
end is seen one cycle after its last cycle, at most 51 cycles after the start
of its last full block. The pilot path then has the rest of ``D_mem``:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - end of superframe seen at the input registers
     - ``t+52`` at the latest
   * - pilot extraction, ``E``
     - 16
   * - smoother, ``S``, record written into the queue
     - 26
   * - record readable in the queue
     - ``t+94`` at the latest
   * - scheduler forms the broadcast word (combinational), register
     - ``t+95``
   * - broadcast register in the channel, to the partition pins
     - ``t+96``
   * - partition broadcast register
     - ``t+97 = R``

So ``D_mem = 50 + E + S = 92``, within the macro's 128 words, and
``L = 7 + D_mem + 75 = 174``, within the 176 that the requirements allow.
``E`` and ``S`` are exact too, so that the record queue's occupancy is fixed
by the spacing alone (see Block scheduler).

Numbers and notation
--------------------

All arithmetic is on two's complement integers. ``a >>> s`` is an arithmetic
shift right (floor division by ``2^s``), ``a >> s`` a logical one on an
unsigned value. ``~a`` is the bitwise complement in the stated width, which is
``-a-1``. ``sat_w(a)`` limits ``a`` to the signed ``w``-bit range. ``wrap16(a)``
takes the low 16 bits of ``a`` as a signed number. No operation overflows its
stated width except where the text says it wraps.

Phases are angles in units of ``2^-16`` turn, held in 16 bits and taken modulo
``2^16``. A phase added to a phase wraps. Output phases have 12 bits: the top
12 bits of the 16-bit phase.

Samples are 10-bit signed. 64-QAM uses the levels ±32, ±96, ±160, ±224 in each
dimension (level spacing ``d = 64``), 256-QAM ±16, ±48, ..., ±240 (``d = 32``).
A pilot is ``160*(sx + j*sy)`` with ``sx, sy`` each ±1. These scales give both
formats an RMS amplitude of about 207 and leave room for noise in 10 bits.

CORDIC
------

Every rotation and every phase measurement uses CORDIC with the ten
micro-rotation angles

``ATAN = {8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20}``

(``atan(2^-i)`` in ``2^-16`` turn, rounded), on signed 15-bit ``x`` and ``y``.
The gain of ten micro-rotations is ``K = 1.6467592``.

Rotation
  ``rotate(xin, yin, s)`` turns the vector (``xin``, ``yin``, signed 15-bit)
  by the phase ``s``:

  1. ``k = (s[15:14] + s[13]) mod 4``, ``z = s[13:0]`` read as a signed 14-bit
     number, so ``-8192 <= z <= 8191``.
  2. Quarter turns, with ``~`` in 15 bits: ``k = 0``: (``xin``, ``yin``);
     ``k = 1``: (``~yin``, ``xin``); ``k = 2``: (``~xin``, ``~yin``);
     ``k = 3``: (``yin``, ``~xin``).
  3. For ``i = 0 .. 9``: if ``z >= 0``, ``x' = x - (y >>> i)``,
     ``y' = y + (x >>> i)``, ``z' = z - ATAN[i]``; otherwise
     ``x' = x + (y >>> i)``, ``y' = y - (x >>> i)``, ``z' = z + ATAN[i]``.

  The result is (``x``, ``y``) after the tenth step, ``K`` times the turned
  vector.

Vectoring
  ``vector(xin, yin, z0)`` measures the angle of (``xin``, ``yin``) and adds
  it to ``z0``:

  1. If ``xin < 0``: ``x = ~xin``, ``y = ~yin`` (15 bits),
     ``z = z0 + 32768``; otherwise ``x = xin``, ``y = yin``, ``z = z0``.
  2. For ``i = 0 .. 9``: if ``y >= 0``, ``x' = x + (y >>> i)``,
     ``y' = y - (x >>> i)``, ``z' = z + ATAN[i]``; otherwise
     ``x' = x - (y >>> i)``, ``y' = y + (x >>> i)``, ``z' = z - ATAN[i]``.

  The result is the phase ``z`` (16 bits, wrapping) and the magnitude ``x``
  after the tenth step, ``K`` times the vector's length.

The one's complement in the quarter turns costs at most one LSB of the 15-bit
datapath, three bits below the sample's LSB, and keeps the first stage free of
a carry chain. Inputs are scaled so that no step overflows 15 bits.

Pilot extraction
----------------

Pilot values come from a PRBS-15 per polarization with the polynomial
``x^15 + x^14 + 1``, restarted at every superframe: a 15-bit state ``r``,
seeded with ``15'h7FFF`` for X and ``15'h2AAA`` for Y, gives the bit
``b = r[14] ^ r[13]`` and moves to ``{r[13:0], b}``. Pilot ``k`` takes the bits
``b(2k)`` and ``b(2k+1)``: ``sx = +1`` if ``b(2k) = 0``, else ``-1``; ``sy``
likewise from ``b(2k+1)``.

For the pilot sample ``y = yi + j*yq`` the extractor forms
``y * conj(sx + j*sy)``:

``zi = sx*yi + sy*yq``, ``zq = sx*yq - sy*yi`` (signed 12-bit, since
``yi = yq = -512`` gives 1024)

and measures it: ``(mag, phi) = vector(8*zi, 8*zq, 0)``. ``phi`` is the
maximum-likelihood phase of the pilot.

The smoother needs the pilot's Fisher information
``w = 2*|x|*|y|/sigma2`` multiplied by the process variance between pilots,
``q = P*sigma_p2``. With ``|x| = 160*sqrt(2)`` and
``mag = 8*sqrt(2)*K*|y|`` this is

``e = min(4095, max(1, (mag * EGAIN) >> 16))``

in units of ``2^-8`` (``e = 256`` means ``q*w = 1``), where ``EGAIN`` is a
derived constant of the configuration bank (see Configuration). The floor of
1 keeps every existing pilot's weight above zero.

The extractor passes on, for each pilot, its phase ``phi``, its ``e``, and
marks for the first pilot of a superframe and for the end of a superframe,
with latency ``E = 16`` from the input registers.

Smoother
--------

For data block ``k`` the smoother takes the window of pilots ``k-1``, ``k``,
``k+1``, ``k+2``, called 1 to 4 below. A pilot that does not exist (before
pilot 0, after the last pilot) has ``E = 0`` and ``D = 0``. For existing
pilots ``E`` is the extractor's ``e``.

Unwrap, relative to pilot 2:

- ``D1 = -wrap16(phi2 - phi1)``, ``D3 = wrap16(phi3 - phi2)``,
  ``D4 = D3 + wrap16(phi4 - phi3)``; ``D1`` and ``D4`` need 17 bits.

The smoothed phases at pilots 2 and 3 are weighted means of the four pilot
phases. With the pilot chain's precision matrix scaled by ``q``, a tridiagonal
matrix with the diagonal ``d`` and the off-diagonal -1, the weights are
products of its leading and trailing minors. In ``2^-8`` units:

- ``d1 = E1 + 256``, ``d2 = E2 + 512``, ``d3 = E3 + 512``, ``d4 = E4 + 256``
- ``t2 = ((d1*d2) >> 8) - 256``, ``f3 = ((d3*d4) >> 8) - 256``
- ``g1 = (f3*E1) >> 8``, ``g2 = (((d1*f3) >> 8)*E2) >> 8``,
  ``g3 = (((d1*d4) >> 8)*E3) >> 8``, ``g4 = (d1*E4) >> 8``
- ``h1 = (d4*E1) >> 8``, ``h2 = (((d1*d4) >> 8)*E2) >> 8``,
  ``h3 = (((t2*d4) >> 8)*E3) >> 8``, ``h4 = (t2*E4) >> 8``
- ``S2 = g1+g2+g3+g4``, ``N2 = g1*D1 + g3*D3 + g4*D4``
- ``S3 = h1+h2+h3+h4``, ``N3 = h1*D1 + h3*D3 + h4*D4``
- ``o2 = sgn(N2) * (|N2| / S2)``, ``o3 = sgn(N3) * (|N3| / S3)``, the
  quotients truncated toward zero.

``S2`` and ``S3`` are at least 1 because pilot 2 exists, and below ``2^25``;
``|N2|`` and ``|N3|`` are below ``2^41``, ``|o2|`` and ``|o3|`` at most 65536.

The block record holds:

- ``mu = phi2 + o2`` (16 bits, wrapping), the smoothed phase at pilot 2;
- ``slope = sat24((o3 - o2) * INV_P)``, the phase step per symbol in
  ``2^-32`` turn, where ``INV_P`` is a derived constant of the bank;
- for the last block of a superframe, ``mu_end = phi2 + o3``, the smoothed
  phase at the last pilot, and a last-block mark.

Records are emitted in block order. The window of block ``k`` closes when
pilot ``k+2`` arrives, or when the superframe ends: the end closes the window
of the last full block (pilot 4 missing), and that record is the last one.
Block 0 has no pilot 1. A superframe of fewer than three pilots emits no
record. The smoother accepts a pilot in any cycle, also the first pilot of a
superframe in the cycle after the last pilot of the one before, and has
latency ``S = 26`` from its input to the record in the queue.

Block scheduler
---------------

The scheduler of each polarization keeps the records in a queue of 16. The
queue is read in the framing stream's time, 93 cycles after the input
registers, where the input stage delivers for each input cycle: accepted
(belongs to a superframe of at least three pilots), first cycle, last cycle,
and the bank. The scheduler follows the symbol index through the superframe
with the bank's ``P``, takes the next record from the queue when a pilot
starts a block, and forms the broadcast word:

- ``valid``, ``first``, ``last``, ``bank``: the framing flags;
- ``pilot`` and ``pilot_lane``: a pilot starts a block in this cycle, in that
  lane;
- ``mu_a``, ``slope_a``: the record of the block that holds lane 0 (the block
  in progress), and ``off_a``, lane 0's offset in it (symbols since its pilot);
- ``mu_b``, ``slope_b``: the record of the block that starts at the pilot.

After the last block's pilot, the tail block uses ``mu_end`` with slope 0. The
word is zero apart from the framing flags when ``valid`` is low.

With ``E`` and ``S`` exact, the record of block ``k`` is written at most 43
cycles after pilot ``k+2`` reaches the input registers and read 93 cycles
after pilot ``k``. At ``P = 49`` a pilot comes every 6.125 cycles, so at most
``ceil((93 - 43 - 12.25)/6.125) + 1 = 8`` records wait at once, and 16 leaves
room for a superframe boundary. A verdict (accepted or dropped) is kept for
each superframe between its end and its first cycle's read, in a 128-entry
first-in first-out of one bit in the input stage: one-cycle superframes back to
back give at most 93 such verdicts.

Lane
----

Each lane takes its sample ``y`` (from the read-data register) and the
broadcast word. Its global lane index is ``g = LANES*index + j``.

Interpolation
  If ``pilot`` is set and ``g >= pilot_lane``, the lane uses
  ``mu_b``, ``slope_b`` and ``off = g - pilot_lane``; otherwise ``mu_a``,
  ``slope_a`` and ``off = off_a + g``. The initial phase is
  ``mu0 = mu + ((slope * off) >>> 16)``.

Scaling
  ``ys = (y * 19898) >>> 12`` for both components (``19898 = round(2^15/K)``),
  so that a rotation of ``ys`` returns 8 times the turned sample.

EM iteration
  One iteration takes the current phase ``theta`` and returns a phase
  increment:

  1. ``(rx, ry) = rotate(ysi, ysq, -theta)``;
     ``ri = sat10((rx + 4) >>> 3)``, ``rq = sat10((ry + 4) >>> 3)``.
  2. Soft decision ``xh = soft(ri)``, ``xq = soft(rq)`` (below).
  3. ``c = ri*xh + rq*xq``, ``s = rq*xh - ri*xq`` (``r * conj(x_hat)``).
  4. ``(m, delta) = vector(c >>> 6, s >>> 6, z0)``.

  Iteration 1 uses ``theta = mu0`` and ``z0 = 0`` and gives ``delta1``.
  Iteration 2 uses ``theta = mu0 + delta1`` and ``z0 = delta1`` and gives the
  residual ``res = delta1 + delta2``, the lane's EM phase less its initial
  phase, and the weight ``w = 1`` if its magnitude ``m >= 512``, else
  ``w = 0``. Iteration 1's magnitude is not used.

  ``m`` is about ``K*|r|*|x_hat|/64``, close to ``K*|x|^2/64``, and the
  variance of ``res`` goes as ``1/|x|^2``. A weight of 1 marks the symbols
  whose angle is worth averaging. Noise aside, these are all but the 16
  innermost points of 64-QAM while ``NOISE_VAR`` is at most 1638 (``SOFT_GAIN``
  of 1280 or more), and 196 of the 256 points of 256-QAM while ``NOISE_VAR`` is
  at most 479 (``SOFT_GAIN`` of 2189 or more). A larger ``NOISE_VAR`` lowers
  ``SOFT_GAIN``, so the soft decision pulls ``x_hat`` toward the midpoints
  between levels and the set of points with ``w = 1`` changes.

Soft decision
  For one dimension ``r`` with the bank's format (``d`` = 64 or 32, ``M`` = 8
  or 16 levels, ``amax = (M-1)*d/2``):

  1. ``rc`` is ``r`` limited to ``[-amax, amax]``.
  2. ``k = min(M-2, (rc + amax) / d)``, ``m = -amax + k*d + d/2``, ``t = rc - m``.
  3. ``u = min(31, (|t| * SOFT_GAIN) >> 12)``.
  4. ``v = ((d/2) * TANH[u]) >> 8``; the result is ``m + v`` if ``t >= 0``,
     else ``m - v``.

  ``TANH[u] = round(256*tanh(u/8))``:
  ``0, 32, 63, 92, 118, 142, 163, 180, 195, 207, 217, 225, 232, 237, 241, 244,
  247, 249, 250, 252, 253, 253, 254, 254, 255, 255, 255, 255, 256, 256, 256,
  256``.

  This is the mean of the two nearest levels weighted by their likelihood,
  ``m + (d/2)*tanh(d*t/sigma2)``, which is the EM iteration's expected symbol
  at the signal-to-noise ratios of both formats.

Moving average
  The filtered residual ``avg`` of symbol ``n`` is a weighted mean over the
  members ``n-2`` to ``n+2`` of the same superframe, in which each member has
  the weight ``w`` of its own lane and the initial phase counts as two more
  members with a residual of 0. With ``cnt`` the number of members with
  ``w = 1`` (0 to 5) and ``sum`` the sum of their ``res``, each read as a
  signed 16-bit number:

  ``avg = (sum * RECIP[cnt]) >>> 8``, with
  ``RECIP[cnt] = round(256/(cnt + 2))``: ``128, 85, 64, 51, 43, 37`` for
  ``cnt = 0 .. 5``.

  ``|sum|`` is at most 163,840 (19 bits), the product at most 6,062,080 (24
  bits) and ``|avg|`` at most 23,680, so ``avg`` is a signed 16-bit number
  without saturation. With ``cnt = 0``, ``avg = 0`` and the symbol keeps its
  initial phase. The table is within 1.2% of ``1/(cnt + 2)``. The prior's
  weight of two members is fixed. It was chosen from the model's figures
  (testbench manual, section "Model self-test"), and a weight derived from the
  noise and phase-noise variances would need a new configuration field in the
  partition.

  The prior pulls the estimate toward the initial phase. Where ``mu0`` is off
  by ``e`` and every member measures that error, ``avg`` recovers about
  ``e*cnt/(cnt + 2)``, and ``2/(cnt + 2)`` of the error stays in ``theta_f``:
  2/7 with five members, 40% with three and all of it with none. This matters
  most where ``mu0`` is furthest off, in the tail block held at ``mu_end`` and
  under fast phase drift. There the weighted mean gives a lower RMS phase
  error than an unweighted one, but can give a higher symbol error rate. The
  fixed prior was checked with the model at ``linewidth * Ts = 2e-6``, close
  to the largest that ``PN_VAR`` describes (``2.4e-6``), and at ``1e-5``
  beyond it, with up to 197 symbols after the last pilot at ``P = 199``
  (testbench manual, section "Model self-test").

  Averaging the residuals instead of the phases keeps phase wraps out of the
  filter. A lane's window reaches two lanes into each neighbor partition,
  whose ``res`` and ``w`` it receives. Lanes ``N-2`` and ``N-1`` of cycle
  ``c`` border lanes 0 and 1 of cycle ``c+1``, so the last partition of a
  polarization and its first exchange across the cycle boundary.

  A symbol's window is cut at the first cycle (``first``) and at the last
  cycle (``last``) of the superframe: a member outside the superframe is
  absent, which is the same as ``w = 0``. At a first cycle lane 0 loses two
  members and lane 1 one (lanes ``N-2`` and ``N-1`` of the cycle before), at
  a last cycle lane ``N-1`` loses two and lane ``N-2`` one (lanes 0 and 1 of
  the cycle after). A superframe holds at least 13 cycles, so no cycle is
  both. Every other member is present, also across partitions within a
  cycle.

Final rotation
  ``theta_f = mu0 + avg``. ``(fx, fy) = rotate(ysi, ysq, -theta_f)``; the
  outputs are ``sat10((fx + 4) >>> 3)``, ``sat10((fy + 4) >>> 3)`` and the phase
  ``theta_f[15:4]``.

Every symbol of an accepted superframe, pilots included, goes through the same
steps.

Configuration
-------------

Software writes the pilot spacing ``P``, the format, the noise variance
``NOISE_VAR`` (``sigma2`` of the complex noise in LSB squared) and the
phase-noise variance ``PN_VAR`` (``sigma_p2`` per symbol, in ``2^-32`` rad
squared) over AHB-Lite, then writes ``CTRL.COMMIT``. The fabric side computes
the derived constants, holds them with ``P`` and the format as the committed
set, and passes that set to the core:

- ``EGAIN = min(65535, ((P * PN_VAR * 6218) >> 16) / NOISE_VAR)``
  (``6218 = round(10240/K)``);
- ``SOFT_GAIN = min(262143, (32768 * d) / NOISE_VAR)``, with ``d`` of the
  format;
- ``INV_P = 65536 / P``.

Divisions are integer divisions. The defaults, which reset loads into the
registers, the committed set and both core banks, are ``P = 99``, 64-QAM,
``NOISE_VAR = 256``, ``PN_VAR = 42950``, which give ``EGAIN = 1575``,
``SOFT_GAIN = 8192`` and ``INV_P = 661``.

The core holds two configuration banks. A commit loads the committed set into
the idle bank. While a superframe is open at the input, the core switches to
the loaded bank at the next ``in_sof``; while none is open, it switches at once.
It acknowledges ``L`` cycles after the switch, when no data of the older bank
remains in the pipeline. Every input cycle carries the bank of its superframe,
taken at its ``in_sof``, through the pilot path, the records, the broadcast
word and the lanes, and every unit uses the bank of its data. A superframe
therefore runs on one set from its first symbol to its last, and at most two
sets are live. While a commit is in flight (``STATUS.BUSY``) configuration
writes get an ERROR response. The handshake, its timing and every race at the
ports are in the interface manual.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Domain
   * - ``clk_core``
     - 1.45 GHz (689.655 ps)
     - datapath, both levels
   * - ``clk_fabric``
     - 400 MHz (2.5 ns)
     - AHB-Lite slave and registers, top only

The clocks are asynchronous. In mode ``func`` neither runs above its rated
frequency, and ``clk_core`` runs at least 1.25 times as fast as ``clk_fabric``.
Every crossing is a level handshake through
``cpr_sync`` two-flop synchronizers, bounded by one core period. In mode
``shift`` both clock ports carry the 100 MHz scan clock.

Both resets are active low and synchronous to their clocks; the chip's reset
controller releases them, holding each low for at least four cycles of its
clock, with both clocks running. A fabric clock that starts more than about
4 ns after the resets are asserted lets the core take the fabric side's
power-up request as its fetch. The core reset is registered at its pin and again next to every unit,
so that no reset net has to cross the die in one cycle: each unit's reset is
low from the second rising edge of ``clk_core`` that samples ``rst_core_n`` low
to the second that samples it high, and "in reset" means this delayed state
below. Registers with a reset clear at the third edge that samples
``rst_core_n`` low, and every output is zero from that edge until new input
reaches it; the first two such edges may still launch results. The fabric domain,
small and at 400 MHz, takes ``rst_fabric_n`` directly. No flip-flop has an asynchronous
reset, so every flip-flop can be scanned. Control registers reset; datapath registers do not. Every clock gate
is open while its domain's reset is asserted, so that synchronous resets reach
the gated registers.

A reset of the core domain alone clears the control state, drops the
superframes in flight (their outputs leave with ``out_valid`` low), clears both
banks to the defaults and the status counters to zero. After it the core
fetches the committed set over the configuration handshake. At the rated
frequencies the fetch loads bank 0 at most 22 core cycles after ``rst_core_n``
rises, while ``clk_fabric`` runs and its domain is out of reset; when ``BUSY``
clears after a core reset is not bounded. Counting cycle 0 as the first with
``rst_core_n`` high, input cycles before cycle 32, and before the fetch has
loaded its set, are ignored and not counted; an ``in_sof`` is accepted from
cycle 32 on.

A reset of the fabric domain alone returns the registers to their defaults and
the AHB port to its reset response, drops the configuration request, and cancels
a commit that the core has not yet taken. A commit that the core has taken
finishes without an acknowledge, and the core's banks are left alone. The
committed set is held for two fabric cycles after the reset is asserted and
then returns to the defaults. These outcomes do not depend on how many commits
came before.

Modes are ``func`` (``scan_en`` low) and ``shift`` (``scan_en`` high by case
analysis, both clocks at 10 ns). The flow's own constraints leave ``scan_en``
free, so that shift paths through gated clocks get hold repair, and give it an
arrival a whole shift period ahead of the edge that uses it, as the tester
drives it; only the sign-off modes hold it by case analysis. Scan is mux-D with the kit's
``SDFHx*`` flip-flops, which have an inverted output only, so chains invert.
They are swapped in after the floorplan and stitched by location after global
placement. Each partition has four chains; the top has four ``clk_core``
chains, which pass through the partitions' chains of the same number, and one
``clk_fabric`` chain. No chain mixes clocks or ends on a synchronizer's first
stage. Clock gates are the kit's ``ICGx1`` behind ``cpr_clock_gate``, with the
test enable tied to ``scan_en``. They gate each lane's pipeline when no
accepted cycle is in it, and the fabric register bank outside writes.

Memory
------

Each partition has one ``fakeregfile_128x64`` of the ASAP7 platform (1R1W,
8.36 x 33.6 um, pins on its west edge on M4) behind ``cpr_sample_ram``. A word
holds one cycle of the partition's lanes, 20 bits a lane (``LANES = 3`` uses 60
of the 64 bits). Both ports are clocked by ``clk_core``. The write address is a
cycle counter, reset to 0, and the read address that counter less ``D_mem``
modulo 128, so a word is read exactly ``D_mem`` cycles after it was written and
never in the cycle it is written. The read data is registered next to the
macro before any logic, because the macro's 218 ps clock-to-output carries a
10% derate on its typical-only view. The platform's Verilog model of this macro
has the wrong ports, so the project has its own. The platform has no GDS for
it, so the macro is a black box in LVS, and power figures that include it are
estimates.

Port budgets
------------

Every budget counts from the registers' mean clock arrival, against
``T = 689.655`` ps. The top's ports take the specification's figures: 275 ps
of input delay on ``in_*``, 310 ps of output delay on ``out_*``, 1.25 ns each
way on ``ahb_*``, a ``BUFx2`` driver and 5 fF of load. The resets take the
budget of their clock's data inputs (275 ps and 1.25 ns), and the scan ports
40% of their chain clock's period, since a chain can end inside a partition.

Every partition port is registered with no logic between the register and
the pin, so the partition's share of a path is one register, its wire and its
port buffer, and the top takes the rest. The registers of the inputs and of
``res_`` lie within 20 um of their pins, since the clock-tree stage moves
those that lie farther. The neighbor outputs ``nb_*_res_o`` and
``nb_*_weight_o`` come from the lanes' residual and weight registers, which
also feed the partition's own moving average and so stay with the lanes; their
wire to the pin lies within the partition's share below.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside the partition
     - Inside
     - Reason
   * - inputs (``smp_``, ``bc_``, ``cfg_``, ``nb_*_i``, reset, ``scan_in``)
     - 70%, 482.8 ps
     - 206.9 ps
     - the port buffer, the wire to the register and its setup, with the
       20 ps uncertainty
   * - outputs (``res_``, ``nb_*_o``, ``scan_out``)
     - 60%, 413.8 ps
     - 275.9 ps
     - the register's clock-to-output (about 146 ps at SS into 10 fF), the
       polarity inverter of the scan register's inverted output and the port
       buffer
   * - ``scan_en``
     - none
     - the whole period
     - held constant in both sign-off modes

A neighbor link, partition to partition across a channel, is left with 30% of
the period for its wire, which a 12 um channel needs only a fraction of.

Floorplan
---------

The partition's core is sized from its synthesized cell area after the scan
swap, with the SRAM, at 63%: repair at placement adds about 2%, which brings
the placed partition to the 64% target. Its height is 1.56 times its width,
the shape at which two rows of partitions and the west strip fill the west
three quarters of a die twice as wide as tall. With a core margin of 1.08 um
the partition is 95.958 x 148.5 um (placed run r07). The outline was frozen
there with the RTL. The weighted moving average (run r14) gives 8,344 um2 of
cells after the scan swap, against 8,365 um2 at the freeze, and so a core of
93.69 x 146.34 um by the same rule, which the frozen core of 93.80 x 146.34
um holds at 62.8%. The partition's outline therefore stays. Its pins lie on
the south edge on M5, ``nb_prev_`` westmost and ``nb_next_`` eastmost, and
the SRAM stands at R0 flush with the north-east corner, its pins facing west
to the logic, with room in front of them for five hold buffers an input.

The die follows from the partitions. Its height is two partitions, the
channel between the rows and the core margins:
``H = 2 x 148.5 + 7.56 + 2 x 1.08 = 306.72`` um, and ``W = 2H = 613.44`` um, an
area of 188,155 um2, the outline at the RTL freeze. The keep-out in the
north-east corner is ``W/4 x H/3 = 153.36 x 102.24`` um, with placement and
routing blockages on M1 to M7. The channel between the rows holds a 1 um halo
on each side, seven rows of channel registers (1,350 registers of the top,
492 um2 at 70% density along 387 um) and the neighbor links. The links 1-2
and 3-0 of both polarizations cross it, 272 wires, and the links 0-1 and 2-3
of each polarization turn in it, 68 wires on each side on M4 and M6, which
take 3.73 um. These sum to 7.62 um, 28.2 rows of 0.27 um, and the channel is
the nearest whole number of rows, 28 rows or 7.56 um. The links take the
missing 0.06 um of M4 and M6 tracks over the halos, where no cell stands and
the partitions' pins are on M5. The 29 rows of rounding up were routed in
runs r14 to r39; 28 rows (trial r40, release run r41) routed with no
violation and a global-route overflow within 1% of that of 29 rows.
The channels between the columns are 2 um, halos only, since no cell and no
wire below M6 runs along them. Both are within the 12 um that the
requirements allow. The west strip, 68 um wide, holds the input stage, the
pilot extractors, the smoothers, the schedulers, the configuration and status
crossings and the AHB slave, so that the crossings stay short; the region
below the keep-out holds the output stage. North-row partitions are placed R0
and south-row ones R180, so that every pin faces the middle channel.

Power
-----

Partitions use M1 to M5, with M1 and M2 rails and M5 straps at a 5.4 um pitch
that carry the supply pins. The top has rails in its own regions, straps on
M5 to M7 (M6 straps 0.576 um wide at a 5.4 um pitch, which cross the
partitions' M5 pins), and a mesh of 1.5 um straps on M8 and M9 at a 5 um
pitch over the whole die, keep-out included, which reaches the partitions'
M5 pins through M6 and M7. The 3% static drop of each rail is shared as 1%
inside a partition, from its M5 pins, and 2% at the top, from the bumps. The
bumps of each rail stand 50 um apart, 16 um pads with the M9 straps under
them. VDD bumps lie on the 50 um grid, 25 um in from the die's lower left
corner, and VSS bumps 25 um east of them. The top's drop check is fed at each
bump, on every M9 strap of its rail under the pad, at the pad's middle and at
both of its edges.

A partition takes 48.5 mW on the sustained workload (its sign-off run, r08),
about twice the planning figure of 25 mW, so the whole die takes about
0.45 W. With the first mesh (1.6 um straps at a 10 um pitch on M8 and M9,
M6 straps 0.288 um wide) the top dropped 5.0% (run r09), most of it in the
vias between the top's M6 and a partition's M5 pins, where the drop check
feeds each pin's current; the wider M6 straps put more cuts in each of those
vias. The top's drop check counts each partition's own power, SRAM
included, from the partition's sign-off run.
