Top IR drop at the banks: the bank's current along its straps, and a new top grid
=================================================================================

The IR row of the top's sign-off had stood open as a fault of the analysis ('tool:'): sign-off draws a
bank's current at the centres of the bank's M5 pin straps, and the project's check, which took those
straps as ideal, read 1.07% and 1.14% at the bank pins. This record is the retry of that row on the
final database of runs/top_eco_4 (commit 392982e), a third model in the project's check that spreads
each bank's current along its straps, and the top grid that this model led to (commit 387de7d). The
grid variants were judged on scratch copies of that final database only; the top built with the new
grid is in the record of its own run.

Retry of the row
----------------

``signoff run signoff/ldq_top.toml --only ir`` (sign-off 1.6d, 4 cores, 157 s) on the final database:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 157 s
         fail drop/VSS: 2.8306 % (at most 1.5), 19.8 mV at u_bank7 (432.509, 20.239)
         fail drop/VDD: 3.0966 % (at most 1.5), 21.7 mV at u_bank2 (309.626, 117.909)
         note: static, with ideal supplies: VSS over its 20 pin shapes on M9; VDD over its 20 pin shapes on M9

The figures are those of the last two runs.

Three models of a bank
----------------------

OpenROAD's PSM, which both sign-off's analysis and the project's check call, draws an instance's
current at one node for each supply terminal and ties that node to the centre of every pin shape of
the terminal (``IRNetwork::generatePolygonsFromITerms`` and ``TermConnection`` in
``src/psm/src/ir_network.cpp``, read for this record). A bank's supply pins are its M5 straps, 0.12 um
wide: on VDD 42 straps from y = 1.071 to 56.169 um and 29 from 39.864 to 55.32 um, on VSS 42 from 1.057
to 56.18 um and 31 from 40.632 to 56.088 um (bank view, R0). The check, ``make top-ir``, now has three
models (``TOP_IR_BANK_PINS``):

- ``kit``: the bank as PSM draws it, each bank's 75 mA at the straps' centres.
- ``ideal``: the straps at 1e-4 of their resistance, as the bank's own analysis feeds them. This was the
  check's model until this record. It also joins the top's M6 straps over a bank without resistance,
  and it hides a strap's own length.
- ``spread`` (new, now the default): the bank's supply terminals are taken off the nets, its straps are
  drawn as the top's own M5 wires at the kit's resistance, and the bank's power is drawn by current
  sinks along them, one every 1.08 um (40,992 sinks), each strap's share in proportion to its length.
  The drop is judged at the worst sink, so it includes the straps. It leaves out the bank's rails
  below the straps, which join the straps to one another; all straps of a bank end at the same heights,
  so those rails carry little between them.

On the final database (extracted parasitics, default activity for the top's cells):

.. code-block:: text

   model    VDD worst at the banks         VSS worst at the banks
   kit      21.34 mV (3.049%) u_bank2      19.27 mV (2.753%) u_bank7
   ideal     7.50 mV (1.072%) u_bank2       8.01 mV (1.144%) u_bank4
   spread   20.13 mV (2.876%) u_bank1      24.60 mV (3.515%) u_bank4

The kit model comes within 0.1 point of sign-off. The spread model agrees with it, so sign-off's figure
is not a fault of its analysis: the 'tool:' reason was wrong, and the ideal model had hidden the drop.
In the spread model the median sink of a bank reads 9.8 to 10.0 mV on VDD and 8.7 to 10.1 mV on VSS, and
the worst sinks are at the straps' ends: on VDD at the top 12 um of the north banks (R0), on VSS at the
bottom 20 um of the south banks (MX). There a VDD strap ends 7.6 um beyond the last M6 strap of its net,
and a VSS strap 8.6 um where the M6 strap at 1.0 um, which overlaps the bank's VSS straps by 87 nm, has
no via to it (the floorplan's grid step removed 28 such vias a south bank, PDN-0195), so the current of
that length runs along the 0.12 um strap alone.

With a scratch copy of ``scripts/ir_top.tcl`` that sets chosen layers to no resistance, the spread model
took the worst drop from 20.13 and 24.60 mV to 13.27 and 11.97 mV with M5 at none, 12.61 and 14.97 mV with
M6 at none, and 12.62 and 13.15 mV with M7 to M9 at none: each of the three parts carries about a third.

Grid variants
-------------

Each variant is the final database with the grid ripped up (``pdngen -ripup``) and built again from
``flow/top/pdn.tcl`` with the changes listed. New straps overlap signal wires of the routed top, so
these databases serve the supply analysis only. The check (same scratch copy, no layer changed):

.. code-block:: text

   variant  M6 over the banks        M8 pair   M9 pair    spread VDD / VSS     kit VDD / VSS
   as built 8.64 um, VSS at 1.0      21.6 um   24.576 um  2.876% / 3.515%      3.049% / 2.753%
   A        4.32 um, VSS at 1.62     21.6      24.576                          2.430% / 2.010%
   B        8.64 um + a pair at      21.6      24.576                          2.654% / 2.247%
            the centres
   C        4.32 um, VSS at 1.35     21.6      24.576     1.992% / 1.560%
   F        8.64 um, VSS at 1.0      7.2       8.192      2.271% / 2.558%
   E        4.32 um, VSS at 1.35     10.8      12.288     1.125% / 0.888%      1.481% / 1.369%
   G        4.32 um, VSS at 1.35     7.2       8.192      0.754% / 0.742%      1.175% / 1.206%

The ``ideal`` model read 0.791% and 0.776% on A and 1.063% and 1.104% on B. With M6 at 4.32 um and the
VSS straps 1.35 um above a bank's lower edge (VDD 2.16 um above each), no strap end lies more than
4.1 um beyond a strap of its net in either orientation, and the full straps' centres lie within 1.4 um of
one. M8 and M9 carry no signal (Requirements, section 2), so their density costs the top no track; the
M6 straps over the banks take 13% of that layer there in place of 7%, strap widths alone. The top's own
cells read 0.93% on both rails in G (default activity), against 1.39% and 1.47% as built.

A and B were also put through copies of the IR scripts that sign-off had written for the retry above
(2.47% and 2.08% for A, 2.70% and 2.33% for B); such copies are no sign-off, and their figures are not
used.

Outcome
-------

Variant G is the top's grid from commit 387de7d: its lumped figure, the model that sign-off uses, read
1.18% and 1.21%, and the spread model 0.75% and 0.74%, both under the top's 1.5% share. The top built on
it (runs/top_eco_5) reads the same: sign-off 1.18% on VDD and 1.21% on VSS (8.5 mV), IR passing, and the
project's check 0.75% and 0.74%. The IR row has been removed from the pending list. The ``ideal`` model
stays in the check as an option only.
