Top route 2: the first routed top, to GDS and through sign-off
==============================================================

Route 2 took the saved global route of top route 1 (commit ebe74b6, bank views of commit c0b8112)
through detailed routing with the router capped at 21 iterations, then the final stage and GDS,
in a work area of its own (6 threads, OR_SEED 1). The router repeated route 1 exactly, iteration
by iteration, and stopped with 36 violations after 2 h 38 min; the final stage and GDS took 5
minutes. Sign-off ran with the c0b8112 bank's views and GDS
(``-D bank_views=... -D bank_gds=... -D top_results=...``), every check except drc in one run and
drc in a run of its own.

The bank in this top is the one of bank route 1, not the current bank. The result shows every
class of miss at the top, and the next top is being built on the bank of route 4.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - slack
     - setup -70.5 ps at SS (123 of 5,059 endpoints, -2.02 ns in all), worst from an insert skid
       stamp register to ``u_bank7/ins_age[10]``; hold -7.7 ps at SS, -7.1 ps at FF on three
       snoop address inputs
     - at global route setup read +0.29 ps, and extraction lost the rest on the long insert wires
       to the east banks; the input hold misses have no repair margin at the ports
   * - electrical
     - 120 pins over 0.32 ns at SS (worst 0.415 ns); ``scan_out[33]`` and ``scan_out[39]`` without
       a port buffer
     - repair at global route to the full slew limit (the bank needed 20% margin as well)
   * - routing, lvs
     - 36 router violations: 13 shorts and 23 spacing and end-of-line misses on M2 and M3, all in
       the spine between x = 210 and 290 um, and one at x = 13.9 um
     - the router was stopped; the same places held the last violations of route 1
   * - ir
     - 2.32% on VDD and 2.00% on VSS against the top's 1.5% share, in the spine
     - not analysed yet; the spine's M1 and M2 rails are fed only from the M7 straps, a pair
       every 12.3 um
   * - crossings
     - 32 scan inputs to the banks' chains unlisted in the functional mode
     - now listed as static, since scan_en is held low in that mode
   * - levels
     - the bank's GDS has no passing sign-off run of its own
     - the c0b8112 bank was open on four items
   * - faults
     - two planted faults could not run (no ``build/top/final.odb``, and top-synth in the copy)
     - the run judged a top outside ``build/top``
   * - drc
     - run separately, see below
     -
   * - all others
     - pass: placement, grid, size, structure, design, equiv, rtl, parasitics, corners, macros,
       clocks (clock slew 47.6 ps), constrained, exceptions, sdc, power (7.0 mW), coverage (100%
       and 100%), bench, gatesim, mutants (96.7%, control 95.0%), goals
     -

The project's own checks on the final databases:

.. code-block:: text

   clock_report: typical clk: registers 1792 latency 347.6/374.0/398.5 skew 50.9; blocks 8 arrival
     194.4/211.5/229.4, inside 347.6/364.8/382.7; worst slew 88.9 at clkbuf_leaf_4_clk/A (buffer); 26 of 2814 pins over 60
   clock_report: slow clk: worst slew 118.8 at clkbuf_0_clk/A (buffer); 42 of 2814 pins over 60
   check_vt: SLVT 3292 of 21602 cells, 15.2% (at most 25%)
   scan shift: 40 chains, 18652 flops, 0 failed (bank of c0b8112, both final databases)

The clock report fails at TT (26 clk pins and one rp_clk pin over 60 ps). The worst pins are the
root buffer's input, on the 90 um net from the clk port down the centre channel, and the inputs
of leaf buffers on long spine nets. The next top puts a buffer beside each clock port in a short
row of the channel (flow/top/clock_ports.tcl) and pads every cell by a site for the spine's pin
access.

A route ECO was tried and dropped: after destroying the wires of the 1,381 nets within 1.5 um of
the 36 violations, ``detailed_route`` routed every net again from its guides (the region query
held only the supply shapes) and had 5,133 violations at 60% of its first iteration, so in this
OpenROAD build a route ECO costs a full detailed route.

The drc check ran on its own (``--only drc -j 4``, 33 minutes, 140 of 700 windows) and failed on
one rule that stock blocks do not break: 17,119 V6 spacing markers, all in the via stacks that join
the spine's M2 rails to the M7 straps, whose V6 cuts stood 34 nm apart. The top's grid now gives
that connection a 78 nm cut pitch, as the bank grid's M6 to M7 connection already had.

Flat timing across the hierarchy (``make flat-timing-report`` with this top's and the c0b8112
bank's netlists and SPEF, runs in build/flat/route2):

.. code-block:: text

   flat_timing: SS setup WNS -110.4 ps TNS -15449.6 ps 343 violating, hold WNS -5.2 ps TNS -5.7 ps 2 violating
   flat_timing: SS signoff setup WNS -70.5 ps, hold WNS -7.7 ps
   flat_timing: FF setup WNS 235.3 ps TNS 0.0 ps 0 violating, hold WNS -7.2 ps TNS -9.5 ps 3 violating
   flat_timing: FF signoff setup WNS 235.3 ps, hold WNS -7.1 ps

The flat SS setup miss is the c0b8112 bank's own -110.4 ps path, fixed in bank route 3. Hold
agrees with sign-off within 2.5 ps and shows no miss inside the banks.

.. image:: ldq_top_final.png
   :width: 100%
