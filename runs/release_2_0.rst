Release 2.0: make signoff of commit 525a836 from an empty build folder
=======================================================================

Release 2.0 is commit 525a836. Its ``make signoff TOP_SIGNOFF_ARGS=--record`` ran in a fresh clone of
that commit, with ``build/`` a link to a new, empty folder, in one go: both levels from RTL to GDS, the
bank's sign-off beside the top's flow, then the top's sign-off, the project's own checks and the
hand-off views. It began at 10:52 and ended at 16:11 (5 h 18 min 37 s), on this machine's 15 cores, with the
stages' own thread counts (bank flow 6, top flow up to its route 6, top routes 12, sign-off 8). For its
first hour and a half other work ran beside it: the guard cases of runs/guards_1 (up to 10 threads,
10:58 to 11:41), CI of commit 7b50d8a (12:17 to 12:31), and two database queries of one thread.

The run rebuilt the databases of route 7 (runs/top_eco_5) exactly: every saved stage database of the
bank and the top, the bank's three timing views and netlists, and the top's route and ECO databases have
the same checksums as in the work area of that record (the SPEF files differ only in their date line).

Stage times
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Stage
     - Ended
     - Time
   * - bank synthesis, floorplan, placement, tree
     - 11:00:40
     - 8 min 24 s
   * - bank global and detailed route (6 threads)
     - 12:00:01
     - 59 min 21 s, detailed route 54 min 49 s
   * - bank final stage and its three timing views, one session a corner
     - 12:02:56
     - 2 min 55 s
   * - bank sign-off, beside the top's flow
     - 12:08:52
     - 5 min 56 s
   * - top synthesis, floorplan, placement, tree, global route
     - 12:18:59
     - 16 min 03 s
   * - top detailed route (12 threads)
     - 13:23:04
     - 1 h 04 min 05 s, 1 h 03 min 07 s in the router; 0 violations
   * - first ECO: extraction and repair
     - 13:24:36
     - 1 min 32 s; 33 new or resized cells, 67 nets
   * - first ECO's route, attempt 1
     - 13:46:24
     - stopped with DRT-1231 in its third pass
   * - first ECO's route, attempt 2
     - 14:24:16
     - 37 min 52 s, 8 passes to 0 violations
   * - second ECO: extraction, flat timing at SS, repair
     - 14:28:12
     - 3 min 56 s; 72 new or resized cells, 173 nets
   * - second ECO's route, attempts 1 and 2
     - 14:53:16
     - stopped with DRT-1231 in the first pass of attempt 1 and the third of attempt 2
   * - second ECO's route, attempt 3
     - 15:22:36
     - 29 min 20 s, 7 passes to 0 violations
   * - top final stage: fill, final report, GDS
     - 15:25:01
     - 2 min 25 s
   * - top sign-off, after the bank's (its power and IR take the bank's power from the bank's report)
     - 15:46:48
     - 21 min 47 s
   * - the project's own checks, flat timing and the hand-off views
     - 16:11:01
     - 24 min 13 s; make signoff ended with status 0

Results
-------

.. code-block:: text

   SIGNOFF PASS ldq_bank: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   figures: synth_cells=20570 die_area_um2=6552.8 core_area_um2=6186.6 cell_area_um2=2847.9
     wire_length_um=1.4579e+05 power_mw=52.491 period_ns=1.25 setup_slack_ns=0.04624
     hold_slack_ns=0.005254 timed_endpoints=9640 exceptions=4 excepted_endpoints=8
   SIGNOFF PASS ldq_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   figures: bench_check_latency_cycles=7 bench_insert_rate=3 bench_check_rate=3
     bench_same_set_interval_cycles=1 synth_cells=17636 die_area_um2=68826 core_area_um2=68826
     cell_area_um2=3015.9 wire_length_um=4.1364e+05 power_mw=427.68 period_ns=1.25
     setup_slack_ns=0.007054 hold_slack_ns=0.006946 timed_endpoints=10358 exceptions=12
     excepted_endpoints=1540 max_delays_ns=1.25

