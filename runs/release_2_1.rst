Release 2.1 run: make signoff from an empty build folder on the tabled bank views
=================================================================================

This run is to make release 2.1. Its ``make signoff TOP_SIGNOFF_ARGS=--record`` ran in a fresh clone
with ``build/`` a link to a new, empty folder, with the stages' own thread counts (bank flow 6, top flow
up to its route 6, top routes 12, sign-off 8). A clean run takes about 6 h 45 min on this machine, more
than a working session leaves, so it runs in parts: each stage is saved with a stamp of its inputs'
content, and the same command in the same clone and build folder keeps every stage whose inputs are
unchanged and goes on from there.

- First part: from 05:07:31 to about 10:55, when the session ended, during the top's sign-off. The
  top's sign-off failed port skew (below), whose two causes were then found and fixed.
- Second part: from 11:42:02 in the same clone, moved to commit d0405a3, which changes the top's tree
  stage. Every bank stage and the top's synthesis, floorplan and placement were kept by their stamps;
  the bank's sign-off ran again beside the top's tree stage; the top ran again from its tree stage.
  Both levels ended in SIGNOFF PASS, and every own check that ran passed except the top's clock
  report, which fails on one clock net after the first ECO (below). So release 2.1 is not made, and a
  third part is to run from the stage that the next fix changes.

Release 2.0 stays the signed-off release until the run has ended in SIGNOFF PASS at both levels with
every own check passing.

First part
----------

The clone was made at commit 383e71c. At 05:47:19 and 05:48:49, during the bank's detailed route and
before any stage of the top had started, its checkout was moved to 681fa0d and then to 5a3ce0a, which
change only ``flow/top/eco.tcl``, ``flow/top/eco2.tcl`` and a comment in ``mk/flat.mk``. No bank stage
reads those files, and each top stage takes its inputs' content when it starts, so the run is that of
5a3ce0a; the commits after it change documents and run records only. From 05:20 to 07:09 other work ran
beside it (the tests of the ECO fix below, up to 12 threads, the longest at the lowest priority), and
from 07:09 to 07:28 CI of commit cf4055f at the lowest priority. The bank's detailed route took
1 h 21 min here against 55 min in release 2.0.

What changed since release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The bank's views hold every setup and hold check as a table over the data input's transition (5 to
  160 ps) and the clock's transition at ``clk`` (0 to 60 ps), with values from the bank's timer with its
  5% derates, and give each data input a ``max_transition`` of 150 ps (runs/top_route_8).
- The second ECO no longer gives listed bank inputs output delays calibrated to their flat slack. It
  keeps the repeaters on bank input nets over 150 ps and repairs setup at 25 ps and hold at 8 ps through
  the views alone.
- Both ECO stages repair inside an incremental global route (``global_route -start_incremental`` before
  the repair, ``-end_incremental -allow_congestion`` after). With OpenROAD 26Q2 on this machine, the
  first cell that setup repair resized on a routed database crashed the router's database callback::

     0*  ...  -2.587 ... u_regport.increment_q\[10\]$_SDFF_PN0_/D
     Signal 11 received
      2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
      3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
      4# odb::dbInst::swapMaster(odb::dbMaster*)
      5# rsz::BaseMove::replaceCell(...)
      6# rsz::VTSwapSpeedMove::doMove(...)

  It happened on top route 8's route and first-ECO databases alike, with SizeUpMove as well when the VT
  swaps were left out, and not for a Tcl ``replace_cell`` or ``insert_buffer`` in the same session. Top
  route 8's first ECO had read no setup violation, so it never resized a cell in its setup repair, and
  the earlier ECOs that resized ran on another machine. With the incremental route around it, the same
  repair resized 18 cells (17 of them VT swaps) and took the session's setup from -2.6 to +27.9 ps. The
  incremental route first stopped with GRT-0116 (congestion) in the first ECO's session; it only serves
  the repair's estimates of the changed nets, so congestion is allowed there, and the guides still come
  from the full global route after it. On top route 8's databases the guard cases of FLW-0991, 0992, 0993
  and 0946 pass, and the first ECO's stage, run in full (``make top-eco`` in a copy of that work area),
  inserted one hold buffer where it had inserted five, and routed its 38 nets in one attempt to 0
  violations.
