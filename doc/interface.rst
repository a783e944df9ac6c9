Interface
=========

The load queue talks to the core on four edges. Load inserts and store checks come from the west,
snoops from the L1 data cache on the east, retire, flush and violations from and to the reorder buffer on
the north, and the register port and scan on the south. All functional ports except the register port are
on ``clk``. The outputs come straight from registers, apart from ``scan_out``, which the flow stitches.
The function behind these ports and the ordering rules are given in Specification, sections Operation and
Ordering rules.


Top-level ports
---------------

Budgets are the external input and output delays in the ``func`` mode, on ``clk`` unless stated. Ready and
done outputs take the output figure of their edge.

.. list-table:: West edge (N = 0, 1, 2 for inserts, M = 0, 1 for stores)
   :header-rows: 1
   :widths: 26 7 8 12 47

   * - Port
     - Dir
     - Width
     - Budget
     - Meaning
   * - ``insN_valid``
     - in
     - 1
     - 500 ps
     - load insert request
   * - ``insN_addr``
     - in
     - 41
     - 500 ps
     - PA[43:3]
   * - ``insN_mask``
     - in
     - 8
     - 500 ps
     - bytes read
   * - ``insN_age``
     - in
     - 12
     - 500 ps
     - load age
   * - ``insN_fwd_valid``
     - in
     - 1
     - 500 ps
     - every byte came from the store at ``insN_fwd_age``
   * - ``insN_fwd_age``
     - in
     - 12
     - 500 ps
     - age of the forwarding store
   * - ``insN_ready``
     - out
     - 1
     - 560 ps
     - the port accepts an insert in this cycle
   * - ``insN_rej_valid``
     - out
     - 1
     - 560 ps
     - one-cycle pulse, a load of this port was rejected
   * - ``insN_rej_age``
     - out
     - 12
     - 560 ps
     - age of the rejected load
   * - ``stM_valid``
     - in
     - 1
     - 560 ps
     - store check request
   * - ``stM_addr``
     - in
     - 41
     - 560 ps
     - PA[43:3]
   * - ``stM_mask``
     - in
     - 8
     - 560 ps
     - bytes written
   * - ``stM_age``
     - in
     - 12
     - 560 ps
     - store age
   * - ``stM_ready``
     - out
     - 1
     - 560 ps
     - the port accepts a check in this cycle
   * - ``stM_done``
     - out
     - 1
     - 560 ps
     - one-cycle pulse, the port's oldest open check is complete

.. list-table:: East edge
   :header-rows: 1
   :widths: 26 7 8 12 47

   * - Port
     - Dir
     - Width
     - Budget
     - Meaning
   * - ``snp_valid``
     - in
     - 1
     - 625 ps
     - snoop request
   * - ``snp_addr``
     - in
     - 38
     - 625 ps
     - PA[43:6]
   * - ``snp_ready``
     - out
     - 1
     - 625 ps
     - the port accepts a snoop in this cycle
   * - ``snp_done``
     - out
     - 1
     - 625 ps
     - one-cycle pulse, the oldest open snoop is complete

.. list-table:: North edge
   :header-rows: 1
   :widths: 26 7 8 12 47

   * - Port
     - Dir
     - Width
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.25 ns (10 ns in the ``shift`` mode)
   * - ``rst_n``
     - in
     - 1
     - 680 ps
     - core reset, synchronous, active low
   * - ``ret_valid``
     - in
     - 1
     - 680 ps
     - retire, no ready
   * - ``ret_age``
     - in
     - 12
     - 680 ps
     - youngest age retired in this cycle
   * - ``flush_valid``
     - in
     - 1
     - 680 ps
     - flush, no ready
   * - ``flush_age``
     - in
     - 12
     - 680 ps
     - oldest age flushed
   * - ``vio_valid``
     - out
     - 1
     - 680 ps
     - a violation is offered
   * - ``vio_age``
     - out
     - 12
     - 680 ps
     - age of the violating load
   * - ``vio_cause``
     - out
     - 2
     - 680 ps
     - 0 store, 1 snoop, 2 eviction (3 is never sent)
   * - ``vio_ready``
     - in
     - 1
     - 680 ps
     - the core takes the violation

