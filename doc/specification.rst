Specification
=============

The load queue holds the executed loads of one server core by physical address, so that store checks
and snoops can find the loads that read stale data. It holds 1,024 loads in eight banks of 64 sets by
two ways. A load is written into the set chosen by its address, not in age order. Each cycle it accepts
three load inserts, two store checks and one snoop when they go to different banks, and it returns the
oldest violating load of each check as a violation.

The top level ``ldq_top`` holds the port router and bank arbiters, the violation merge, retire and flush
control, and the register port. Each bank is a hardened partition ``ldq_bank``, placed eight times
(``u_bank0`` to ``u_bank7``). The sizing parameter ``SETS`` is 64 at both levels.

.. list-table:: Units
   :header-rows: 1
   :widths: 20 10 70

   * - Module
     - Level
     - Contents
   * - ``ldq_router``
     - top
     - skid buffers (2 entries an insert port), check queues (4 entries a check port), arbiter copies, data muxes
   * - ``ldq_merge``
     - top
     - oldest of eight banks, merge register M, output register O, done pulses
   * - ``ldq_retire_flush``
     - top
     - retire and flush registers, last retire age, reset pipeline
   * - ``ldq_regport``
     - top
     - register port, mode bits, event counters
   * - ``ldq_bank_insert``
     - bank
     - way pick, set-full reject, eviction
   * - ``ldq_bank_entries``
     - bank
     - valid and age flops with the per-entry retire and flush compare
   * - ``ldq_bank_check``
     - bank
     - check pipeline with the insert bypass
   * - ``ldq_way_ram``
     - bank
     - one way, four macros tiled two deep and two wide

The ports are listed in Interface, and the registers in Register map.


Addresses and ages
------------------

Addresses are physical and 44 bits wide. Inserts and store checks carry the doubleword address
``addr[40:0]`` (PA[43:3]) and a byte mask. Snoops carry the line address ``snp_addr[37:0]`` (PA[43:6]).
A 64-byte line lives in one set of one bank, so a snoop reads exactly one set.

.. list-table:: Address fields
   :header-rows: 1
   :widths: 16 18 33 33

   * - Field
     - PA bits
     - Insert and store ``addr``
     - Snoop ``snp_addr``
   * - bank
     - PA[8:6]
     - ``addr[5:3]``
     - ``snp_addr[2:0]``
   * - set
     - PA[14:9]
     - ``addr[11:6]``
     - ``snp_addr[8:3]``
   * - tag[31:3]
     - PA[43:15]
     - ``addr[40:12]``
     - ``snp_addr[37:9]``
   * - tag[2:0]
     - PA[5:3]
     - ``addr[2:0]``
     - not carried

For example, a load from PA 0x0_1234_5E48 arrives with ``addr`` = 0x246_8BC9. It goes to bank 1, set 47,
with tag 0x0001_2341. A snoop of the same line arrives with ``snp_addr`` = 0x48_D179 and compares
tag[31:3] with 0x2468.

At ``SETS`` = 32 the set is PA[13:9] (``addr[10:6]``), bit 5 of the bank's set ports is unused, and each way
has one deep tile, so 32 macros are built instead of 64. PA[14] is then compared nowhere. Two loads that
differ only in PA[14] (0x0_1234_5E48 and 0x0_1234_1E48) share set 15 and the same tag, so a check of one
also hits the other. Such false matches only cost a replay. The design is built at 64. The value 32 builds
because the requirements accept 32 to 64 sets after trial synthesis (Requirements, section 2).

Ages are 12-bit sequence numbers given by the core, which keeps at most 2,048 loads and stores in flight.
Age a is older than age b when (b - a) mod 4096 lies in 1 to 2,047, and "at or older" includes a = b.
For example, 4,090 is older than 5, since (5 - 4,090) mod 4096 = 11.


Entry format
------------

Each entry keeps 65 bits in the SRAM and 13 bits in flops. The SRAM word is {``fwd_age``, ``fwd_valid``,
``age``, ``mask``, ``tag``}. Half 0 of a tile holds word bits 45:0, and half 1 holds bits 64:46 in its
bits 18:0.

.. list-table:: SRAM fields
   :header-rows: 1
   :widths: 18 10 22 50

   * - Field
     - Bits
     - Word bits
     - Meaning
   * - ``tag``
     - 32
     - 31:0
     - address tag
   * - ``mask``
     - 8
     - 39:32
     - bytes read within the doubleword
   * - ``age``
     - 12
     - 51:40
     - load age
   * - ``fwd_valid``
     - 1
     - 52
     - every byte of the load came from the store at ``fwd_age``
   * - ``fwd_age``
     - 12
     - 64:53
     - age of the store the load forwarded from

The 27 spare bits (half 1, bits 45:19) are written as zero under a low mask and never read. A load that
forwarded only some of its bytes is inserted with ``fwd_valid`` = 0.

The valid bit and a copy of ``age`` are flops, 1,664 a bank. They let a flush or retire clear any set of
entries in one cycle, and they give the insert its way pick and eviction decision without an SRAM read.


Operation
---------

Inserts
~~~~~~~

A load goes to way 0 of its set if that way is free, else to way 1. When both ways are occupied the set is
full and the load is rejected. ``rej_valid`` then pulses for one cycle on the load's insert port with
its age, and rejects of one port come out in the order that port accepted the inserts. The core replays a rejected
load later.

If the rejected load is older than at least one occupant, the bank also raises a violation with cause
eviction naming the younger of the two occupants. The core flushes from that load, and the replay finds a free way.
Without this, two younger loads could hold a set while the older load was rejected forever, because they
cannot retire before it. For example, loads 11 and 12 fill set 8 of bank 0. Load 10 then arrives, is
rejected, and raises an eviction naming 12. After the core flushes 12 and younger, load 10 is stored in
way 1.

An insert whose age is at or older than the last retire age is dropped at the port. It is not stored, not
rejected, and is counted in DROPS. The last retire age is taken from retires accepted in earlier cycles.
It has a valid bit that reset clears, so nothing is dropped before the first retire after reset.

Store checks
~~~~~~~~~~~~

A store check with age s reads one set and reports load L as violating when all of these hold:

- L is valid and its tag equals the store's tag
- the byte masks overlap
- s is older than L
- L did not take its data from s or a younger store, that is not (``fwd_valid`` and (``fwd_age`` = s or
  s older than ``fwd_age``))

Take load 50 that forwarded all its bytes from store 45. Checks from stores 45 and 42 find no violation,
because the load's data came from 45, which overwrites 42. A check from store 47 reports load 50, since
the load should have seen the data of 47.