- Flat timing fails under 3 ps of setup or hold slack at either corner (``FLAT_MARGIN``), which covers the
  2.4 ps by which flat setup at SS differed between two machines building release 2.0. On top route 8's
  first-ECO netlist at SS (+9.1 ps of setup), the check failed with a margin of 10 ps and passed with
  3 ps::

     flat_timing: FAIL SS slack under the margin of 10 ps, see .../m10/SS.rpt

Stages
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - Stage
     - Ended
     - Result
   * - bank synthesis, floorplan, placement, tree
     - 05:17:36
     - ``cts.odb`` 6e68439796b223cfe6e493a073f8fdf0, as in release 2.0
   * - bank global and detailed route (6 threads)
     - 06:38:08
     - 1 h 21 min with other work beside it
   * - bank final stage and its views (six data transitions, four clock transitions, one session a
       corner)
     - 06:43:01
     - ``final.odb`` and all three views equal those of the trial in runs/top_route_8
   * - bank sign-off, beside the top's flow
     - 
     - SIGNOFF PASS ldq_bank, 30 passed; setup +46.2 ps, hold +5.3 ps, 52.491 mW
   * - top synthesis, floorplan, placement, tree, global route
     - 07:09:02
     - ``place.odb`` and ``cts.odb`` equal those of the trial in runs/top_route_8, whose global route had
       no overflow and +12.8 ps of setup at SS through the views
   * - top detailed route (12 threads)
     - 09:14:51
     - 2 h 04 min 33 s, 20 passes to 0 violations (18015, 4914, 4351, 536, 151, 58, 43, 38, 30, 30, 25,
       25, 5, 5, 3, 3, 1, 1, 1, 0), 417,408 um, peak 20.4 GB
   * - first ECO: extraction, repair and route
     - 09:53:00
     - routed in attempt 1, 5 passes (501, 445, 439, 2, 0)
   * - second ECO: extraction, flat timing at SS, repair and route
     - 10:34:30
     - 0 repeaters, 19 hold buffers and 3 pin swaps; routed in attempt 1, 7 passes (735, 293, 291, 7,
       1, 1, 0), 417,699 um
   * - top final stage: fill, final report, GDS
     - 10:37:41
     - 
   * - top sign-off
     - stopped
     - 23 checks had passed and ``clocks`` had failed when the run was stopped (below)

The route took 20 passes where top route 8's took 14, and its last violations were 21 shorts on M3,
which the stubborn-tile passes cleared one by one.

::

   [INFO FLW-0931] eco before: setup 30.4 ps, hold 0.7 ps, 10 clock pins over 57 ps
   [INFO FLW-0932] eco: 1 clock buffer steps up, 0 clock nets split
   [INFO RSZ-0032] Inserted 6 hold buffers.
   [INFO RSZ-0098] No setup violations found
   [INFO FLW-0933] eco: 7 new or resized cells, 14 nets to route again

Bank input transitions on the route's extraction (``scripts/bank_input_slews.tcl``, the flow's
constraints), against the limit of 150 ps:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Corner
     - Over 60 ps
     - Worst
   * - SS
     - 416 of 1,344
     - 142.2 ps (``u_bank1/flush_age[7]``, from an ``INVx4``)
   * - FF
     - 66
     - 88.2 ps (the same pin)

After the first ECO's route, whose repair had worked to a hold margin of 5 ps, the second ECO's session
read hold at -21.6 ps, and flat setup was +41.5 ps at SS, so flat timing listed no bank input within 40 ps of setup and the second ECO added no
repeater:

