# ldq: address-indexed load queue

The load queue of a large-window out-of-order server core, implemented on ASAP7 at 800 MHz. It holds
1,024 executed loads by physical address in eight hardened bank partitions (`ldq_bank`, 64 sets by two
ways each), and answers every store check and snoop with the oldest load that read stale data. The top
level (`ldq_top`) holds the port router and bank arbiters, the violation merge, retire and flush control,
and a register port with mode bits and event counters. Each bank keeps its load fields in four
`fakeregfile_32x46` macros a way, 64 macros in all.

![ldq_top after routing (release 2.0, the same database as top route 7 after its second ECO; runs/release_2_0)](runs/ldq_top_final.png)

**Release 2.0 is commit 525a836, and it is the signed-off release.** Its `make signoff`, run
in one go in a fresh clone from an empty `build/`, rebuilt both levels from RTL to GDS and ended in
SIGNOFF PASS at `ldq_bank` (30 checks) and at `ldq_top` (30 checks), with every one of the project's own
checks passing and the hand-off views written, in 5 h 18 min 37 s (runs/release_2_0). On the machine
that built top route 7 (runs/top_eco_5) it rebuilt route 7's databases exactly, so the figures below hold
for both, and a later machine repeats its global route. They hold on that machine only: on another
machine of the same kind the bank rebuilt exactly but the top did not, from its synthesis database on,
and it signed off with +21.4 ps of setup at SS, +7.2 ps of hold at FF and +4.7 ps of flat setup
(runs/rebuild_2_0). Release 1.0 (commit 328e1f8) was signed off at the bank only;
its top failed on hold at FF, slew, the clock tree's slew and port skew, and IR drop (runs/release_1_0,
Release notes).

**Release 2.0's register port has two defects at a core reset, both mended in the present RTL.** An
access that the `clk` side served just before `rst_n` is first sampled low may still raise `rp_ack` at the
first or second `rp_clk` edge of the core reset (Specification, Ordering rules, rule 4). In release 2.0
the core reset had already cleared the register that `rp_rdata` takes on that edge, so an ID read
returned 0; that register now loads only on an access and has no reset (commit 7dceecd). And the core
reset cleared the acknowledge level, the only record that a held request had been served, so a request
still held when the reset ended was served a second time, and a host that had already raised its next
access could take that second acknowledge for it. The front end now withholds a held request from the
`clk` side once its `rp_ack` has risen and fallen, until the host lowers `rp_req` (commit 8b8c4a4). The
top bench's run `reset_regport` sweeps both cases and fails on release 2.0's RTL. The bank's RTL is
unchanged, so the top is laid out again from its synthesis (runs/release_2_1_run3). The previous run of
the first mend took the top to GDS and failed sign-off on port skew of `clk`, 229 ps at SS against
62.5 ps, on the snoop queue slots' registers (runs/release_2_1_run2). Each slot's clock gate drove two
clusters of registers 195 um apart through one gated net. The tree stage now copies such a gate, so that
each cluster has its own (commit 61315a8), and on the new placement its tree leaves no register more than
62.5 ps from the mean at the placement estimate. Its global route ended without overflow and with
timing met at the repair's margins, and its detailed route ended without violations. On the route's
extraction setup read -71.6 ps at SS, on a clock gate's enable that crosses the spine three times, and
the first ECO's setup repair stopped with a tool error (RSZ-0074) in rebuffering. It now repairs without
rebuffering, which reached +5.0 ps on that database (commit 87c4545). That ECO then routed without
violations, in its third attempt after two stops with DRT-1231; on its own extraction setup read -17.9 ps
at SS on the same gate, which the second ECO's repair took to +15.2 ps on its estimate (hold +8.0 ps)
before its route. That run's build folder was lost with its machine. Rebuilt from an empty folder at
3375b52 on a new machine, every stage repeated its result, the bank's sign-off ended in SIGNOFF PASS
(30 checks) with the figures below, and the first ECO's route, which now removes the two stopping nets'
wires from its first attempt, routed without violations in one attempt. The second ECO then routed
without violations in one attempt, and the final stage wrote its GDS. That build folder was lost with
its machine as well. A `make signoff` of ec6fc12 from an empty build folder, run on two other machines,
took the top through both ECOs and the final stage, and the top's sign-off failed (runs/release_2_1_run3,
section "Sign-off of ec6fc12 and a third ECO"): slew at SS on 36 pins (worst 0.580 ns at `_23366_/A1`
against 0.32 ns; 21 pins at TT and FF, and three more electrical items), setup at SS -21.7 ps
(`flush_age[11]` to `u_merge.vio_valid`, 11 endpoints), and the record, whose figures are release 2.0's
(18,524 synthesised cells against 17,636, cell area 3,246.5 against 3,075.9 um², setup). Rebuilt here
from an empty folder at ec6fc12, the bank (SIGNOFF PASS) and the top through global route repeated every
earlier result; on that global route the slow pins' net read 113.6 ps and the failing setup path
+165.3 ps, so both were lost after it. No stage timed the second ECO's route, so a third ECO stage
(`make top-eco3`) now checks the extraction of the last route for slew, capacitance, setup and hold and
repairs what misses, in up to two rounds of repair and route. It has been tried on the bank's routed
database only. The top's detailed route, the three ECOs, the final stage, the top's sign-off and the
project's own checks of the top are still to run for this RTL. No layout of the present top RTL is
signed off yet, and the last signed-off layout is release 2.0 at 525a836, which carries both defects.

