# ldq: address-indexed load queue

The load queue of a large-window out-of-order server core, implemented on ASAP7 at 800 MHz. It holds
1,024 executed loads by physical address in eight hardened bank partitions (`ldq_bank`, 64 sets by two
ways each), and answers every store check and snoop with the oldest load that read stale data. The top
level (`ldq_top`) holds the port router and bank arbiters, the violation merge, retire and flush control,
and a register port with mode bits and event counters. Each bank keeps its load fields in four
`fakeregfile_32x46` macros a way, 64 macros in all.

![ldq_bank after routing](runs/ldq_bank_final.png)

The design is **not signed off** as a whole. `ldq_bank` is: its sign-off run on the bank of commit
a49b6ef ended in SIGNOFF PASS (runs/bank_route_4). The top has been routed to GDS once and run through
every sign-off check, but on the bank of commit c0b8112 and with its detailed route stopped after 21
iterations, so it fails on setup, hold, slew, routing, LVS shorts, IR drop and one DRC rule, each
listed in `signoff/pending` (runs/top_route_2). A top on the passing bank, with the fixes that route 2
called for, has been taken through global route with no overflow (setup +0.74 ps, hold +10.0 ps with
estimated wires) and has not been detail-routed (runs/top_route_3). Bank figures come from bank_route_4, top figures from top_route_2 unless
the row says otherwise, and bench figures from sign-off's bench at commit a49b6ef.

**RTL freeze: commit 8cecca1.** Both levels' RTL has not changed since then. From here an RTL change
needs a reason from a report, a review finding or a failing test, and `make ci` runs sign-off's
coverage check at both levels.

## Targets and results

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Bank sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | bank_route_4 |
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
| Top sign-off | SIGNOFF PASS | FAIL: slack, electrical, routing, lvs, ir, drc, levels (pending) | top_route_2 |
| Top setup at SS with OCV | slack >= 0 | -70.5 ps (123 endpoints); flat timing with the c0b8112 bank -110.4 ps inside that bank | top_route_2 |
| Top hold at SS and FF | slack >= 0 | -7.7 ps (SS), -7.1 ps (FF) on three snoop address inputs | top_route_2 |
| Top cells | 12,000 planned, 24,000 ceiling | 17,636 synthesised, 21,602 placed | top_route_2 |
| Top SLVT share | at most 25% of cells | 15.2% on the final database | top_route_2 |
| Top DRC, LVS, routing | clean | 36 router violations, 10 LVS shorts, 17,119 V6 spacing markers | top_route_2 |
| Top clock tree | 60 ps slew at every tree pin | 27 pins over at TT, worst 88.9 ps; sign-off's clock slew 47.6 ps | top_route_2 |
| Top static IR drop | 1.5% (its share of 2%) | 2.32% VDD, 2.00% VSS | top_route_2 |
| Top scan | at least one chain a clock, at most 600 flops | 32 bank chains and 8 of the top's own; shift simulation on the final databases passes | top_route_2 |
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

- The top's open sign-off items are listed in `signoff/pending` with their figures. They come from a
  top built on the bank of commit c0b8112, whose GDS never passed sign-off, so the top's levels
  check cannot pass until the top is rebuilt on the current bank.
- The top's detailed route does not converge in reasonable time. Route 1 ran 48 iterations in 4 h
  40 min and kept 2 to 4 violations from the 30th; route 2 stopped after 21 with 36, all in the
  spine's densest bins. The next top pads every cell by a site. A route ECO was tried and dropped,
  since `detailed_route` then routes every net again from its guides.
- The project's clock report fails on the top at TT (27 pins over 60 ps). The next top has a buffer
  beside each clock port in a short row of the centre channel; its tree still shows 121 ps at a
  clock gate's output and 137 ps at a bank clock pin with estimated wires, and its banks are clocked
  53 ps before to 25 ps after the top's registers.
- The top's IR drop (2.32%) has not been analysed beyond its location in the spine.
- The bank's hold margin in its views at FF is +0.27 ps, less than the 4 to 6 ps that flat timing
  at the top may lose inside a bank. Flat timing with the c0b8112 bank showed no hold miss inside
  the banks; it has not run with the current bank.
- The scan shift simulation's pattern comparison has only been seen failing through the chain
  trace, not through a simulated mismatch.
- The four-state reset simulation covers both resets together from time 0 with one seed. Resets alone
  and in mid-traffic are covered by the RTL bench, not in four-state simulation.
- In random traffic the top bench checks that each violation is the oldest that the scoreboard can
  rule on, and MERGES and EVICTIONS only loosely; exact results under contention are checked in
  directed runs only.

## Layout of the repository

| Path | Content |
| --- | --- |
| `rtl/` | SystemVerilog of both levels, one module per file; `rtl/sim/` holds the macro's simulation model |
| `tb/` | self-checking benches of `ldq_top` and `ldq_bank` |
| `model/` | Python reference model with its tests, and the Murphi models of the ordering rules and the bank pipeline |
| `doc/` | specification, interface, register map, design review, model checking and integration notes |
| `constraints/` | SDC of both levels for the `func` and `shift` modes |
| `flow/` | run-time platform copy, ORFS settings and hooks of both levels |
| `scripts/` | the project's own checks of the floorplan, macros and scan targets, and the landing checks |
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
| `make top-synth`, `top-floorplan`, `top-place` | the top's stages, in `build/top/` |
| `make check-floorplan`, `check-top-floorplan`, `check-macros` | the project's floorplan, scan and macro checks |
| `make bank-cts`, `bank-route`, `bank-final`, `bank-views`, `bank-clock-report` | the bank's back end, its timing views and clock report |
| `make xprop`, `scan-sim-bank`, `scan-sim-top` | four-state reset simulation, scan shift simulation through every chain |
| `make top-clock-report`, `check-vt-bank`, `check-vt-top` | the top's clock tree at each corner, the SLVT share of both final databases |
| `make flat-timing` | flat timing of the top with the eight banks linked in, at SS and FF |
| `make signoff` | every stage that exists at both levels, `signoff run` at both levels, then the project's own checks |

`make top-route` runs the detailed router to its 64th iteration, which on the current top takes five
hours or more (see the open items). A top built in another work area, or on an earlier bank, is
judged by pointing sign-off's variables at it, as top route 2 was:
`signoff run signoff/ldq_top.toml -D top_results=... -D bank_views=... -D bank_gds=...`.

`build/` is a working area. Point it at a disk of your choice with a symbolic link before the first run.