Snoops
~~~~~~

A snoop reports load L as violating when L is valid and tag[31:3] equals the line address. Masks and ages
are not compared. With the mode bit ``snoop_disable`` set, snoops are still accepted and pulse
``snp_done``, but never report a violation.

Results
~~~~~~~

A check returns the oldest violating load of its set, if any. The top keeps one violation at a time at
the ``vio_`` pins and holds ``vio_age`` and ``vio_cause`` stable until ``vio_ready``. Results that meet in
the merge register M, or wait there while the output register O is held, keep only the oldest load of any
cause, and each discarded one is counted in MERGES. We keep only the oldest because the core flushes from
the violating load, which removes the younger ones anyway.

Retire
~~~~~~

A retire with age r clears every load at or older than r in all banks, removes skid-buffer inserts at or
older than r, and sets the last retire age to r. It never removes a check, a result or a reject. A
violation that names a load which has since retired is still reported, because the merge does not look at
retires.

Flush
~~~~~

A flush with age f removes each stored load, skid-buffer insert and in-flight insert at or younger than
f, together with any result, eviction and reject that names such a load. Checks from stores at or
younger than f are marked killed, so they still pulse done but report nothing. This matters because the core
reuses ages after a flush, so a killed check could otherwise hit a new load with a reused age. Snoops
have no age and are never killed, but their results are filtered like any other. A flush may drop a
pending ``vio_valid`` without ``vio_ready``, the only case where valid falls without ready.

Retire and flush take no ready. Both may come in one cycle, and the last retire age is unchanged by a
flush.


Ordering rules
--------------

These four rules are what the testbench holds the design to. Cycle t is the cycle in which a handshake
completes at the pins.

1. A check accepted in cycle t sees every load whose insert was accepted in cycle t or earlier, unless a
   retire or flush accepted in cycle t or earlier removed it or the insert was rejected or dropped. An
   insert accepted after cycle t may or may not be seen. The core must not use a load's data before the
   cycle of its insert handshake, so a load that has executed is in the queue before any later check.
2. A flush accepted in cycle t removes every insert at or younger than f, and kills every check from a
   store at or younger than f, that was accepted in cycle t or earlier. Inserts and checks accepted after
   cycle t are not affected.
3. From cycle t + 1, where t is the cycle of a flush, no violation or reject naming a load removed by that
   flush appears at the pins.
4. A handshake in a cycle with ``rst_n`` low is discarded. Readies, ``vio_valid``, rejects and done pulses
   are low from the cycle after ``rst_n`` is first sampled low through cycle tr + 2, where tr is the first
   cycle in which ``rst_n`` is sampled high, and readies rise no later than cycle tr + 6. ``rp_ack`` is
   low by the third rising edge of ``rp_clk`` after either reset is first sampled low. An access that the
   ``clk`` side served before ``rst_n`` is first sampled low may still be acknowledged at the first or
   second ``rp_clk`` edge of the reset, with that access's data. No other register access completes
   while either domain is in reset.

The top keeps rule 1 with a release rule for checks. A check may leave for bank b only when both hold:

a. no insert head on any port was accepted in a cycle before the check's, and
b. every insert head for bank b that was accepted in the check's cycle has left or leaves in this cycle.

Part (a) is needed because the arbiters see only the head of each skid buffer. Say ``ins0`` accepts load 40
for busy bank 3 in cycle 9, and load 41 for bank 5 in cycle 10, and ``st0`` accepts a check for bank 5 in
cycle 10. Load 41 sits behind load 40, where no arbiter sees it. Part (a) holds the check until load 40 has
left, and part (b) then holds it until load 41 leaves. Without contention inserts leave one cycle after
acceptance, so neither part delays a check. The wait always ends, because the oldest insert head is always
granted at its bank.

The Murphi models of these rules and of the bank pipeline, and what they found, are described in Model
checking.


Pipeline
--------

Cycle 0 is the cycle of the handshake at the pins. The table shows the uncontended case.

.. list-table:: Cycle plan
   :header-rows: 1
   :widths: 6 31 33 30

   * - Cycle
     - Insert
     - Check
     - Retire and flush
   * - 0
     - pins, drop test against the last retire age, skid buffer
     - pins, check queue
     - pins, top register. The flush from the pins filters M, the eviction register, O and the reject
       output registers
   * - 1
     - arbiter copy beside the bank, spine, bank input register
     - same as insert
     - spine registers drive the banks. The registered flush removes skid entries and kills queued checks,
       the registered retire removes skid entries, and the flush filters the merge stage and reject registers
   * - 2
     - valid read, way pick, valid and age flops written, reject or eviction decided
     - SRAM read, address from the bank input register
     - bank register, per-entry compare, valid bits cleared at the end of the cycle
   * - 3
     - SRAM written from the write register, bank reject register drives the spine
     - depth mux, bypass, tag, mask and age compare per way
     -
   * - 4
     - top reject register drives ``rej_valid``
     - oldest of two ways, bank result register
     -
   * - 5
     -
     - oldest of eight banks and evictions, merge register M
     -
   * - 6
     -
     - output register O (loaded when empty or taken), done registers
     -
   * - 7
     -
     - ``vio_valid`` and ``done`` at the pins
     -

An uncontended check is accepted in cycle 0 and its violation is at the pins in cycle 7, the limit of
Requirements, section 4. No stage may be added. A reject is at the pins in cycle 4. An eviction passes
through its own oldest-of-eight register before it meets the checks' results in M, so its violation is at
the pins in cycle 6 when uncontended. Both come later under bank conflicts.


Stalls and bypasses
-------------------

Arbitration
~~~~~~~~~~~

Each bank takes one insert and one check a cycle. Inserts to one bank are granted in acceptance order,
with ties going to the lower port number. Checks to one bank are granted round-robin among ``st0``,
``st1`` and ``snp``, subject to the release rule. A loser waits in its skid buffer or check queue, and
ports take only their head entry. Each ``ready`` comes from a register and is high exactly when its buffer
(two entries an insert port, four a check port) is not full, outside reset.

Grants are computed by identical copies of each bank's arbiters at the west end, at the east end and beside
the bank. All copies are fed from registered head summaries (valid, bank, order stamp) broadcast along the
spine. A port pops from the copy at its end and the bank's data mux uses the copy beside it, so no grant crosses
the spine and returns in one cycle.

Check credits
~~~~~~~~~~~~~

