Interface
=========

frogbit-cpr has one top level, ``cpr_top``, and one hardened partition,
``cpr_partition``, which is placed eight times inside it. This manual gives
every port and register of both levels, the transfers they accept and the
outcome wherever two requests can meet on one resource. The arithmetic behind
the data ports is given in the design specification, cited below as "the
specification".

``LANES`` is the number of symbol lanes in one partition. It is set in
``cpr_pkg`` to 2; the RTL also builds with 3 and refuses any other value at
elaboration. ``N`` below stands for ``4*LANES``, the symbols per polarization
per cycle (8).

Top-level ports
---------------

All ports are sampled or launched on the rising edge of the clock named.
Buses carry lane ``j`` in bits ``10j+9:10j`` (samples) or ``12j+11:12j``
(phases). Samples are two's complement.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Edge
     - Meaning
   * - ``clk_core``
     - 1
     - in
     -
     - south
     - datapath clock, 1.45 GHz (100 MHz scan clock in ``shift``)
   * - ``rst_core_n``
     - 1
     - in
     - ``clk_core``
     - south
     - core-domain reset, active low, synchronous
   * - ``clk_fabric``
     - 1
     - in
     -
     - south
     - register clock, at most 400 MHz and at most 0.8 times the frequency
       of ``clk_core``, asynchronous to ``clk_core``
   * - ``rst_fabric_n``
     - 1
     - in
     - ``clk_fabric``
     - south
     - fabric-domain reset, active low, synchronous
   * - ``in_valid``
     - 1
     - in
     - ``clk_core``
     - west
     - the cycle carries symbols
   * - ``in_sof``
     - 1
     - in
     - ``clk_core``
     - west
     - first cycle of a superframe (taken only with ``in_valid``)
   * - ``in_x_i``, ``in_x_q``, ``in_y_i``, ``in_y_q``
     - 10N
     - in
     - ``clk_core``
     - west
     - symbols of polarizations X and Y, in-phase and quadrature
   * - ``out_valid``
     - 1
     - out
     - ``clk_core``
     - east
     - the cycle carries results of an accepted superframe
   * - ``out_sof``
     - 1
     - out
     - ``clk_core``
     - east
     - first cycle of an accepted superframe
   * - ``out_pilot``
     - N
     - out
     - ``clk_core``
     - east
     - lane ``j`` carries a pilot symbol (both polarizations)
   * - ``out_x_i``, ``out_x_q``, ``out_y_i``, ``out_y_q``
     - 10N
     - out
     - ``clk_core``
     - east
     - derotated symbols
   * - ``out_x_phase``, ``out_y_phase``
     - 12N
     - out
     - ``clk_core``
     - east
     - phase of each symbol, 12 bits per turn, unsigned
   * - ``ahb_hsel``
     - 1
     - in
     - ``clk_fabric``
     - south
     - AHB-Lite slave select
   * - ``ahb_haddr``
     - 12
     - in
     - ``clk_fabric``
     - south
     - byte address
   * - ``ahb_htrans``
     - 2
     - in
     - ``clk_fabric``
     - south
     - transfer type
   * - ``ahb_hwrite``
     - 1
     - in
     - ``clk_fabric``
     - south
     - write when high
   * - ``ahb_hsize``
     - 3
     - in
     - ``clk_fabric``
     - south
     - transfer size
   * - ``ahb_hwdata``
     - 32
     - in
     - ``clk_fabric``
     - south
     - write data
   * - ``ahb_hready``
     - 1
     - in
     - ``clk_fabric``
     - south
     - the previous transfer on the bus has ended
   * - ``ahb_hreadyout``
     - 1
     - out
     - ``clk_fabric``
     - south
     - this slave ends its data phase
   * - ``ahb_hresp``
     - 1
     - out
     - ``clk_fabric``
     - south
     - ERROR when high
   * - ``ahb_hrdata``
     - 32
     - out
     - ``clk_fabric``
     - south
     - read data
   * - ``scan_en``
     - 1
     - in
     -
     - south
     - scan shift enable (low in ``func``)
   * - ``scan_in``
     - 5
     - in
     -
     - south
     - chains 0 to 3 on ``clk_core``, chain 4 on ``clk_fabric``
   * - ``scan_out``
     - 5
     - out
     -
     - south
     - chain outputs, tied low in the RTL until chains are stitched

Partition ports
---------------

