# ldq: address-indexed load queue

The load queue of a large-window out-of-order server core, implemented on ASAP7 at 800 MHz. It holds
1,024 executed loads by physical address in eight hardened bank partitions (`ldq_bank`, 64 sets by two
ways each), and answers every store check and snoop with the oldest load that read stale data. The top
level (`ldq_top`) holds the port router and bank arbiters, the violation merge, retire and flush control,
and a register port with mode bits and event counters. Each bank keeps its load fields in four
`fakeregfile_32x46` macros a way, 64 macros in all.

![ldq_top after routing (release 2.0, the same database as top route 7 after its second ECO; runs/release_2_0)](runs/ldq_top_final.png)

**Release 2.0 is commit 525a836, and it is the signed-off release.** Its `make signoff`, run in a fresh
clone from an empty `build/`, rebuilt both levels from RTL to GDS and ended in SIGNOFF PASS at `ldq_bank`
(30 checks) and at `ldq_top` (30 checks), with every one of the project's own checks passing and the
hand-off views written, in 5 h 18 min 37 s (runs/release_2_0). Another machine of the same kind rebuilt
its bank exactly but not its top, from the top's synthesis database on; that top signed off with +21.4 ps
of setup at SS, +7.2 ps of hold at FF and +4.7 ps of flat setup (runs/rebuild_2_0). Release 1.0 (commit
328e1f8) was signed off at the bank only (runs/release_1_0, Release notes).

**Release 2.0's register port has two defects at a core reset, both mended in the present RTL, whose
layout is not signed off.** An access that the `clk` side served just before `rst_n` is first sampled low
may still raise `rp_ack` at the first or second `rp_clk` edge of the core reset (Specification, Ordering
rules, rule 4). In release 2.0 the core reset had already cleared the register that `rp_rdata` takes on
that edge, so an ID read returned 0; that register now loads only on an access and has no reset (commit
7dceecd). And the core reset cleared the acknowledge level, the only record that a held request had been
served, so a request still held when the reset ended was served a second time, and a host that had
already raised its next access could take that second acknowledge for it. The front end now withholds a
held request from the `clk` side once its `rp_ack` has risen and fallen, until the host lowers `rp_req`
(commit 8b8c4a4). The top bench's run `reset_regport` sweeps both cases and fails on release 2.0's RTL.
The bank's RTL is unchanged.

**The layout of the present RTL** (runs/release_2_1_run3). The bank's layout, whose inputs are unchanged at this commit, signed off
when rebuilt at ec6fc12: SIGNOFF PASS, 30 checks, setup +46.2 ps at SS, hold +5.3 ps, with its own checks passing. The top's only layout
that reached sign-off, a `make signoff` of ec6fc12 from an empty build folder run on two other machines,
failed it on these items:

| Sign-off item of `ldq_top` | Limit | Read in the `make signoff` of ec6fc12 |
| --- | --- | --- |
| electrical, slew, `func` at SS | 0.32 ns | 36 pins over, worst 0.5798 ns at `_23366_/A1` and `_23965_/A1` |
| electrical, slew, `func` at TT and FF | 0.32 ns | 21 pins over at each, worst 0.5393 ns (TT) and 0.5185 ns (FF) |
| electrical, three further items | | failed; not named in the lines reported |
| slack, setup, `func` at SS | at least 0 | -0.021661 ns, `flush_age[11]` to `u_merge.vio_valid$_SDFF_PN0_/D`; 11 of 5,065 endpoints, 0.07025 ns in all |
| record, `synth_cells` | within 353 of the record | 18,524 against 17,636 |
| record, `cell_area_um2` | within 61.5 of the record | 3,246.5 against 3,075.9 |
| record, `setup_slack_ns` | within 0.025 of the record | -0.021661 against 0.027182 |

