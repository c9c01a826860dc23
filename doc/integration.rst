frogbit-cpr integration notes
=============================

``cpr_top`` is handed to the chip as a hard macro, and the chip places eight
instances of it, which take the superframes of one 92 GBd carrier in turn. Each
instance takes 8 symbols per polarization per cycle at 1.45 GHz and returns the
derotated symbols and their phases 174 cycles later. Inside, eight copies of
the hardened partition ``cpr_partition`` stand in two rows in the west three
quarters of the die. A strip along the west edge holds the input stage, the
pilot path, the clock-domain crossings and the AHB-Lite slave, and the output
stage lies below the keep-out (design specification, section "Floorplan").

Ports, registers and the outcome of each race at the ports are given in the
interface manual. The arithmetic and the derivation of the sizes below are in
the design specification.

Outline
-------

The macro is a rectangle twice as wide as tall, with its origin at the lower
left corner. Its height is two partition rows, the channel between them and a
core margin of 1.08 um on each side (design specification, section
"Floorplan"). The north-east corner, a quarter of the width by a third of the
height, is a keep-out for the chip's process monitor.

.. list-table::
   :header-rows: 1

   * - Area
     - Lower left (um)
     - Upper right (um)
     - Size (um)
   * - die
     - 0, 0
     - 613.44, 306.72
     - 613.44 x 306.72
   * - core
     - 1.08, 1.08
     - 612.36, 305.64
     - 611.28 x 304.56
   * - keep-out
     - 460.08, 204.48
     - 613.44, 306.72
     - 153.36 x 102.24

This is the outline of the RTL freeze.

Pins
----

Signal pins lie on the die edge at a pitch of 0.192 um, four tracks of their
layer. Pins on the west and east edges are on M4 and those on the south edge on
M5. Each edge holds its ports in groups, in the order below and spread evenly
along a stretch of the edge, with the bits of a bus in order. The last group of
a stretch runs from its far end inward. The LEF view gives the place of each
pin.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Stretch (um)
     - Groups, from south to north or from west to east
     - Pins
   * - west
     - M4
     - y from 1.08 to 305.91
     - ``in_valid`` and ``in_sof``, ``in_x_i``, ``in_x_q``, ``in_y_i``,
       ``in_y_q``
     - 322
   * - east, below the keep-out
     - M4
     - y from 1.08 to 203.58
     - ``out_valid``, ``out_sof`` and ``out_pilot``, ``out_x_i``, ``out_x_q``,
       ``out_x_phase``, ``out_y_i``, ``out_y_q``, ``out_y_phase``
     - 522
   * - south, west half of the strip
     - M5
     - x from 1.08 to 35.37
     - ``clk_fabric``, ``rst_fabric_n``, ``scan_in[4]`` and ``scan_out[4]``,
       then the ``ahb_*`` ports
     - 90
   * - south, east half of the strip
     - M5
     - x from 35.37 to 69.65
     - ``clk_core``, ``rst_core_n``, ``scan_en`` and ``scan_out[3:0]``, then
       ``scan_in[3:0]``
     - 11

The north edge and the edges of the keep-out carry no pins. The supply pins are
the M9 straps of the power mesh (see Power).

Routing layers and the keep-out
-------------------------------

The macro routes its signals on M2 to M7, with the cells' rails on M1 and M2.
The partitions inside it route to M5. M8 and M9 carry the supply mesh alone.
Outside the keep-out no layer up to M9 is left to the chip, because M1 to M7
hold the macro's cells and wires and M8 and M9 its mesh.

The macro has no cells and no wires on M1 to M7 inside the keep-out. It holds a
placement blockage and routing obstructions on M1 to M7 there, and its rows and
its supply straps below M8 end 1 um west and south of the keep-out. The chip
may place the process monitor's cells in the keep-out and route them on M1 to
M7. The chip's wires can reach it only across its north and east edges, which
lie on the outline of the macro. The mesh on M8 and M9 runs
over the keep-out as over the rest of the die, and six bumps of each rail stand
over it, so M8 and M9 there belong to the macro. Below M8 the macro offers no
supply connection inside the keep-out.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk_core``
     - 1.45 GHz (689.655 ps)
     - 100 MHz (10 ns)
     - 20 ps
     - 8 ps
   * - ``clk_fabric``
     - 400 MHz (2.5 ns)
     - 100 MHz (10 ns)
     - 75 ps
     - 8 ps

