Release 2.1 run, second run: make signoff from an empty build folder after the register port fix
===================================================================================================

This run rebuilds both levels on the mended register port. In release 2.0 and in the first release 2.1
run, the ``clk`` side's read data register was cleared by the core reset, so an access served just
before ``rst_n`` was first sampled low, and acknowledged during the reset, returned 0. The register now
loads only on an access and has no reset (commit 7dceecd). The bank's RTL and flow are unchanged, and
the top is built again from its synthesis.

The run is ``make signoff TOP_SIGNOFF_ARGS=--record`` in a fresh clone with ``build/`` a link to a new,
empty folder on a newly set up machine of the same kind, with the stages' own thread counts (bank flow 6,
top flow up to its route 6, top routes 12, sign-off 8). A clean run takes about 6 h 45 min, more than a
working session leaves, so it runs in parts through the stamps, as the first release 2.1 run did
(runs/release_2_1).

Register port fix
-----------------

The top bench's run ``reset_regport`` now also holds an ID read, then a MODE write, while ``rst_n``
falls 0 to 24 ``clk`` cycles after the rise of ``rp_req``. Every acknowledge must carry the served
access's data, each request gets one acknowledge, and ``rp_ack`` is low from the third ``rp_clk`` edge
of the reset. On release 2.0's ``ldq_regport.sv`` it fails at starts 13 to 19, for the read and for the
write::

   ERROR cycle 9754: ID read with reset start 18: rp_ack rose during the reset with rp_rdata 0x00000000, expected 0x4c445100 (the ID)
   ERROR cycle 14450: MODE write with reset start 13: rp_ack rose during the reset with rp_rdata 0x00000000, expected 0x00000002 (MODE ahead of the write)
   BENCH FAIL 10 errors, stopped in cycle 14978

On the mended RTL every run of ``make tb-top`` passes (``reset_regport`` 3.1 s), and ``make xprop``
passes. Sign-off's function and mutant checks of the top (``signoff run signoff/ldq_top.toml --only
lock,design,bench`` and ``--only mutants``) pass. The ``rp_clk`` side takes only the acknowledge level and
this register from the ``clk`` side, so no other state needed the same change.

Stages
------

