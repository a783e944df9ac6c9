Guards of the ECO stages, flat timing and the IR check on planted faults
==========================================================================

Eleven guards of the top's ECO stages, of flat timing's list of bank input drivers and of the IR
check's spread model had not been seen failing on a bad input. Each now has a case that plants the
fault and passes only if the guarded step stops with that guard's error or message:
``make guards-top``, ``make guards-flat`` and ``make guards-ir`` (``mk/guards.mk``, wrappers and the
planting script in ``tests/cases/guards/``). They need a top taken through both ECO stages and are not
part of CI.

Run on commit 525a836 with the targets of this record's commit, on the work area of top route 7
(runs/top_eco_5): the ECO cases on copies of that route's saved stage databases (``route.odb`` for the
first ECO, ``eco.odb`` for the second, the second ECO's placed database and guides for its route), each in
a work area of its own under ``build/guards``; flat timing and the IR check on the final databases. ECO
cases on 2 threads, the route case on 6, beside a ``make signoff`` from an empty ``build/`` that was
building the bank at the time.

Cases and results
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 36 48

   * - Case
     - Fault planted
     - Line that stopped it
   * - ``guard-eco_mode``
     - ``TOP_ECO_ROUTE`` unknown in the first ECO
     - ``[ERROR FLW-0991] eco: TOP_ECO_ROUTE is unknown, not kept or all``
   * - ``guard-eco_guides``
     - the first ECO's guide file emptied after ``write_guides``
     - ``[ERROR FLW-0992] eco: guides found for 0 of 67 changed nets``
   * - ``guard-eco2_mode``
     - ``TOP_ECO_ROUTE`` unknown in the second ECO
     - ``[ERROR FLW-0993] eco2: TOP_ECO_ROUTE is unknown, not kept or all``
   * - ``guard-eco2_guides``
     - the second ECO's guide file emptied after ``write_guides``
     - ``[ERROR FLW-0946] eco2: guides found for 0 of 173 changed nets``
   * - ``guard-eco2_readback``
     - each output delay that the second ECO sets on a bank input, other than its 1000 ps probe,
       applied 3 ps larger
     - ``[ERROR FLW-0950] eco2: u_bank3/ins_tag[4] reads 1.0 ps, not its flat 4.0 ps``
   * - ``guard-eco2_route``
     - the second ECO's detailed route given ``-droute_end_iter 1``; it ran two passes (2,872 and then
       454 violations)
     - ``[ERROR FLW-0947] eco2: 454 routing violations left``
   * - ``guards-flat`` direction
     - the bank netlist's input ``chk_mask`` declared ``inout``
     - ``flat_timing: FAIL SS bank drivers: u_bank7/hold4049/A is not on a net named after an input of u_bank7``
   * - ``guards-flat`` startpoint
     - every path reports ``rst_n`` as its startpoint
     - ``flat_timing: FAIL SS bank drivers: the startpoint rst_n is not among its path's pins``
   * - ``guards-ir`` orient
     - ``u_bank0`` placed R180 in a copy of the database
     - ``ir_top: FAIL u_bank0 is placed R180; the spread model handles R0 and MX``
   * - ``guards-ir`` layer
     - a VDD pin shape on M4 added to the bank's master
     - ``ir_top: FAIL u_bank0/VDD has a pin shape off M5``
   * - ``guards-ir`` flat
     - a VDD pin shape on M5, 4.0 um wide and 0.1 um tall, added to the bank's master
     - ``ir_top: FAIL u_bank0/VDD has a pin shape that is not an upright strap``

Notes
-----

- The first tries of two cases stopped for other reasons and were mended in the cases, not in the
  guarded scripts: the ECO cases first copied ``5_2_route.odb`` from the results folder, which after
  ``top-final`` holds the second ECO's database (the first ECO then found nothing to repair, FLW-0935),
  so the cases now take the saved stage databases; the output delay wrapper first also changed the SDC's
  own delays, which are written with the value ahead of ``-max``, and the SDC stopped loading.
- The flat guard on a bank input's net was first tried with an ``assign`` between ``chk_mask[1]`` and its
  load in the bank netlist. It did not trip the guard: flat timing passed (+7.1 ps at SS) and listed
  92 drivers. Why sta did not see the other net name was not examined; the case now declares the port
  ``inout``.
- The ECO stages repeated their repairs on these inputs at 2 threads: 33 new or resized cells and 67
  nets in the first (route 7: the same), 72 cells and 173 nets in the second (route 7: the same).
- Logs: ``build/guards/*.log``, ``build/guards/*/logs/asap7/ldq_top/base/``, ``build/guards/flat/`` and
  ``build/guards/ir/`` of the work area; not kept in the repository.

Pins that stopped the ECO routes with DRT-1231
----------------------------------------------

Read on route 7's databases (not a guard; the query is below). The three pins that stopped the ECO
routes are ``SI`` of ``u_router.g_store[1].u_queue.g_slot[3].data_q[56]`` (first ECO), ``SE`` of
``u_router.u_snoop_queue.head_stamp[2]`` and ``SI`` of ``u_router.g_store[0].u_queue.valid[0]`` (second
ECO). All three cells are ``SDFHx1_ASAP7_75t_L`` in R0, and two stand at the same x (80.352 um). No
cell within 1.5 um to either side and 0.3 um above or below any of them was added, removed, resized or
moved between the routed database and the placed database of the ECO whose route it stopped (28, 24
and 26 neighbours, the same in both), so new ECO cells beside the pins do not explain the stops. The
router's pin access before its first pass reported no pin without an access point
(``#stdCellPinNoAp = 0``), and the stops came in its first or third pass. The cause is still not found.

.. code-block:: tcl

   # A=routed database, B=ECO's placed database; prints each cell and its neighbours in both
   proc info_of {odb names} {
     set db [odb::dbDatabase_create]
     odb::read_db $db $odb
     set block [[$db getChip] getBlock]
     foreach name $names {
       set inst [$block findInst $name]
       set bb [$inst getBBox]
       puts "$name [[$inst getMaster] getName] [$inst getOrient] [$inst getLocation]"
       set x0 [expr {[$bb xMin]-1500}]; set x1 [expr {[$bb xMax]+1500}]
       set y0 [expr {[$bb yMin]-300}]; set y1 [expr {[$bb yMax]+300}]
       foreach other [$block getInsts] {
         set ob [$other getBBox]
         if {[$ob xMax] > $x0 && [$ob xMin] < $x1 && [$ob yMax] > $y0 && [$ob yMin] < $y1 && $other ne $inst} {
           puts "   nb [$other getName] [[$other getMaster] getName] [$other getOrient] [$other getLocation]"
         }
       }
     }
   }
   set names [list {u_router.g_store\[1\].u_queue.g_slot\[3\].data_q\[56\]$_DFF_P_} \
     {u_router.u_snoop_queue.head_stamp\[2\]$_DFFE_PP_} {u_router.g_store\[0\].u_queue.valid\[0\]$_SDFF_PN0_}]
   info_of $::env(A) $names
   info_of $::env(B) $names

Run with ``openroad -no_init -exit`` on ``build/top/route.odb`` against
``results/asap7/ldq_top/base/5_4_eco_placed.odb`` and ``5_5_eco2_placed.odb`` of the work area.
