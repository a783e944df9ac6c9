Release 2.1 run: make signoff from an empty build folder on the tabled bank views
=================================================================================

This run is to make release 2.1. Its ``make signoff TOP_SIGNOFF_ARGS=--record`` ran in a fresh clone
with ``build/`` a link to a new, empty folder, with the stages' own thread counts (bank flow 6, top flow
up to its route 6, top routes 12, sign-off 8). It began at 05:07:31 and was stopped at about 10:55 by the
end of the working session, during the top's sign-off. Every stage before it is saved with its stamp, so the same
command in the same clone and build folder keeps them and goes on from there; the second part of the
run is to be added to this record. Release 2.0 stays the signed-off release until then.

The clone was made at commit 383e71c. At 05:47:19 and 05:48:49, during the bank's detailed route and
before any stage of the top had started, its checkout was moved to 681fa0d and then to 5a3ce0a, which
change only ``flow/top/eco.tcl``, ``flow/top/eco2.tcl`` and a comment in ``mk/flat.mk``. No bank stage
reads those files, and each top stage takes its inputs' content when it starts, so the run is that of
5a3ce0a; the commits after it change documents and run records only. From 05:20 to 07:09 other work ran
beside it (the tests of the ECO fix below, up to 12 threads, the longest at the lowest priority), and
from 07:09 to 07:28 CI of commit cf4055f at the lowest priority. The bank's detailed route took
1 h 21 min here against 55 min in release 2.0.

What changed since release 2.0
------------------------------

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
------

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
------------------------------

The top's ``signoff run`` had reported 24 of its checks when the run was stopped: slack, corners,
electrical, parasitics, power, ir, routing, lvs, equiv, crossings, gatesim and the others passed, and
``clocks`` failed on port skew at SS:

::

   FAIL  clocks       15 of 16 items passed, 327 s
           fail port_skew/func/SS/clk: 0.071953 ns (at most 0.0625), u_merge.rej_out_age[8]$_DFFE_PP_/CLK at 0.5794, mean 0.5075; 21 of 1255 port registers over

Release 2.0 read 49.0 ps of port skew against the same 62.5 ps limit. Twenty-one of the 1,255 port registers now take
their clock more than 62.5 ps from the port registers' mean, the worst 72.0 ps after it.
Which tree change placed them so late (the tree stage on this placement, the first ECO's step-up of one
clock buffer, or the hold buffers) was not examined; the tree stage's own report on this run read no
register more than 62.5 ps from the registers' mean, but it balances all 1,792 registers of ``clk``,
not the port registers alone. The top cannot be signed off on this run as it stands.

What this run does not show yet
-------------------------------

- The rest of the top's sign-off (its drc check among them), the project's own checks (flat timing with
  its 3 ps margin, ``views-flat`` and its planted case among them), the hand-off views and the stage
  checksums have not run. The before-and-after table of views against flat timing on the final layout and the top's final
  WNS, TNS and hold at SS and FF come from that part.
- The first ECO's repair found no setup violation and the second's made only pin swaps, so in this run
  neither resized a cell inside the incremental global route; that was shown on top route 8's databases
  (above).