The record holds release 2.0's figures and is renewed only from a sign-off of this RTL's layout that
passes. On a rebuild of that layout here, neither miss is in the route: on the
route's own extraction the two slow pins read 205.4 ps and the failing setup path +205.2 ps. The setup
miss comes from the second ECO's hold repair. Run again on the first ECO's result, that repair adds 85
hold buffers (`HB4xp67_ASAP7_75t_R`), two of them on this path: one between the port's buffer and the
repair buffer after it (134.0 ps at SS) and one at the register's D pin (86.3 ps), which
leave the path at -1.8 ps at SS before their wires are routed. The cause of the slew miss is not
established: the slow pins' net keeps its driver and loads through both ECOs' repairs and read 205.2 ps
on the first ECO's extraction, so it is lost in the second ECO's route, the final stage or sign-off's
extraction, which have not been read. Neither ECO's setup repair removed a buffer on this route; both now
skip buffer removal (commit a772156), since the resizer times a net that it joins on the extraction of
its surviving part alone. Neither miss is mended yet.

**Where the run of the mends stands** (runs/release_2_1_run3). On the flow of commit a772156, whose
route inputs are those of ec6fc12, the top's detailed route ended without violations, with the same 22 passes and 395,800 vias as every earlier build (4 h
07 min on this machine), and the first ECO made the same repair as before and routed without violations
in its first attempt. The second and third ECOs, the final stage, the top's sign-off, the top's own
checks and the hand-off views are still to run.

**The flow.** The tree stage keeps the tree builder's topology and places it again by the clock pins
that it serves, with repeaters on far loads and each group of registers padded to the latest, the free
registers net by net (commit d0405a3); a clock gate whose registers fall into two clusters more than
50 um apart is copied for the smaller one (commit 61315a8). The banks draw 420 of the block's 428 mW
along their M5 pin straps, so the grid has M6 straps every 4.32 um over the banks and an M8 and M9 mesh
(runs/top_ir_1). The bank's views hold each input's setup and hold check as a table over the data
input's transition (5 to 160 ps) and the clock's at `clk` (0 to 60 ps), with the bank's derates, and give
every data input a transition limit of 150 ps (commit cddea39, runs/top_route_8). Three scripted ECO
stages repair the routed top on its own extraction, and each routes only its changed nets around the
wires that it keeps: the first mends clock pin slew, hold and setup; the second puts repeaters on bank
inputs that flat timing lists and repairs setup at 25 ps of margin and hold at 8 ps; the third checks
slew, capacitance, setup and hold on the last route's extraction and repairs what misses. Their setup
repairs size cells, swap Vt and pins, and the first also clones gates; none buffers a net or removes a
buffer, since the session would time the new or joined wire without its parasitics (commits 87c4545 and
a772156). Their hold repairs insert buffers, whose new nets they time without parasitics too.

**RTL freeze: commit 8cecca1.** The bank's RTL has not changed since then. The top's has changed twice,
for the register port's read data and its held request above (commits 7dceecd and 8b8c4a4, each on a
failing test). An RTL change needs a
reason from a report, a review finding or a failing test, and `make ci` runs sign-off's coverage check
at both levels.

## Targets and results