Each check port may have at most 8 checks issued to banks and not yet done. A port whose credit is used up
stops issuing, so its queue fills and ``ready`` falls. We size the credit from the cycle plan. A check
issued in cycle 1 returns its credit with its done pulse in cycle 7, and the counter sees the return one
cycle later, so a port issuing every cycle has 7 checks outstanding. A credit of 8 therefore never throttles
uncontended traffic. The credit also bounds the owed done count of each port.

SRAM bypass
~~~~~~~~~~~

The compare stage takes a way's fields from one of the last two insert writes to the bank instead of the
SRAM, when that write went to the check's set and way. Valid bits are read live from the flops in the
compare stage. Two writes are needed because the macro reads on the edge that ends cycle 2 and an insert
writes on the edge that ends its cycle 3:

- an insert in stage 2 together with the check is still in the write register during the compare, and
- an insert one cycle ahead of the check writes on the same edge as the check's read, which gives
  undefined read data.

Older inserts are already in the SRAM at the read. Inserts behind the check are not needed (rule 1), and
the release rule keeps any insert that the check must see from entering the bank after it. At the bank
ports the result is exact. A check sees every stored insert that reached the bank in its own cycle or
earlier, and none later.


Done pulses
-----------

Each check port pulses ``done`` once for each accepted check, in acceptance order, killed checks
included. The core retires past a store only after its done pulse.

The pulse comes in the cycle in which the check's result is visible at O. A check without a violation,
and a killed one, is resolved when its result reaches the merge stage in cycle 5, so it pulses in cycle 7
together with any ``vio_valid`` of that cycle. A check whose violation goes into O pulses in the same cycle
as that violation appears. A check whose violation waits in M while O is held, whether kept or discarded
there, pulses only once M's content has moved into O or a flush has removed it. A check whose violation a
flush removes, in M or at the merge stage, pulses like one discarded in M, once M has moved into O or is
empty. After a flush in cycle t that leaves M empty, the checks whose violations it removed from M pulse
from cycle t + 2, and a check whose violation was removed at the merge stage pulses in cycle 7.

Resolved checks are counted per port as owed pulses and released one a cycle, each behind any earlier
owed pulse of the same port. For example, with ``vio_ready`` low, O holds load 300. A ``st0`` check hits
load 320, which waits in M, and the next ``st0`` check finds nothing. The core takes 300 in cycle x, O loads
320 at the end of x, and the two ``st0_done`` pulses follow in cycles x + 1 and x + 2.


Flush and retire alignment
--------------------------

A flush or retire accepted in cycle 0 acts on each stage as follows. Each stage compares its contents
with the flush or retire that reaches it in that cycle. The three cycles leave no gap, because whatever
leaves a stage before the flush reaches it is caught at the next one.

.. list-table:: Flush alignment
   :header-rows: 1
   :widths: 10 30 60

   * - Cycle
     - Source
     - Acts on
   * - 0
     - ``flush_valid``, ``flush_age`` pins
     - M, the eviction register, O and the top reject output registers as they are loaded at the end of
       the cycle. A pending ``vio_valid`` naming a removed load falls.
   * - 1
     - top register
     - skid entries (removed), queued checks and checks leaving the queue (killed), the merge stage and
       the top reject registers as they are loaded
   * - 2
     - bank register
     - the valid flops (cleared at the end of the cycle), the insert in stage 2 (not written, no reject),
       the way pick (ways being cleared count as free), the eviction decision, the valid bits that the
       compare stage reads, the way results, and the bank's ``res_hit``, ``rej_valid`` and
       ``evict_valid`` outputs

A check already in a bank when a flush kills its store needs no kill bit, because any load it could
report is younger than the store and is removed by the same flush.

.. list-table:: Retire alignment
   :header-rows: 1
   :widths: 10 30 60

   * - Cycle
     - Source
     - Acts on
   * - 0
     - ``ret_valid``, ``ret_age`` pins
     - the last retire age, loaded at the end of the cycle and used by inserts from cycle 1
   * - 1
     - top register
     - skid entries at or older than r (removed)
   * - 2
     - bank register
     - the valid flops (cleared at the end of the cycle), the insert in stage 2 (not written, no reject,
       not counted as a drop), the way pick (ways being cleared count as free)

An insert accepted in the same cycle as a flush or retire therefore meets it in the bank's stage 2 if it
has left its skid buffer, or in cycle 1 if it has not. A check whose compare falls in the same cycle as a
retire's stage 2 still sees the loads that retire clears. Interface, section Where requests meet, gives
each of these cases as seen from the pins.


Resets
------

Both resets are synchronous and active low. ``rst_n`` runs through a pipeline of three registers. The pin is
sampled into a top register, which feeds a spine register, which drives the bank's ``rst_n`` port, and the
bank registers it once more inside. The
ready registers, the valid bits of O, of the reject output registers and of the done registers, and the
register port's acknowledge level are cleared straight from the pin at the first edge that samples
``rst_n`` low. They are held low until the bank's internal reset stage is released. Core reset clears the
register file (mode bits and counters), the ``clk`` half of the register port except its read data
register, and the valid state of all skid buffers, queues, pipeline stages and entries. No port accepts
a transfer while the logic behind it is in reset.

A handshake can still complete in the one cycle in which ``rst_n`` is low but not yet sampled, because the
readies are registered. Such an insert or check is taken into its skid buffer or queue and is discarded by
the reset edges that follow, stage by stage, before the readies rise again. Nothing it causes reaches an
output, since the output registers are held clear from the pin. The acceptance logic never looks at the
raw ``rst_n`` pin, which keeps the pin's 680 ps input delay out of every request path.

``rp_rst_n`` clears only the ``rp_clk`` half of the register port. The load queue itself, the mode bits
and the counters are unaffected. ``rst_n`` alone leaves the ``rp_clk`` half running, and a request that
it holds is served once the core reset ends, unless ``rp_ack`` has already risen for it.

At power-up both resets are applied, in either order or together. Without ``rp_rst_n`` and with ``rp_clk``
stopped, the request register would keep its power-up value, and the ``clk`` side could serve it as an
access.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 15 20 65

   * - Reset
     - Minimum
     - Set by
   * - ``rst_n``
     - 32 ``clk`` cycles
     - the acknowledge of the register port. The ``clk`` side drops its acknowledge at the first reset edge,
       and ``rp_clk`` needs up to three rising edges (30 ns, 24 ``clk`` cycles) to carry the low level through
       its synchroniser to ``rp_ack``. If the ``clk`` side left reset earlier while ``rp_req`` was still high,
       it would serve the request again and raise the acknowledge before ``rp_ack`` had fallen. One cycle
       for the edge that first samples the reset gives 25, and we round up to 32 for margin. This also covers
       the reset pipeline (three registers) and the 7-cycle check pipeline.
   * - ``rp_rst_n``
     - 4 ``rp_clk`` cycles
     - the request and acknowledge loop. The first edge clears the request register, the ``clk`` side sees
       the request fall through its synchroniser and drops the acknowledge within about three ``clk``
       cycles (well inside one ``rp_clk`` period), and the low acknowledge then takes two ``rp_clk`` edges
       through the synchroniser stages, which ``rp_rst_n`` also clears. After three cycles no stale
       acknowledge is left to raise ``rp_ack`` for a request that was never served. The fourth cycle is
       margin.