Every partition port is registered inside the partition with no logic between
the pin and the register. The neighbor outputs come from the lanes' residual
and weight registers, which stay with the lanes. All pins lie on the
partition's south edge, the neighbor pins next to its south-west (``nb_prev_``)
and south-east (``nb_next_``) corners.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``clk_core``, ``rst_core_n``
     - 1
     - in
     - clock and synchronous reset
   * - ``smp_i``, ``smp_q``
     - 10*LANES
     - in
     - samples of the partition's lanes
   * - ``bc_valid``
     - 1
     - in
     - the read cycle belongs to an accepted superframe
   * - ``bc_first``, ``bc_last``
     - 1
     - in
     - first and last cycle of that superframe
   * - ``bc_bank``
     - 1
     - in
     - configuration bank of that superframe
   * - ``bc_mu_a``, ``bc_slope_a``, ``bc_off_a``
     - 16, 24, 8
     - in
     - record of the block that holds lane 0, and lane 0's offset in it
   * - ``bc_pilot``, ``bc_pilot_lane``
     - 1, 4
     - in
     - a pilot starts a new block in this cycle, at this lane (0 to N-1)
   * - ``bc_mu_b``, ``bc_slope_b``
     - 16, 24
     - in
     - record of the block that starts at the pilot
   * - ``cfg_format``
     - 2
     - in
     - format of bank 1 and bank 0 (0: 64-QAM, 1: 256-QAM)
   * - ``cfg_soft_gain``
     - 36
     - in
     - ``SOFT_GAIN`` of bank 1 (35:18) and bank 0 (17:0)
   * - ``cfg_index``
     - 2
     - in
     - position of the partition in its polarization, from tie cells
   * - ``nb_prev_res_i``
     - 32
     - in
     - residuals of the previous partition's last two lanes
   * - ``nb_prev_res_o``
     - 32
     - out
     - residuals of this partition's first two lanes
   * - ``nb_next_res_i``
     - 32
     - in
     - residuals of the next partition's first two lanes
   * - ``nb_next_res_o``
     - 32
     - out
     - residuals of this partition's last two lanes
   * - ``nb_prev_weight_i``
     - 2
     - in
     - weights of the previous partition's last two lanes
   * - ``nb_prev_weight_o``
     - 2
     - out
     - weights of this partition's first two lanes
   * - ``nb_next_weight_i``
     - 2
     - in
     - weights of the next partition's first two lanes
   * - ``nb_next_weight_o``
     - 2
     - out
     - weights of this partition's last two lanes
   * - ``res_i``, ``res_q``
     - 10*LANES
     - out
     - derotated samples
   * - ``res_phase``
     - 12*LANES
     - out
     - phase of each lane
   * - ``scan_en``
     - 1
     - in
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - 4
     - in, out
     - four chains, ``scan_out`` tied low in the RTL

Data timing
-----------

An input cycle ``t`` (the cycle in which the symbols are on the ports) leaves
the outputs in cycle ``t + 174``. Inside, the cycles are as the design
specification's latency table gives them. At the partition ports, input cycle
``t`` appears as follows.

.. list-table::
   :header-rows: 1

   * - Ports
     - Cycle on the pins
   * - ``smp_i``, ``smp_q``
     - ``t + 2``
   * - ``bc_*``
     - ``t + 96``
   * - ``nb_*_res_o``, ``nb_*_weight_o`` (residuals and weights of cycle ``t``)
     - ``t + 155``
   * - ``nb_*_res_i``, ``nb_*_weight_i`` (residuals and weights of cycle ``t``)
     - ``t + 155``, from the neighbor's output register
   * - ``res_i``, ``res_q``, ``res_phase``
     - ``t + 172``

Each neighbor word holds two 16-bit residuals, the lower lane in bits 15:0:
``nb_prev_res_o`` carries lanes 1 and 0 of the partition, ``nb_next_res_o``
lanes ``LANES-1`` and ``LANES-2``. The weight ports carry the weights
(``w``, 1 bit a lane) of the same two lanes, the lower lane in bit 0. A
partition's ``nb_next_*_o`` drive the next partition's ``nb_prev_*_i``, and its
``nb_prev_*_o`` the previous partition's ``nb_next_*_i``.

The partition at index 0 takes ``nb_prev_*_i`` from the last partition of its
polarization, whose lanes border lane 0 one cycle earlier; the partition at
index 3 takes ``nb_next_*_i`` from the first partition, one cycle later. The
receiving partition applies the window cuts at the first and last cycles of a
superframe itself, so the outputs carry every cycle's residuals and weights
unchanged.

Registers
---------

