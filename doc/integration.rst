Integration notes
=================

The load queue is delivered as one hard block, ``ldq_top``, of 495.936 by 138.78 um (top route 4). It
contains eight placed copies of the hardened partition ``ldq_bank``, each 114.48 by 57.24 um, in two rows
around a horizontal spine. The core's floorplan sees only ``ldq_top``. The bank's views are delivered as
well, because the top's netlist and parasitics refer to the bank as a cell. Specification, section
Floorplan, derives both outlines. Release 2.0 is signed off at both levels; Release notes gives its
figures and known weaknesses.


Clocks
------

.. list-table:: Clock pins
   :header-rows: 1
   :widths: 12 16 16 56

   * - Port
     - ``func``
     - ``shift``
     - Notes
   * - ``clk``
     - 1.25 ns
     - 10 ns
     - north edge, above the north row's centre channel. Every bank and every top register except the
       register port's front end is on it.
   * - ``rp_clk``
     - 10 ns
     - 10 ns
     - south edge, below the south row's centre channel. Asynchronous to ``clk``. It clocks the register
       port's front end and scan chain 39.

Each clock pin drives one ``BUFx12_ASAP7_75t_L`` placed beside it. Setup uncertainty is 35 ps and hold
uncertainty 10 ps on both clocks. Every path between the two clocks ends in a two-flop synchroniser or in
a register qualified by a synchronised request, and is bounded to 1.25 ns without a hold check.

The port budgets in Interface, section Top-level ports, are measured from the mean clock arrival at the
block's own registers, not from the clock pin. The core's tree must therefore balance the ``clk`` pin as a
sink with the block's insertion delay, so that the block's registers see the same edge as the core's. The
insertion delay and skew of both trees at each corner are in Specification, section Top tree.


Resets
------

.. list-table:: Reset pins
   :header-rows: 1
   :widths: 14 22 22 42

   * - Port
     - Clock
     - Minimum length
     - Notes
   * - ``rst_n``
     - ``clk``, input delay 680 ps
     - 32 ``clk`` cycles
     - north edge, active low. Clears the queue, the mode bits and the counters.
   * - ``rp_rst_n``
     - ``rp_clk``, input delay 4 ns
     - 4 ``rp_clk`` cycles
     - south edge, active low. Clears only the ``rp_clk`` half of the register port.

Both resets are synchronous. The pin is sampled straight by a register on its clock, with no synchroniser
inside, so each reset must be driven from a register on that clock. Both are applied at power-up, and
after that either may be asserted alone or together with the other. Specification, section Resets,
derives the minimum lengths and gives what each reset alone does, and Interface, section Resets at the
ports, gives what the core sees at the pins.


Modes and scan
--------------

The block has two modes. In ``func`` ``scan_en`` is low, and in ``shift`` it is high with ``clk`` and
``rp_clk`` both at 10 ns. The constraints of each mode hold ``scan_en`` constant, so no path from it is
timed. It must therefore settle before the clocks run in the new mode. It reaches the furthest scan
enable about 2.2 ns after the port at SS. ``scan_en`` also drives the SE pin
of every clock gate, so gated registers shift.

The 40 chains enter on ``scan_in[39:0]`` and leave on ``scan_out[39:0]`` at the south edge. Their ports are
timed at 4 ns in and out against their own clock. In the RTL the top's ``scan_out[39:32]`` are tied low,
because the flow stitches the chains, so scan must be integrated from the delivered netlist.

.. list-table:: Scan hookup (bank route 4, top route 4)
   :header-rows: 1
   :widths: 22 14 18 46

   * - ``scan_in``, ``scan_out`` bit
     - Clock
     - Flops
     - Chain
   * - 4k + j, for k = 0 to 7 and j = 0 to 3
     - ``clk``
     - 537, 537, 537, 535 for j = 0 to 3
     - chain j of ``u_bank<k>``, passed through the top without a flop
   * - 32 to 38
     - ``clk``
     - 256 each
     - the top's own ``clk`` flops
   * - 39
     - ``rp_clk``
     - 76
     - the register port's front end

