Release notes
=============

After release 2.0
-----------------

Not released. Release 2.0 stays the signed-off release until a ``make signoff`` of a later commit passes.

- The bank's views hold each input's setup and hold check as a table over the input transition (5 to
  160 ps) and give each data input a ``max_transition`` of 150 ps, which the top's repair holds. The
  check values come from the timer with the bank's own 5% derates, which ``write_timing_model`` leaves
  out, as tables over the clock's transition at ``clk`` as well. On top route 8's layout they read at
  most 2.4 ps above flat timing in setup at SS and 1.3 ps in hold at FF (Specification, section Input
  transition at the bank).
- The top's hand-off Liberty drives its data inputs from ``BUFx2_ASAP7_75t_L`` and leaves its clock ports
  without a driver (Integration notes, section Hand-off views).
- New own checks: ``make views-flat`` (views against flat timing at every bank input, within 5 ps) with
  ``make views-flat-planted``, and ``make view-tables-planted``.
- ``make signoff`` ends with ``make stage-checksums``, so that a rebuild can be compared stage by stage.
- The second ECO keeps its repeaters on bank input nets over 150 ps and repairs setup and hold through the
  views alone. Its output delays calibrated to flat slack are removed.
- Both ECO stages repair inside an incremental global route, which avoids a crash of OpenROAD 26Q2 when
  setup repair resizes a cell on the routed database.
- Flat timing fails under 3 ps of setup or hold slack (Specification, section Input transition at the
  bank).