.. list-table:: South edge
   :header-rows: 1
   :widths: 26 7 8 12 47

   * - Port
     - Dir
     - Width
     - Budget
     - Meaning
   * - ``rp_clk``
     - in
     - 1
     -
     - register port clock, 10 ns, asynchronous to ``clk``
   * - ``rp_rst_n``
     - in
     - 1
     - 4 ns
     - register port reset, synchronous to ``rp_clk``, active low
   * - ``rp_req``
     - in
     - 1
     - 4 ns
     - request level
   * - ``rp_we``
     - in
     - 1
     - 4 ns
     - 1 write, 0 read
   * - ``rp_addr``
     - in
     - 8
     - 4 ns
     - register index
   * - ``rp_wdata``
     - in
     - 32
     - 4 ns
     - write data
   * - ``rp_ack``
     - out
     - 1
     - 4 ns
     - acknowledge level
   * - ``rp_rdata``
     - out
     - 32
     - 4 ns
     - read data, valid while ``rp_ack`` is high
   * - ``scan_en``
     - in
     - 1
     - 4 ns
     - scan shift enable, ``shift`` mode
   * - ``scan_in``
     - in
     - 40
     - 4 ns
     - scan chain inputs, ``shift`` mode only
   * - ``scan_out``
     - out
     - 40
     - 4 ns
     - scan chain outputs, ``shift`` mode only

The register port's handshake and registers are given in Register map.


Valid and ready
---------------

A transfer takes place on a port in a cycle in which its ``valid`` and ``ready`` are both high at the
rising edge of ``clk``, and that cycle is the port's handshake. ``ready`` comes from a register and never
depends on ``valid`` in the same cycle. The load queue sets no rule on a request that has not been
accepted, so the core may change or withdraw it in any cycle.

Retire and flush have no ready and are taken in each cycle in which their ``valid`` is high.

The violation port is the only output with a ready. Once raised, ``vio_valid``, ``vio_age`` and
``vio_cause`` stay stable until the cycle in which ``vio_ready`` is high. The one exception is a flush
that removes the named load, which withdraws the violation from the cycle after the flush. After a handshake the next violation may
follow in the next cycle. ``rej_valid`` and ``done`` are pulses with no ready, and the core must take them
in the cycle they appear.


Latencies
---------

These hold without contention, that is with no other request for the same bank delaying this one, O empty
or taken, and no earlier done pulse owed on the same port.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - From the handshake in cycle 0
     - Cycle
     - Limit or rule
   * - store check or snoop to its ``vio_valid``
     - 7
     - at most 7 (Requirements, section 4)
   * - store check or snoop to its ``done``
     - 7
     - together with its ``vio_valid``
   * - insert to its ``rej_valid``
     - 4
     -
   * - insert to an eviction at ``vio_valid``
     - 6
     -
   * - flush to its effect at the pins
     - 1
     - ordering rule 3
   * - second of two inserts to one set, both stored
     - 1
     - accepted in consecutive cycles (Requirements, section 4)

