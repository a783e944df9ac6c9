# ldq: address-indexed load queue

The load queue of a large-window out-of-order server core, implemented on ASAP7 at 800 MHz. It holds
1,024 executed loads by physical address in eight hardened bank partitions (`ldq_bank`, 64 sets by two
ways each), and answers every store check and snoop with the oldest load that read stale data. The top
level (`ldq_top`) holds the port router and bank arbiters, the violation merge, retire and flush control,
and a register port with mode bits and event counters. Each bank keeps its load fields in four
`fakeregfile_32x46` macros a way, 64 macros in all.

![ldq_top after routing (top route 6 after its second ECO, runs/top_eco_4)](runs/ldq_top_final.png)

**Release 1.0 is commit 328e1f8, and the design is not signed off as a whole.** `ldq_bank` is: its
sign-off run ends in SIGNOFF PASS (30 checks). The top, built on that bank through a detailed route that
converges without violations, passes setup, routing, lvs, drc, levels, its planted faults and every
function check, and fails on hold at FF, slew, the clock tree's slew and port skew, and IR drop as the
sign-off analysis draws each bank's current; each miss is listed in `signoff/pending`. The release's
`make signoff` run and its results line by line are in runs/release_1_0; its figures equal those of
bank_route_4 and top_route_4, which it rebuilt exactly. Bench figures come from sign-off's bench in that run.

After the release, main builds the top's clock tree anew and repairs the routed top by two scripted ECO
stages (top route 6, runs/top_route_6 and runs/top_eco_2 to runs/top_eco_4). The tree builder lays the branch points of
every subtree along the spine across the wrong axis, so the tree stage keeps its topology and places it
again by the clock pins that it serves, with repeaters on far loads and each group of registers padded to
the latest. The first ECO mends clock pin slew, hold and setup through the views. The second takes from
flat timing at SS the bank inputs within 40 ps of setup: it puts a repeater on those nets whose bank
inputs are over 150 ps, gives every other such input an output delay that makes its slack read its flat
slack, repairs setup at 25 ps of margin and hold at 8 ps, and routes the design again on the first ECO's
guides. After both, sign-off of the top passes every check except IR drop, which stays open as a fault of
the sign-off analysis ('tool:' in `signoff/pending`): setup +14.1 ps at SS, hold +6.2 ps at FF, clocks,
electrical, routing, drc, lvs, equivalence, the gate-level simulations, mutants, levels and the planted
faults (30 checks). The top's verdict is therefore SIGNOFF OPEN, not PASS. The project's own checks pass
on both final databases: flat timing at SS and FF (setup +14.1 ps at SS, hold +6.1 ps at FF), clock
report at every corner, scan shift through all 40 chains, four-state reset simulation, floorplan, SLVT
share, macros and IR at the bank pins. These figures come from commit 392982e (runs/top_eco_4), built by
`make signoff` in a work area that had started empty, as the open items say.

**RTL freeze: commit 8cecca1.** Both levels' RTL has not changed since then. From here an RTL change
needs a reason from a report, a review finding or a failing test, and `make ci` runs sign-off's
coverage check at both levels.