The registers are on ``clk_fabric``. Byte addresses are given; every register
is one 32-bit word, and bits not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Meaning
   * - 0x000
     - ``CTRL``
     - W
     - 0 ``COMMIT``
     - 0
     - writing 1 commits the configuration registers; reads 0
   * - 0x004
     - ``STATUS``
     - R
     - 0 ``BUSY``, 1 ``CORE_READY``
     - 0, 0
     - a commit or a fetch is in flight; the core is out of reset and
       configured
   * - 0x008
     - ``SPACING``
     - RW
     - 7:0
     - 99
     - pilot spacing ``P``, 49 to 199
   * - 0x00C
     - ``FORMAT``
     - RW
     - 0
     - 0
     - 0: 64-QAM, 1: 256-QAM
   * - 0x010
     - ``NOISE_VAR``
     - RW
     - 15:0
     - 256
     - noise variance, 1 to 65535
   * - 0x014
     - ``PN_VAR``
     - RW
     - 15:0
     - 42950
     - phase-noise variance per symbol, in ``2^-32`` rad squared
   * - 0x018
     - ``SF_COUNT``
     - R
     - 15:0
     - 0
     - superframes accepted, wrapping
   * - 0x01C
     - ``DROP_COUNT``
     - R
     - 15:0
     - 0
     - superframes dropped as shorter than three pilots, wrapping
   * - 0x020
     - ``STRAY_COUNT``
     - R
     - 15:0
     - 0
     - cycles with ``in_valid`` high outside a superframe, wrapping

``SPACING`` to ``PN_VAR`` read back the value written, not the committed one.
The three counters live in the core domain (``rst_core_n`` clears them) and are
copied to the fabric side at least every 16 fabric cycles. ``SF_COUNT`` counts
a superframe at the cycle of its third pilot, ``DROP_COUNT`` at the cycle after
its end and ``STRAY_COUNT`` at the stray cycle, each within four core cycles,
and a read shows the count at most 20 fabric cycles later. After a fabric reset
``CORE_READY`` reads 0, and counter reads get ERROR, until the first copy
arrives, about six fabric cycles later at the rated frequencies. After a core
reset ``BUSY`` can clear before ``CORE_READY`` rises; software waits for
``CORE_READY``. Counting cycle 0 as the first with ``rst_core_n`` high, input
cycles before cycle 32, and before the fetch has loaded its set, are ignored
and not counted; when an ``in_sof`` is ignored so, the later cycles of that
superframe count as stray from then on.

AHB-Lite transfers
------------------

The slave takes a transfer when ``ahb_hsel``, ``ahb_htrans[1]`` and
``ahb_hready`` are high at a rising edge of ``clk_fabric`` (the address phase).
IDLE and BUSY transfers get OKAY with no wait state and have no effect.
``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_hrdata`` come straight from
registers, because the bus's budgets of 1.25 ns each way leave no time for a
path from an input to an output.

- A read has no wait state: its data and response come in the cycle after the
  address phase.
- A write has one wait state (``ahb_hreadyout`` low, ``ahb_hresp`` low), in
  which the write data is registered and checked. The response follows in the
  next cycle.
- An ERROR response is the usual two cycles: ``ahb_hreadyout`` low with
  ``ahb_hresp`` high, then both high. A write that gets ERROR changes nothing.
  A transfer refused at its address phase (address, size, read-only, busy,
  core not ready, fabric reset) gets the two ERROR cycles at once; a write
  refused for its value gets the wait state first, three cycles in all.
- Values are checked on the register's own bits: ``SPACING`` reads bits 7:0
  (0x163 writes 99), ``NOISE_VAR`` bits 15:0 (0x10000 writes 0, an ERROR).

A transfer gets ERROR when:

.. list-table::
   :header-rows: 1

   * - Case
     - Transfers
   * - bad address or size
     - address not in the table above, ``ahb_haddr[1:0]`` not 0, or
       ``ahb_hsize`` not 2 (word)
   * - read-only register
     - a write to ``STATUS``, ``SF_COUNT``, ``DROP_COUNT`` or ``STRAY_COUNT``
   * - busy
     - a write to ``CTRL``, ``SPACING``, ``FORMAT``, ``NOISE_VAR`` or ``PN_VAR``
       while ``BUSY`` is high in the address phase
   * - bad value
     - ``SPACING`` outside 49 to 199, ``NOISE_VAR`` of 0
   * - core not ready
     - a read of ``SF_COUNT``, ``DROP_COUNT`` or ``STRAY_COUNT`` while
       ``CORE_READY`` is low
   * - fabric reset
     - an address phase at an edge where the fabric domain is in reset, and a
       write or ERROR response in progress at such an edge

Writing ``CTRL`` with bit 0 low is an OKAY write with no effect. A read whose
address phase came before the fabric reset completes with OKAY and its data.