- The register port's ``clk``-side read data register loads only on an access and has no reset. In
  release 2.0 a core reset cleared it while the acknowledge of an access served just before the reset
  was still crossing to ``rp_clk``, so that access was acknowledged during the reset with 0 (an ID read
  returned 0, a MODE write 0 instead of MODE's old value). The top bench's run ``reset_regport`` now also
  sweeps the reset's start across such an access, and it fails on release 2.0's RTL.
- The top's tree stage pads the free registers net by net instead of as one group, and each ECO's
  detailed route takes the guides of the inner clock nets that it changed from a global route on the
  clock's layers, M4 to M7 (Specification, section Top tree). Both were found as the causes of the port
  skew below.
- The register port's front end withholds a held request from the ``clk`` side once its ``rp_ack`` has
  risen and fallen, until the host lowers ``rp_req``. In release 2.0 a core reset that cleared the
  acknowledge level while the host still held its request made the ``clk`` side serve the request a
  second time after the reset, and a host that had already raised its next access could take that second
  acknowledge for it (Register map, section Handshake). The run ``reset_regport`` sweeps this case too.
- The top's tree stage copies a clock gate whose registers lie in two clusters more than 50 um apart, so
  that each cluster has a gate of its own, and moves every gate to the centre of its registers before the
  tree is built.
- The top's global route derates the horizontal M4 and M6 by 0.10 and 0.05.
- The scan shift check follows any number of buffers from a scan enable back to ``scan_en``.
- The top bench catches every mutant of sign-off's mutant check (30 of 30).
- The first ECO's detailed route removes from its first attempt the wires of the nets on the pins listed
  in ``flow/top/eco_free_pins.txt``; any pin on which the router still stops with DRT-1231 is added and
  the route runs again, as before.

The run that is to make release 2.1 started from an empty build folder and runs in parts
(runs/release_2_1). In its first part the bank signed off and the top failed sign-off's port skew at SS
(72.0 ps against 62.5 ps). Its second part, from the top's tree stage after the two fixes above, ended in
SIGNOFF PASS at both levels (top port skew 53.4 ps, setup +27.2 ps at SS, hold +8.0 ps at FF), with
flat timing and ``make views-flat`` passing, but the project's clock report fails at the top: 11 tree
pins over 60 ps at SS, all on the one net that the first ECO's clock step-up routed again at twice its
length. Release 2.0 stays the signed-off release.

Release 2.0
-----------

Release commit: 525a836. Its ``make signoff`` ran in a fresh clone from an empty build folder, in one go,
and is recorded as release 2.0 in the run records.

Release 2.0 is the load queue of 1.0 on the same RTL, frozen at commit 8cecca1, and it is **signed off at
both levels**: ``ldq_bank`` and ``ldq_top`` each end in SIGNOFF PASS, and the project's own checks pass on
both final databases. The pending list is empty and no longer kept.

.. list-table:: Levels
   :header-rows: 1
   :widths: 14 20 66

   * - Level
     - Sign-off
     - State
   * - ``ldq_bank``
     - SIGNOFF PASS
     - 30 checks pass, the frozen outline's goal included; frozen, antenna, rebuilt and levels do not apply.
       Setup +46.2 ps at SS, hold +5.3 ps, power 52.49 mW.
   * - ``ldq_top``
     - SIGNOFF PASS
     - 30 checks pass; frozen, antenna, rebuilt and record do not apply. Setup +7.1 ps at SS, hold +6.9 ps
       at FF, IR drop 1.18% (VDD) and 1.21% (VSS) against the top's 1.5% share, power 427.7 mW.

Changes since 1.0
~~~~~~~~~~~~~~~~~

- Top clock tree: the tree stage keeps the builder's topology and places its buffers again by the clock
  pins that they serve, with repeaters on far loads and each group of registers padded to the latest;
  clock gates are ``ICGx4``.
- Signal nets are held to 24 loads after the tree.
- Top power grid sized for the banks' current: M6 straps every 4.32 um over the banks, M8 every 7.2 um
  and M9 every 8.192 um (60 M9 pins of each rail; Integration notes, section Supply).
- Two scripted ECO stages on the routed top: clock pin slew, hold and setup through the views; then flat
  timing's bank inputs within 40 ps of setup, with repeaters on slow inputs and setup targets at each
  listed input's flat slack. Both route only their changed nets around the wires that they keep.
- The project's IR check draws each bank's current along the bank's M5 pin straps.

.. list-table:: Results in 2.0
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - both sign-off runs
     - SIGNOFF PASS at ``ldq_bank`` and at ``ldq_top``, in the release run; runs/signoff.csv written by
       ``--record`` from the top's run
   * - top timing
     - setup +7.1 ps at SS (+148.0 at TT, +218.4 at FF), TNS 0; hold +6.9 ps at FF (+14.7 at TT, +25.8 at
       SS); flat timing with the eight banks linked in +7.1 ps at SS and hold +6.1 ps at FF
   * - top physical
     - 0 router violations; drc, lvs and routing pass in sign-off; IR drop 1.18% and 1.21% (sign-off) and
       0.75% and 0.74% (the project's check at the banks' straps); power 427.7 mW; 23,130 placed cells;
       SLVT 18.1%
   * - top clock tree
     - the project's report: 0 of 2,706 tree pins over 60 ps at SS, TT and FF (worst 56.6 ps at SS);
       sign-off: register clock pins 24.5 ps at TT, port skew 49.0 ps against 62.5
   * - scan
     - shift simulation through all 40 top chains (19,036 flops) and the bank's four on the final
       databases; a planted inverted link fails exactly its chain at both levels
   * - project checks
     - four-state reset simulation, floorplan checks of both levels, macro check, SLVT share of both
       levels, the IR check and its planted fault, all on the release run's databases
   * - hand-off
     - the views of both levels with their MANIFEST (Integration notes, section Hand-off views)

Pending items
~~~~~~~~~~~~~

None. Every row of 1.0's pending list is closed; the run records from top route 5 to top route 7 give
the cause and the fix of each.

Known weaknesses
~~~~~~~~~~~~~~~~

- The register port returns 0 for an access that the ``clk`` side served just before ``rst_n`` is first
  sampled low and acknowledged during the core reset (an ID read, or the old value of a MODE write).
  Mended after this release.
- Setup at SS has 7.1 ps to spare and hold at FF 6.9 ps (flat timing 6.1 ps).
- The bank's views are written at an ideal input slew, so the second ECO takes its setup targets at the
  bank inputs from flat timing; views written with the top's input slews would remove the gap at its cause.
- Each ECO's detailed route stops on one or two scan pins with DRT-1231 (a pin without an access point)
  and routes again with their wires removed; the cause is not found.
- The DRC deck ran on 140 of the top's 700 windows. The kit has no LVS deck, so sign-off's lvs traces the
  metal to the cells' pins without extracting devices, and the kit has no antenna rules. The register
  files are empty cells in the GDS and have a typical-only timing view.
- The bank's limits add 1.2 mW to each register file's Liberty power, so each bank counts 52.5 mW at the
  top, where the requirements take 1.2 mW a macro for IR analysis: the IR check is made at the higher
  power.
- The weaknesses of 1.0 in the four-state reset simulation, the scan shift simulation's expected stream,
  the bench's merge and eviction counts and the hand-off SDC's reference pin at TT and FF stand.


Release 1.0
-----------

Release commit: 328e1f8. Its ``make signoff`` run is recorded as release 1.0 in the run records.

Release 1.0 is the address-indexed load queue at full size, ``ldq_top`` with its eight ``ldq_bank``
partitions, on the RTL frozen at commit 8cecca1. The bank is signed off. The top is built on the signed-off
bank through detailed routing, GDS and a full sign-off run, and is **not signed off**. Every item that keeps
it from sign-off is listed below with its figure and cause.

.. list-table:: Levels
   :header-rows: 1
   :widths: 14 20 66

   * - Level
     - Sign-off
     - State
   * - ``ldq_bank``
     - SIGNOFF PASS
     - 30 checks pass, the frozen outline's goal included, and the rest do not apply (bank route 4, rebuilt
       exactly by the release run)
   * - ``ldq_top``
     - SIGNOFF OPEN
     - 27 checks pass, among them setup, routing, lvs, drc, levels, equivalence, the planted faults and every
       function check. Hold, slew, the clock tree and IR drop are open, each in the pending list (top
       route 4, rebuilt exactly by the release run).

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Part
     - Contents
   * - RTL
     - SystemVerilog of both levels, one module per file, with the register file's simulation model
   * - flow
     - synthesis, scan, floorplan, power grid, placement, clock tree, routing and final stage of both
       levels, with the constraints of the ``func`` and ``shift`` modes
   * - views
     - GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode, pin-order tables and a
       manifest for each level, written by ``make handoff`` (Integration notes, section Hand-off views)
   * - documents
     - Specification, Interface, Register map, Design review, Model checking, Integration notes, these notes,
       and a record of each run that decided something
   * - sign-off
     - the configurations of both levels with the specification's limits, and the pending list

