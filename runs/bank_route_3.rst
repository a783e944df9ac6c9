Bank route 3: the fixes of route 2 through sign-off
===================================================

Route 3 took the bank of commit 4f6a1f4 (set index copies, upside-down register files, the extra
M5 straps built as a second grid, port buffers on the scan ports, 20% slew and capacitance margins)
from synthesis to its views with ``make bank-views`` (6 threads, OR_SEED 7), about an hour in all.
It then ran through every sign-off check with ``signoff run signoff/ldq_bank.toml -j 7``.

Every item that route 1 left open now passes except IR drop, which fell from 1.73% to 0.57% but
still misses the bank's 0.5% share. The pending rows of setup, slew and port buffers failed the run
only because nothing failed under them any more, and they have been removed. The project's clock
report passes at every corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 1 (c0b8112)
     - Route 3 (4f6a1f4)
   * - Setup at SS, functional mode
     - -110.4 ps
     - +46.3 ps
   * - Hold, worst corner
     - +0.4 ps
     - +3.8 ps
   * - Slew misses
     - 48 pins, up to 0.405 ns
     - none
   * - Scan ports without a port buffer
     - 4
     - none
   * - Static IR drop, VDD and VSS
     - 1.73%, 1.70%
     - 0.57%, 0.54%
   * - Register-file clock-pin slew at TT
     - 97.8 ps
     - 34.1 ps (worst tree pin 37.5 ps)
   * - Detailed route
     - 0 violations
     - 0 violations after 28 iterations (4 after the 5th, then 1 or 2 from the 8th to the 27th)
   * - Wire length, cells, cell area
     - 133,640 um
     - 144,790 um, 20,570 synthesised, 2,843.7 um2

From the flow's logs and the clock report:

.. code-block:: text

   scan_stitch: chain 0 on clk holds 537 flops (1, 2: 537; 3: 535)
   vt_check: 21349 cells, LVT 21060, RVT 234, SLVT 55 (0.3%)
   clock_tree: clk latency to 2146 register pins min 232.8 mean 245.6 max 263.1, spread 30.4
   clock_tree: clk latency to 16 macro pins min 214.1 mean 220.5 max 226.6, spread 12.5
   global route: no overflow (M2 51.9%, M3 51.7%, M4 35.0%, M5 13.5%), clk slack 36.2 ps
   clock_report: slow: registers 2146 latency 204.9/221.3/236.0 skew 31.1; worst slew 53.3; 0 of 3782 pins over 60
   clock_report: typical: registers 2146 latency 148.9/159.8/171.7 skew 22.8; worst slew 37.5; 0 of 3782 pins over 60

From the sign-off run:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 311 s
         fail drop/VDD: 0.56929 % (at most 0.5), 3.98 mV at macro_clock_buffer_0 (95.256, 39.15)
   PASS  drc          3 of 3 items passed, 437 s
   figures: synth_cells=20570 cell_area_um2=2843.7 wire_length_um=1.4479e+05 power_mw=52.471
            setup_slack_ns=0.046286 hold_slack_ns=0.003813 timed_endpoints=9640

The drop is local. Only one rail segment falls below 0.6975 V: the row at y = 39.15 um from
x = 94.55 um, where the rows east of the register files begin at the macros' halo. Its nearest M5
strap stands at 98.7 um, so 4.2 um of M1 and M2 rail feed the clock buffers at its west end from
one side. The register files themselves drop at most 0.39%. The next run halves the core strap
pitch to 2.7 um.

Not judged in this run: the views' own hold figure at FF was -0.78 ps in the abstract session,
which reads the constraints without drivers; sign-off's hold at FF with drivers passed.
