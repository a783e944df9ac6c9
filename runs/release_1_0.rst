Release 1.0: make signoff of commit 328e1f8
============================================

Release 1.0 is commit 328e1f8. Its ``make signoff`` ran in a fresh clone with ``build/`` a link to a
new folder. The run took two attempts, and the record gives both, since the second did not start from an
entirely empty folder.

How it ran
----------

The first attempt was ``make -k signoff`` of commit 086fa98 from an empty build folder. It built the bank
from synthesis to its views, and the bank's sign-off passed (30 checks). The top was then synthesised on
the placed bank's early abstract, not on the routed bank's views, because the makefile picks the bank's
views only if they exist when make starts. Its repair after the tree read -1,780 ps of setup into
``u_bank3``, and the run was stopped there. Commit d90900e makes ``make signoff`` build the bank's views in
a make of its own before everything else, and commits up to 328e1f8 put the tree stage's files back to
those of top route 4, so that the bank's stages kept their stamps.

The second attempt, ``make signoff`` of commit 328e1f8, ran in the same build folder after its ``top``
and top sign-off folders were removed. The bank's inputs are the same in both commits, so the bank's
stages were kept from the first attempt, except its tree stage, which ran again because the stopped run
had removed its stamp. It wrote the same database as before, byte for byte. Everything of the top, both
sign-off runs, the project's own checks and the hand-off views ran from nothing in 2 h 26 min.

.. code-block:: text

   bank-synth: inputs unchanged, build/bank/synth.odb kept
   bank-place: inputs unchanged, build/bank/place.odb kept
   bank-cts: (ran again) build/bank/cts.odb md5 6e68439796b223cfe6e493a073f8fdf0, as in bank route 4
   bank-route: inputs unchanged, build/bank/route.odb kept

The rebuilt bank equals bank route 4: the same netlist, DEF and three timing views (identical checksums).
The rebuilt top equals top route 4: its detailed route took the same 16,583, 4,564, 4,216, 570, 208 ...
violations through its iterations to 0, and sign-off read the same figures.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Step
     - Result
     - Figures
   * - ``signoff run signoff/ldq_bank.toml``
     - SIGNOFF PASS
     - 30 passed, frozen, antenna, rebuilt and levels not applicable; setup +46.2 ps, hold +5.3 ps,
       power 52.49 mW, IR within the bank's share
   * - ``signoff run signoff/ldq_top.toml``
     - SIGNOFF OPEN
     - 27 passed; open: ir, slack, clocks, electrical (all in the pending list); setup +2.7 ps, hold -22.0 ps
       at FF, wire 422,920 um, power 428 mW; drc, lvs, routing, levels, faults (4 of 4) and record pass
   * - ``bank-clock-report``
     - pass
     - every corner done
   * - ``top-clock-report``
     - FAIL
     - 421 clock tree pins over 60 ps at TT, worst 195.7 ps at ``clkbuf_leaf_29_clk_spine_regs/A``
       (pending row ``top-clock-report``)
   * - ``top-ir``
     - pass
     - 1.07% on VDD at ``u_bank2``'s pins, 1.14% on VSS at ``u_bank4``'s
   * - ``xprop``
     - XPROP PASS
     -
   * - ``check-macros``, ``check-floorplan``, ``check-top-floorplan``
     - pass
     - 64 files name no macro beyond ``fakeregfile_32x46``; every floorplan item passes
   * - ``check-vt-bank``, ``check-vt-top``
     - pass
     - SLVT share 0.3% and 17.6%
   * - ``flat-timing``
     - FAIL
     - SS setup -17.0 ps (3 paths into ``u_bank7``), FF hold -22.0 ps (71 endpoints)
   * - ``scan-sim-bank``, ``scan-sim-top``
     - SCAN PASS
     - 4 chains of 2,146 flops; 40 chains of 19,036 flops
   * - ``handoff``
     - pass
     - 22 files in the MANIFEST, every LEF, pin order and SDC check of the delivery passes

``make signoff`` ended with exit status 2, from ``top-clock-report`` and ``flat-timing``. Both misses are
known, and the figures of the README's table agree with those printed here.

.. code-block:: text

   SIGNOFF PASS ldq_bank: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF OPEN ldq_top (not signed off): 27 passed; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt
   check_sdc: pass ldq_top_func.sdc: 1270 port delays, all with a reference pin; worst slack max 2.67, worst slack min 12.12
   check_lef: pass ldq_top: 638 signal pins as in the pin table, VDD 20 and VSS 20 straps on M9, 358 edge slivers on other layers, obstructions present
   manifest: 22 files listed in build/handoff/MANIFEST

Release bars
------------

``signoff run --release`` then ran at both levels on the same build, each into a folder of its own.

.. code-block:: text

   ldq_bank: SIGNOFF PASS ldq_bank: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   ldq_top:  SIGNOFF FAIL ldq_top (not signed off): 27 passed; failed: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt

With ``--release`` nothing may be open, so the top fails on exactly the items that its pending list holds.

Not run in this record: the function checks of route 5 and any drc beyond the deck's sampled windows
(140 of 700 at the top, 36 of 72 in the bank).
