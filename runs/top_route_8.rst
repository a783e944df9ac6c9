Top route 8: the top on bank views with check tables over input transition
============================================================================

Commit cddea39, built target by target in one work area from an empty ``build/``: the bank (identical
to bank route 4, ``cts.odb`` 6e68439796b223cfe6e493a073f8fdf0), its views, and the top from synthesis.

Cause
-----

Until release 2.0 the bank's views were written at an ideal input edge, so each input's setup and hold
check was one value taken at 0 ps. The top reached the bank's pins with edges of up to 295 ps at SS,
and only flat timing saw what a slow edge costs inside the bank. The second ECO patched it pin by pin with
output delays calibrated to flat slack.

Change
------

- ``flow/bank/abstract.tcl`` writes one model per input transition (5, 20, 40, 70, 110 and 160 ps on the
  data inputs, none on ``clk``), and ``flow/bank/view_tables.py`` joins them into check tables over
  ``constrained_pin_transition``. It fails on models that differ anywhere but in their check values
  (``make view-tables-planted``, in CI). The six models differ only in the checks, so the output arcs do
  not depend on the input edge.
- Each data input carries ``max_transition``: 150 ps at SS, 130 ps at TT and 110 ps at FF in this run.
- The top's hand-off Liberty is written with the constraints' ``BUFx2_ASAP7_75t_L`` on its data inputs and
  no driver on its clock ports.

What the tables hold (bank route 4, SS): against a 5 ps edge, a 70 ps edge costs 20.0 to 21.4 ps of setup
and a 160 ps edge 37.2 to 40.3 ps over the 326 setup tables; the hold checks move by as much the other
way. A table and the flat netlist of a small test block agreed within 0.5 ps at interpolated edges.

Results
-------

Bank input transitions (``scripts/bank_input_slews.tcl``), 1,344 data inputs, global-route parasitics:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - At global route
     - Release 2.0 tree, rebuilt here
     - Top route 8
   * - Setup at SS through the views
     - +20.0 ps (ideal-edge views)
     - +28.3 ps (tables)
   * - Hold at FF through the views
     - +1.8 ps
     - +0.5 ps
   * - Inputs over 60 ps at SS
     - 660
     - 406
   * - Inputs over 150 ps at SS
     - 58
     - 0
   * - Worst input at SS
     - 295.3 ps (``u_bank4/chk_valid``)
     - 107.4 ps (``u_bank5/ins_age[10]``)
   * - Worst input at FF
     - 139.4 ps
     - 101.6 ps (``u_bank6/ins_set[2]``)
   * - Overflow
     - 0
     - 0

Route 7's databases are not on this machine, so the release 2.0 tree's figures come from its rebuild
through global route (runs/rebuild_2_0), whose global route reads the figures recorded for route 7. By pin group, at
SS (median, 90th percentile and worst, ps):

.. list-table::
   :header-rows: 1
   :widths: 16 12 36 36

   * - Group
     - Pins
     - Release 2.0 tree, global route
     - Top route 8 after its first ECO, extracted
   * - ``chk_*``
     - 496
     - 59.4, 109.1, 295.3
     - 45.1, 82.9, 113.4
   * - ``flush_*``
     - 104
     - 79.4, 129.5, 216.3
     - 42.2, 75.6, 99.4
   * - ``ins_*``
     - 592
     - 57.2, 126.0, 226.5
     - 46.6, 79.0, 115.1
   * - ``ret_*``
     - 104
     - 51.7, 102.1, 174.6
     - 45.7, 74.3, 107.7
   * - ``rst_n``
     - 8
     - 52.4, 79.5, 95.2
     - 38.4, 76.8, 83.7
   * - ``scan_*``
     - 40
     - 41.3, 99.5, 125.6
     - 22.2, 40.2, 48.2

At FF the release 2.0 tree's worst was 139.4 ps and route 8's is 83.2 ps.

At placement the release 2.0 tree still had broadcast nets at up to 911 ps at SS (``ret_age``), which the
tree stage's repair took down later. With the limit in the views the placement's repair already held
every bank input to 117.5 ps.