Memories
--------

Each way is four ``fakeregfile_32x46`` macros (32 words by 46 bits, two ports), tiled two deep and two wide.
SET[5] selects the deep tile and SET[4:0] is the word address. The two wide halves give 92 bits, of which
65 are used. A bank has eight macros and the design 64. Each macro sits behind the wrapper
``ldq_sram_32x46``, and both its clocks are ``clk``.

.. list-table:: Macro instances in a bank
   :header-rows: 1
   :widths: 40 15 15 30

   * - Instance
     - Way
     - Deep tile
     - Half
   * - ``u_way<w>/u_tile_d0_h<h>/u_macro``
     - w = 0, 1
     - 0 (SET[5] = 0)
     - h = 0 (word bits 45:0), 1 (64:46)
   * - ``u_way<w>/g_deep1.u_tile_d1_h<h>/u_macro``
     - w = 0, 1
     - 1 (SET[5] = 1)
     - as above

A check reads only the addressed deep tile. The depth mux in cycle 3 selects the tile with SET[5] carried
from cycle 2. An insert writes both halves of the addressed tile. Read data is registered inside the macro
and reaches its output pins 218 ps after the clock, with 50 ps setup and hold on the inputs. The kit's
simulation model ORs writes and has the wrong ports, so the project keeps its own model, in which read data
is undefined when a read and a write meet on one word. The withdrawn 64-word macro is not used, and the
build removes it from the platform copy that the flow reads.

The kit's Liberty of the macro is a typical view only. The bank's constraints therefore derate the macro
by 10% at every corner, and the top's constraints derate each ``ldq_bank`` view in the same way, since the
bank's views are timed through the macro. Figures that rest on this model are marked "estimate" in this
document. They are every timing figure of a path that touches a macro or crosses a bank's views, the
clock arrival at the macro pins, and power and IR drop, which take the macro's power from the same view
and 1.2 mW a macro (Requirements, section 3).


Clocks
------

``clk`` (1.25 ns) clocks the banks and the top, and ``rp_clk`` (10 ns, asynchronous) clocks only the
register port's front end. The two domains meet only in the register port, through ``ldq_sync``
synchronisers, and each crossing path is bounded to 1.25 ns. In the ``shift`` mode ``scan_en`` is high and
``clk`` runs at 10 ns. Setup uncertainty is 35 ps and hold uncertainty 10 ps on both clocks, with 5% OCV
derates on cells and wires.

Every pin of a clock tree (buffers, gates, registers, macro and bank clock pins) is held to 60 ps of slew at
the TT corner, and in the ``func`` mode every register that faces a port must be within 62.5 ps of the mean clock
arrival of its level. The port budgets are measured from that mean arrival (see Budgets).

Clock gates are instantiated in the RTL through ``ldq_clock_gate``, which wraps ``ICGx1_ASAP7_75t_R`` with
SE driven by ``scan_en``. The flow infers none. We do this because the platform's gate map ties SE low,
which would stop a gated register from shifting. A caller ORs its synchronous reset into the gate's
enable so that reset reaches gated flops. Gates serve the age flops (one for each entry), pipeline registers
and counters.

Bank tree
~~~~~~~~~

The bank's tree is built by the flow's tree builder from ``BUFx4``, ``BUFx8`` and ``BUFx12``. The 16 macro
clock pins are held back from the tree builder, which would otherwise give them a tree of their own, and
are then driven from leaves of the register tree through eight macro clock buffers, one a macro. The
bank's Liberty views state the insertion delay of its clock pin, and the top's tree builder balances each
bank against it. The figures below are the project's clock report on the extracted final database, without
OCV derates, and sign-off's port skew.

.. list-table:: Bank clock tree (bank route 4, ps)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - SS
     - TT
     - FF
   * - insertion delay to the 2,146 register clock pins, min, mean, max
     - 206.4, 223.8, 252.8
     - 149.9, 161.4, 180.9
     - 117.7, 125.8, 140.2
   * - skew between register clock pins
     - 46.5
     - 31.0
     - 22.5
   * - insertion delay to the 16 macro clock pins, min, mean, max (estimate)
     - 191.5, 199.2, 205.8
     - 139.4, 145.4, 151.0
     - 110.0, 115.1, 120.2
   * - spread over registers and macros (estimate)
     - 61.3
     - 41.5
     - 30.2
   * - port skew at sign-off (limit 62.5)
     - 15.8
     - 10.4
     - 7.4
   * - worst tree pin slew, pins over 60 ps of 3,800
     - 56.8, 0
     - 41.4, 0
     - 37.7, 0
   * - insertion delay in the bank's Liberty views (estimate)
     - 228.8
     - 165.6
     - 129.7

Top tree
~~~~~~~~

``clk`` enters on the north edge above the north row's centre channel, and ``rp_clk`` on the south edge
below the south row's centre channel. The channels have no rows, so each clock pin drives a
``BUFx12_ASAP7_75t_L`` in a short row beside the pin, which drives a second one on the spine's edge row
below the channel (``clk`` and ``rp_clk`` both at x = 244.9 um and 245.1 um). They were added after top
route 2, whose worst clock pin was the root buffer's input at the end of the long wire from the ``clk`` pin
down the channel.

From the spine buffer the flow's tree builder builds each tree with ``BUFx4`` to ``BUFx12``, and every
clock gate is built as ``ICGx4_ASAP7_75t_R`` (the same function as the RTL's ``ICGx1`` with four times the
drive). Before the tree is built, each clock gate is moved to the centre of its registers' clock pins,
because the tree builder joins a gate to the branch nearest to the gate. On the placement of the mended
register port the four snoop queue slots' gates lay at x = 143 um and most of their registers at 340 to
380 um, so their clocks went out along the west branch and back east, and the padding of the whole tree
followed them to 776 ps (runs/release_2_1_run2). Each of those gates also drives three bank select
registers at x = 145 um, 195 um from the rest, and one gated net across that gap left them up to 229 ps
late at sign-off. A gate whose registers fall into two clusters more than 50 um apart is therefore copied
first, and the copy drives the smaller cluster from the same clock, enable and scan enable. The largest
gap under any other gate is about 24 um (runs/release_2_1_run3).