Equivalence checking and the four-state reset simulation cover ``scan_en`` low only. The chains were
checked by the project's shift simulation through every chain of both final databases (top route 4).


Pins
----

The top has 638 signal pins (top route 4). Each group of pins is spread evenly over its span and alternates
between the two layers named, in the order of the group. The pin-order tables of the hand-off give every
pin's layer and position. Port budgets are given in Interface, section Top-level ports.

.. list-table:: ``ldq_top`` pins
   :header-rows: 1
   :widths: 9 35 8 10 38

   * - Edge
     - Ports
     - Pins
     - Layers
     - Span
   * - West
     - ``ins0_`` to ``ins2_``, ``st0_``, ``st1_``
     - 395
     - M4, M6
     - y = 1.0 to 137.78 um, from north to south ``ins0``, ``ins1``, ``ins2``, ``st0``, ``st1``
   * - East
     - ``snp_``
     - 41
     - M4, M6
     - y = 57.24 to 81.54 um, the spine
   * - North
     - ``clk``, ``rst_n``, ``ret_``, ``flush_``, ``vio_``
     - 44
     - M5, M3
     - x = 244.148 to 251.788 um, above the centre channel
   * - South
     - ``rp_``, ``scan_``
     - 158
     - M5, M3
     - x = 244.148 to 251.788 um, below the centre channel

Every port has a buffer beside its pin. Sign-off drives each input from a ``BUFx2_ASAP7_75t_L`` and loads
each output with 5 fF, so a weaker driver or a heavier load must be timed with the block's Liberty views.
West pins far from the spine reach it over banks 0 and 4 on M6.

Each bank has all its pins on M3 along its long edge facing the spine. Their order is given in
Specification, section Bank outline, and their budgets in Interface, section Bank ports.


M7 reservation
--------------

A third of the M7 tracks is left to the core's rename-to-scheduler buses, which cross the block from north
to south. Routing obstructions cover M7 tracks 0 to 15 of every 48 over the full height of the die,
counted from the first track at x = 0.016 um, that is 1.024 um of every 3.072 um. That gives 162 bands
and 2,592 of the 7,749 tracks, or 33.45% (top route 4). The block's own M7 signals and its M7 supply straps
use only the other tracks. The reserved tracks carry no wire of the block, and the LEF abstract must show
them open, so that the core's router can use them.


Supply
------

The block's supply pins are its M9 straps. There are 60 of each net, 1.6 um wide, running the full height of
the die. VSS straps are centred at x = 4.0 + 8.192k um and VDD straps at x = 8.096 + 8.192k um, for
k = 0 to 59 (the grid of commit 387de7d; until then 20 of each net at a pitch of 24.576 um). The core's grid must join every strap. The block's M8 mesh and M9 straps cover its
whole area, so the core's grid may use M8 and M9 over the block only by joining or continuing these
straps, which end on the north and south die edges. Specification, section Power grid, gives the grid below
the pins layer by layer.

The static IR drop limit of 2% a rail is spent inside the block, 0.5% in a bank and 1.5% in the top's grid.
The top's analysis holds the M9 pins at 0.7 V and the bank's holds its M5 pins, so the two shares add up
from the M9 pins down and leave nothing for the core's grid. Any drop at the M9 pins comes on top of the
block's 2%, and the chip's own budget must cover it. The block's power and the drop of its grid are in
Specification, section Static drop budget. Sign-off's analysis of the top's grid was over its share on the
grid of release 1.0 and of runs/top_eco_4; the grid of commit 387de7d was designed to meet it
(runs/top_ir_1).


Core obligations
----------------

The ordering rules hold only if the core keeps the obligations of Interface, section Core obligations. In
short:

1. A load's data is used only from the cycle of its insert handshake.
2. If a matching store check or snoop is accepted between a load's data read and its insert handshake,
   the load repeats its store-queue search and data read.
3. Every load and store retirement is reported with the youngest age retired in its cycle.
4. At most 2,048 ages are in flight.
5. A violation naming a load that has already retired makes the core flush every load younger than its
   last retired load.
6. The core retires past a store only after that store's ``done`` pulse.
7. While ``vio_valid`` is high, the core eventually raises ``vio_ready`` or flushes, without waiting for
   any ready or ``done``.