**Since release 2.0 the bank's views time each input on the edge that the top gives it** (commit cddea39,
runs/top_route_8). Release 2.0's views took every input's setup and hold check at an ideal edge, so a slow
edge at a bank input cost setup that only flat timing saw, and the second ECO patched that pin by pin.
The views now hold each check as a table over the input transition, from 5 to 160 ps, and give every data
input a transition limit, which the top's repair holds and sign-off's electrical check judges. The top's
hand-off Liberty now drives its data inputs from the constraints' `BUFx2_ASAP7_75t_L`. A new own check,
`make views-flat`, compares the slack through the views with flat timing at each of the 1,344 bank
inputs. It failed the first tabled views, on which top route 8 was built, by up to 21.2 ps in setup at
SS and 14.8 ps in hold at FF: `write_timing_model` leaves the bank's 5% derates out of its check values,
and the views took an ideal edge at the bank's `clk`. The views now take every check value from the
timer with the bank's derates, checked against the models without them, as a table over both the data
input's and the clock's transition (0 to 60 ps at `clk`). On route 8's layout after its first ECO those
views read at most 2.4 ps above flat timing in setup at SS and 1.3 ps in hold at FF, within the check's
5 ps. Top route 8 reached its first ECO with no bank input over 150 ps (295 ps in the release 2.0 tree at
global route), flat setup +9.1 ps at SS, and seven top scan paths up to 6.6 ps short of hold at FF for
the second ECO to repair (runs/top_route_8). Release 2.1 is not made yet. Its `make signoff`, started
from an empty `build/` on these views, built both levels to GDS and was stopped during the top's sign-off
at the end of a working session (runs/release_2_1). The bank signed off (SIGNOFF PASS, 30 checks), the
top's route and both ECOs routed to 0 violations, and no bank input is over 150 ps (worst 142.2 ps at SS
on the route's extraction). The top's sign-off failed its clocks check on port skew at SS, 72.0 ps
against 62.5 ps on 21 of 1,255 port registers (49.0 ps in release 2.0). Two causes were found: the tree
stage balanced the free registers as one group, which left 92 ps of spread inside their subtree (port
registers from 24 ps before to 68 ps after the port registers' mean at SS on the route), and the first
ECO's global route took the two nets of a stepped-up tree buffer off the clock layers onto M2 and M3,
which made ten leaves 18 ps later. The tree stage now pads the free registers net by net (commit
d0405a3), and each ECO's detailed route takes its changed inner clock nets' guides from a global route on
the clock's layers (commits f4ed623, 1d1ffd3). The same command then went on in the same clone and build
folder from the top's tree stage, and the top's sign-off passed: SIGNOFF PASS at `ldq_top` (30 checks),
port skew 53.4 ps, setup +27.2 ps at SS and hold +8.0 ps at FF, flat timing and `make views-flat`
passing (views at most 2.4 ps above flat timing in setup at SS and 1.3 ps in hold at FF). One own check
failed, so release 2.1 is still not made: `make top-clock-report` reads 11 tree pins over 60 ps at SS
(worst 113.7 ps) and 8 at TT, all on the one net whose driver the first ECO stepped up and then routed
again over twice its length (232 um against 114 um). On the route that net had 9 pins over 60 ps at SS
(worst 65.8 ps) and none at TT. Moving that step before the detailed route is the next change.

Since release 1.0, the flow builds the top's clock tree anew, gives the top a grid sized for the banks' current,
and repairs the routed top by two scripted ECO stages (top route 7, runs/top_ir_1 and runs/top_eco_5; the
earlier route 6 in runs/top_route_6 and runs/top_eco_2 to runs/top_eco_4). The tree builder lays the branch
points of every subtree along the spine across the wrong axis, so the tree stage keeps its topology and
places it again by the clock pins that it serves, with repeaters on far loads and each group of registers
padded to the latest. The banks draw 420 of the block's 428 mW along their M5 pin straps; with the current
drawn so, the project's IR check read 2.9% and 3.5% on the earlier grid, as much as sign-off's 3.1% and
2.8%, so the IR row had wrongly stood as a fault of the analysis. The grid now has M6 straps every 4.32 um
over the banks, which leave no bank strap's end more than 4.1 um from one of its net, and an M8 and M9 mesh
three times as dense. The first ECO mends clock pin slew, hold and setup through the views. The second
takes from flat timing at SS the bank inputs within 40 ps of setup: it puts a repeater on those nets whose
bank inputs are over 150 ps, gives every other such input an output delay that makes its slack read its
flat slack, and repairs setup at 25 ps of margin and hold at 8 ps. Both route only their changed nets
around the wires that they keep.

The top's sign-off reads setup +7.1 ps at SS, hold +6.9 ps at FF and IR drop 1.18% (VDD) and 1.21% (VSS)
against its 1.5% share. The project's own checks pass on both final databases: flat timing at SS and FF
(setup +7.1 ps at SS, hold +6.1 ps at FF), the clock report at every corner, scan shift through all 40
chains, four-state reset simulation, floorplan, SLVT share, macros and IR at the worst point of the
banks' straps (0.75% and 0.74%).

**RTL freeze: commit 8cecca1.** The bank's RTL has not changed since then. The top's has changed twice,
for the register port's read data and its held request above (commits 7dceecd and 8b8c4a4, each on a
failing test). An RTL change needs a
reason from a report, a review finding or a failing test, and `make ci` runs sign-off's coverage check
at both levels.