The fabric domain is in reset at every edge where ``rst_fabric_n`` is low. The
address phase detector and the two ERROR response registers have no reset, so
that they work while the domain is in reset. While
no data phase is open, also during the reset, ``ahb_hreadyout`` is high and
``ahb_hresp`` low. At power-up those registers start unknown, and the
response is defined from the third rising edge of ``clk_fabric`` with
``rst_fabric_n`` low, which the shortest reset of four cycles covers. The
gate-level reset simulation shows the response unknown for the first two
edges.

Configuration handshake
-----------------------

The fabric side holds the committed set (``P``, format and the derived
constants ``EGAIN``, ``SOFT_GAIN``, ``INV_P``) and a request; the core side
answers with an acknowledge and has a fetch request of its own. All three are
levels, each crossing through a ``cpr_sync``.

1. An OKAY write of ``CTRL.COMMIT`` sets ``BUSY`` in its response cycle, so the
   transfer addressed in that cycle sees it. The fabric side computes the
   derived constants (at most 64 fabric cycles), waits until the acknowledge is
   low, copies the registers into the committed set and raises the request.
2. The core, idle and ready, sees the request high, loads the committed set
   into its idle bank, and takes it. Each superframe uses the bank most
   recently loaded before its ``in_sof`` reaches the input registers. The
   switch happens at the first such ``in_sof``, or at the load if no
   superframe is open then: the first cycle at or after the load that has an
   ``in_sof`` or no superframe open. The load is the first cycle in which the
   bank shows the new set. The load comes at most 64 fabric cycles and four
   core cycles after the end of the ``CTRL.COMMIT`` write's response, later
   only in the races of the table below.
3. ``L`` cycles after the switch the core raises the acknowledge.
4. The fabric side lowers the request, the core lowers the acknowledge, and
   ``BUSY`` clears when the fabric side sees it low.

While the request is high the committed set does not change.

Fetch. After its own reset the core raises the fetch request (it is high during
the reset too). The fabric side, when idle, sets ``BUSY``, raises the request
with the committed set unchanged, and the handshake runs as above, except that
the core loads bank 0, uses it at once, drops the fetch request on the load and
acknowledges at once, because nothing is in flight. A commit that is in flight
when the core resets serves as the fetch: the core loads its set the same way.
A fetch that arrives while a write is in its address or wait phase waits for
that write, so that an accepted commit is never lost; a ``CTRL.COMMIT`` whose
address phase sees ``BUSY`` from a fetch gets ERROR and must be repeated.

.. list-table::
   :header-rows: 1

   * - Race
     - Outcome
   * - a commit during superframe A, B back to back
     - A keeps its bank to its last symbol; B and later superframes use the
       new set; the acknowledge comes ``L`` cycles after B's ``in_sof``
   * - a commit while no superframe is open
     - the next superframe uses the new set; acknowledge ``L`` cycles after the
       load
   * - a commit before any traffic after power-up
     - as above, so configuration works with the stream idle
   * - a second commit
     - refused with ERROR while ``BUSY`` is high
   * - ``in_sof`` in the same cycle as the load reaches the input registers
     - that superframe uses the new set
   * - fabric reset before the core takes the request
     - the commit is cancelled; the core never sees it, or sees the request
       for too short a time to load
   * - fabric reset after the core took the request
     - the request drops; the core finishes the switch, does not acknowledge,
       and returns to idle; a later commit (request high again) is treated as
       new and loaded after the first switch's ``L`` cycles, so it takes
       effect after the first
   * - fabric reset just after ``CTRL.COMMIT``
     - the committed set stays unchanged for two fabric cycles after the reset
       is seen, so the core loads either the whole new set or nothing
   * - core reset during a commit
     - the core's banks return to the defaults; the core then loads the
       committed set (the commit's) as its fetch and acknowledges it, which
       ends the commit
   * - core reset alone, mid-traffic
     - every output is zero from the third rising edge of ``clk_core`` that
       samples ``rst_core_n`` low until new input reaches it; the first two
       such edges may still launch results, and superframes in flight leave
       with ``out_valid`` low; ``in_sof`` in the first 32 cycles after
       ``rst_core_n`` rises is dropped, from cycle 32 on it is taken once the
       fetch has loaded its set
   * - both resets together
     - everything returns to the defaults; the fetch completes once the fabric
       domain is out of reset

At the rated frequencies the fetch loads bank 0 at most 22 core cycles after
``rst_core_n`` rises while ``clk_fabric`` runs, the fabric domain is out of
reset and no commit is being computed; when ``BUSY`` clears after a core reset
is not bounded. ``CORE_READY`` is the core's ready state seen through the
crossing, so at the rated frequencies it may read high for up to three fabric
cycles after ``rst_core_n`` falls.