::

   [INFO DRT-0199]   Number of violations = 0.       (14 passes, 1 h 25 min 52 s on 12 threads, other work beside)
   Total wire length = 412720 um.
   [INFO FLW-0931] eco before: setup 16.3 ps, hold -0.5 ps, 9 clock pins over 57 ps
   [INFO FLW-0933] eco: 17 new or resized cells, 34 nets to route again

The first ECO's session read +16.3 ps of setup before repair, where route 7's read +7.6 ps. It inserted
five hold buffers (hold -3.6 ps to +5.1 ps in its session), stepped up one clock buffer, found no setup
violation, and routed its 34 nets in one attempt in 46 min 56 s. None of the DRT-1231 stops of routes 6
and 7 occurred, so this run says nothing new about their cause.

::

   [INFO RSZ-0098] No setup violations found
   [INFO FLW-0933] eco: 17 new or resized cells, 34 nets to route again
   5_4_eco_route: routed in attempt 1

After the first ECO, on its extraction (``flow/top/eco2_extract.tcl``) and the flow's constraints, the
worst bank input is 115.1 ps at SS and 83.2 ps at FF, and 401 of the 1,344 are over 60 ps at SS.

Views against flat timing
-------------------------

``make views-flat`` on the first ECO's netlist and extraction (``5_5_eco2_in.v`` and ``.spef``, the
sign-off constraints ``constraints/ldq_top_func.sdc``) fails at both judged corners:

::

   flat_timing: SS setup WNS 9.1 ps TNS 0.0 ps 0 violating, hold WNS 20.1 ps TNS 0.0 ps 0 violating
   views_flat_compare: gap views - flat (ps): largest +21.2, 90% +11.2, median +8.9, 10% +7.3, smallest +5.9
   views_flat_compare: FAIL SS setup: 1304 of 1304 bank inputs read more than 5 ps above flat timing through the views (largest +21.2 ps at u_bank2/flush_age[7])
   flat_timing: FF setup WNS 253.3 ps TNS 0.0 ps 0 violating, hold WNS -6.6 ps TNS -29.4 ps 7 violating
   views_flat_compare: gap views - flat (ps): largest +14.8, 90% +13.8, median +12.2, 10% +11.0, smallest +10.3
   views_flat_compare: FAIL FF hold: 1336 of 1336 bank inputs read more than 5 ps above flat timing through the views (largest +14.8 ps at u_bank4/ins_tag[4])