The top's figures are release 2.0's, the signed-off layout; the bank's layout is the same at release 2.0
and at this commit. The present RTL's top misses the sign-off items listed above.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Bank sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed with the frozen outline's goal | release_2_0, release_1_0 |
| Bank setup at SS, 0.63 V, 100 C with OCV | slack >= 0 | +46.2 ps | bank_route_4 |
| Bank hold at SS and FF | slack >= 0 | +5.3 ps | bank_route_4 |
| Bank cells | 20,000 planned, 40,000 ceiling | 20,570 synthesised, 21,344 placed with taps and buffers | bank_route_4 |
| Bank outline | 2:1, pins on the long edge facing the spine | 114.48 x 57.24 um, 217 pins on the south edge | bank_synth_trial |
| Bank starting utilisation | 54% | 53.5% | bank_synth_trial |
| Bank SLVT share | at most 25% of cells | 0.3% on the final database | bank_route_4 |
| Bank static IR drop | 0.5% (its share of 2%) | 0.39% VDD, 0.35% VSS | bank_route_4 |
| Bank DRC, LVS, routing | clean | 0 router violations; signoff drc and lvs pass | bank_route_4 |
| Bank clock tree | 60 ps slew at every tree pin | worst 41.4 ps at TT, 56.8 ps at SS | bank_route_4 |
| Bank scan | four chains, at most 600 flops | 537, 537, 537, 535; shift simulation on the final database passes | bank_route_4 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, in release 2.0's `make signoff` from an empty `build/` (the databases of top route 7); release 1.0: SIGNOFF OPEN, 27 passed | release_2_0, top_eco_5, release_1_0 |
| Top setup at SS with OCV | slack >= 0 | +7.1 ps (+148.0 at TT, +218.4 at FF), TNS 0; flat timing +7.1 ps at SS, +218.4 ps at FF | release_2_0, top_eco_5 |
| Top hold at SS and FF | slack >= 0 | +6.9 ps at FF, +14.7 ps at TT, +25.8 ps at SS; flat timing +6.1 ps at FF, +21.9 ps at SS | release_2_0, top_eco_5 |
| Bank views against flat timing | at most 5 ps above flat slack at every bank input, setup at SS and hold at FF | met by the present views on top route 8's layout after its first ECO: at most +2.4 ps at SS setup and +1.3 ps at FF hold; the views route 8 was built on read up to +21.2 and +14.8 ps | top_route_8 |
| Bank input transition | 150 ps at every corner | worst 115.1 ps at SS and 83.2 ps at FF (top route 8 after its first ECO); 295.3 ps at SS in the release 2.0 tree at global route | top_route_8 |
| Top cells | 12,000 planned, 24,000 ceiling | 17,636 synthesised, 23,130 placed cells on the final database | release_2_0, top_eco_5 |
| Top SLVT share | at most 25% of cells | 18.1% on the final database | release_2_0, top_eco_5 |
| Top DRC, LVS, routing | clean | 0 router violations (13 passes in the route, 8 and 7 in the ECOs' last route attempts); signoff drc, lvs and routing pass | release_2_0, top_eco_5 |
| Top clock tree | 60 ps slew at every tree pin | own report: 0 of 2,706 tree pins over at SS, TT and FF (worst 56.6, 50.1 and 48.0 ps); sign-off: register clock pins 24.5 ps at TT, port skew 49.0 ps (limit 62.5) | release_2_0, top_eco_5 |
| Top static IR drop | 1.5% (its share of 2%) | sign-off 1.18% VDD, 1.21% VSS with each bank at its 52.5 mW; own check `make top-ir` 0.75% and 0.74% at the worst point of the banks' straps, with each bank's current drawn along them (grid of release 1.0: 3.10% and 2.83% in sign-off, 2.88% and 3.52% in the own check) | release_2_0, top_eco_5, top_ir_1 |
| Top scan | at least one chain a clock, at most 600 flops | 32 bank chains and 8 of the top's own; shift simulation through all 40 chains (19,036 flops) passes on the final database | release_2_0, top_eco_5 |
| Channels between banks | at most 10 um | 8.64 um | top_place_1 |
| Spine | at least 20 um | 24.3 um, set by routing; die 495.936 x 138.78 um | top_place_2 |
| M7 reservation | a third of the tracks | 2,592 of 7,749 tracks (33.45%) blocked, evenly spread | check-top-floorplan |
| Check to violation, uncontended | at most 7 cycles | 7 | bench, test=workload |
| Inserts a cycle without conflicts | at least 3 | 3.0 | bench, test=workload |
| Checks a cycle without conflicts | at least 3 | 3.0 | bench, test=workload |
| Back-to-back inserts to one set | at most 1 cycle apart | 1 | bench, test=workload |
| Withdrawn macro | named nowhere | check-macros passes on netlists, LEF lists, databases and settings | check-macros |
| Mutants | 26 of 30, 14 of 20 in control logic | bank 30 and 19; top 30 of 30 and 20 of 20 on the bench of commit ed37589 (96.7% and 95.0% before it) | signoff mutants, release_2_1_run3 |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | signoff coverage |

## Open items and known weaknesses

- The top of the present RTL is not signed off: the only layout of it that reached sign-off missed the
  items in the table above, and the run of it that carries the mended ECOs has reached the
  first ECO (runs/release_2_1_run3). The setup miss comes from the second ECO's hold repair, and the
  cause of the slew miss is not established; neither is mended.
- On the slower machine kind that builds it now (15 cores at 2.00 GHz) the top's detailed route alone
  takes 4 h 07 min, and the route, the three ECOs, the final stage, the top's sign-off and the own checks
  together more than a working session, so the run is made in parts through the stages' stamps and needs
  its build folder kept between sessions. Release 2.0's whole `make signoff` took 5 h 18 min 37 s on a
  faster machine (runs/release_2_0).
- The first and second ECO scripts end their "nothing to repair" branches with a bare `return`, which is
  an error in openroad's main script; the third ECO exits there instead. No stage run has taken either
  branch, since every route has needed repair, and one guard case that took the first ECO's stopped
  (runs/guards_1). If a stage takes it, the stage fails.
- The enable of snoop queue slot 1's clock gate is the worst setup path after every route of the present
  placement: its logic is split between the slot's two register clusters, so the path crosses the
  congested spine three times at y = 62 to 64 um. The global route's estimate read it 139 ps better than
  the route's extraction, and the first ECO's estimate 22.9 ps better than its own extraction. The ECOs
  repair it by sizing alone. A placement that keeps that logic with its gate would cure it, and needs a
  new layout from placement (runs/release_2_1_run3).
- The register port's read data register has no reset, so after `rp_rst_n` and before the first access
  `rp_rdata` holds an unknown value while `rp_ack` is low. Only data while `rp_ack` is high is promised,
  and the four-state reset simulation checks `rp_rdata` only then. A MODE write acknowledged during a
  core reset is cleared by that reset like any earlier write.
- The top bench's sweep of a held request across a core reset runs `rp_clk` at exactly eight `clk`
  periods with one phase, and moves the reset in whole `clk` cycles, so other phases and ratios are not
  simulated. The case in which `rp_ack` first rises on the second `rp_clk` edge of the reset is reached by
  7 of its 175 points for each access, and only because the sweep drives `rst_n` 100 ps after the `clk`
  edge.
- The place stage's repair buffers `scan_en` as a chain of up to 52 repeaters in series (204 buffers,
  496 scan enables behind more than 40 of them), not as a tree. `scan_en` is a constant in both sign-off
  modes and has no input delay in the constraints, so no mode times it. Read at SS on the second release
  2.1 run's final database with its SPEF, it reaches the furthest scan enable 2.15 ns after the port.
  The integration notes ask for `scan_en` to settle before the clocks run in the new mode, which covers
  it, but a tree would cut that delay and the skew among the scan enables.