::

   flat_timing: SS setup WNS 41.5 ps TNS 0.0 ps 0 violating, hold WNS 3.6 ps TNS 0.0 ps 0 violating
   eco2: 0 bank input drivers listed, 0 repeaters
   eco2 before: setup 22.9 ps, hold -21.6 ps
   Swapped pins on 3 instances.
   eco2 after setup repair: setup 25.9 ps, hold -21.6 ps
   Inserted 19 hold buffers.
   eco2 after repair: setup 25.9 ps, hold 8.1 ps
   eco2: 56 new or resized cells, 117 nets with new guides

The second ECO's calibrated output delays are gone, and nothing in this run needed them: with the views
reading within 2.4 ps of flat timing (runs/top_route_8), flat timing after the first ECO had 41.5 ps of
setup at SS, where release 2.0's second ECO had set 49 targets with gaps of up to 46.4 ps
(runs/top_eco_4). Neither ECO's route stopped with DRT-1231, so this run says nothing new about its cause.

Top sign-off, as far as it ran
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's ``signoff run`` had reported 24 of its checks when the run was stopped: slack, corners,
electrical, parasitics, power, ir, routing, lvs, equiv, crossings, gatesim and the others passed, and
``clocks`` failed on port skew at SS:

::

   FAIL  clocks       15 of 16 items passed, 327 s
           fail port_skew/func/SS/clk: 0.071953 ns (at most 0.0625), u_merge.rej_out_age[8]$_DFFE_PP_/CLK at 0.5794, mean 0.5075; 21 of 1255 port registers over

Release 2.0 read 49.0 ps of port skew against the same 62.5 ps limit. Twenty-one of the 1,255 port
registers took their clock more than 62.5 ps from the port registers' mean, the worst 72.0 ps after it.
The top could not be signed off on this part of the run.

Where the late port registers came from
---------------------------------------