The bank's stages started at 00:52 at commit 70d5865 (``make bank-views``), and the clone was moved to
7dceecd at 00:54 and to 513e17e at 01:11, before any stage of the top. Neither commit changes a file that
a bank stage reads. ``make signoff`` started at 03:44:47, when the bank's views were written.

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - Stage
     - Ended
     - Result
   * - bank synthesis, floorplan, placement, tree
     - 01:07:09
     - ``cts.odb`` 6e68439796b223cfe6e493a073f8fdf0, as in release 2.0 and the first release 2.1 run
   * - bank global and detailed route (6 threads)
     - 03:39:24
     - 2 h 21 min, 17 passes to 0 violations (8638, 1924, 1401, 100, 13, 6, 6, then 1 for nine passes,
       0), 145,789 um, peak 13.3 GB. The same route took 55 min in release 2.0 and 1 h 21 min in the
       first release 2.1 run on an earlier machine; CI of 4c0fdd2 ran beside it from 01:27 to 01:52.
   * - bank final stage and views
     - 03:44:47
     - ``final.odb`` b7998b55d0e84be45bf72974c077b5cc, as in the first release 2.1 run
   * - bank sign-off, beside the top's flow
     - about 04:18
     - SIGNOFF PASS ldq_bank, 30 passed; setup +46.2 ps, hold +5.3 ps, 52.491 mW
   * - top synthesis, floorplan, placement
     - 03:54:55
     - new netlist (the register port's read data register lost its reset)
   * - top tree stage at 513e17e
     - 04:28:13
     - padding target 776.3 ps, 932 steps in 72 of 76 groups; setup -363.2 ps at the start of the stage's
       repair, 4,132 hold buffers. The run was stopped at 04:29 in the global route (below).

Tree stage on the new placement
-------------------------------

The tree stage pads every group of registers up to the latest group. On this placement the latest was
the group of ``u_router.u_snoop_queue.g_slot[3].g_tail.u_data_gate.u_icg`` at 776.3 ps, where every other
group read at most 602 ps before padding. The placer had put the four snoop queue slots' gates at x = 143
um, beside three of each slot's registers, and the other 35 at x = 340 to 380 um. The tree builder joined
the gates to the west branch of the spine's tree, so each gated clock ran from the spine buffer at x =
245 um west to x = 81 um and then east through seven repeaters to the registers. The figures below
come from the stage's database before padding, read in a separate session with the stage's groups and
the platform's wire RC (the stage itself takes clock wires on M5), so they read higher than the stage's
own target (SS, placement estimate, ps)::

   group (mean)  gate CLK  registers     x (um)
      816.2        649.4   779.6..954.8  144..380   snoop queue slot 3 (tail), gates moved after the tree
      601.8        516.0   600.7..602.8  220..241   retire and flush gate (next latest)

Moving the gates to their registers after the tree was built (a trial, not committed) left the target
at 779.8 ps, because the gates stayed on the west branch and only the long wire moved from the gated
clock to the gate's input. The tree stage now moves every clock gate to the centre of its registers'
clock pins before the tree is built (commit 97ed12a, 29 gates, 1,587 um in all). The trial of that
stage in a scratch work area read, with the same separate reading of the groups below::

   [INFO FLW-0975] clock gates: 29 moved to the centre of their registers, 1587 um in all
   [INFO FLW-0952] clock_balance: clk_spine target 601.8 ps, 70 of 75 groups padded with 399 BUFx4_ASAP7_75t_L

      group (mean)  gate CLK  registers     x (um)
      624.4        451.9   587.7..763.0  144..380   snoop queue slot 3 (tail)
      591.6                                         u_bank4 (pin 362.8 and the bank's 228.8)

The three registers of each snoop slot at x = 145 um (``data_q[0]`` to ``data_q[2]``) still read up to
160 ps after the rest of their group. They are not port registers, and the stage's hold repair and the
ECOs judge the paths through them. At 05:28 the clone was moved to 97ed12a and ``make signoff`` started
again; it keeps every bank stage and the top's placement and runs the top from its tree stage.

Second part, from the top's tree stage
--------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - Stage
     - Ended
     - Result
   * - bank stages and views
     -
     - kept by their stamps
   * - bank sign-off, beside the top's flow
     - about 05:54
     - SIGNOFF PASS ldq_bank, 30 passed
   * - top synthesis, floorplan, placement
     -
     - kept by their stamps
   * - top tree stage at 97ed12a
     - 05:58:06
     - 29 gates moved, 1,587 um; target 601.8 ps, then 603.9 ps, 417 steps; registers' latency 590.2 ps
       mean, 564.5 ps at 5% and 603.9 ps at 95%, 23 registers more than 62.5 ps from the mean; bank clock
       pins +2.3 to +13.1 ps against it; setup -331.6 ps at the start of the stage's repair and +18.2 ps
       after it, 2,474 hold buffers, hold +9.3 ps
   * - top global route with repair
     - 06:06:20
     - no overflow, 477,423 um; 18 setup endpoints repaired (9 buffers, 17 cells resized); hold +6.0 ps
       with 500 endpoints under the repair's 10 ps margin
   * - top detailed route
     - stopped
     - started at 06:06 and stopped by hand at 06:12, because it takes about 2 h and the session ends
       before it would

Stage checksums (md5) of the top so far: ``synth.odb`` da98668c2dd1ef7d4f07cfe08715c0b1, ``place.odb``
09d95ad4210fe1393280cd119886a111, ``cts.odb`` e325dddbac2f7ec57eca429ede0c5fbe, ``global_route.odb``
e15c1546196e4ee760ee5825e0586c2a.

The worst setup endpoint at the start of the tree stage's repair was the clock gating check of the snoop
queue's slot 3 gate, whose enable logic stayed where the placer had put the gate. The 2,474 hold
buffers were not compared with earlier runs, whose records do not give the tree stage's count.

The next part ran ``make signoff TOP_SIGNOFF_ARGS=--record`` in the same clone and build folder at
0d6c766, which changes the README and run records only after 97ed12a.

Third part, from the top's detailed route
-----------------------------------------

``make signoff`` started again at 06:37 and kept every stage above by its stamps. The bank's sign-off ran
again beside the top's route.

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - Stage
     - Ended
     - Result
   * - bank sign-off, beside the top's route
     - about 07:00
     - SIGNOFF PASS ldq_bank, 30 passed; setup +46.2 ps, hold +5.3 ps, 52.491 mW
   * - top detailed route (12 threads)
     - 09:32
     - 2 h 52 min 55 s, 17 passes to 0 violations (19515, 6109, 5284, 1267, 465, 264, 184, 135, 66, 46,
       46, 10, 8, 8, 3, 3, 0), 433,625 um, peak 17.5 GB
   * - first ECO: extraction, repair and route
     - 10:49
     - setup +11.8 ps and hold -24.7 ps before repair (45 hold endpoints, the worst
       ``u_router.u_snoop_queue.head_data[2]``), 0 clock pins over 57 ps, so no clock buffer step; 18
       hold buffers to +5.1 ps, no setup violation; 47 new or resized cells, 94 nets routed again; no
       inner clock net changed; routed in attempt 1, 7 passes (1460, 492, 495, 17, 2, 2, 0), 434,190 um,
       1 h 14 min 31 s
   * - second ECO: extraction, flat timing at SS, repair and route
     - 12:02
     - flat timing at SS before it: setup -41.9 ps at one endpoint (``ret_age[8]`` to
       ``u_retire_flush.ret_age_q[8]``), hold +23.6 ps; session setup -45.3 ps, hold +5.7 ps; 40 bank
       input drivers listed, 0 repeaters; setup repair to +27.2 ps, hold repair to +8.0 ps (17 hold
       buffers); 27 new or resized cells, 58 nets with new guides; no inner clock net changed; routed in
       attempt 1, 7 passes (422, 295, 271, 6, 2, 2, 0), 434,240 um
   * - top final stage
     - 12:06
     - fill, final report, GDS
   * - top sign-off
     - about 12:25
     - **SIGNOFF FAIL ldq_top**: 29 passed, failed: clocks (13 of 16), on port skew of ``clk`` (below)

Top sign-off: setup +18.9 ps at SS, hold +7.8 ps at FF, 428.84 mW, 434,240 um, drc, lvs, routing, ir,
mutants and bench pass. The clocks check fails port skew at every corner::

   fail port_skew/func/SS/clk: 0.22902 ns (at most 0.0625), u_router.u_snoop_queue.g_slot[2].data_q[2]$_DFF_P_/CLK at 0.7893, mean 0.5603; 29 of 1255 port registers over
   fail port_skew/func/TT/clk: 0.17126 ns (at most 0.0625), ...; 23 of 1255 port registers over
   fail port_skew/func/FF/clk: 0.13835 ns (at most 0.0625), ...; 12 of 1255 port registers over

These are the snoop queue slots' registers at x = 145 um that the tree stage left up to 160 ps after
their group (above): they are port registers, which the tree stage's record had left unknown. The own
clock report reads ``clk`` registers at 531.7/567.0/797.4 ps (earliest, mean, latest) at SS, and no tree
pin over 60 ps at any corner (worst 52.6 ps at SS).

Own checks read in the log of this part (``make -k signoff-top signoff-own handoff stage-checksums``):

- pass: bank and top clock reports (0 pins over 60 ps), ``top-ir`` (0.754% VDD, 0.742% VSS), ``xprop``,
  ``check-macros``, ``check-floorplan``, ``check-top-floorplan``, ``check-vt-bank`` (0.3%), flat timing
  at FF (setup +244.7 ps, hold +6.1 ps), ``signoff-scan-planted`` at the bank.
- **fail**: ``signoff-scan`` at the top: ``SCAN FAIL SE of u_router.g_insert[2].u_skid.slot1[...] is not
  driven by scan_en`` for many registers of that skid buffer. The cause was not looked at.
- Read from the same log after the session: flat timing at SS on the final database (setup +18.9 ps,
  hold +23.6 ps), ``views-flat`` (at most 2.4 ps above flat timing in setup at SS and 0.9 ps in hold at
  FF), ``views-flat-planted`` and ``top-ir-planted`` (both failed their planted input as they must) and
  ``check-vt-top`` (SLVT 17.7%) pass. The top's planted scan case failed on the same scan enable lines.
  The hand-off views were still being written when the session ended, and the stage checksums were not
  reached.
- The scan enable failure is the check's own: it walked at most 50 buffers back from a scan enable, and
  the place stage's repair chains up to 52 repeaters on ``scan_en``, so 53 skid buffer flops read as not
  driven. Every one of the 1,897 scan enables traces to ``scan_en``. With the walk unbounded and stopped
  on a loop (commit 76950c3), ``make scan-sim-top`` on this run's final databases passes (40 chains,
  19,036 flops, 0 failed), and the planted case fails its chain 32 as it must.

Release 2.1 is not made: the top's sign-off fails on port skew. Read on this run's final database, each
snoop queue slot's gated clock runs from its gate through seven to nine buffers and repeaters over the
195 um between its two clusters of registers, so the slots' registers read 644 to 696 ps at SS in the
east cluster and 737 to 837 ps at x = 145 um, against 577 ps for the mean of every register (a separate
reading with the platform's Liberty and the final SPEF, higher than sign-off's own figures). The next run splits
such a gate before the tree is built (runs/release_2_1_run3).