- The tree stage's estimate takes the clock wires on M5, and the routed ones run largely on M2 to M4 with
  a via stack at each pin. One branch net of ten leaf buffers read 57.7 ps there and 99.2 ps at SS after
  extraction, and only the ECO brought it under the limit (runs/top_route_5).
- The ECO stages repair inside an incremental global route. On this machine's OpenROAD (26Q2) the first
  cell that setup repair resized on a routed database crashed the router's database callback (signal 11
  in `grt::GlobalRouter::addDirtyNet`); the incremental route avoids it, and its congestion is allowed,
  since it serves only the repair's estimates of the changed nets (runs/release_2_1).
- The detailed router of the ECO stages stops with DRT-1231 (a pin without an access point) on a few nets
  whose wires the ECO kept, and the stage routes again with those nets' wires removed, each stopped
  attempt costing 3 min to over an hour. The first ECO's route removes the wires of the two nets that
  stopped it in the third release 2.1 run from its first attempt (`flow/top/eco_free_pins.txt`), a list
  that holds for this layout alone. Why those pins lose their access points was not found; no cell beside
  them was added, resized or moved by the ECO (runs/top_eco_5, runs/guards_1, runs/release_2_1_run3).
- In release 2.0 setup at SS has 7.1 ps to spare and hold at FF 6.9 ps. Its first ECO's route moved setup
  at SS from +7.6 ps before repair to -26.8 ps, and its second ECO's repair took it to +27.6 ps before its
  own route and +7.1 ps after (runs/top_eco_5).
- The project's IR check draws each bank's 52.5 mW along the bank's M5 pin straps by current sinks every
  1.08 um, in proportion to each strap's length, and leaves out the bank's rails below the straps. At the
  top's own cells it uses default activity (0.91% and 0.92% in route 7) and does not judge them;
  sign-off judges the whole grid (runs/top_ir_1).