The top's run wrote its figures to runs/signoff.csv with ``--record``; the file came out equal to the one
committed from runs/top_eco_5. Sign-off's notes are those of runs/top_eco_5: the drc deck ran on 140 of the
top's 700 windows, lvs traces metal to the cells' pins without extracting devices, and each bank counts
with the 52.49 mW of its own run.

The project's own checks, in the order that ``make -k signoff-top signoff-own handoff`` ran them:

.. code-block:: text

   clock_report: slow: registers 2146 latency 206.4/223.8/252.8 skew 46.5; macros 16 ...; worst slew 56.8 at macro_clock_buffer_2/Y (buffer); 0 of 3800 pins over 60
   clock_report: typical: ... worst slew 41.4 at macro_clock_buffer_2/Y (buffer); 0 of 3800 pins over 60
   clock_report: fast: ... worst slew 37.7 at macro_clock_buffer_0/A (buffer); 0 of 3800 pins over 60
   clock_report: slow clk: registers 1792 latency 498.9/517.6/566.1 skew 67.2; ... worst slew 56.6 at clkbuf_leaf_22_clk_spine_regs/A (buffer); 0 of 2706 pins over 60
   clock_report: typical clk: ... worst slew 50.1 at clkbuf_leaf_22_clk_spine_regs/A (buffer); 0 of 2706 pins over 60
   clock_report: fast clk: ... worst slew 48.0 at clkbuf_leaf_22_clk_spine_regs/A (buffer); 0 of 2706 pins over 60
   clock_report: slow, typical, fast rp_clk: 0 of 98 pins over 60 (worst 41.6, 27.5, 21.2)
   ir_top: VDD worst 5.28 mV (0.754% of 0.7 V, limit 1.50%) at bank straps of u_bank5 at (195.5400, 1.6110) um: pass
   ir_top: VSS worst 5.19 mV (0.742% of 0.7 V, limit 1.50%) at bank straps of u_bank0 at (69.5280, 137.1690) um: pass
   check_macros: PASS, 74 files name no macro beyond fakeregfile_32x46
   check_floorplan: pass (bank: outline, utilisation 55.2%, macros, rows, pins, layers, scan)
   check_vt: ldq_bank 0.3% SLVT, ldq_top 18.1% SLVT: pass
   flat_timing: SS setup WNS 7.1 ps TNS 0.0 ps 0 violating, hold WNS 21.9 ps TNS 0.0 ps 0 violating
   flat_timing: SS signoff setup WNS 7.1 ps, hold WNS 25.8 ps
   flat_timing: FF setup WNS 218.4 ps TNS 0.0 ps 0 violating, hold WNS 6.1 ps TNS 0.0 ps 0 violating
   flat_timing: FF signoff setup WNS 218.4 ps, hold WNS 6.9 ps
   check_top_floorplan: all passed (8 banks fixed in two rows of four, channels 8.640 um, spine 24.300 um, 638 pins placed)
   XPROP PASS (1232 clk cycles, 154 rp_clk cycles, 9832 bank cycles)
   top-ir-planted: pass, the check failed as it must (2.968% on VSS at four times the bank power)
   ldq_bank: 4 chains, 2146 flops, 0 failed
   ldq_top: 40 chains, 19036 flops, 0 failed
   scan-sim-bank-planted: pass, chain 0 failed on its planted invert fault as it must
   scan-sim-top-planted: pass, chain 32 failed on its planted invert fault as it must
   manifest: 22 files listed in build/handoff/MANIFEST

Both GDS files equal those of runs/top_eco_5's work area but for the dates in their library and cell
headers; the layout picture drawn from the final database (``make top-layout-picture``, run beside the
top's sign-off) is the same file as runs/ldq_top_final.png.

What this run does not show
---------------------------

- The run's stage times include other work beside it for its first hour and a half (above); the top's
  detailed route took 1 h 03 min here and 55 min 26 s in runs/top_eco_5, with the same result.
- The ECO routes stopped with DRT-1231 on the same three scan pins as in runs/top_eco_5 and routed on
  the next attempt, as the stage provides; the cause is not found (runs/guards_1).