We keep the tree builder's topology but not its placement. For a subtree whose registers lie in a
flat band, which every subtree of the spine is, the tree builder lays its branch points across the wrong
axis, and legalisation then packs them at one end of the band (top route 6). The tree stage therefore:

1. takes out the tree builder's delay buffers and dummy loads,
2. hangs the eight bank clock pins on the spine's root net,
3. moves every tree buffer to the centre of the clock pins that it serves, and gives each register to the
   nearest leaf of its subtree,
4. puts a repeater halfway to every clock load more than 45 um from its driver, and
5. pads each group of registers (the registers of each net of the free registers' subtree that drives
   registers, each clock gate's registers, each bank with the insertion delay in its views) with ``BUFx4``
   steps up to the latest group.

The banks' own tree makes them the latest group anywhere lower in the tree, so on the root net they set
no padding for the rest. The free registers were one group up to the first part of the release 2.1 run,
padded at the top of their subtree, which left the spread inside that subtree to the tree builder: on that
run's detailed route their port registers read from 24 ps before to 68 ps after the mean of the top's port
registers at SS, where the registers of each clock gate read within 25 ps of it (runs/release_2_1).

The ECO stage after the detailed route upsizes or splits the driver of any net with a clock pin over 57 ps
at SS in the extracted layout. Before each ECO's detailed route, the inner clock nets that it changed (nets
whose loads are all tree buffers) are globally routed again with the signal layers set to the clock's, M4 to
M7, and those guides replace theirs. The ECO's own global route, around the wires kept, had taken the two
nets of a stepped-up tree buffer from M4 to M6 onto M2 and M3, which made ten leaves 18 ps later at SS.

The table holds the figures of top route 7 (release 2.0 run). They come from the project's clock report on
the extracted final database, without OCV derates, and from sign-off's clock checks. Figures marked
"route 6" are those of top route 6 after its ECO, because the runs of route 7 did not record them.
Sign-off reads 49.0 ps of port skew in top route 7 (limit 62.5).

.. list-table:: Top clock tree (top route 7, release 2.0 run, ps)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - SS
     - TT
     - FF
   * - ``clk`` insertion delay to the top's 1,792 register clock pins, min, mean, max
     - 498.9, 517.6, 566.1
     - 359.4, 380.7, 416.7 (route 6)
     - 286.7, 303.3, 333.9 (route 6)
   * - ``clk`` arrival at the eight bank clock pins, min, mean, max (route 6)
     - 305.4, 314.4, 323.5
     - 226.6, 233.3, 239.5
     - 181.7, 186.4, 192.5
   * - ``clk`` arrival inside the banks, min, max (estimate, route 6)
     - 534.2, 552.3
     - 392.1, 405.1
     - 311.4, 322.3
   * - ``clk`` skew over the registers
     - 67.2
     - 57.2 (route 6)
     - 47.2 (route 6)
   * - ``clk`` port skew at sign-off (limit 62.5), port registers over of 1,255 (route 6)
     - 44.2, 0
     - 36.0, 0
     - 30.5, 0
   * - ``clk`` worst tree pin slew, pins over 60 ps of 2,706
     - 56.6, 0
     - 50.1, 0
     - 48.0, 0
   * - ``clk`` worst register pin slew at sign-off, pins over 60 ps of 1,868
     -
     - 24.5, 0
     -
   * - ``rp_clk`` insertion delay to 76 register clock pins, min, mean, max (route 6)
     - 148.4, 152.0, 153.6
     - 108.3, 110.9, 112.3
     - 85.4, 87.6, 89.0
   * - ``rp_clk`` skew (route 6)
     - 5.2
     - 4.0
     - 3.5
   * - ``rp_clk`` worst tree pin slew, pins over 60 ps of 98
     - 41.6, 0
     - 27.5, 0
     - 21.2, 0

In top route 6, before its ECO, 11 tree pins were over 60 ps at SS (worst 99.2 ps), all leaf buffer
inputs on the net of ``clkbuf_2_3__f_clk_spine_regs``, which drives ten leaf buffers of the free
registers. The estimate after the tree read 57.7 ps there, because it takes the clock wires on M5, while
the routed nets run largely on M2 to M4 with a via stack at each pin. The ECO upsized that driver and
split its net.


Scan
----

Every flop is on a scan chain, and a chain carries one clock and at most 600 flops. The ASAP7 scan flops have
no asynchronous reset, which is one reason why all resets are synchronous. The flow swaps in the scan flops
at the floorplan and stitches the chains by location after global placement. In the RTL the top's
``scan_out[39:32]`` are tied low, so the top's own chains exist only in the netlists.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 16 14 12 58

   * - Level
     - Chains
     - Clock
     - Flops (bank route 4, top route 4)
   * - ``ldq_bank``
     - 0 to 3
     - ``clk``
     - 537, 537, 537 and 535, 2,146 in all
   * - ``ldq_top``
     - 0 to 31
     - ``clk``
     - chain 4k + j is chain j of ``u_bank<k>``, passed straight from ``scan_in`` to the bank and from the
       bank to ``scan_out``
   * - ``ldq_top``
     - 32 to 38
     - ``clk``
     - 256 each, the top's own ``clk`` flops
   * - ``ldq_top``
     - 39
     - ``rp_clk``
     - 76, the register port's front end

The top holds 40 chains and 19,036 flops. No chain ends on the first stage of a synchroniser. The project's
shift simulation passed through every chain of both final databases (bank route 4, top route 7).


Floorplan
---------

Bank outline
~~~~~~~~~~~~

The bank is a 2:1 rectangle with all pins on one long edge, sized for 54% starting utilisation of cells and
macros. The trial synthesis at 64 sets gave 2,340.7 um2 of cells, 152.9 um2 more once the flops become scan
flops, and 817.2 um2 for the eight macros of 6.08 by 16.8 um, 3,310.8 um2 in all (bank trial synthesis).
At 54% the core needs 6,131 um2. The core keeps a 1.08 um margin to the die edge, so a core of height h
has a width of 2h + 2.16 um and h = 54.83 um. The die height, h + 2.16 um, is rounded up to a multiple of
0.54 um (two rows), which gives the outline below.

.. list-table:: Bank outline
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - die
     - 114.48 by 57.24 um, 6,552.8 um2
   * - core
     - 112.32 by 55.08 um, 6,186.6 um2
   * - starting utilisation of the core
     - 53.5% (bank trial synthesis)
   * - utilisation of the final database
     - 59.6%, 23,965 placed cells (bank route 4)