## Targets and results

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

- The top of the present RTL misses sign-off in the only run of it that reached sign-off, a `make
  signoff` of ec6fc12 made on other machines: slew at SS on 36 pins, worst 0.580 ns at `_23366_/A1` and
  `_23965_/A1` against 0.32 ns (21 pins at TT, worst 0.539 ns, and at FF, 0.519 ns; three further
  electrical items failed, not named in its lines); setup at SS -21.7 ps from `flush_age[11]` to
  `u_merge.vio_valid`, 11 of 5,065 endpoints missing by 70.3 ps in all; and the record, which holds
  release 2.0's figures: 18,524 synthesised cells against 17,636, cell area 3,246.5 against 3,075.9 um²
  and setup -0.0217 against +0.0272 ns. The record is renewed only from a sign-off of this RTL's layout
  that passes. The causes of the slew and setup misses were not established: both were far better at
  global route (113.6 ps and +165.3 ps), the failing database was not read here, and each ECO's setup
  repair may remove buffers, whose joined nets it times without parasitics. The third ECO, which is to
  repair them, has not run on the top (runs/release_2_1_run3). Its setup repair only sizes, so a setup
  miss caused by a long joined wire may outlast it.
- The first and second ECO scripts end their "nothing to repair" branches with a bare `return`, which is
  an error in openroad's main script (seen in the third ECO's trial, which now exits instead). No stage
  run has taken either branch, since every route has needed repair; one guard case took the first ECO's
  once and stopped, which was then put down to its inputs (runs/guards_1). If a stage takes it, the stage
  fails. The scripts were left unchanged so that their stages' results stay those of the runs above.

- Release 2.0 has the register port defects above. The present RTL is mended and its layout is not
  signed off. The second release 2.1 run (of the first mend alone) took the top to GDS at 0d6c766 and
  failed sign-off's port skew of `clk` (229 ps at SS); its scan shift check's failure was the check's own
  limit of 50 buffers on a scan enable's path, since lifted (runs/release_2_1_run2). The third run, of
  both mends, rebuilt again at 24d21e5 from an empty build folder, has the bank signed off with its own
  checks passing and the top through its global route; the top's detailed route, both ECOs, final
  stage, sign-off and own checks are still to run. On this machine they take about 7 h, more than a
  working session leaves, so the run is made in parts through its stamps and needs its build folder
  kept between sessions (runs/release_2_1_run3).