.. list-table:: Tests
   :header-rows: 1
   :widths: 30 70

   * - Test
     - Result in 1.0
   * - top testbench, 12 runs
     - pass on RTL, on the synthesised netlist and on the final netlist, each from three seeds and all-ones
       (top route 4). Lines and branches 100% covered, mutants 29 of 30 caught and 19 of 20 in control
       logic.
   * - bank testbench, 10 runs
     - pass on RTL and both netlists (bank route 4). Lines and branches 100% covered, mutants 30 of 30 and
       19 of 20 in control logic.
   * - bench figures
     - check to violation 7 cycles, 3 inserts and 3 checks a cycle, inserts to one set 1 cycle apart
       (sign-off's bench, top route 4)
   * - equivalence
     - netlists against RTL and synthesis at both levels, with ``scan_en`` low
   * - reference model
     - the Python model's tests, run in CI
   * - Murphi models
     - the ordering model and the bank pipeline model, no error (Model checking, section Sizes and results).
       They run by ``make model`` outside CI.
   * - four-state reset simulation
     - both resets from time 0. It passes without its planted fault and fails with it in sign-off's fault
       check (top route 4).
   * - scan shift simulation
     - every chain of both final databases (bank route 4, top route 4)
   * - project checks
     - floorplan and scan targets, macros, SLVT share, clock report and flat timing. The bank's floorplan,
       macro and SLVT checks and the top's SLVT check fail on their planted faults in sign-off (bank
       route 4, top route 4), and so does the top's floorplan check, rebuilt from its floorplan in
       sign-off's copy.


Pending items
~~~~~~~~~~~~~

