Top IR drop at the banks: the lumped bank current and two grid variants
======================================================================

The IR row of the top's sign-off is open with a reason that starts with 'tool:'. This record is the
retry of that row on the final database of runs/top_eco_4 (commit 392982e), the project's own check
run in both of its models, and two variants of the M6 straps over the banks, judged by the same check
on scratch databases. Nothing here changed the flow.

Retry of the row
----------------

``signoff run signoff/ldq_top.toml --only ir`` (sign-off 1.6d, 4 cores, 157 s) on the final database:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 157 s
         fail drop/VSS: 2.8306 % (at most 1.5), 19.8 mV at u_bank7 (432.509, 20.239)
         fail drop/VDD: 3.0966 % (at most 1.5), 21.7 mV at u_bank2 (309.626, 117.909)
         note: static, with ideal supplies: VSS over its 20 pin shapes on M9; VDD over its 20 pin shapes on M9

The figures are those of the last two runs. The row stays open.

How the analysis draws a bank
-----------------------------

OpenROAD's PSM, which both sign-off's analysis and the project's check call, draws an instance's
current at one node for each supply terminal and ties that node to the centre of every pin shape of
the terminal (``IRNetwork::generatePolygonsFromITerms`` and ``TermConnection`` in
``src/psm/src/ir_network.cpp``, read for this record). A bank's supply pins are its M5 straps, 0.12 um
wide: on VDD 42 straps from y = 1.071 to 56.169 um and 29 from 39.864 to 55.32 um, on VSS 42 and 31
(bank view, LEF). The top crosses them with M6 straps, 0.288 um wide, a VDD and a VSS strap every
8.64 um. The bank's 52.5 mW (75 mA) therefore enters each strap at the nearest M6 crossings and runs
along the strap to its centre: for ``u_bank2`` the full straps' centres lie 2.62 um from the nearest VDD
crossing. In the bank the current enters the straps along their whole length from the rails and the
register files' pins below, so the drop along a strap between two crossings is that of a distributed
load, about λ·r·p²/8 = 19.3 uA/um x 3.86 ohm/um x (8.64 um)² / 8 = 0.7 mV (0.1%), with λ a strap's
share of the bank's current over its length and r the strap's resistance at the kit's 0.463 ohm a
square. That estimate is a hand calculation, not a run.

The project's check, ``make top-ir``, draws the same power in two models (``TOP_IR_BANK_PINS``): ``kit``
keeps M5 as it is, which is the lumped model above, and ``ideal`` (the default) takes the bank's M5
straps as ideal, as the bank's own analysis takes them, so that its figure ends at the bank's pins.
Both were run on the final database (``make top-ir TOP_IR_BANK_PINS=... TOP_IR_THREADS=2``, extracted
parasitics, default activity):

.. code-block:: text

   model   VDD at the bank pins        VSS at the bank pins
   kit     21.34 mV (3.049%) u_bank2   19.27 mV (2.753%) u_bank7
   ideal    7.50 mV (1.072%) u_bank2    8.01 mV (1.144%) u_bank4

The kit model comes within 0.1 point of sign-off's figures, so the difference between the two models,
14 mV on VDD and 11 mV on VSS, is the lumped current running along the M5 straps.

Two variants of the M6 straps over the banks
--------------------------------------------

Two scratch copies of the final database had the grid rebuilt by ``pdngen -ripup`` and the top's
``flow/top/pdn.tcl`` with only the bank grid's M6 straps changed:

- A: a VDD and a VSS strap every 4.32 um (``-spacing 1.872 -pitch 4.32 -offset 1.62``), which puts a VSS
  strap 1.08 um below and a VDD strap 1.08 um above the full straps' centres. Twice the M6 straps over
  the banks. pdngen reported 124 places where a strap only grazes the end of a bank strap on VSS
  (PDN-0110, no via).
- B: the present straps, plus one pair at the full straps' centres (VSS 0.3 um below, VDD 0.3 um above).

The new straps overlap signal wires of the routed top, so these databases serve the supply analysis
only. The project's check on them:

.. code-block:: text

   variant  model   VDD at the bank pins        VSS at the bank pins
   A        kit     17.01 mV (2.430%) u_bank2   14.07 mV (2.010%) u_bank4
   A        ideal    5.54 mV (0.791%) u_bank2    5.43 mV (0.776%) u_bank4
   B        kit     18.58 mV (2.654%) u_bank2   15.73 mV (2.247%) u_bank7
   B        ideal    7.44 mV (1.063%) u_bank2    7.73 mV (1.104%) u_bank4

Twice the straps take 0.6 (VDD) and 0.7 (VSS) point off the lumped figure and leave it 0.5 to 0.9 point over the
1.5% share, with 13% of the M6 over the banks under straps in place of 7% (strap widths alone). The
pair at the centres takes 0.4 (VDD) and 0.5 (VSS) point off. The same two databases were also put through copies of
the IR scripts that sign-off had written for the retry above (2.47% and 2.08% for A, 2.70% and 2.33%
for B); such copies are no sign-off, and their figures are not used.

Conclusion
----------

The lumped model puts 65% (VDD) and 58% (VSS) of the figure on the banks' own M5 straps, a drop that in
the bank is that of a load spread along them (about 0.1%). A grid denser over the banks lowers the
lumped figure without bringing it under the share, and would cost the top a new floorplan and route, so
the grid is kept and the row stays open as a fault of the analysis. The project's check stands in at
the bank pins, and adds nothing for the straps themselves: with the hand estimate above, the drop to
the middle of a bank strap is about 1.2% on VSS.