- In the third release 2.1 run the enable of snoop queue slot 1's clock gate is the worst setup path
  after every route: its logic is split between the slot's two register clusters, so the path crosses
  the congested spine three times at y = 62 to 64 um. The global route's estimate read it 139 ps better
  than the route's extraction, and the first ECO's estimate 22.9 ps better than its own extraction. The
  second ECO repairs setup by sizing alone. A placement that keeps that logic with its gate would cure
  it, and needs a new layout from placement (runs/release_2_1_run3).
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
- No sign-off item is open at either level of release 2.0, so `signoff/pending` is not kept. The first
  part of the run that is to make release 2.1 failed port skew at the top (72.0 ps against 62.5 ps at SS,
  21 port registers late on the `clk` tree, worst `u_merge.rej_out_age[8]`); its causes and fixes are in
  runs/release_2_1. Its second part, after the fixes, ended in SIGNOFF PASS at both levels, but the
  project's clock report fails at the top: 11 tree pins over 60 ps at SS (worst 113.7 ps at
  `clkpad_pad1_1179986/A`), 8 at TT and 8 at FF, all on `clknet_2_3__leaf_clk_spine_regs`, which the
  first ECO's clock step-up left at 232 um where the route had it at 114 um. The ECO judges clock pins
  on the route's extraction and cannot see what its own route of a clock net does. `make signoff` from an empty `build/` took 5 h 18 min 37 s on this machine for
  release 2.0, with other work beside it for its first hour and a half (runs/release_2_0); the top's
  detailed route and two ECO stages are 3 h 04 min of it. Release 2.1's run takes about 6 h 45 min, more
  than a working session leaves, so it is made in parts through its stamps.
- The tree stage's estimate takes the clock wires on M5, and the routed ones run largely on M2 to M4 with
  a via stack at each pin. One branch net of ten leaf buffers read 57.7 ps there and 99.2 ps at SS after
  extraction, and only the ECO brought it under the limit. Route 5 and the repair of the built tree that
  did not converge are in runs/top_route_5.
- Both ECO stages repair inside an incremental global route. On this machine's OpenROAD (26Q2) the first
  cell that setup repair resized on a routed database crashed the router's database callback (signal 11
  in `grt::GlobalRouter::addDirtyNet`); the incremental route avoids it, and its congestion is allowed,
  since it serves only the repair's estimates of the changed nets (runs/release_2_1).
- Both ECO stages route only their changed nets around the wires that they keep (55 and 56 min in route 7,
  against 1 h 28 min and 1 h 05 min for the full routes of route 6). The detailed router stops with
  DRT-1231 (a pin without an access point) on a few nets that the ECO did not touch, and the stage routes
  again with those nets' wires removed: the first ECO stopped once (on a scan input), the second twice (a
  scan enable and a scan input), each attempt that stopped costing 3 to 22 min. In the third release 2.1 run the first ECO's route
  stopped twice, each time in its third pass, on a flop's data input and on a scan enable, and the two
  attempts cost 2 h 10 min (runs/release_2_1_run3); that ECO's route now removes those two nets' wires
  from its first attempt (`flow/top/eco_free_pins.txt`), a list that holds for this layout alone. The same two scan inputs
  stopped the router on the placements of both route 6 and route 7; why their pins lose their access
  points was not found (runs/top_eco_5). No cell beside the three pins that stopped route 7's ECOs was
  added, resized or moved by the ECO, so new cells beside them do not explain it (runs/guards_1).
- Setup at SS has 7.1 ps to spare and hold at FF 6.9 ps. The first ECO's route moved setup at SS from the
  +7.6 ps that its session read before repair to -26.8 ps, and the second ECO's repair took it to +27.6 ps
  before its own route and +7.1 ps after (runs/top_eco_5).
- The project's IR check draws each bank's 52.5 mW along the bank's M5 pin straps by current sinks every
  1.08 um, in proportion to each strap's length, and leaves out the bank's rails below the straps. Until
  route 7 it took the straps as ideal, which hid the drop along them and read 1.07% and 1.14% where the
  drop to the straps' ends was 2.9% and 3.5% (runs/top_ir_1). At the top's own cells it uses default
  activity (0.91% and 0.92% in route 7) and does not judge them; sign-off judges the whole grid.