The outline is frozen, and sign-off holds the die area to 6,552 to 6,553 um2.

The eight macros stand in a row along the north edge at R0, way 0 in the west half and way 1 in the east
half. Their pins are on one long side, so they are placed in four pairs. The west macro of a pair keeps
its pins on its west side (MX) and the east one faces east (R180), so that the pins of two neighbouring
pairs face one logic channel of 8 um. Both are upside down, which puts their clock pins 1.3 um above the
row under the macros, where the macro clock buffers stand. Four pairs and three channels take 72.6 um in
the middle of the core. The macros block M1 to M4, so only M5 crosses them. The compare logic sits below
its way, the valid and age flops across the middle, and the request and result registers along the pin
edge.

The 217 pins are on M3 along the south edge at R0, grouped by fractions of the die width from west to
east. Inserts and checks take 3% to 42%, then rejects, results and evictions to 50%, then clock, reset,
retire and flush to 58%, and scan from 90% to 97%.

Top outline
~~~~~~~~~~~

The top places the banks in two rows of four around a horizontal spine that holds the top's logic. North
row banks (``u_bank0`` to ``u_bank3``, west to east) are at R0 with pins facing south. South row banks
(``u_bank4`` to ``u_bank7``) are at MX with pins facing north, which keeps the pin order from west to east.
Bank corners sit on a 0.432 um grid in x, a common multiple of the site width and the M1, M3 and M5 pitches,
so that the banks' M3 pins and their mirrored copies stay on the top's tracks.

The plain channels between banks in a row must be at most 10 um (Requirements, section 4). We use 8.64 um,
20 steps of the 0.432 um grid. The channels hold no rows, apart from the two short rows of the clock port
buffers.

The spine's height is set by the wires along it, not by its cells. The top's cells would fit in about 8 um,
but about 1,040 nets cross the middle of the placed spine (top placements 2 and 3). After the global router's
derating, M2, M4 and M6 give about 51 tracks a micron there. A 21.6 um spine (1,100 tracks) stalled in global
routing at an overflow of 13 to 15 at its centre, and a 24.3 um spine (1,240 tracks, 84% taken by the
crossing nets) routed without overflow (top placements 2 and 3). The spine is therefore 24.3 um, 90 rows.

.. list-table:: Top outline
   :header-rows: 1
   :widths: 32 68

   * - Figure
     - Value and derivation
   * - die width
     - 4 x 114.48 + 3 x 8.64 = 483.84 um of bank row, plus 6.048 um at each end, 495.936 um
   * - die height
     - 2 x 57.24 + 24.3 = 138.78 um
   * - die area
     - 68,826 um2, 80.7% of it under banks and cells (top route 4)
   * - bank origins, x
     - 6.048, 129.168, 252.288 and 375.408 um for the four columns
   * - bank origins, y
     - 81.54 um for the north row (R0), 0 for the south row (MX)
   * - spine
     - y = 57.24 to 81.54 um
   * - cells of the top
     - 17,636 after synthesis, 23,130 placed on the final database, 3,015.9 um2 (top route 7,
       release 2.0 run)

Inserts and stores enter at the west end of the spine and snoops at the east end. Retire, flush,
violations, ``clk`` and ``rst_n`` come from the north edge above the north row's centre channel, and the
register port and scan from the south edge through the south row's centre channel. Integration notes,
section Pins, gives every group's edge, layers and span. Check queues and skid buffers sit at their ports,
and M, O, the reject output registers and the done registers at the spine's centre under the north pins.
Each bank's arbiter copy and input multiplexers are left to the placer, which keeps them between the ports
and their bank. Held beside their banks, they made every insert and check bus reach all four bank columns,
and the nets crossing the spine's centre rose from 942 to 1,420 (top route 4).

A third of the M7 tracks is reserved for the core's rename-to-scheduler buses. Routing obstructions cover
16 of every 48 M7 tracks (1.024 um of every 3.072 um) over the full height of the die, 162 groups and 2,592
of the 7,749 tracks, or 33.45% (top route 4). The top's M7 straps stand in the free bands, and its signals
use the other tracks (5,176 um of M7 wire in top route 4).

.. list-table:: Layer use
   :header-rows: 1
   :widths: 16 34 50

   * - Layer
     - Bank
     - Top
   * - M1 to M5
     - signals, M1 and M2 rails, M5 supply straps (the bank's supply pins)
     - signals in the spine and channels, rails
   * - M6
     - none
     - horizontal signals, also over the banks, supply straps onto bank M5
   * - M7
     - none
     - vertical signals on two thirds of the tracks, supply straps
   * - M8, M9
     - none
     - supply mesh, M9 straps as the supply pins


Power grid
----------

The grid runs from the top's M9 straps, which are the block's supply pins, down to the rails of both levels.
The core's grid lands on the M9 straps, so the block is fed from above over its whole area.

.. list-table:: Supply grid by layer
   :header-rows: 1
   :widths: 12 12 14 20 42

   * - Layer
     - Level
     - Width (um)
     - Pitch of a pair (um)
     - Placement and connection
   * - M1, M2
     - both
     - 0.018
     - 0.54
     - rails on every row, joined by V1
   * - M5
     - bank
     - 0.12
     - 2.7
     - vertical straps over the core, joined to the rails by stacks from M2, and the bank's supply pins.
       Extra straps at 1.216 um over the macros join their M4 pins.
   * - M6
     - top
     - 0.288
     - 4.32
     - horizontal straps over the banks only, from the banks' M5 pins to the M7 straps. VSS straps 1.35 um
       above a bank's lower edge and every 4.32 um, VDD 2.16 um above each, so that no end of a bank
       strap lies more than 4.1 um beyond a strap of its net in either orientation
   * - M7
     - top
     - 0.544
     - 12.288
     - vertical straps in the free bands of the reservation, VDD and VSS 3.072 um apart. In the spine each
       rail under a strap of its net is joined to it by a via stack from M2 to M7 with a 78 nm V6 cut pitch.
   * - M8
     - top
     - 1.6
     - 7.2
     - horizontal mesh, VDD and VSS 3.6 um apart
   * - M9
     - top
     - 1.6
     - 8.192
     - vertical straps over the full height, VDD and VSS 4.096 um apart, 60 of each net, the supply pins

The spine rails go straight up to M7, because an M6 strap along the rails would cut off those beneath it.
The via stacks have a routing cost. Their pads on M3 to M6 cut 155 of the spine's 506 M4 tracks (31%) and
196 of its 379 M6 tracks (52%) at every strap (top route 4), so those tracks carry no long wire. No cell is
placed under an M7 strap inside the spine, where the M3 pads leave its pins little access.

Static drop budget
~~~~~~~~~~~~~~~~~~

Static IR drop is limited to 2% of 0.7 V a rail, measured from the M9 pins. The drops of the two levels add,
so the budget is shared as 0.5% inside a bank and 1.5% in the top's grid. The bank's share covers the drop
below its M5 pins, and the top's share the drop from the M9 pins down to the top's rails and to the banks'
M5 pins. The macros are taken at 1.2 mW each.

The banks draw 420 of the block's 427.7 mW (top route 7, release 2.0 run, TT, the bench's workload), so
the top's grid is sized by the banks' current, 75 mA a bank, which enters a bank's M5 straps along their
length. The grid above was set by the project's check (``make top-ir``) with each bank's current drawn by
sinks spread along its straps, judged at the worst sink (runs/top_ir_1). Setting one group of layers to no resistance
on the earlier grid (M6 every 8.64 um, M8 every 21.6 um, M9 every 24.576 um) took the worst drop from
2.88% (VDD) and 3.52% (VSS) to between a half and two thirds of that for each of M5, M6 and M7 to M9, so all three
parts were thinned: the strap ends that hung 7.6 to 8.6 um beyond the last M6 strap of their net, the M6
straps' own spacing, and the mesh. The budget by layer of the first routed top, which counted no bank
current, is not kept.

