Bank route 4: core straps at half the pitch, first SIGNOFF PASS
===============================================================

Route 3 left only the bank's IR drop open: 0.57% on VDD against its 0.5% share, on one rail
segment east of the register files whose west end lay 4.2 um from the nearest M5 strap. Route 4
halves the core M5 strap pitch from 5.4 to 2.7 um, so that no rail end is more than about 2.7 um
from a strap, and took the bank through ``make bank-views`` again (6 threads, OR_SEED 7). The
floorplan hook's check of the straps over the register files now counts core and extra straps
together (at least five a rail over most of each macro's height): the extra grid places fewer
straps where the core ones already stand (60 made pins, against 71), and the first form of the
check stopped the floorplan on that count.

``signoff run signoff/ldq_bank.toml -j 6 --record`` ended in SIGNOFF PASS, with every check
passing or not applicable, and wrote its figures to runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 3
     - Route 4
   * - Static IR drop, VDD and VSS
     - 0.57%, 0.54%
     - 0.39%, 0.35%
   * - Setup at SS, hold
     - +46.3 ps, +3.8 ps
     - +46.2 ps, +5.3 ps
   * - Global route
     - M5 13.5%, clk slack 36.2 ps
     - M5 15.4%, clk slack 43.8 ps, no overflow
   * - Detailed route
     - 0 violations after 28 iterations
     - 0 violations after 17 iterations (70 min beside other runs)
   * - Wire length, cell area
     - 144,790 um, 2,843.7 um2
     - 145,790 um, 2,847.9 um2
   * - Clock report, worst pin slew at SS and TT
     - 53.3 ps, 37.5 ps
     - 56.8 ps, 41.4 ps (0 of 3,800 pins over 60 ps)

.. code-block:: text

   vt_check: 21344 cells, LVT 21056, RVT 233, SLVT 55 (0.3%)
   clock_report: typical: registers 2146 latency 149.9/161.4/180.9 skew 31.0; macros 16 latency 139.4/145.4/151.0
   scan shift on the final database: 4 chains, 2146 flops, 0 failed
   check_vt on the final database: SLVT 66 cells, 0.3% (at most 25%)
   SIGNOFF PASS ldq_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, record

The views' hold at FF in the abstract session is +0.27 ps, read from constraints without input
drivers. That is less than the 4 to 6 ps that flat timing at the top is expected to lose inside a
bank, so flat timing of the next top may show hold misses inside the banks.