- The bank's sign-off counts 45.1 mW of its 52.5 mW in its eight register files: the limits add 1.2 mW
  to each macro's Liberty power, where the requirements take 1.2 mW a macro for IR analysis. The top's IR
  drop is thus taken at the higher power.
- The bank's views take their output arcs at an ideal clock edge, and `make views-flat` does not judge
  them. On top route 8 after its first ECO the views' checks read at most 2.4 ps above flat timing in
  setup at SS and 1.3 ps in hold at FF (runs/top_route_8). The views give the supply pins a transition
  limit too, which no timer reads.
- A rebuild of release 2.0 on another machine of the same kind differed from the first machine's in the
  top's synthesis database, which was not explained (runs/rebuild_2_0). The top's global-route database
  also differs between two runs at 6 threads, in the order of stored pins only, so `make
  stage-checksums` gives each database's DEF checksum as well.
- Every guard of the ECO stages, of flat timing's list of bank inputs and of the IR check's spread model
  has been seen failing on a planted fault (runs/top_eco_4, runs/top_eco_5, runs/guards_1,
  runs/release_2_1), except as follows. FLW-0947's case was not run again after the ECO stages moved
  their repair into an incremental global route. The third ECO's two guards, FLW-1152 (a limit report
  line that does not parse) and FLW-1163 (an empty guide file), failed on their planted faults on the
  bank's routed database (runs/release_2_1_run3); `make guard-eco3_report guard-eco3_guides` on a routed
  top has not run.
- The bank's hold margin in its views at FF is +0.27 ps, less than the 4 to 6 ps that flat timing
  at the top may lose inside a bank. Flat timing after the second ECO shows no hold miss inside a bank
  (+6.1 ps at worst at FF in routes 6 and 7).
- The scan shift simulation's expected stream comes from the chains that it traces in the netlist it
  simulates, so a link that is wrong in that netlist in the same way in both is not caught, and chain
  count, lengths and order are not compared with the scan plan. A planted inverted link
  (`make scan-sim-bank-planted`, `scan-sim-top-planted`) fails exactly its chain at both levels.
- The four-state reset simulation covers both resets together from time 0 with one seed. Resets alone
  and in mid-traffic are covered by the RTL bench, not in four-state simulation.
- In random traffic the top bench checks that each violation is the oldest that its scoreboard can rule
  on. MERGES and EVICTIONS are compared exactly only where no event is left open to the pins' timing
  (the reset runs); elsewhere they are held to a balance that is sound but wide (-454 to +243 merges in
  the random run), because the pins cannot show when a load reached its bank.

## Layout of the repository

| Path | Content |
| --- | --- |
| `rtl/` | SystemVerilog of both levels, one module per file; `rtl/sim/` holds the macro's simulation model |
| `tb/` | self-checking benches of `ldq_top` and `ldq_bank` |
| `model/` | Python reference model with its tests, and the Murphi models of the ordering rules and the bank pipeline |
| `doc/` | specification, interface, register map, design review, model checking and integration notes |
| `constraints/` | SDC of both levels for the `func` and `shift` modes |
| `flow/` | run-time platform copy, ORFS settings and hooks of both levels |
| `scripts/` | the project's own checks of the floorplan, macros, scan targets and IR drop, the hand-off generators (`scripts/handoff/`) and the landing checks |
| `tests/cases/` | the project's own test inputs: planted-fault patches, the four-state reset bench and the wrappers that plant faults for the guards of the ECO stages, flat timing and the IR check (`make guards-top guards-flat guards-ir`) |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `designs/` | design files of both levels for sign-off |
| `runs/` | table of runs, a record of each deciding run, and layout pictures |

## Tools

The project needs the installed OpenROAD-flow-scripts with its ASAP7 platform, Yosys (with `read_slang`),
OpenROAD, Verilator, KLayout, Python 3 with pytest and docutils, rumur for `make model`, and the `signoff`
command, which is the project's sign-off. Only a run of `signoff` that ends in `SIGNOFF PASS` at every
level counts as signed off.

## Use

The test command is `make ci`. It runs the model tests, `signoff run --only lock,design,bench`, the
mutant and the coverage checks at both levels, the bank flow through placement with the floorplan, scan and macro checks,
the top's synthesis, and `signoff run --early` at both levels. `.ci/run` installs the Python packages and
calls it.