- The bank's sign-off counts 45.1 mW of its 52.5 mW in its eight register files: the limits add 1.2 mW
  to each macro's Liberty power, where the requirements take 1.2 mW a macro for IR analysis. The top's IR
  drop is thus taken at the higher power.
- Signal nets are held to 24 loads after the tree since route 5, which cleared the 149 pins over the slew
  limit of route 4; sign-off's electrical check passes in route 6.
- Each bank's own multiplexers were held beside their banks in one trial and made the wiring worse
  (runs/top_route_4), so the placer keeps them between the ports and the banks.
- The bank's views hold each input's setup and hold check as a table over the data input's transition
  (5 to 160 ps) and the clock's transition at `clk` (0 to 60 ps). `write_timing_model` writes single
  values at one edge and leaves the bank's own 5% derates out, so the flow writes one model per data
  transition and takes every check value from the timer's slacks with the derates
  (`flow/bank/view_checks.tcl`); the join refuses them unless the values without derates at an ideal
  clock edge equal the models' within 0.05 ps. `make views-flat` on top route 8 after its first ECO,
  views minus flat slack (ps):

  | Views | SS setup | FF hold | Over 5 ps |
  | --- | --- | --- | --- |
  | data transition tables (route 8 was built on these) | +5.9 to +21.2 | +10.3 to +14.8 | all |
  | and the bank's derates | -8.1 to -4.7 | +2.5 to +6.4 | 385 in hold |
  | and the clock transition at `clk` | +0.2 to +2.4 | -0.6 to +1.3 | none |

  On an estimated top of the release 2.0 tree, release 2.0's views read up to 64.4 ps above flat in setup
  at SS. The clock's transition matters because the top's tree gives the banks' `clk` 13.6 ps at FF at
  banks 1, 2, 5 and 6 and 27 to 29 ps at banks 0, 3, 4 and 7. The views' output arcs are still taken at
  an ideal clock edge, and `make views-flat` does not judge them. The second ECO no longer gives bank
  inputs output delays calibrated to their flat slack. In the release 2.1 run flat setup after the
  first ECO was +41.5 ps at SS, so no bank input was within the 40 ps that the second ECO looks at
  (runs/release_2_1).
- The transition limits of top route 8's views were 150 ps at SS, 130 ps at TT and 110 ps at FF. At global
  route a pin at the end of a long wire kept 0.97 of its SS edge at FF (101.6 ps), which the repair left
  over 80% of the FF limit, so the limits are now 150 ps at every corner (Specification, section Input
  transition at the bank). The views also gave the supply pins a limit, which no timer reads.
- A rebuild of release 2.0 on another machine of the same kind differed from this machine's in the top's
  synthesis database, which was not explained (runs/rebuild_2_0). The top's global-route database also
  differs between two runs here at 6 threads, in the order of stored pins only, so `make stage-checksums`
  gives each database's DEF checksum as well.
- Every guard of the ECO stages, of flat timing's list of bank inputs and of the IR check's spread model
  has been seen failing on a planted fault: FLW-0942 (runs/top_eco_4), FLW-0994 to FLW-0997 and both
  failures of the route loop (runs/top_eco_5), and FLW-0946, 0947, 0991, 0992, 0993, flat timing's two
  guards and the IR check's three (runs/guards_1, `make guards-top guards-flat guards-ir` on a routed
  top; not part of CI). After the ECO stages moved their repair into an incremental global route, the
  cases of FLW-0991, 0992, 0993 and 0946 were run again on top route 8's databases and pass
  (runs/release_2_1); FLW-0947's case was not. FLW-0949 and FLW-0950 went with the second ECO's setup
  targets. The four guards of the ECO routes' clock guides, FLW-0937 (the ECO's guides lack a changed
  clock net), FLW-0938 (no guides from the clock layers' route), FLW-0939 (a guide file cut short) and
  FLW-0940 (signal layers not set back), fail on their planted faults on the first ECO's placed database
  of the release 2.1 run's first part (`make guard-eco_clock_missing guard-eco_clock_guides
  guard-eco_clock_cut guard-eco_clock_layers`, runs/release_2_1). The IR check's planted fault at four times the bank power fails (3.02% and 2.97%). The third ECO's two guards,
  FLW-1152 (a limit report line that does not parse) and FLW-1163 (an empty guide file), failed on their
  planted faults on the bank's routed database (runs/release_2_1_run3); `make guard-eco3_report
  guard-eco3_guides` on a routed top has not run.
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
