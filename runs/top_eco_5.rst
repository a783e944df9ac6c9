Top route 7: the grid for the banks' current, and ECO routes around the kept wires
==================================================================================

Route 7 is the top built again from its floorplan on the grid of runs/top_ir_1 (commit 387de7d), with
both ECO stages routing only their changed nets around the wires that they keep (commit bbca2eb and
later). Synthesis and the bank are those of runs/top_eco_4: the work area took the bank's stages and the
top's synthesis from that run's work area, and make kept them by their input stamps. The stages from the
floorplan on were built by ``make top-route`` and ``make top-final`` on commit b94f2a5 (the floorplan,
placement, tree and global route on 387de7d, whose flow files for those stages are the same), then
the sign-off runs and the project's checks listed below, each by its own make target. Routes ran on
12 threads.

Changes
-------

- ``flow/top/pdn.tcl``: M6 straps over the banks every 4.32 um (was 8.64), VSS 1.35 um above a bank's
  lower edge; M8 pair every 7.2 um (was 21.6), M9 pair every 8.192 um (was 24.576), so 60 M9 pins of each
  net (was 20). Reasons and the variants that chose it are in runs/top_ir_1.
- ``scripts/ir_top.tcl``: the spread model of the banks' current, now the default of ``make top-ir``.
- ``flow/top/eco.tcl``, ``eco2.tcl`` (``TOP_ECO_ROUTE = kept``): every unchanged net keeps its wires, the
  global router writes the guides of every net, and the detailed router routes the changed nets around the
  kept wires. A net is changed when its set of pins changed (by name, so that pin swaps count) or it
  touches a new, resized or moved cell.
- ``mk/top_flow.mk`` and ``flow/top/eco_free_nets.tcl``: where the detailed router stops with DRT-1231
  (a pin without an access point) on a kept net, the stage lists the pin and routes again from the same
  placed database with that net's wires removed too, up to four attempts.
- ``Makefile``: ``make signoff`` runs the bank's sign-off beside the top's flow.

Floorplan to detailed route
---------------------------

The floorplan's grid step reported no via removed and none missing between M5 and M6 (the grid of
runs/top_eco_4 had removed 112 vias at the south banks' lower edge, PDN-0195). Global route had no
overflow; the M6 capacity fell from 819,261 to 751,583 (-8%) and its use rose from 15.9% to 17.5%, with
448,404 um of wire (448,372 before). Floorplan to global route took about 15 minutes, the detailed route
55 min 26 s in 13 passes (17405, 4187, 3929, 382, 105, 44, 33, 33, 3, 2, 1, 1, 0), 410,711 um of wire.

First ECO
---------

.. code-block:: text

   eco before: setup 7.6 ps, hold -0.9 ps, 10 clock pins over 57 ps
   eco: 2 clock buffer steps up, 0 clock nets split
   Inserted 28 hold buffers.
   Resized 2 instances: 1 up, 0 up match, 0 down, 1 VT
   eco: 33 new or resized cells, 67 nets to route again

The first attempt at the route stopped in the router's third pass (765 and 498 violations after the first
two) with DRT-1231 on ``u_router.g_store[1].u_queue.g_slot[3].data_q[56]$_DFF_P_/SI``, a scan input
whose net the ECO had not touched; it took 20 min. The second, with that net's wires removed, converged in
8 passes (765, 498, 474, 40, 15, 6, 6, 0) and 34 min 11 s. The stage's route took 55 min in all, against
1 h 28 min for a full route of the first ECO of runs/top_eco_4.

The same stage on the database of runs/top_eco_4 (old grid, commit bbca2eb, not kept) stopped twice, on
the same scan input and then on ``u_router.g_store[0].u_queue.kill[1]$_SDFF_PP0_/SI``, and converged in
its third attempt (7 passes, 29 min 33 s; 66 min in all). A pin that stops the router so does so again on
another placement: the cause lies with these two nets or their pins, and was not found.

Second ECO
----------

.. code-block:: text

   flat_timing: SS setup WNS -23.1 ps TNS -36.8 ps 3 violating, hold WNS 21.9 ps TNS 0.0 ps 0 violating
   eco2 before: setup -26.8 ps, hold -0.8 ps
   eco2: 66 bank input drivers listed, 13 repeaters
   eco2: 53 bank inputs given their flat setup slack, largest gap to the views 47.7 ps
   eco2 before repair: flat setup targets worst 4.0 ps at u_bank3/ins_tag[4]
   Resized 31 instances: 3 up, 0 up match, 0 down, 28 VT
   eco2 after setup repair: setup 27.6 ps, hold -0.8 ps
   eco2 after setup repair: flat setup targets worst 29.3 ps at u_bank3/ins_tag[10]
   Inserted 29 hold buffers.
   eco2 after repair: setup 27.6 ps, hold 8.0 ps
   eco2: 72 new or resized cells, 173 nets with new guides

The first ECO's route read -26.8 ps at SS through the views where its own session had read +7.6 ps
before its repair; the second ECO's setup repair took that to +27.6 ps. The 13 repeaters stand on nets at
163.1 to 292.7 ps. The route stopped twice with DRT-1231, both times on kept nets: in the router's
setup on ``u_router.u_snoop_queue.head_stamp[2]$_DFFE_PP_/SE`` (3 min), and in its third pass on
``u_router.g_store[0].u_queue.valid[0]$_SDFF_PN0_/SI`` (2872 and 454 violations after the first two,
22 min). The third attempt converged in 7 passes (2872, 454, 373, 10, 7, 7, 0) and 28 min 50 s. The
stage's route took 56 min in all, against 1 h 05 min for the full route of runs/top_eco_4.