| Target | Does |
| --- | --- |
| `make lint` | Verilator lint of both levels |
| `make tb` | both benches, every run |
| `make model`, `make model-test` | the Murphi models (outside CI, a few minutes), the Python model's tests |
| `make bank-synth`, `bank-floorplan`, `bank-place`, `bank-views` | the bank's stages, each saved in `build/bank/` |
| `make top-synth`, `top-floorplan`, `top-place`, `top-cts`, `top-global-route`, `top-route`, `top-eco`, `top-eco2`, `top-eco3`, `top-final` | the top's stages, each saved in `build/top/` |
| `make check-floorplan`, `check-top-floorplan`, `check-macros` | the project's floorplan, scan and macro checks |
| `make bank-cts`, `bank-route`, `bank-final`, `bank-views`, `bank-clock-report` | the bank's back end, its timing views and clock report |
| `make xprop`, `scan-sim-bank`, `scan-sim-top`, `scan-sim-bank-planted`, `scan-sim-top-planted` | four-state reset simulation, scan shift simulation through every chain, and the same with a planted inverted link, which must fail exactly its chain |
| `make top-clock-report`, `check-vt-bank`, `check-vt-top` | the top's clock tree at each corner, the SLVT share of both final databases |
| `make flat-timing` | flat timing of the top with the eight banks linked in, at SS and FF, failing under 3 ps of setup or hold slack |
| `make views-flat`, `views-flat-planted` | slack through the bank's views against flat timing at every bank input, setup at SS and hold at FF, failing on a gap over 5 ps; and the same with views written at an ideal input edge, which must fail |
| `make view-tables-planted` | the join of the bank's models into check tables, given a model that differs outside its checks, which it must refuse |
| `make stage-checksums` | md5 of every saved stage of both levels, and of each database's DEF, in `build/checksums.txt` |
| `make top-ir`, `top-ir-planted` | the project's own static IR check of the top at the worst point of the banks' M5 pin straps, with each bank's current drawn along them, and the same check at four times the bank power, which must fail |
| `make guards-top`, `guards-flat`, `guards-ir` | planted faults for the guards of the ECO stages, of flat timing's list of bank inputs and of the IR check's spread model, on a top taken through the ECO stages; each case passes only if its guard stops the step (outside CI) |
| `make handoff` | the hand-off views of both levels from the final databases, under `build/handoff/` with a MANIFEST |
| `make signoff` | every stage that exists at both levels, `signoff run` at both levels, the project's own checks, then `make handoff` |

`make top-global-route` stops at global route, where each change of the top is judged, and `make top-route`
runs the detailed router on 12 threads. `make top-eco` extracts the routed top and, where a clock pin, hold
or setup misses its target, repairs it and routes the changed nets again around the wires that it keeps;
a route that meets every target is meant to pass through unchanged, a branch that now ends in an error
(Open items). `make top-eco2` extracts that result again and
runs flat timing at SS, which lists the bank inputs on setup paths within 40 ps: a net whose bank inputs
are over 150 ps gets a repeater, then setup (25 ps of margin) and hold (8 ps) are repaired through the
views and the changed nets routed around the wires kept. `make top-eco3` extracts the result again, lists
every net with a pin over the slew or capacitance limit, and where a pin is over 300 ps (or its Liberty
limit) or setup or hold is under 3 ps, sizes up or splits the nets over 270 ps, repairs setup at 12 ps
by sizing alone and hold at 6 ps, and routes the changed nets; two such rounds may run, then one that
only checks. The ECO stages repair inside an incremental
global route, because a resize on the routed database otherwise crashes OpenROAD 26Q2 (signal 11 in
`grt::GlobalRouter::addDirtyNet`). Where the detailed router of either ECO stops with DRT-1231 (a pin without
an access point) on a net whose wires were kept, the stage routes again with that net's wires removed as
well, up to four attempts. A top built in another work area,
or on an earlier bank, is judged by pointing sign-off's variables at it, as top route 2 was:
`signoff run signoff/ldq_top.toml -D top_results=... -D bank_views=... -D bank_gds=...`.

`build/` is a working area. Point it at a disk of your choice with a symbolic link before the first run.