Read after the stop on the saved databases (``/var/cache`` scratch scripts, not part of the flow): the
late clock arrival at SS of each of sign-off's port registers of ``clk``, with the sign-off constraints
(5% derates) in an OpenROAD session, on the route's and the first ECO's own extractions and on
sign-off's extraction of the final database. These arrivals read about 6% above sign-off's (614.5 ps
against sign-off's 579.4 ps at ``u_merge.rej_out_age[8]``), so the figures below are this session's;
the ``scaled`` column is the excess times sign-off's ratio.

.. list-table:: Port registers of ``clk`` at SS, latest arrival after their mean (ps)
   :header-rows: 1
   :widths: 34 16 16 34

   * - Database
     - Latest
     - Scaled
     - Latest registers
   * - tree stage (placement estimate)
     - +53.3
     - 
     - ``u_router.u_snoop_queue.in_ready``, ``valid[3]``, ``valid[2]``
   * - detailed route
     - +68.3
     - +64.4
     - the same three; ``u_merge.rej_out_age[8]`` +58.5
   * - after the first ECO
     - +75.3
     - +71.0
     - the same three and ``u_merge.rej_out_age[*]``
   * - final (sign-off's extraction)
     - +76.3
     - +71.9
     - ``u_merge.rej_out_age[8]``; sign-off read 72.0

Two causes:

- The tree stage balanced the free registers (those behind no clock gate) as one group, padded at the
  top of their subtree, so the spread inside that subtree was left to the tree builder and the
  repeaters. On the route, the 147 port registers in it read from 23.9 ps before to 68.3 ps after the
  port registers' mean, where the registers of every clock gate read within 25 ps of it. The latest
  leaves sit behind chains of repeaters: ``u_router.u_snoop_queue.in_ready`` behind
  ``clkbuf_2_2__f``, ``wire9869``, ``clkrep_rep_30`` and ``clkrep_rep_35`` (+68.3 ps), the
  ``u_merge.rej_out_age`` registers behind ``clkrep_rep_20`` (+56.7 ps on average for its 18 port
  registers).
- The first ECO stepped ``clkbuf_2_3__f_clk_spine_regs`` up from ``BUFx8`` to ``BUFx12`` for ten leaf
  inputs over 57 ps at SS, and routed its two nets again. The ECO's global route, around the wires
  kept, took them off the clock layers: the output net had 2.6 um of its 110.5 um on M2 and M3 after
  the route and 115.8 um of 163.1 um after the ECO (24.3 fF to 28.6 fF), the input net 1.1 of 45.1 um
  and 41.7 of 68.4 um. The stage from the stepped-up buffer to ``clkrep_rep_20`` went from 55.0 ps to
  74.3 ps, ``u_merge.rej_out_age[8]`` became 17.8 ps later and ``in_ready`` 8.6 ps. A global route of
  those two nets alone on the route's database, with every other wire kept, put them on M2 and M3 again
  with the clock layers (M4 to M7) set again, and on M4 to M7 with the signal layers set to M4 to M7.

Fixes, both made before the second part of the run:

- Commit d0405a3: the tree stage pads the free registers net by net, each net of their subtree that
  drives registers being its own group (73 groups in all where there had been 38). On this run's
  placement the stage added 298 steps (101 before), the registers' latency went to 554.5 ps mean and
  582.1 ps latest (550.9 and 602.4 before), and at the tree stage's estimate the latest port register
  read +32.7 ps after the port registers' mean where it had read +53.3 ps.
- Commits f4ed623 and 1d1ffd3: before each ECO's detailed route the inner clock nets without wires
  (nets whose loads are all tree buffers) are globally routed again with the signal layers set to the
  clock's, and those guides replace theirs in a copy of the ECO's guides. On this part's first-ECO
  placed database both nets came out on M4 to M7 and every other net's guides were unchanged. Its four
  guards are seen failing on planted faults on that database (``make guard-eco_clock_missing
  guard-eco_clock_guides guard-eco_clock_cut guard-eco_clock_layers``, 11:47 to 12:33, beside the second
  part's route)::

     guard eco_clock_guides: pass, the stage stopped with: [ERROR FLW-0938] eco clock guides: the clock layers' route has no guides for clknet_1_1_0_clk_spine_regs
     guard eco_clock_layers: pass, the stage stopped with: [ERROR FLW-0940] eco clock guides: the signal layers were not set back to M2-M7
     guard eco_clock_missing: pass, the stage stopped with: [ERROR FLW-0937] eco clock guides: the ECO's guides have none for clknet_2_3__leaf_clk_spine_regs
     guard eco_clock_cut: pass, the stage stopped with: [ERROR FLW-0939] eco clock guides: .../eco_clock_cut/results/asap7/ldq_top/base/5_4_eco.guide ends inside the guides of vio_valid

Second part
-----------

The clone's checkout was moved to d0405a3 at 11:42 before the command started, and during the top's
global route to f4ed623 (11:53:15) and 1d1ffd3 (11:56:37), which change the ECO stages' route scripts
and their helper (``flow/top/eco_route.tcl``, ``eco2_route.tcl``, ``eco_free_nets.tcl``), guard cases
and documents; no stage before the first ECO reads them. Beside the run ran the four guard cases above
(to 12:33, up to 4 threads), CI of 1d1ffd3 at the lowest priority (11:57 to about 12:20: 14 passed,
0 failed) and the diagnosis sessions on copies of the databases (2 threads).

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - Stage
     - Ended
     - Result
   * - bank stages and views
     - 
     - kept by their stamps
   * - bank sign-off, beside the top's tree stage
     - 11:51:20
     - SIGNOFF PASS ldq_bank, 30 passed; setup +46.2 ps, hold +5.3 ps, 52.491 mW
   * - top synthesis, floorplan, placement
     - 
     - kept by their stamps
   * - top tree stage
     - 11:52:58
     - 10 min 51 s; 73 groups, 298 steps; registers' latency 554.5 ps mean, 582.1 ps latest
   * - top global route with repair
     - 11:58:32
     - no overflow, 459,536 um; 166 hold buffers
   * - top detailed route (12 threads)
     - 13:56:01
     - 1 h 57 min 26 s, 22 passes to 0 violations (18118, 5440, 4113, 553, 138, 79, 63, 47, 29, 28,
       27, 27, 2, 2, 1, 1, 1, 1, 1, 1, 1, 0), 417,711 um, peak 20.0 GB
   * - first ECO: extraction, repair and route
     - 14:40:18
     - setup +25.1 ps and hold +0.3 ps before repair, 10 clock pins over 57 ps; one clock buffer step
       (``clkbuf_2_3__f_clk_spine_regs`` again), 9 hold buffers, no setup violation; both inner clock
       nets guided on M4 to M7; routed in attempt 1, 7 passes (606, 463, 443, 15, 9, 9, 0)
   * - second ECO: extraction, flat timing at SS, repair and route
     - 15:12:28
     - flat timing at SS before it: setup +37.6 ps, hold +1.1 ps; 1 bank input driver listed, 0
       repeaters; session hold -16.4 to +8.0 ps (5 hold buffers), setup +26.0 ps; 53 cells, 106 nets
       with new guides; no inner clock net changed; routed in attempt 1, 7 passes (716, 328, 310, 28, 4, 4, 0), 418,133 um
   * - top final stage
     - 15:14:52
     - fill, final report, GDS
   * - top sign-off
     - 15:38:20
     - SIGNOFF PASS ldq_top, 30 passed (below)

Port registers of ``clk`` at SS, latest arrival after their mean, read as in the first part (ps):

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Database
     - Latest
     - Scaled
     - Latest registers
   * - tree stage (placement estimate)
     - +32.7
     - 
     - ``u_router.g_store[0].u_queue.g_slot[1].data_q[57]`` and neighbours
   * - detailed route
     - +31.5
     - +29.7
     - ``u_merge.rej_out_age[7]``, ``rej_out_age[21]``, ``rej_out_valid[1]``; earliest -18.0
   * - after the first ECO
     - +58.0
     - +54.7
     - the same; earliest -19.4

The tree now holds the port registers within 50 ps of each other on the route (+31.5 to -18.0), where
the first part's route had spread them over 92 ps. The first ECO's step-up of
``clkbuf_2_3__f_clk_spine_regs`` still cost its branch 26.5 ps: its output net was routed on the clock
layers as guided (12.8 um of 232.1 um on M2 and M3), but over twice its length after the route
(232.1 um against 114.4 um, 38.7 fF against 25.4 fF on the extraction), around the kept wires of the
spine's buses on M5 to M7. The net has read over 57 ps at SS after every route since top route 6, so a
step at the tree stage, before the route, would spare the ECO's route of a clock net; that is not done
yet.

Top sign-off and the project's checks in the second part
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

   PASS  clocks       16 of 16 items passed, 230 s
   ...
   SIGNOFF PASS ldq_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

.. list-table:: Top sign-off figures (build/signoff/ldq_top/report.json of the second part)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - SS
     - TT
     - FF
   * - setup slack, mode func (ps)
     - +27.2
     - +195.7
     - +261.9
   * - hold slack, mode func (ps)
     - +29.7
     - +15.9
     - +8.0
   * - port skew of ``clk`` (limit 62.5 ps)
     - 53.4
     - 
     - 
   * - ``clk`` mean arrival at the registers (ps)
     - 522.3
     - 385.8
     - 307.4

Setup and hold TNS are 0 at every corner (no negative slack). Wire 418,133 um, 0 router violations,
0 judged DRC markers (the deck on 140 of 700 windows), power 428.29 mW with each bank at its 52.49 mW,
clock power 1.79 mW, IR drop 1.21% (8.5 mV), 23,751 placed cells, SLVT share 18.4%.

The project's own checks that ran:

- ``flat-timing``: SS setup +38.3 ps, hold +22.4 ps; FF setup +261.8 ps, hold +6.1 ps; pass (margin
  3 ps).
- ``views-flat``, views minus flat slack at every bank input: SS setup at most +2.4 ps at 1,304 compared
  inputs, FF hold at most +1.3 ps at 1,336; pass (tolerance 5 ps).
- ``top-ir``: 0.754% VDD and 0.742% VSS at the banks' straps (limit 1.50%); pass.
- ``check-floorplan``, ``check-top-floorplan``, ``check-vt-bank`` (0.3%), ``check-vt-top`` (18.4%),
  ``xprop``, ``check-macros`` and the bank's clock report: pass.
- ``top-clock-report``: **fail**. Eleven tree pins are over 60 ps at SS, eight at TT and eight at FF,
  the worst 113.7, 103.2 and 98.4 ps at ``clkpad_pad1_1179986/A``; register clock pins are at most
  30.8 ps at SS. Ten of the eleven are the ten loads of ``clknet_2_3__leaf_clk_spine_regs`` (the first
  steps in front of nine leaves, and ``clkrep_rep_209889``), and the eleventh its driver's output: the
  net that the first ECO stepped up and routed again over 232 um. The ECO had judged that net's
  pins on the route's extraction, before its own route of it.

- ``views-flat-planted``: the comparison on views written the old way (single check values at an ideal
  edge, without the bank's derates) fails as it must: all 1,304 inputs over 5 ps in setup at SS
  (largest +54.9 ps at ``u_bank1/flush_age[7]``), 878 of 1,336 in hold at FF (largest +12.0 ps at
  ``u_bank4/ins_tag[5]``).
- ``top-ir-planted``: with four times the bank power the check fails as it must (3.015% VDD, 2.968% VSS).
- ``signoff-scan``: shift simulation passes at the bank (4 chains, 2,146 flops) and at the top (40
  chains through the banks); ``signoff-scan-planted``: the bank's planted inverter fails exactly chain
  0, as it must, and the top's fails exactly chain 32.
- The hand-off views were written (``manifest: 22 files listed in build/handoff/MANIFEST``), and
  ``make signoff`` ended at 16:27:57 with status 1, from the top's clock report alone.

Stage checksums of the second part (``make stage-checksums``: md5 of each saved file, and of the
database's DEF where there is one)::

   level  file                         md5                              def_md5
   bank   synth.v                      126e05e1836411954423b732e8653fe7 -
   bank   synth.odb                    3fbaaf4dc156a5e349531fc783ff8d6c 7eae0cd67940f6a8b38cce02f5cf9656
   bank   floorplan.odb                c7f9c03bd8997273ec39abbefcbbd206 e727065c5f965163a068993c407db9ed
   bank   global_place.odb             1bffc9a031835df56a5809596210f1d8 953d9cada6f26250861d6ee7aa48df36
   bank   place.odb                    1d273183b1273a9e29f1977d12e46b71 644837fd7bcc9768f75328b7312e0e42
   bank   cts.odb                      6e68439796b223cfe6e493a073f8fdf0 110bf16936f3cfd281bb13cad4afa4f1
   bank   global_route.odb             57b16eb3777979014b92fb786351ad96 b0f9669def7e1828ff5e520974dbd526
   bank   route.odb                    6a30cc208f2a727aacf3ab8edf4ce11a 36b13eb465538deeb474becebd533b0e
   bank   final.odb                    b7998b55d0e84be45bf72974c077b5cc f3109c9f0597734e967c81ffc366616c
   bank   final.v                      e2988b2bd81ea1c8f732ad8d94840fe1 -
   bank   final.spef                   2bf97bac92a6d19c0448ebca71d6cdfb -
   bank   final.gds                    157da9ceb8885aa7d8ea6762ce9020d5 -
   bank   views/ldq_bank.lef           5099da46ca460a57058bcdc4bd852b5e -
   bank   views/ldq_bank_slow.lib      35d8b87569ef0d3a976975bb7f2f97cc -
   bank   views/ldq_bank_typical.lib   b3ea409e7af0ac4072c8adbac0ad51c3 -
   bank   views/ldq_bank_fast.lib      48117a037e9b1f0e1899014f21b5a8c8 -
   top    synth.v                      b4c2e3425f5e2730ccc703d67c0eee77 -
   top    synth.odb                    944561c3cdfbc130b9c69afa17337005 7affc15629535479e1909ee809ebbd12
   top    floorplan.odb                0295fedd7ca9d0bd8bf0c54b25e1fcd5 00fc1c542af0c39f69b2ee818237fe36
   top    global_place.odb             0bb900bb98f13801d3ca530d72066efa 645fda8f091bb95204a2321342730a77
   top    place.odb                    fab28753cce3d27b9619596c7f67dec3 ac731b53f5dc1eb0d2ce26f34ee9f7aa
   top    cts.odb                      5f9140c6d53b6f4aac73af636f123a9c 7133a893dbcafe5b05b92db0785cd707
   top    global_route.odb             24cc865bd68c46d3c8eabb6b51eee773 e841088d56cf39ab7156a27d941b505a
   top    route.odb                    8edbcc4fa244046f0a3c50db12cf20cd ca878de15a9e2b15f913dfe8cee4536c
   top    eco.odb                      6bdae73e60bb18b9f251a5483772c428 7563c6a5e0765f8301b0b0e1e7080382
   top    eco2.odb                     73068504c512b834b212f5d0d87800f2 0a4c15dc972e377c8948c3e92d297f43
   top    final.odb                    9b9147b3020735826986e8f1692d31f0 72d3aefb5d22df2f243cdde61481f064
   top    final.v                      cf15057bbb3fd1dffe4180179831bd1b -
   top    final.spef                   3c515718de3f1714d6e3d5f9fe8a4142 -
   top    final.gds                    ad7af1c550dfd9b5bab729a09061d406 -


The same clock report on this part's route database with the route's extraction read 9 pins over 60 ps
at SS, worst 65.8 ps at ``clkpad_pad1_1179986/A``, all on that net, and none at TT or FF; on the first
ECO's database with its extraction, 11 at SS, worst 113.2 ps. The step-up that was to bring 65.8 ps under
57 ps left 113.7 ps, because the ECO judges clock pins on the route's wires and then routes the stepped
net again. A step before the detailed route, judged on the global route's parasitics, would have the
route itself lay the net once.

Views against flat timing on the final layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Slack through the views minus flat slack at every bank input (``make views-flat`` and
``make views-flat-planted`` of the second part, ps):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Views
     - SS setup, largest
     - SS setup, above flat / over 5 ps
     - FF hold, largest
     - FF hold, above flat / over 5 ps
   * - written the old way (release 2.0)
     - +54.9
     - 1,304 / 1,304
     - +12.0
     - over 5 ps: 878 of 1,336
   * - present views (check tables over data and clock transition, bank derates)
     - +2.4
     - 1,304 / 0
     - +1.3
     - 783 / 0


What this run does not show yet
-------------------------------

- A release: the top's clock report fails (above), so no commit is release 2.1 and release 2.0 stays the
  signed-off release.
- The first ECO's clock step-up is still judged on the route's wires and followed by its own route of the
  stepped net. Moving the step before the detailed route, judged on the global route's parasitics, is
  the next change; it reruns the top from its global route (about 4 h 30 min with the sign-off and the
  checks).
- The run in one go: the first part's bank stages were kept by their stamps, whose inputs' content is
  unchanged since 5a3ce0a, so the bank was not rebuilt at 1d1ffd3; the bank's sign-off was.
- In neither part did an ECO's repair resize a cell inside the incremental global route (the first ECO
  found no setup violation, the second made pin swaps only or none); that was shown on top route 8's
  databases (first part, above).
- Neither ECO's route stopped with DRT-1231 in either part, so nothing new is known of its cause.