.. list-table:: Static drop budget (% of 0.7 V, worst point)
   :header-rows: 1
   :widths: 60 40

   * - Part
     - Budget
   * - inside a bank, below its M5 pins
     - 0.50
   * - top, to the worst point of the banks' M5 straps, with the banks' current along them
     - 1.50
   * - top, at its own cells
     - 1.50
   * - block in all
     - 2.00

The bank meets its share with 0.39% on VDD and 0.35% on VSS (bank route 4, estimate). The figures of the
top's grid:

.. list-table:: Static drop of the top's grid (% of 0.7 V, worst point)
   :header-rows: 1
   :widths: 50 24 26

   * - Analysis
     - Run
     - Worst drop
   * - sign-off, each bank drawn at the centres of its straps, grid of release 1.0
     - top_eco_4
     - 3.10 on VDD, 2.83 on VSS
   * - project's check, banks' current along their straps, grid of release 1.0
     - top_ir_1
     - 2.88 on VDD, 3.52 on VSS
   * - project's check, banks drawn as sign-off draws them, grid above, scratch copy of top_eco_4
     - top_ir_1
     - 1.18 on VDD, 1.21 on VSS
   * - project's check, banks' current along their straps, grid above, scratch copy of top_eco_4
     - top_ir_1
     - 0.75 on VDD, 0.74 on VSS
   * - project's check, top's own cells at default activity, grid above, scratch copy of top_eco_4
     - top_ir_1
     - 0.93 on both
   * - sign-off, each bank drawn at the centres of its straps at 52.5 mW, grid above
     - top_eco_5
     - 1.18 on VDD, 1.21 on VSS
   * - project's check, banks' current along their straps, grid above
     - top_eco_5
     - 0.75 on VDD, 0.74 on VSS
   * - power drawn at TT on the bench's workload (estimate)
     - top route 7
     - 427.7 mW, of which 420 mW in the banks

The first figures on the grid above came from a copy of the routed top whose grid was built again; the
top built on this grid (top route 7) reads the same at the banks.


Budgets
-------

The period is 1.25 ns at SS, 0.63 V, 100 C with 5% OCV and 35 ps setup uncertainty, which leaves about
1,215 ps for logic and wire before OCV. The plan's estimates are kept in the table, beside what the runs
measured.

.. list-table:: Critical cycles
   :header-rows: 1
   :widths: 22 36 14 28

   * - Path
     - Parts
     - Planned
     - Measured
   * - cycle 1, forward
     - clock to output 95, spine wire 250, insert and check arbiters with data mux 600, setup 23, and the
       bank's pin-to-register wire
     - about 1,050 ps
     - arrival 1,052 ps at a bank's request pins, ideal clocks (top placement 1). In flat timing, -17.0 ps on
       three insert paths into ``u_bank7`` (top route 4, estimate), -15.8 ps on one (top route 6 after
       its second ECO), and +22.7 ps at worst across a bank boundary (top route 6 after its second ECO
       with flat targets)
   * - cycle 1, pop loop at a port
     - local arbiter copy, pop, occupancy and ready
     - about 860 ps
     - +145 ps slack, ideal clocks (top placement 1)
   * - cycle 3, SRAM read
     - macro 240 (218 derated by 10%), depth mux 40, bypass 30, compare 200
     - about 510 ps and wire
     - at least +78.8 ps, the bank's worst setup into a register at SS (bank route 4, estimate)
   * - cycle 0, flush pin
     - input delay 680, 60 um of wire, 12-bit age compare and mux, setup
     - about 1,000 ps
     - at least +7.1 ps at SS and +148.0 ps at TT, the top's worst at each corner (top route 7,
       release 2.0 run). In top route 4, ``flush_age[2]`` to ``u_merge.m_valid`` was the top's worst
       path at TT, with +160.3 ps
   * - cycle 5, bank result to the merge register
     - bank result register, spine wire, oldest of eight, setup
     -
     - +2.7 ps at SS from ``u_bank3/res_age[8]`` to ``u_merge.m_age[1]``, the top's worst setup (top route 4,
       estimate)

The bank's port budgets come from the same cycle plan. Each is the delay allowed outside the bank,
measured against the mean clock arrival, and the bank keeps the rest of the 1.25 ns.

.. list-table:: Bank port budgets (``func`` mode)
   :header-rows: 1
   :widths: 22 12 66

   * - Ports
     - Outside
     - Derivation
   * - ``ins_*``, ``chk_*`` in
     - 0.85 ns
     - Cycle 1 holds the spine register, the spine wire, and the arbiter copy and data mux beside the
       bank. The bank keeps 0.40 ns from pin to input register.
   * - ``ret_*``, ``flush_*``, ``rst_n`` in
     - 0.60 ns
     - Cycle 1 holds a spine register and the broadcast wire. The bank registers these before the
       per-entry compare.
   * - ``rej_*`` out
     - 0.70 ns
     - In cycle 3 the reject crosses the spine to the top reject register. The bank keeps 0.55 ns for its
       register, the flush gating and the wire to the pin.
   * - ``res_*``, ``evict_*`` out
     - 0.85 ns
     - Cycle 5 at the top picks the oldest of eight banks into the merge register. The bank keeps 0.40 ns
       for its result register and the flush gating.
   * - ``scan_*`` (``shift``)
     - 4.0 ns
     - shift at 100 MHz, in and out

