Integration notes
=================

The load queue is delivered as one hard block, ``ldq_top``, which contains eight copies of the hardened
partition ``ldq_bank``. The core's floorplan sees only ``ldq_top``. The bank views are delivered as well,
because the top's netlist and its timing refer to them.


Partitions
----------

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - Level
     - Outline (first estimate)
     - Placement
   * - ``ldq_top``
     - about 470 by 130 um
     - two rows of four banks around a horizontal spine of at least 20 um
   * - ``ldq_bank``
     - about 108 by 54 um, 2:1
     - ``u_bank0`` to ``u_bank3`` in the north row at R0, ``u_bank4`` to ``u_bank7`` in the south row at
       MX, west to east, both rows with pins facing the spine

The bank outline is fixed from trial synthesis at 54% starting utilisation, and the die follows from it
(Specification, section Floorplan). ``ldq_bank`` routes on M1 to M5 and has its supply pins on M5 straps.
``ldq_top`` routes signals on M1 to M7 and carries its supply mesh on M8 and M9. Its supply pins are the M9
straps (1.6 um wide, VDD and VSS alternating at 12.288 um across the whole die), where the core's grid is
expected to land on the block from above. A third of the M7 tracks is
left free, by routing blockages spread evenly over the die, for the core's rename-to-scheduler buses. The
static IR drop budget of 2% a rail is split 0.5% inside a bank and 1.5% in the top's grid, with 1.2 mW
taken for each of the 64 macros.


Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 24 62

   * - Port
     - Period
     - Notes
   * - ``clk``
     - 1.25 ns, 10 ns in ``shift``
     - enters on the north edge. The bank ``clk`` pins and all top registers are on it.
   * - ``rp_clk``
     - 10 ns
     - asynchronous to ``clk``. It clocks only the register port's front end and scan chain 39. Crossing
       paths are bounded to 1.25 ns and pass through two-flop synchronisers.
   * - ``rst_n``
     - at least 32 ``clk`` cycles
     - synchronous to ``clk``, active low, input delay 680 ps
   * - ``rp_rst_n``
     - at least 4 ``rp_clk`` cycles
     - synchronous to ``rp_clk``, active low

Both resets are synchronous, so each must be driven from a register on its clock. The behaviour of
each reset alone and the reasons for the minimum lengths are given in Specification, section Resets.
Setup uncertainty is 35 ps and hold uncertainty 10 ps on both clocks.


Pins
----

.. list-table:: ``ldq_top`` pin edges
   :header-rows: 1
   :widths: 10 40 20 30

   * - Edge
     - Ports
     - Budget in, out
     - Placement
   * - West
     - ``ins0_`` to ``ins2_``, ``st0_``, ``st1_`` (395 pins)
     - 500 or 560 ps, 560 ps
     - over the whole edge on M4 and M6, grouped by port from north to south in the order ``ins0``,
       ``ins1``, ``ins2``, ``st0``, ``st1``
   * - East
     - ``snp_`` (41 pins)
     - 625 ps, 625 ps
     - at the east end of the spine
   * - North
     - ``clk``, ``rst_n``, ``ret_``, ``flush_``, ``vio_`` (44 pins)
     - 680 ps, 680 ps
     - above the north row's centre channel
   * - South
     - ``rp_``, ``scan_`` (158 pins)
     - 4 ns, 4 ns
     - below the south row's centre channel

Inserts take 500 ps in and stores 560 ps. The exact pin positions are those of the top's LEF.

Each bank has all its pins on its long edge facing the spine, in this order from west to east: inserts,
checks, rejects, retire, flush, reset and clock, results and evictions, and scan. Port budgets of the bank
are given in Interface, section Bank ports.


Scan
----

Scan shifts at 100 MHz with ``scan_en`` high. ``scan_en`` also drives the SE pin of the clock gates. Each
chain carries one clock and at most 600 flops.

.. list-table:: ``ldq_top`` scan chains
   :header-rows: 1
   :widths: 22 18 60

   * - Chain
     - Clock
     - Contents
   * - 4k + j (0 to 31)
     - ``clk``
     - chain j of ``u_bank<k>``, passed straight from ``scan_in`` to the bank and from the bank to
       ``scan_out``
   * - 32 to 38
     - ``clk``
     - the top's ``clk`` flops
   * - 39
     - ``rp_clk``
     - the top's ``rp_clk`` flops

In the RTL the ``scan_out`` bits are tied low, and the flow stitches the chains and connects them.


Hand-off views
--------------

Each level is delivered with the views below. ``make signoff`` rebuilds every level from a clean checkout
to GDS, writes the views and runs sign-off. Each level also has stage targets (prefixed ``bank-``
and ``top-``) for synthesis, floorplan, placement, clock tree, routing and views. The views are written
into the build tree and are not committed.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - GDS
     - final layout of the level
   * - LEF
     - abstract with pins, obstructions and supply pins
   * - Liberty
     - timing model of the level at each sign-off corner
   * - netlist
     - Verilog netlist after routing, with scan stitched
   * - SPEF
     - extracted parasitics at each corner
   * - SDC
     - constraints for each mode (``func`` and ``shift``)

The register map for software is given in Register map, and the port behaviour in Interface.