These are the rows of the pending list for 1.0. The benches have no pending list of their own.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Figure and cause
   * - ``ldq_top:slack:hold/*``
     - -22.0 ps at FF (74 endpoints, 0.50 ns in all) and -7.1 ps at TT (3 endpoints), on scan inputs of the
       register port's counters and read data. The extracted clock tree moved the capture clocks away from
       the flow's estimate, on which repair had met hold (top route 4).
   * - ``ldq_top:electrical:slew/*``
     - 149 pins over 0.32 ns at SS (worst 0.48 ns), on nets of about 50 loads driven by a single ``BUFx6f``
       or ``BUFx10`` repeater, which the flow's estimate left under 80% of the limit (top route 4).
   * - ``ldq_top:clocks:slew/*``
     - 342 of 1,868 clock pins over 60 ps at TT (worst 143.7 ps). The clock gates are ``ICGx1`` cells with
       68 to 85 um to the root of their subtree, and leaf buffers drive loads spread 55 to 106 um along the
       spine (top route 4).
   * - ``ldq_top:clocks:port_skew/*``
     - 116 ps at SS against 62.5 ps, 301 of 1,255 port registers over, from the same tree, whose gated
       branches arrive up to 116 ps after the mean (top route 4).
   * - ``ldq_top:ir:drop/*``
     - listed as a fault of the analysis. 3.10% on VDD and 2.83% on VSS at the node that it reports for the
       worst banks, because it ties each bank's 52.5 mW (75 mA) to the middle of each of the bank's M5 pin
       straps, where the bank's current enters them along their length. The project's own check
       (``make top-ir``) draws the same power over the bank's pins taken as ideal and reads 1.07% and 1.14%
       at the bank pins, within the top's 1.5% share (top route 4).
   * - ``top-clock-report``
     - 421 clock tree pins over 60 ps at TT (worst 195.7 ps at a leaf buffer input of the spine registers'
       tree), in the project's clock report (top route 4).


Known weaknesses
~~~~~~~~~~~~~~~~

- The top's ``clk`` tree is the main open item, and the hold misses at FF follow from it. After 1.0 the
  flow builds the top's clock gates as ``ICGx4`` and holds signal nets to 24 loads after the tree. On
  route 4's placement that cut the registers estimated more than 62.5 ps from the mean arrival from 486
  to 80 of 1,792, without changing the slew at the clock pins (top route 5). A repair of the built tree
  through the database did not converge and is not in the flow.
- The top's drop budget by layer was set before the banks' current was counted. The project's own IR
  check judges the bank pins only; at the top's own cells it uses default activity and reads 1.86% and
  2.05%, where sign-off, with the workload's activity, reads 1.11% and 0.88%.
- Flat timing of the top with the current bank reads -17.0 ps of setup at SS on three insert paths into
  ``u_bank7``, where sign-off through the bank's views reads +2.7 ps. It also shows one path from a bank to
  the top's reject register 2.5 ps short of hold at FF (top route 4).
- The bank's hold margin in its views at FF is +0.27 ps, less than the 4 to 6 ps that flat timing may lose
  inside a bank. Flat timing of the current top shows no hold miss inside a bank, with +3.0 ps at worst
  (bank route 4, top route 4).
- The register file has a typical-only timing view. Timing through the macros, the bank's views, and the
  power and IR drop of both levels are estimates.
- The DRC deck ran on a sample of windows (36 of 72 in the bank, 140 of 700 in the top). The kit has no LVS
  deck, so sign-off's lvs traces the metal to the cells' pins without extracting devices, and the kit has
  no antenna rules. The register files are empty cells in the GDS.
- The four-state reset simulation covers both resets together from time 0 with one seed. Each reset alone
  and in mid-traffic is covered by the RTL benches only.
- The scan shift simulation's pattern comparison has been seen failing only through the chain trace, not
  through a simulated mismatch.
- In random traffic the top bench checks that each violation is the oldest that its scoreboard can rule on.
  MERGES and EVICTIONS are compared exactly only where no event is left open to the pins' timing, which
  in practice is the reset runs. Elsewhere they are held to a balance that is sound but wide (for example
  -454 to +243 merges in the random run), because the pins cannot show when a load reached its bank.
- The hand-off SDC refers its port budgets to the register clock pin that sign-off took as the mean
  arrival at SS. At TT and FF sign-off picks its own pin, and the offset between them has not been
  measured.
- Each bank counts at the top with the power of the bank bench's ``basic`` run, not with the activity of
  the top's workload (power record of both levels).