Under bank conflicts a request waits in its skid buffer or check queue, and everything after it moves back
by the wait. Without bank conflicts the ports accept three inserts, two store checks and one snoop each
cycle.


Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one address or resource. Cycle t is the
cycle of the first request's handshake at the pins.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - insert and check to one set in one cycle
     - The check sees the load (rule 1), through the bank's SRAM bypass if needed. An insert accepted after
       the check's cycle may or may not be seen.
   * - check and insert held behind a busy skid head
     - The check waits for the hidden insert and sees it (release rule, Specification, section Ordering
       rules).
   * - two inserts to one set back to back
     - Both are stored on consecutive cycles, the first in way 0 if free. The second sees the first and takes
       the other way, or is rejected if the set is then full.
   * - two inserts to one bank in one cycle
     - Granted in acceptance order, ties to the lower port number. The later one waits one cycle.
   * - two checks to one bank in one cycle
     - Granted round-robin among ``st0``, ``st1`` and ``snp``. After reset ``st0`` comes first, and after
       each grant the port after the granted one. The other waits. Results and done pulses keep the order of
       each port.
   * - insert and flush in one cycle
     - An insert at or younger than f is removed, never stored and never rejected. An older insert is
       unaffected and finds the ways that the flush clears already free.
   * - insert and retire in one cycle
     - An insert at or older than r is removed without a reject and is not counted as a drop. An insert
       younger than r is handled as usual and finds the ways that the retire clears already free.
   * - insert after a retire
     - An insert accepted after the cycle of a retire r and at or older than r is dropped and counted.
       Before the first retire after reset nothing is dropped.
   * - insert before a flush or retire that frees its set
     - An insert accepted before the flush or retire may find the freed way occupied or free, depending on
       its wait at the arbiter.
   * - check and flush
     - A store check accepted in cycle t or earlier with its store at or younger than f reports nothing and
       still pulses done. A store check with an older store reports its oldest violating load that the flush
       did not remove. Snoops are never killed, and their results are filtered in the same way. Checks
       accepted after cycle t are not affected.
   * - check and retire
     - A check never sees a load cleared by a retire accepted in its cycle or earlier. It may or may not
       see a load cleared by a later retire, and then reports it (see the core's obligation 5).
   * - results meeting in the merge
     - Only the oldest named load is kept, of any cause, and each other is counted in MERGES. If two results
       name the same load, which cause is reported is free.
   * - ``vio_ready`` stall
     - The violation at the pins stays stable. New results merge in M, keeping the oldest. Done pulses of
       checks whose violation waits in M are held, so their ports' credits and then their ready fall.
   * - ``vio_ready`` stall and flush
     - A pending violation naming a load at or younger than f is withdrawn and is gone from cycle t + 1. A
       violation waiting in M that the flush did not remove takes its place in cycle t + 2. A handshake in
       cycle t itself completes. A violation naming an older load stays.
   * - reject and flush
     - A reject naming a load at or younger than f does not appear from cycle t + 1. A reject already on the
       pins in cycle t has been given. An eviction naming a load at or younger than f is removed like any
       other violation.
   * - reject and eviction
     - A rejected load older than at least one occupant gives its reject on its port and an eviction
       naming the younger occupant at ``vio_``. The two are independent.
   * - done ordering
     - One pulse for every accepted check of a port, in that port's acceptance order, killed checks
       included, at most one a cycle. A pulse never comes while the check's violation, or the older one that
       replaced it in the merge, still waits in M. Ports are independent of each other.
   * - flush and retire in one cycle
     - Both act. Their order does not matter, since one clears at or older than r and the other at or
       younger than f.
   * - register access and core reset
     - A request whose ``rp_ack`` has not risen is served after ``rst_n`` ends if ``rp_req`` is still high.
       A request whose ``rp_ack`` has risen, before or during the reset, is not served again. An access that
       the ``clk`` side served before ``rst_n`` is first sampled low may still be acknowledged at the first
       or second ``rp_clk`` edge of the reset, with that access's data. ``rp_ack`` is low by the third
       ``rp_clk`` edge. A write served before the reset is lost with the cleared register file, unless its
       ``rp_ack`` has not risen and the host still holds ``rp_req``, and then it is written again after the
       reset.
   * - register access and ``rp_rst_n``
     - No access completes during the reset. A write already passed to the ``clk`` side may or may not take
       effect. A request still held after the reset is served then.
   * - register write and counter events in one cycle
     - The write wins over the events that reach the counter in its cycle, and those are lost. An event
       reaches a counter one ``clk`` cycle after the cycle in which it is taken (two for MERGES, EVICTIONS
       and FLUSHES), so the lost events are those of that earlier cycle. Later events count from the written
       value. Register map, section Counters, gives where each event is taken.
   * - register read and counter events
     - The read returns the count at one ``clk`` cycle between the rise of ``rp_req`` and the rise of
       ``rp_ack``. Which cycle is not visible at the pins.


Resets at the ports
-------------------

Ordering rule 4 (Specification, section Ordering rules) gives the reset behaviour, and Specification,
section Resets, the minimum lengths (``rst_n`` 32 ``clk`` cycles and ``rp_rst_n`` 4 ``rp_clk`` cycles). Each
reset must be driven synchronously to its clock. In a cycle with ``rst_n`` low no transfer takes place
on any ``clk`` port, in either direction, and retires and flushes are ignored. The core must ignore
``vio_valid``, rejects and done pulses in such a cycle. Checks and inserts in flight at a core reset are
lost without a done pulse or reject.

``rp_rst_n`` alone does not touch the queue, the mode bits or the counters. ``rst_n`` alone leaves the
``rp_clk`` half of the register port running.


Core obligations
----------------

The ordering rules hold only if the core keeps these.

1. A load's data is used only from the cycle of its insert handshake.
2. If a store check or snoop that matches a load is accepted after that load's store-queue search and data
   read and before its insert handshake, the core repeats the search and the data read. The check cannot
   see the load, because its insert came later.
3. Every load and store retirement is reported, with the youngest age retired in that cycle. Without store
   retirements the last retire age would fall more than 2,048 behind during a long stretch of stores, and
   new loads would then look older than it and be dropped.
4. At most 2,048 ages are in flight.
5. When a violation names a load that has already retired, the core flushes every load younger than its
   last retired load. The merge may have kept that violation in place of a younger one that is still live.
6. The core retires past a store only after the store's done pulse.
7. While ``vio_valid`` is high the core eventually raises ``vio_ready`` or flushes, without waiting for a
   ready or done. Otherwise the check ports stop once their credits are used.
8. A load that executed before a snoop to its line retires only after that snoop's ``done`` pulse.


Bank ports
----------

``ldq_bank`` has all its pins on one long edge. Budgets are the delays allowed outside the bank against
the mean clock arrival (Specification, section Budgets). All outputs come from bank registers, except that
``res_hit`` and ``rej_valid`` are gated by the flush in the bank's stage 2 in the same cycle. That flush
removes an eviction as the ``evict_valid`` register is loaded, a cycle earlier, so ``evict_valid`` is low in
the same cycle as well.

.. list-table::
   :header-rows: 1
   :widths: 24 7 8 11 50

   * - Port
     - Dir
     - Width
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - 0.60 ns
     - reset from the top's reset pipeline, registered once more inside
   * - ``scan_en``
     - in
     - 1
     - 4.0 ns
     - scan shift enable, also SE of the clock gates
   * - ``scan_in``
     - in
     - 4
     - 4.0 ns
     - four chains
   * - ``scan_out``
     - out
     - 4
     - 4.0 ns
     - four chains
   * - ``ins_valid``
     - in
     - 1
     - 0.85 ns
     - an insert for this bank in this cycle
   * - ``ins_port``
     - in
     - 2
     - 0.85 ns
     - insert port 0 to 2, returned with the reject
   * - ``ins_set``
     - in
     - 6
     - 0.85 ns
     - set index, bit 5 unused at ``SETS`` = 32
   * - ``ins_tag``
     - in
     - 32
     - 0.85 ns
     - tag
   * - ``ins_mask``
     - in
     - 8
     - 0.85 ns
     - byte mask
   * - ``ins_age``
     - in
     - 12
     - 0.85 ns
     - load age
   * - ``ins_fwd_valid``
     - in
     - 1
     - 0.85 ns
     - full forward
   * - ``ins_fwd_age``
     - in
     - 12
     - 0.85 ns
     - forwarding store age
   * - ``chk_valid``
     - in
     - 1
     - 0.85 ns
     - a check for this bank in this cycle
   * - ``chk_kill``
     - in
     - 1
     - 0.85 ns
     - killed by a flush while queued, reports no violation
   * - ``chk_port``
     - in
     - 2
     - 0.85 ns
     - 0 ``st0``, 1 ``st1``, 2 snoop
   * - ``chk_set``
     - in
     - 6
     - 0.85 ns
     - set index
   * - ``chk_tag``
     - in
     - 32
     - 0.85 ns
     - tag (bits 2:0 ignored for a snoop)
   * - ``chk_mask``
     - in
     - 8
     - 0.85 ns
     - store byte mask, unused for a snoop
   * - ``chk_age``
     - in
     - 12
     - 0.85 ns
     - store age, unused for a snoop
   * - ``ret_valid``, ``ret_age``
     - in
     - 1, 12
     - 0.60 ns
     - retire broadcast
   * - ``flush_valid``, ``flush_age``
     - in
     - 1, 12
     - 0.60 ns
     - flush broadcast
   * - ``rej_valid``, ``rej_port``, ``rej_age``
     - out
     - 1, 2, 12
     - 0.70 ns
     - reject of a full set
   * - ``res_valid``
     - out
     - 1
     - 0.85 ns
     - one result for every check that entered, killed ones too, in entry order
   * - ``res_port``
     - out
     - 2
     - 0.85 ns
     - the check's port
   * - ``res_hit``
     - out
     - 1
     - 0.85 ns
     - a violation was found, never for a killed check or a flushed load
   * - ``res_age``
     - out
     - 12
     - 0.85 ns
     - oldest violating load
   * - ``evict_valid``, ``evict_age``
     - out
     - 1, 12
     - 0.85 ns
     - eviction naming the younger occupant of a full set

The bank has fixed latencies. Counted from the cycle p in which a request is at its ports:

- an insert writes its valid and age flops at the end of cycle p + 1 and gives ``rej_valid`` and
  ``evict_valid`` in cycle p + 2,
- a check gives ``res_valid`` in cycle p + 4 and sees every stored insert that was at the ports in cycle p
  or earlier, and none later,
- a retire or flush clears entries at the end of cycle p + 1, including an insert that was at the ports
  in cycle p, and a flush also gates ``res_hit``, ``rej_valid`` and ``evict_valid`` in cycle p + 1,
- ``rst_n`` sampled low at the end of cycle p clears the bank's state at the end of cycle p + 1.