Sign-off and the project's checks
---------------------------------

``make signoff-top TOP_SIGNOFF_ARGS=--record THREADS=8`` (24 min 46 s) ended in SIGNOFF PASS:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 67 s
   PASS  ir           2 of 2 items passed, 425 s
         note: static, with ideal supplies: VSS over its 60 pin shapes on M9; VDD over its 60 pin shapes on M9
   PASS  power        4 of 4 items passed, 304 s
         note: each ldq_bank counts with the 52.49 mW of its own run
   PASS  drc          3 of 3 items passed, 1231 s
   SIGNOFF PASS ldq_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

The IR analysis read 1.18% on VDD and 1.21% on VSS (8.5 mV). The work area had no sign-off report of the
bank when this run started: the bank's report from the work area of runs/top_eco_4 (SIGNOFF PASS, the same
bank databases) was copied in for it, since the top's power takes each bank's power from that report.
A first top sign-off, started before the copy, counted the banks as drawing nothing (its power note:
"the power of ldq_bank is only what Liberty and power.macro_mw state") and read 0.44% and 0.39%; it was
stopped, and ``make signoff`` now runs the top's sign-off only after the bank's. The pending list's IR row
was removed (commit 2682601) while the run that passed was going; its IR check noted that nothing failed
under the row. The bank's sign-off was then run again in this work area (``make signoff-bank``): see
below.

.. list-table:: The top after its second ECO: route 6 (runs/top_eco_4) and route 7
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Route 6 (392982e)
     - Route 7 (this run)
   * - grid over the banks: M6, M8, M9 pitch of a pair
     - 8.64, 21.6, 24.576 um
     - 4.32, 7.2, 8.192 um
   * - ECO routes: time on 12 threads
     - full routes, 1 h 28 min and 1 h 05 min
     - around kept wires, 55 min and 56 min with the attempts that stopped
   * - sign-off setup at SS, TT, FF
     - +14.1, +159.6, +227.3 ps
     - +7.1, +148.0, +218.4 ps
   * - sign-off hold at SS, TT, FF
     - +23.8, +12.9, +6.2 ps
     - +25.8, +14.7, +6.9 ps
   * - flat setup at SS, hold at FF
     - +14.1 ps, +6.1 ps
     - +7.1 ps, +6.1 ps
   * - sign-off verdict
     - OPEN, 30 passed, IR open
     - PASS, 30 passed
   * - IR drop, sign-off; project's check (spread model)
     - 3.10% and 2.83%; 2.88% and 3.52%
     - 1.18% and 1.21%; 0.75% and 0.74%
   * - port skew, register clock pin slew at TT
     - 44.7, 23.5 ps
     - 49.0, 24.5 ps
   * - own clock report, tree pins over 60 ps; worst at SS, TT, FF
     - 0 of 2,708; 45.3, 35.2, 31.6 ps
     - 0 of 2,706; 56.6, 50.1, 48.0 ps
   * - placed cells, SLVT share, wire length
     - 23,156, 18.1%, 412,330 um
     - 23,130, 18.1%, 413,636 um
   * - power (sign-off's workloads)
     - 427.7 mW
     - 427.7 mW

The project's own checks on the final databases (``make -k bank-clock-report top-clock-report top-ir xprop
check-macros check-floorplan check-top-floorplan check-vt-bank check-vt-top top-ir-planted signoff-scan
signoff-scan-planted``, 16 min 37 s, beside the sign-off run, then ``make flat-timing``) all passed: the
clock report at SS, TT and FF at both levels, the IR check (0.75% and 0.74% at the worst point of the
banks' straps; 0.91% and 0.92% at the top's own cells at default activity) with its planted fault failing
(3.02% and 2.97% at four times the bank power), four-state reset simulation (1,232 clk cycles), the macro
check, the floorplan checks of both levels, SLVT share (top 18.1%, bank 0.3%), and scan shift through all
40 top chains (19,036 flops) and the bank's four, with the planted inverted link failing exactly its chain
at both levels (chain 32 of the top, chain 0 of the bank). Flat timing of the final databases:

.. code-block:: text

   flat_timing: SS setup WNS 7.1 ps TNS 0.0 ps 0 violating, hold WNS 21.9 ps TNS 0.0 ps 0 violating
   flat_timing: SS signoff setup WNS 7.1 ps, hold WNS 25.8 ps
   flat_timing: FF setup WNS 218.4 ps TNS 0.0 ps 0 violating, hold WNS 6.1 ps TNS 0.0 ps 0 violating
   flat_timing: FF signoff setup WNS 218.4 ps, hold WNS 6.9 ps

``make top-layout-picture`` drew runs/ldq_top_final.png, and ``make handoff`` built the hand-off views of
both levels.

The bank's sign-off, run again in this work area on commit 2682601 (``make signoff-bank THREADS=8``),
ended in SIGNOFF PASS (30 checks) with the same figures as before: power 52.49 mW, setup +46.2 ps, hold
+5.3 ps, IR 0.39%. The top's sign-off was then run once more on commit 2682601, with that report in place
and no pending list (``make signoff-top TOP_SIGNOFF_ARGS=--record THREADS=8``): SIGNOFF PASS (30 checks) in 23 min 50 s, with every
figure the same as in the first passing run (setup +7.1 ps at SS, hold +6.9 ps at FF, IR 1.18% and 1.21%,
427.7 mW), and the same lines in runs/signoff.csv. That run is the top's sign-off of this record.