``scan_en`` selects the mode: low in ``func``, high in ``shift``, where both
clock ports carry the scan shift clock. The two clocks are asynchronous, at
any phase to each other. In mode ``func`` neither runs above its rated
frequency, and ``clk_core`` runs at least 1.25 times as fast as ``clk_fabric``
(500 MHz against 400 MHz). ``clk_fabric`` may stop between AHB-Lite transfers
in mode ``func``; the stream and its counters go on, and a commit, a fetch or
a status copy waits for it. Every crossing inside is a level handshake through
two-flop synchronizers (design specification, section "Clocks, resets and
modes"). The macro has no generated or divided clock.

Sign-off times the macro on extracted parasitics at SS (0.63 V, 100 C), TT
(0.70 V, 25 C) and FF (0.77 V, 0 C), with a derate of 5% on cells and nets,
early and late. Each clock has a tree inside the macro, and the chip balances
its clock tree against the mean arrival of each clock at the registers of the
macro, which the table of Sign-off status gives for each corner.

Port budgets
------------

Every budget counts from the mean clock arrival at the macro's registers,
against the clock named. An input delay is the time that the chip may take
after the launching clock edge to bring the data to the pin. An output delay is
the time that the chip needs after the pin before the capturing edge. The macro
is timed at sign-off with a ``BUFx2_ASAP7_75t_R`` driving each input and a load of 5
fF on each output.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Direction
     - Budget in ``func``
     - Budget in ``shift``
   * - ``in_valid``, ``in_sof``, ``in_x_*``, ``in_y_*``
     - ``clk_core``
     - in
     - 275 ps
     - 275 ps
   * - ``rst_core_n``
     - ``clk_core``
     - in
     - 275 ps
     - 275 ps
   * - ``out_*``
     - ``clk_core``
     - out
     - 310 ps
     - 310 ps
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``,
       ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``
     - ``clk_fabric``
     - in
     - 1,250 ps
     - 1,250 ps
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - ``clk_fabric``
     - out
     - 1,250 ps
     - 1,250 ps
   * - ``rst_fabric_n``
     - ``clk_fabric``
     - in
     - 1,250 ps
     - 1,250 ps
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - ``clk_core``
     - in, out
     - 275.9 ps (40%)
     - 4,000 ps (40%)
   * - ``scan_in[4]``, ``scan_out[4]``
     - ``clk_fabric``
     - in, out
     - 1,000 ps (40%)
     - 4,000 ps (40%)
   * - ``scan_en``
     - both
     - in
     - held low
     - held high, set 10 ns before the first edge that uses it

The resets take the budget of their clock's data inputs, because each comes
from a register of the reset controller of the chip on the same clock. The scan
ports leave 40% of their chain clock's period outside the macro, since a chain
can start or end inside a partition (design specification, section "Port
budgets").

Every minimum delay is 0. Hold at an input is therefore met inside the macro as
long as the chip changes the input no earlier than the clock edge at the
macro's registers. Hold at an output is met as long as the chip's capturing
register needs no hold time after that edge. The symbol inputs keep 20 ps of
hold past their budget, so that they also hold when the edge is taken as
the mean arrival over every register, the partitions' included, which lies
up to 17.4 ps earlier at FF (flat timing record).

The registers at the data ports lie next to their pins, since the flow moves
any that lie more than 20 um away. At each corner these must be clocked within
5% of the period of the mean arrival: 34.5 ps for ``clk_core`` and 125 ps for
``clk_fabric`` in ``func``, 500 ps in ``shift``. Sign-off measures this, and
the table of Sign-off status gives the figures.

Resets
------

Both resets are active low and synchronous to their clocks. At power-up the
reset controller of the chip asserts both, holds each low for at least four
cycles of its clock with both clocks running, and releases each from a register
on that clock. ``clk_fabric`` must be running within about 4 ns of the resets
being asserted. If it starts later, the core can take the fabric side's
power-up request as its fetch. The AHB-Lite response is defined from the third
rising edge of ``clk_fabric`` with ``rst_fabric_n`` low, which the shortest
reset covers.

``rst_core_n`` is registered at its pin and again next to every unit, so each
unit's reset is low from the second rising edge of ``clk_core`` that samples
``rst_core_n`` low to the second that samples it high. Registers with a reset
clear at the third edge that samples ``rst_core_n`` low, and every output is
zero from that edge until new input reaches it; the first two such edges may
still launch results. ``rst_fabric_n`` acts directly. After the release the
core fetches the committed set, the defaults after power-up, over the
configuration handshake. At the rated frequencies the fetch loads bank 0 at
most 22 core cycles after ``rst_core_n`` rises, while ``clk_fabric`` runs, the
fabric domain is out of reset and no commit is being computed; when ``BUSY``
clears after a core reset is not bounded. Counting cycle 0 as the first with
``rst_core_n`` high, input cycles before cycle 32, and before the fetch has
loaded its set, are ignored and not counted; ``in_sof`` is taken from cycle 32
on. Software waits for ``STATUS.CORE_READY`` before it reads a counter or
commits a configuration.

A reset of one domain alone leaves the other domain running. No port accepts a
transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
     - At the ports
   * - ``rst_core_n`` alone
     - Clears the control state, both configuration banks to the defaults and
       the status counters to zero. Superframes in flight are dropped. The
       core then fetches the committed set. A commit in flight serves as the
       fetch, and its set is used.
     - Superframes in flight leave with ``out_valid`` low. Input cycles
       before cycle 32, and before the fetch has loaded its set, are ignored
       and not counted; those of a superframe whose ``in_sof`` was ignored
       count as stray from then on. Over AHB-Lite, ``STATUS`` shows ``BUSY``
       for the fetch and ``CORE_READY`` low, counter reads get ERROR, and a
       ``CTRL.COMMIT`` whose address phase sees the fetch's ``BUSY`` gets
       ERROR and must be repeated.
   * - ``rst_fabric_n`` alone
     - Returns the registers to their defaults, drops the configuration
       request and cancels a commit that the core has not yet taken. A commit
       that the core has taken finishes without an acknowledge. The core keeps
       its banks and goes on with the stream. The committed set is held for
       two fabric cycles after the reset is asserted and then returns to the
       defaults.
     - Every transfer whose address phase meets an edge with
       ``rst_fabric_n`` low gets ERROR, as does a write or an ERROR response
       in progress at such an edge. A read addressed before the reset
       completes with OKAY and its data. After the reset ``CORE_READY`` reads
       0 and counter reads get ERROR until the first status copy arrives,
       about six fabric cycles later at the rated frequencies.
   * - both together
     - Everything returns to the defaults.
     - As for each alone. The fetch completes once the fabric domain is out
       of reset.

These outcomes do not depend on how many commits came before. The races between
the resets, commits and superframes are listed in the interface manual, section
"Configuration handshake". The testbench runs each reset alone in traffic, with
an access in the first cycle after it ends (testbench manual, section "Runs").

Register access
---------------

Each instance is an AHB-Lite slave on ``clk_fabric`` with a 12-bit byte
address, so the decoder of the chip gives each instance a window of 4 KB and a
select of its own on ``ahb_hsel``. The registers, from ``CTRL`` at 0x000 to
``STRAY_COUNT`` at 0x020, their fields and reset values are given in the
interface manual, section "Registers", and the responses in section "AHB-Lite
transfers". Only word transfers are taken. Other sizes, unaligned addresses and
addresses outside the register table get an ERROR response.

A read has no wait state and a write has one. ``ahb_hreadyout``, ``ahb_hresp``
and ``ahb_hrdata`` come straight from registers, and ``ahb_hrdata`` is defined
only in the data phase of a read. ``ahb_htrans[0]`` and ``ahb_hwdata[31:16]``
are not read. A configuration is written field by field and then committed with
``CTRL.COMMIT``. ``STATUS.BUSY`` stays set until the handshake ends after the
core's acknowledge, which comes 174 core cycles after the core switched to the
new set (interface manual, section "Configuration handshake").

Power
-----

The macro has one supply, ``VDD``, and its ground, ``VSS``. Their pins are the
M9 straps of a mesh that covers the whole die, keep-out included, and reaches
the partitions' M5 supply pins through straps on M6 and M7.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Strap width
     - Between ``VDD`` and ``VSS``
     - Pitch of a pair
     - Extent
   * - M9
     - vertical
     - 1.5 um
     - 1.0 um
     - 5 um
     - whole die, supply pins
   * - M8
     - horizontal
     - 1.5 um
     - 1.0 um
     - 5.042 um, centred on the partition rows
     - whole die
   * - M7
     - vertical
     - 0.544 um
     - 0.256 um
     - 5 um
     - outside the keep-out
   * - M6
     - horizontal
     - 0.576 um
     - 0.288 um
     - 5.390 um, centred on the partition rows
     - outside the keep-out
   * - M5
     - vertical
     - 0.12 um
     - 0.072 um
     - 5.4 um
     - the top-level regions

The M8 and M6 pairs take the pitch nearest to the nominal one (5 um and 5.4 um)
that fits a whole number of pitches between the middles of the two partition
rows, where the drop check feeds each partition's current. M1 and M2 carry the
rails of the top-level rows.

The mesh is laid out for bumps of the chip straight above it, 72 of each rail,
which stand 50 um apart (``BUMP_PITCH`` of the top's flow settings). ``VDD``
bumps lie at x = 25 + 50i and y = 25 + 50j um (i from 0 to 11, j from 0 to 5),
and ``VSS`` bumps 25 um east of them. Each is a 16 um pad with three M9 straps
of its rail under it. The drop check takes each bump as an ideal source on each
of those straps, at the pad's middle and at both of its edges, 648 points a
rail.

The static drop of each rail may reach 3% of the supply. Since the drops of the
levels add, the limit is shared as 1% inside a partition, from its M5 pins, and
2% at the top, from the bumps (design specification, section "Power"). Power
and drop are checked at the typical corner (0.70 V) with the activity of the
testbench's sustained workload. The current of a rail is the power over the
supply voltage, I = P / 0.70 V, and the same current returns through ``VSS``.
The table of Sign-off status gives power, current and drop.

The measured drop starts at the bumps, each held at the supply voltage. It
holds only if the chip places a bump at each of the 144 sites and holds each at
the supply voltage. Any drop in the bumps, the package and the board comes on
top of the macro's 3% and is budgeted by the chip. The chip's eight instances
draw eight times the current of one.

The power of the top counts each partition at the power of the sign-off run of
the partition, its SRAM included, and the cells of the top by the activity of
the workload. That activity comes from a simulation without cell delays, so
glitch power is left out. The drop check feeds a partition's current at the
middle of each of its supply straps rather than spread over the partition.

Scan
----

Scan is mux-D on the kit's ``SDFHx*`` registers, which have an inverted output
only, so the chains invert. Each instance has five chains.

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Registers
   * - 0 to 3
     - ``scan_in[n]``, ``scan_out[n]``
     - ``clk_core``
     - the ``clk_core`` registers of the top and chain ``n`` of each of the
       eight partitions, ending in ``u_part_y1``
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - ``clk_fabric``
     - the ``clk_fabric`` registers of the top

No chain mixes clocks or ends on the first stage of a synchronizer. The chain
lengths are in the table of Sign-off status.

In mode ``shift`` both clock ports carry the 100 MHz shift clock. ``scan_en``
switches the scan registers to their scan inputs and opens the clock gates,
whose test enable it drives. It reaches the scan registers and clock gates of
both clocks through a separate buffer tree inside the macro. Both sign-off
modes hold it constant, so the chip must set it a whole shift period (10 ns)
before the first clock edge that uses it and hold it for as long as the mode
lasts.

The RTL ties ``scan_out`` low. The scan registers are swapped in after the
floorplan and the chains stitched after global placement, so the chains exist
only in the layout netlist. In mode ``func`` ``scan_out`` shows the last
register of its chain and can be unknown after reset, since datapath registers
have no reset.

The chains were checked by the project's scan shift simulation on the routed
netlists of both levels, which shifts 256 bits through each chain and expects
them at its traced length and inversion (scripts' manual, section "Scan
shift"). That simulation has no delays, so hold in shift rests on static timing
in mode ``shift``. The project generates no test patterns.

The SRAM model
--------------

Each partition holds one ``fakeregfile_128x64`` of the kit's platform, which
has a typical Liberty view only and no layout (design specification, section
"Memory"). Paths into and out of it are timed at SS and FF on that view with a
derate of 10% on its delays, so their slack at those corners is an estimate.
Its read data is registered next to it before any logic. Its power is that of
the typical view with the specification's 1.5 mW added for each instance, which
is pessimistic, and each power, current and drop figure of either level is an
estimate for that reason. In the GDS the SRAM is an empty cell, and LVS takes
it as a black box by its LEF pins.

Hand-off views
--------------

``make views`` writes the hand-off views of each level into
``build/views/<level>/`` (``cpr_partition`` and ``cpr_top``) from the final
routed databases, and ``make views-check`` reads the top's back.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - The routed layout. At the top the partitions' layout is merged in. The
       SRAM is an empty cell, a black box. Layer 31/0 carries the placement
       blockages (the keep-out and the side channels) and 235/0 the die
       outline; neither is a layer of the kit.
   * - LEF
     - The abstract: outline, pins and obstructions. The top's leaves the
       keep-out open on M1 to M7 and obstructs M8 and M9 over the whole die.
       ``VDD`` and ``VSS`` are pins on M9, with the ends of their straps on
       M5 to M8 at the die edge.
   * - Liberty
     - SS, TT and FF, each corner written in a session of its own from
       constraints without ``set_driving_cell``, so that no driver of the
       clock port is counted into the arcs. The top's reads the partition's
       view of the same corner. The arcs hold the 5% OCV derate in their
       setup and hold checks but not in their delays, so the reader applies
       its own derate to them. The view is written in the functional mode
       with ``scan_en`` free, so it carries the scan arcs, and the chip sets
       its own case analysis. The top's views time two inputs of one cell on
       one net one at a time, as OpenSTA does.
   * - netlist
     - The routed netlist.
   * - SPEF
     - One file a level from sign-off's extraction. The kit has one set of
       extraction rules, so the same file serves SS, TT and FF.
   * - SDC
     - One for each mode, ``func`` and ``shift``, with the mode's values and
       the register that the port budgets count from written out.

The read-back times the top's Liberty and LEF, with a netlist that holds one
instance, against flat timing of the same layout in OpenSTA at SS and FF,
every port arc with a tolerance of 2 ps. It also checks the LEF's pins by
side and layer, the keep-out left open, and the GDS: its top cell, the eight
partitions where the DEF places them, the SRAM as an empty cell and no shape
of the kit below M8 inside the keep-out. The figures are in the table of
Sign-off status.

Sign-off status
---------------

The design is not signed off, because the project's own checks of the RC
correlation at both levels and of the reference model's tracking fail, and
the stage margins are listed (``signoff/pending``, and the table of open
items below). Each level passes the sign-off command: SIGNOFF PASS at the
partition and at the top. The figures below come from the release run r41:
``make signoff`` from a clean checkout of commit 80fcfc5, with a whole run
of the sign-off command at each level, the project's own checks, and the
hand-off views with their read-back, and the top's sign-off run again once
the outline goal's row had left ``signoff/pending``.

.. list-table:: Figures of run r41
   :header-rows: 1

   * - Figure
     - ``cpr_partition``
     - ``cpr_top``
     - Limit
   * - sign-off verdict
     - SIGNOFF PASS, 28 checks passed
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF PASS
   * - setup slack, SS
     - +2.0 ps
     - +15.6 ps
     - 0
   * - hold slack, FF
     - +3.9 ps
     - +8.3 ps
     - 0
   * - mean arrival of ``clk_core`` at the registers, SS, TT, FF
     -
     - 473.7, 365.1, 303.7 ps
     -
   * - mean arrival of ``clk_fabric`` at the registers, SS, TT, FF
     -
     - 163.6, 124.5, 102.6 ps
     -
   * - port registers from the mean arrival, ``clk_core``, SS, TT, FF
     -
     - 13.6, 16.5, 29.0 ps
     - 34.5 ps
   * - port registers from the mean arrival, ``clk_fabric``, SS, TT, FF
     -
     - 2.6, 5.0, 6.3 ps
     - 125 ps
   * - power at TT on the workload (estimate)
     - 48.9 mW, of which the SRAM 9.46 mW
     - 475.2 mW, of which the eight partitions 390.9 mW
     -
   * - current of each rail, power over 0.70 V (estimate)
     - 69.8 mA
     - 679 mA, 9.4 mA a bump on average
     -
   * - static drop of ``VDD`` (estimate)
     - 0.25% (1.76 mV)
     - 1.32% (9.22 mV)
     - 1% and 2%
   * - static drop of ``VSS`` (estimate)
     - 0.26% (1.84 mV)
     - 1.67% (11.72 mV)
     - 1% and 2%
   * - static drop of both levels added (estimate)
     -
     - ``VDD`` 1.57%, ``VSS`` 1.93%
     - 3%
   * - DRC, LVS, routing
     - pass
     - pass
     -
   * - equivalence of the routed netlist to the RTL, ``scan_en`` low
     - proved
     - proved
     -
   * - scan chain lengths in registers, scan shift simulation passed
     - 3,322, 3,322, 3,322, 3,319
     - 30,987, 30,987, 30,987, 30,963 (``clk_core``), 322 (``clk_fabric``)
     -
   * - reset simulation from an unknown state
     - pass
     - pass
     -
   * - flat timing of the top with its partitions, worst setup at SS and hold
       at FF (paths through the SRAM are estimates)
     -
     - +3.29 ps; +8.28 ps in both modes
     - 0
   * - hand-off views read back: LEF, GDS; port arcs within 2 ps of flat
       timing
     -
     - pass; every port arc within 1.09 ps at SS and FF
     - 2 ps

The last four rows are checks of the project (scripts' manual, section
"Results", and the flat timing record). The open items of ``signoff/pending``
are below.

.. list-table::
   :header-rows: 1

   * - Row
     - Figure
     - Bearing on the hand-off
   * - ``rc_correlation``
     - the partition's M5 reads 6.4% low, the top's M4 10.1% and M5 18.9%
       high and M7 6.3% low, and 7 partition and 14 top endpoints lie beyond
       20 ps
     - A target of the flow. Sign-off extracts its own parasitics, so its
       figures do not rest on the fit.
   * - ``stage_margins``
     - on r39 and r41 the partition's tree stage lost 30 ps of setup on
       register data against a margin of 23 ps, and on r41 the top's global
       route stage 7 ps against 6 ps; no endpoint that meets its margin fails
     - A target of the flow.
   * - ``model_tracking``
     - in the sparse-pilot fast-drift case, 0.0504 to 0.0527 rad RMS against
       0.05, and EVM 9.13 to 9.26% against 9.135%
     - A limit of the algorithm in the reference model's self-test. The RTL
       matches the model bit for bit.

The sign-off runs leave some things unchecked, as their reports note. The top
is timed with the partitions by their timing views, so paths inside a partition
rest on the partition's run and on flat timing. DRC ran on a sample of windows
(385 of the top's 1,922 and 36 of the partition's 150), and markers of the rules that stock blocks break too
were not judged. The kit has no LVS deck, so LVS traced metal and vias to the
cells' pins without extracting devices, and the kit has no antenna rules.
Equivalence was proved with ``scan_en`` low only. The comparison of the
synthesized netlist with the RTL rests on 20,000 random cycles for 1,909 of
the top's 56,566 compare points (the AHB slave's ratio calculator) and 685 of
the partition's 40,133 (lane registers such as ``high_i_q``); the routed
netlist is proved equal to the synthesized one on every point.