The plan's forward estimate for cycle 1 put the bank's request pins at about 945 ps (95 + 250 + 600), over
the 850 ps that the budget allows. Placed timing settled it without moving the budget. Inside the bank
every path into a register, those from the request pins included, has at least +78.8 ps at SS, and the
bank's worst setup is +46.2 ps on the ``rej_valid`` output (bank route 4, estimate). The top meets its
0.85 ns through the bank's views with +2.7 ps (top route 4, estimate). Flat timing of the same top reads -17.0 ps on three
insert paths into ``u_bank7``, so the split has no margin left at that bank.

Hold is met inside the bank at every corner, with +5.3 ps at FF (bank route 4). At the top, hold read
-22.0 ps at FF on 74 scan inputs of the register port in top route 4, whose capture clocks came late on the
``clk`` tree. After the top's tree stage and its two ECOs, hold is +6.9 ps at FF, +14.7 ps at TT and
+25.8 ps at SS (top route 7, release 2.0 run).

SLVT cells are at most 25% of the cells at each level, and LVT is unrestricted. The final databases hold
0.3% (bank route 4) and 18.1% (top route 7, release 2.0 run). The cell budgets are 20,000 a bank and 12,000 at the top,
172,000 in all, with a sign-off ceiling of twice each. Synthesis gave 20,570 a bank (bank route 4) and
17,636 at the top (top route 7, release 2.0 run), and sign-off counts 175,924 logic cells over both levels (top route 4).


Input transition at the bank
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The split also assumes an edge at each bank input. The bank closes its own timing with a
``BUFx2_ASAP7_75t_L`` on every input, about a 10 ps edge at SS, but in the top an input is driven over
tens of microns of spine wire, and the bank's first cell (often a hold buffer) takes longer on a slow
edge. Views written at an ideal edge hid that time. For example, an ``INVx1`` at the top drove 15.7 fF
of wire to ``u_bank7/ins_tag[18]`` and put 218 ps on the pin. The path read +41.7 ps through those views
and -17.3 ps flat (top route 6 after its first ECO).

The bank's views therefore give every input's setup and hold check as a table over the transition at the
pin. The flow writes one model at each of 5, 20, 40, 70, 110 and 160 ps on the data inputs and joins
them, so the top is timed on the edge that its own wires give, and a faster edge makes hold harder
exactly as flat timing sees it. The clock port keeps an ideal edge, because write_timing_model would add
a transition there into every arc. Only the checks depend on the input edge; the output arcs of the six
models are identical. At SS a 160 ps edge costs a request input 37 to 40 ps of setup against a 5 ps
edge, and a 70 ps edge about 21 ps (bank route 4 views).

.. list-table:: Bank input transition budget
   :header-rows: 1
   :widths: 12 12 76

   * - Corner
     - Limit
     - Derivation
   * - SS
     - 150 ps
     - A repeater on a bank input net costs about 20 ps at SS with its wire. The bank's check falls by
       about 0.2 ps for each ps taken off the edge (0.19 between 110 and 160 ps, 0.24 below), so a
       repeater pays only where it takes an edge of over about 150 ps down to 40 ps. Below the limit
       repair sizes the driver instead, which the tables now let it judge.
   * - TT
     - 150 ps
     - as FF
   * - FF
     - 150 ps
     - A net whose edge is mostly its wire keeps that edge at the fast corners, since ASAP7 has one set of
       wire parasitics. At global route in top route 8 the median pin's edge at FF was 0.52 of its edge at
       SS, but ``u_bank6/ins_set[2]``, at the end of a long wire from a ``BUFx24``, read 104.3 ps at SS and
       101.6 ps at FF (0.97). A lower limit at FF would bind before the SS one on such a net.

The limits are written into the views as each data input's ``max_transition``, since OpenSTA's
``set_max_transition`` takes no pins. The top's repair works to 80% of them, and sign-off's electrical
check holds the routed top to them. The tables reach 160 ps, so no pin within its limit is timed by
extrapolation. Top route 8 was built on views with 130 ps at TT and 110 ps at FF, taken from the
library's drive strengths (a driver's edge at FF is about 0.42 of its edge at SS, and at TT 0.62), before
the ratio above was measured. Its repair left that pin at 101.6 ps, over 80% of 110 ps, so it did not
hold the fast corner's lower limit either.

``make views-flat`` holds the views to flat timing. On the same top netlist and SPEF it takes, at every
bank data input, the slack of the worst path through the input, once flat and once through the views,
setup at SS and hold at FF. It fails where the views read more than 5 ps above flat timing, the margin to
which the first ECO repairs setup and hold through the views, so that an error of the views within it is
covered by that repair. Views written at an ideal edge must fail it (``make views-flat-planted``).

Flat timing of the routed top with the eight banks linked in (``make flat-timing``) must show at least
3 ps of setup and hold slack at SS and FF. The margin covers what a rebuild on another machine can
move: release 2.0, built from one commit on two machines of the same kind, read +7.1 and +4.7 ps of
flat setup at SS, and +6.1 ps of flat hold at FF on both.

Two more things separate a model from flat timing. ``write_timing_model`` leaves the bank's 5% derates
and its clock uncertainty out of the check values, and the models take the clock at ``clk`` as an ideal
edge, while the top's tree gives the banks 13.6 to 29 ps at FF and 25 to 36 ps at SS. A slower clock edge
delays the bank's own tree, which eases setup and tightens hold at every input (a 29 ps edge at FF costs
6.5 ps of hold). The views therefore take every check value from the timer: at a zero input delay,
setup is the period less the setup slack and hold the negated hold slack, with the derates and without
uncertainty, at each data transition and at clock transitions of 0, 20, 40 and 60 ps (the tree's slew
limit), so each check is a table over both pins' transitions. The values without derates at the ideal
clock edge must equal the models' within 0.05 ps. On the layout of top route 8 after its first ECO the
views read, against flat timing:

.. list-table:: Views minus flat slack at the bank inputs, top route 8 after its first ECO (ps)
   :header-rows: 1
   :widths: 52 24 24

   * - Views
     - SS setup
     - FF hold
   * - tables over the data transition (route 8 was built on these)
     - +5.9 to +21.2
     - +10.3 to +14.8
   * - with the bank's derates
     - -8.1 to -4.7
     - +2.5 to +6.4
   * - with the derates and the clock transition
     - +0.2 to +2.4
     - -0.6 to +1.3

The output arcs are still written at an ideal clock edge, and the check does not judge them.