8. A load that executed before a snoop to its line retires only after that snoop's ``done`` pulse.

The register port adds a four-phase handshake, in which the host holds its request until ``rp_ack`` rises
and waits for ``rp_ack`` to fall before the next one (Register map, section Handshake).


Hand-off views
--------------

``make handoff`` writes the views of each level under ``build/handoff/LEVEL/``, where LEVEL is ``ldq_bank``
or ``ldq_top``. The views are built from the final databases and are never committed.

.. list-table:: Views of each level
   :header-rows: 1
   :widths: 18 82

   * - View
     - Contents
   * - GDS
     - final layout. The top's GDS includes the banks' layout. The register file macros are empty cells,
       since the kit has no layout for them.
   * - LEF
     - abstract with the outline, signal pins, supply pins and obstructions. Layers that the level uses are
       obstructed whole, except the top's M7, which is obstructed only by the top's own M7 wires and
       straps, so that the reserved tracks stay open.
   * - Liberty
     - timing model of the level at SS, TT and FF, from the extracted final database. Table below
       gives what each model assumes at its pins.
   * - netlist
     - Verilog netlist after routing, with the scan chains stitched
   * - SPEF
     - extracted parasitics of the level's own wires
   * - SDC
     - constraints of the ``func`` and ``shift`` modes, one file each, read back alone with the delivered
       netlist, SPEF and Liberty before delivery. Port budgets are plain numbers against the register
       clock pin that sign-off took as the mean arrival at SS. At TT and FF sign-off picks its own pin, so
       the budgets there are referred to a pin near the mean, not exactly to sign-off's.
   * - pin order
     - each pin's edge, layer and position
   * - MANIFEST
     - the files of the level and what each was built from

Each model is written from the level's ``func`` constraints, with the clock ports at an ideal edge and
the clock's insertion delay inside the level on the clock pin's clock tree arcs. The two levels take
their data inputs differently. The top is the block that the core integrates, so its model times each
data input as sign-off does, from a ``BUFx2_ASAP7_75t_L`` at the pin. The bank is timed inside the top
on whatever edge the top's wires give it, so its checks are tables over the input transition.

.. list-table:: What each Liberty model assumes
   :header-rows: 1
   :widths: 14 36 26 24

   * - Level
     - Data inputs
     - Clock ports
     - Outputs
   * - ``ldq_top``
     - driven by ``BUFx2_ASAP7_75t_L``, whose delay into the pin is part of each check. Setup and hold
       checks are single values, so a slower edge costs setup that the model does not show, and a
       faster one costs hold.
     - ideal edge, no driver (``clk``, ``rp_clk``)
     - delay and transition tables over the output load. Sign-off loads each output with 5 fF.
   * - ``ldq_bank``
     - setup and hold checks are tables over the pin's transition from 5 to 160 ps and the clock's from
       0 to 60 ps, with the bank's 5% derates. Each data input
       carries a ``max_transition`` of 150 ps at every corner.
     - no driver (``clk``). The input checks are tables over the clock's transition too, from 0 to
       60 ps; the output arcs are taken at an ideal edge.
     - delay and transition tables over the output load

The views come from the final databases of the stage targets below, which save their results in
``build/bank/`` and ``build/top/``. From a clean checkout the bank's views must be built before the top,
because the top is otherwise built on the placed bank's early abstract. Once the views exist, a new bank
view reruns the top from synthesis.

.. list-table:: Stage targets behind the views
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Writes
   * - ``make bank-final``
     - the bank's final database, GDS, netlist, SPEF and SDC
   * - ``make bank-views``
     - the bank's Liberty views at SS, TT and FF and its LEF abstract, which the top reads
   * - ``make top-final``
     - the top's final database, GDS, netlist, SPEF and SDC, through every stage of the top from synthesis,
       on the bank's views
   * - ``make signoff``
     - both levels from a clean checkout, then sign-off, the project's own checks and ``make handoff``

The top's detailed route takes about 1 h 30 min on 12 threads (top route 4), and the bank's about 70
minutes (bank route 4). The register map is given in Register map and the port behaviour in Interface.