## Targets and results

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Bank sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed with the frozen outline's goal | release_1_0 |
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
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN after the second ECO: 30 checks pass, IR open (pending, 'tool:'); full run of release 1.0: SIGNOFF OPEN, 27 passed | top_eco_4, release_1_0 |
| Top setup at SS with OCV | slack >= 0 | +14.1 ps (+159.6 at TT, +227.3 at FF), TNS 0; flat timing +14.1 ps at SS, +227.3 ps at FF | top_eco_4 |
| Top hold at SS and FF | slack >= 0 | +6.2 ps at FF, +12.9 ps at TT, +23.8 ps at SS; flat timing +6.1 ps at FF, +22.1 ps at SS | top_eco_4 |
| Top cells | 12,000 planned, 24,000 ceiling | 17,636 synthesised, 23,156 logic cells on the final database | top_eco_4 |
| Top SLVT share | at most 25% of cells | 18.1% on the final database | top_eco_4 |
| Top DRC, LVS, routing | clean | 0 router violations (19 passes in the route, 15 and 22 in the ECOs' routes); signoff drc, lvs and routing pass | top_eco_4 |
| Top clock tree | 60 ps slew at every tree pin | own report: 0 of 2,708 tree pins over at SS, TT and FF (worst 45.3, 35.2 and 31.6 ps); sign-off: register clock pins 23.5 ps at TT, port skew 44.7 ps (limit 62.5) | top_eco_4 |
| Top static IR drop | 1.5% (its share of 2%) | sign-off 3.10% VDD, 2.83% VSS at the banks, which it draws at the middle of their pin straps (pending, 'tool:'); own check `make top-ir` 1.07% and 1.14% at the bank pins; sign-off at the top's cells 1.11% and 0.88% (top route 4) | top_eco_4, top_route_4 |
| Top scan | at least one chain a clock, at most 600 flops | 32 bank chains and 8 of the top's own; shift simulation through all 40 chains (19,036 flops) passes on the final database | top_eco_4 |
| Channels between banks | at most 10 um | 8.64 um | top_place_1 |
| Spine | at least 20 um | 24.3 um, set by routing; die 495.936 x 138.78 um | top_place_2 |
| M7 reservation | a third of the tracks | 2,592 of 7,749 tracks (33.45%) blocked, evenly spread | check-top-floorplan |
| Check to violation, uncontended | at most 7 cycles | 7 | bench, test=workload |
| Inserts a cycle without conflicts | at least 3 | 3.0 | bench, test=workload |
| Checks a cycle without conflicts | at least 3 | 3.0 | bench, test=workload |
| Back-to-back inserts to one set | at most 1 cycle apart | 1 | bench, test=workload |
| Withdrawn macro | named nowhere | check-macros passes on netlists, LEF lists, databases and settings | check-macros |
| Mutants | 26 of 30, 14 of 20 in control logic | bank 30 and 19, top 96.7% and 95.0% | signoff mutants |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | signoff coverage |

## Open items and known weaknesses

- The top's open sign-off items are listed in `signoff/pending` with their figures.
- `make signoff` has not been run from an empty `build/` in one go: on this machine it takes about
  7 h 20 min (runs/top_eco_3). The figures above come from one work area built in steps. A fresh clone's
  `build/` was empty at commit ced0f27, where make built the bank and its sign-off (SIGNOFF PASS, 75 min),
  the top through global route, its detailed route and its first ECO, each database byte-identical to the
  work area of the earlier figures (the global route equal in content, with objects in another order).
  `make signoff` then ran in the same work area on commits 6f3c06a, 6aa4fcb and 392982e: each kept every
  stage through the first ECO by its input stamps and built the second ECO, the final stage, sign-off of
  both levels, the project's own checks and the hand-off (about 2 h on 392982e).
- The tree stage's estimate takes the clock wires on M5, and the routed ones run largely on M2 to M4 with
  a via stack at each pin. One branch net of ten leaf buffers read 57.7 ps there and 99.2 ps at SS after
  extraction, and only the ECO brought it under the limit. Route 5 and the repair of the built tree that
  did not converge are in runs/top_route_5.
- Both ECO stages route the whole design again: the first from new guides (1 h 28 min to 1 h 35 min on 12
  threads), the second on the first one's guides with new guides only for its 201 changed nets (1 h 05 min).
  Routing only the changed nets, with guides for those nets alone, around the wires kept did not converge:
  about 500 violations after three passes with 114 nets (runs/top_route_6), and 16,179 and 6,518 after the
  first pass with 1,711 and 341 nets (runs/top_eco_2). A trial that kept every unchanged wire and gave the
  router the guides of all nets, in the session of the ECO, converged in 7 passes with half the processor
  time of a full route, but its extraction left the two nets of a pin swap partly annotated: the stage
  finds the nets to route again by pin counts and by new, resized or moved cells, and a pin swap of the
  setup repair escapes it, which is harmless only because the stage removes every wire (runs/top_eco_3).
  Taking each net's set of terms instead, the trial on the ECO of runs/top_eco_4 converged in 7 passes and
  32 min 46 s, half the full route's time, with every driver annotated and flat setup +4.7 ps at SS
  (+14.1 ps after the full route). The same on the first ECO stopped in the router's third pass with
  DRT-1231 (no access point on a scan input). Neither is in the flow.
- Setup at SS has 14.1 ps to spare and hold at FF 6.2 ps. Each ECO's full route moves the timing: the
  first took setup at SS from +21.6 to +0.4 ps, and the second from the ECO's own +21.4 ps to +14.1 ps
  at sign-off (runs/top_eco_4; +4.3 ps in runs/top_eco_3).
- The IR row is open as a fault of the sign-off analysis ('tool:' in `signoff/pending`): it ties each
  bank's 75 mA to the middle of the bank's M5 pin straps, where the bank's current enters them along
  their length. The project's own check, `make top-ir`, stands in for it at the bank pins and reads 1.07%
  and 1.14% after the second ECO. It uses default activity, so at the top's own cells it reads 1.39%
  and 1.53% there and does not judge them; sign-off, with the workload's activity, reads 1.11% and 0.88% at those cells. The
  specification's drop budget by layer was set before the banks' current was counted.
- Signal nets are held to 24 loads after the tree since route 5, which cleared the 149 pins over the slew
  limit of route 4; sign-off's electrical check passes in route 6.
- Each bank's own multiplexers were held beside their banks in one trial and made the wiring worse
  (runs/top_route_4), so the placer keeps them between the ports and the banks.
- The bank's views are written at an ideal input slew, so a slow edge at a bank input costs setup that only
  flat timing shows: an `INVx1` driving 15.7 fF to `u_bank7` put 218 ps on the pin, and the path read
  +41.7 ps through the views and -17.3 ps flat. Of the 1,360 bank inputs, 623 see more than 60 ps at SS.
  Flat timing went from -15.8 ps (repeaters over 60 ps on nets within 10 ps, runs/top_eco_2) to -9.7 ps
  (within 40 ps) and -4.9 ps (with a setup margin of 25 ps through the views, runs/top_eco_3). Of the nets
  given a repeater under 100 ps, 16 of 22 lost flat slack through that ECO, and the views read up to 46 ps
  above flat timing at the bank inputs. The second ECO now puts repeaters only where the inputs are over 150 ps (11
  nets) and repairs the other listed inputs to their flat slack, through output delays calibrated to it
  in the ECO's session: flat timing reads +14.1 ps at SS (runs/top_eco_4). The views themselves are still
  written at an ideal input slew; views written with the slew that the top's wires put on the bank's
  inputs would remove the gap at its cause, and change the top from synthesis on.
- The second ECO's guards against a driver or bank input that flat timing names and the database lacks
  (FLW-0942, FLW-0949) were seen failing on such a list; those against an output delay that does not read
  back its flat slack (FLW-0950), guides missing for a changed net (FLW-0946) and router violations left
  (FLW-0947) have not been seen failing on a bad input, nor have the flat step's guards on the bank
  inputs that it lists (runs/top_eco_3, runs/top_eco_4).
- The bank's hold margin in its views at FF is +0.27 ps, less than the 4 to 6 ps that flat timing
  at the top may lose inside a bank. Flat timing after the second ECO shows no hold miss inside a bank
  (+6.1 ps at worst at FF).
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
| `tests/cases/` | the project's own test inputs: planted-fault patches and the four-state reset bench |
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
| `make top-synth`, `top-floorplan`, `top-place`, `top-cts`, `top-global-route`, `top-route`, `top-eco`, `top-eco2`, `top-final` | the top's stages, each saved in `build/top/` |
| `make check-floorplan`, `check-top-floorplan`, `check-macros` | the project's floorplan, scan and macro checks |
| `make bank-cts`, `bank-route`, `bank-final`, `bank-views`, `bank-clock-report` | the bank's back end, its timing views and clock report |
| `make xprop`, `scan-sim-bank`, `scan-sim-top`, `scan-sim-bank-planted`, `scan-sim-top-planted` | four-state reset simulation, scan shift simulation through every chain, and the same with a planted inverted link, which must fail exactly its chain |
| `make top-clock-report`, `check-vt-bank`, `check-vt-top` | the top's clock tree at each corner, the SLVT share of both final databases |
| `make flat-timing` | flat timing of the top with the eight banks linked in, at SS and FF |
| `make top-ir`, `top-ir-planted` | the project's own static IR check of the top at the worst point of the banks' M5 pin straps, with each bank's current drawn along them, and the same check at four times the bank power, which must fail |
| `make handoff` | the hand-off views of both levels from the final databases, under `build/handoff/` with a MANIFEST |
| `make signoff` | every stage that exists at both levels, `signoff run` at both levels, the project's own checks, then `make handoff` |

`make top-global-route` stops at global route, where each change of the top is judged, and `make top-route`
runs the detailed router on 12 threads. `make top-eco` extracts the routed top and, where a clock pin, hold
or setup misses its target, repairs it and routes the changed nets again around the wires that it keeps;
a route that meets every target passes through unchanged. `make top-eco2` extracts that result again and
runs flat timing at SS, which lists the bank inputs on setup paths within 40 ps: a net whose bank inputs
are over 150 ps gets a repeater, every other listed input an output delay that makes it read its flat
slack in the ECO's session, then setup (25 ps of margin) and hold (8 ps) are repaired and the changed nets
routed around the wires kept. Where the detailed router of either ECO stops with DRT-1231 (a pin without
an access point) on a net whose wires were kept, the stage routes again with that net's wires removed as
well, up to four attempts. A top built in another work area,
or on an earlier bank, is judged by pointing sign-off's variables at it, as top route 2 was:
`signoff run signoff/ldq_top.toml -D top_results=... -D bank_views=... -D bank_gds=...`.

`build/` is a working area. Point it at a disk of your choice with a symbolic link before the first run.
