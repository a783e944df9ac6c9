Top route 6, second ECO: bank inputs from flat timing, hold at FF
==================================================================

The second ECO stage (``make top-eco2``, ``flow/top/eco2.tcl``, ``eco2_extract.tcl``, ``eco2_route.tcl``)
runs on top route 6 after its first ECO (runs/top_route_6). It was built in ``build/top`` by ``make top-final`` at commit 2c49dd7,
each earlier stage kept from route 6 by its input stamp.

Cause
-----

After the first ECO, sign-off read hold -3.1 ps at FF on one scan input, and flat timing read setup
-17.3 ps at SS on three insert paths into ``u_bank7``, where sign-off through the bank's views read
+0.4 ps. The same path through the views and flat, on the final database of the first ECO:

.. code-block:: text

   views  _22267_/Y (INVx1_ASAP7_75t_R)  15.7 fF  slew 214.3  192.0 ps   u_bank7/ins_tag[18] slew 218.2   slack +41.7
   flat   _22267_/Y (INVx1_ASAP7_75t_R)                        192.0 ps   u_bank7/hold3928/Y 89.3 ps       slack -17.3

The bank's views are written at an ideal input slew and hold a scalar setup check at each input
(``ins_tag[18]``: -76.7 ps rising at SS). With a 218 ps edge at the pin, the bank's first hold buffer takes
89 ps, where the buffers after it take 22 to 32 ps, and the view does not see it. Of the 1,360 bank inputs, 623 are over 60 ps at
SS and 70 over 160 ps; only those on paths with little slack matter. The edge comes from the wire, since
sizing the driver up to ``INVx13`` in a trial left the pins at 65 to 95 ps.

Fix
---

The stage extracts the first ECO's database with the platform's cut resistances, writes its netlist, and
runs flat timing at SS (``scripts/flat_timing.tcl`` with ``FLAT_BANK_DRIVERS``). Flat timing lists the
top cells that drive a bank input on a setup path within 10 ps. Each such net over 60 ps at its bank
inputs gets a ``BUFx4`` halfway between the driver and the bank pins. Hold is then repaired at 8 ps of
margin and setup at 5 ps, through the views, as the first ECO does.

.. code-block:: text

   flat_timing: SS setup WNS -17.3 ps TNS -37.1 ps 3 violating, hold WNS 7.8 ps
   bank drivers  8 top cells drive bank inputs on setup paths under 10 ps, 0 bank-to-bank links left out
   eco2 before: setup -3.3 ps, hold -3.1 ps
   eco2: 8 bank input drivers listed, 7 repeaters
   eco2 after bank repeaters: setup -30.7 ps, hold -3.1 ps
   Inserted 30 hold buffers.
   Resized 11 instances: 3 up, 0 up match, 0 down, 8 VT
   eco2 after repair: setup 7.3 ps, hold 8.0 ps
   eco2: 46 new or resized cells, 90 nets with new guides

The ECO's own timing reads 3.7 ps below sign-off's at SS. The new repeater nets have no parasitics until
the final extraction.

Route
-----

A route of the changed nets alone, around every other wire kept, was tried twice and stopped after its
first pass: 16,179 violations with 1,711 nets (the changed nets and every net with a wire within 1 um of
a changed cell) and 6,518 with 341 (wires over a changed cell). The violations were shorts and spacing on
M2 to M7 against the wires kept. The cause was not found.

The stage therefore removes every signal wire and routes the whole design again, but not from a new global
route. The global router routes only the 90 nets without wires, around the wires still in place, and the
guides it writes keep the first ECO's guides for every other net: 23,701 of 24,001 nets had the same
guides as before in the first trial. The detailed route converged in 11 passes, in 1 h 19 min 44 s on
12 threads beside other runs (17435, 4430, 3735, 430, 195, 78, 45, 42, 42, 8, 0).

Results
-------

``make top-final`` then filled, extracted and streamed the database, and
``signoff run signoff/ldq_top.toml --record`` ran every check on it. The first such run failed only on the
pending hold row, which no longer matched a miss; with the row removed, every check passes but IR
(pending, 'tool:'), so the verdict is SIGNOFF OPEN.

.. list-table:: Route 6 after its first and second ECO
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - After the first ECO
     - After the second ECO
   * - setup at SS, TT, FF
     - +0.4, +150.9, +221.8 ps
     - +6.0, +153.5, +230.5 ps
   * - hold at SS, TT, FF
     - +7.8, +2.9, -3.1 ps (1 endpoint)
     - +25.1, +14.0, +5.8 ps
   * - flat timing, setup at SS and hold at FF
     - -17.3 ps (3), -3.1 ps (1)
     - -15.8 ps (1), +5.8 ps
   * - own clock report, worst tree pin at SS, TT, FF
     - 45.2, 35.3, 32.3 ps
     - 44.0, 33.8, 30.3 ps, none over 60
   * - sign-off drc, grid, macros, power
     - not run
     - pass
   * - IR drop, sign-off ('tool:') and own check at the bank pins
     - 3.10% and 2.83%; 1.07% and 1.14% before the ECO
     - 3.10% and 2.83%; 1.07% and 1.14%
   * - scan shift simulation, 40 chains
     - pass
     - pass, 19,036 flops
   * - logic cells, SLVT share
     - 23,115, 18.1%
     - 23,152, 18.1%
   * - power at TT, wire length
     - not recorded
     - 427.7 mW, 411,999 um

The project's own checks on the final databases: clock report at every corner at both levels, scan shift
through all chains of both levels and the planted inverted link failing exactly its chain, four-state
reset simulation, floorplan checks of both levels, SLVT share, the macro check and the IR check with its
planted fault pass; flat timing fails at SS.

.. code-block:: text

   flat_timing: SS setup WNS -15.8 ps TNS -15.8 ps 1 violating, hold WNS 22.1 ps TNS 0.0 ps 0 violating
   flat_timing: FF setup WNS 230.5 ps TNS 0.0 ps 0 violating, hold WNS 5.8 ps TNS 0.0 ps 0 violating
   clock_report: slow clk: registers 1792 latency 482.6/514.7/558.8 skew 76.3; ... 0 of 2708 pins over 60
   ir_top: VDD worst 7.50 mV (1.072% of 0.7 V, limit 1.50%) at bank pins of u_bank2: pass
   ir_top: VSS worst 8.01 mV (1.144% of 0.7 V, limit 1.50%) at bank pins of u_bank4: pass
   scan: 40 chains, 19036 flops, 0 failed, SCAN PASS

The seven repaired nets are cleared in flat timing. The one miss left is a neighbouring bit:
``_22262_`` (``INVx1``) drives ``u_bank7/ins_tag[20]`` with 189 ps, and the bank's first hold buffer takes
84.5 ps. Flat timing before the stage did not list that driver, so the path had at least +10 ps then;
the full route moved it by more than 25 ps.

Open
----

- Flat setup at SS, -15.8 ps on one path into ``u_bank7``. The 10 ps margin of the stage is smaller than
  the shift that a full route gives these wires. A wider margin, or repeaters on every bank input net
  over the slew target before the detailed route, so that the views hold, would take them out of reach.
- IR drop at sign-off stays 'tool:' (3.10% and 2.83%), as on sign-off 1.6d before.
- A route of the changed nets alone, which would take minutes instead of 80.