.. list-table:: Views minus flat slack at the bank inputs (ps)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Views, top
     - SS setup, largest
     - SS setup, median
     - FF hold, largest
     - FF hold, median
   * - Ideal edge (release 2.0's way), estimated top of the release 2.0 tree
     - +64.4
     - +25.4
     - +12.7
     - +5.1
   * - Tables, the same estimated top
     - +21.3
     - +8.4
     - +16.4
     - +13.2
   * - Tables, top route 8 after its first ECO, extracted
     - +21.2
     - +8.9
     - +14.8
     - +12.2

The tables removed most of the setup gap and its spread, and the gap that is left is nearly the same at
every pin. ``write_timing_model`` writes check values without the bank's 5% cell and net derates, which
the bank's constraints set and flat timing applies inside the bank, and the top's 10% derate on the view
touches its delay arcs only, not its checks. On one pin the view's setup at a 148.5 ps edge was 72.81 ps,
and the same path in the bank read 72.8 ps without the derates and 92.3 ps with them. With flat timing's
derates on the bank cells and nets removed, the estimated top's gaps became -5.0 to -17.4 ps at SS setup
and +2.1 to +7.3 ps at FF hold. The rest comes from the view's ideal edge at ``clk``, where the top's tree
gives about 25 ps at SS. The first is to be fixed in the views; the second needs a measured allowance or
a second table axis.

The flat hold misses at FF after the first ECO are seven scan shift paths inside the top (``u_regport``
counters into the ``SI`` pins of ``u_regport`` and ``u_merge`` registers), which the first ECO's session
read at +5.1 ps before its route. The second ECO exists to repair such moves.

Views with derated checks
-------------------------

After this run the views take each check value from the bank's timer with its derates
(``flow/bank/view_checks.tcl``): at a zero input delay on every data input and no clock uncertainty,
setup is the period less the setup slack and hold the negated hold slack, for each data edge and
transition. The same values without derates equal the models' on every pin and edge at SS, TT and FF
(within 0.000 ps), which the join requires (``make view-tables-planted`` plants a check 0.1 ps off). The
derates move the setup checks by +13.1 to +25.8 ps at SS and +7.6 to +14.4 ps at FF, and the hold checks
by +13.3 to +16.8 ps and +7.7 to +9.4 ps. ``write_timing_model`` also leaves out the clock uncertainty:
with it kept, setup read 35 ps and hold 10 ps off.

``make views-flat`` on the estimated top of the release 2.0 tree (its clock-tree database with
placement parasitics, the routed bank):

.. list-table:: Views minus flat slack, estimated top (ps)
   :header-rows: 1
   :widths: 28 24 12 12 12 12

   * - Check
     - Views
     - Largest
     - Median
     - Smallest
     - Over 5 ps
   * - SS setup
     - tables without derates
     - +21.3
     - +8.4
     - -1.7
     - 1,262 of 1,304
   * - SS setup
     - derated tables
     - -4.7
     - -7.6
     - -17.4
     - 0
   * - FF hold
     - tables without derates
     - +16.4
     - +13.2
     - +9.9
     - 1,336 of 1,336
   * - FF hold
     - derated tables
     - +7.5
     - +4.7
     - +2.2
     - 668 of 1,336

The hold residue follows the clock edge at each bank's ``clk``: 13.6 ps at FF at banks 1, 2, 5 and 6
(median gap +3.1 ps) and 27 to 29 ps at banks 0, 3, 4 and 7 (+6.4 to +7.0 ps). Given those edges at its
``clk``, the bank's own session moves every input's hold slack by +3.4 and +6.5 ps at FF and its setup
slack by -3.1 and -5.9 ps, which accounts for nearly all of the hold residue and most of the setup
pessimism. The remaining 1 to 2 ps, and setup gaps down to -17.4 ps in ``u_bank4``, were not explained.
The views therefore take the clock's transition at ``clk`` as a second table axis (0, 20, 40 and 60 ps,
``related_pin_transition``), the timer giving each check at each pair of transitions. Only the point at
the ideal clock edge can be compared with a model.

Views against flat timing on route 8's layout
---------------------------------------------

``make views-flat`` on the first ECO's netlist and extraction with each generation of views, the flat
side being the same run:

::

   tables over the data transition:   SS setup largest +21.2, median +8.9, smallest +5.9   FAIL 1304 of 1304
                                      FF hold  largest +14.8, median +12.2, smallest +10.3 FAIL 1336 of 1336
   with the bank's derates:           SS setup largest -4.7,  median -6.0,  smallest -8.1  pass
                                      FF hold  largest +6.4,  median +4.0,  smallest +2.5  FAIL 385 of 1336
   with the derates and clock edge:   SS setup largest +2.4,  median +1.2,  smallest +0.2  pass
                                      FF hold  largest +1.3,  median +0.1,  smallest -0.6  pass

   views_flat_compare: pass SS setup: the views read at most 2.4 ps above flat timing at 1304 bank inputs (tolerance 5 ps)
   views_flat_compare: pass FF hold: the views read at most 1.3 ps above flat timing at 1336 bank inputs (tolerance 5 ps)

These views were written from the same bank into a scratch folder and not used to build route 8, whose
own views are the first row. The views' output arcs stay at an ideal clock edge and are not judged here.

Not run
-------

The second ECO, the final stage, sign-off and the rest of the own checks were not run on route 8. Its
views are superseded: the limits are now 150 ps at every corner, and the checks carry the bank's derates
and the clock's transition, so the next top is built from synthesis again.

Trial on the present views
--------------------------

Commit e5b380f, the same bank, its views written again (derated checks over both transitions), and the
top from synthesis through global route in a scratch area. Global route has no overflow. Through the
views it reads +12.8 ps of setup at SS (route 8: +28.3 ps on views without the derates) and +0.5 ps of
hold at FF with the flow's constraints. The worst bank input is 124.8 ps at SS (430 of 1,344 over 60 ps)
and 88.8 ps at FF. Nothing beyond global route was run.
