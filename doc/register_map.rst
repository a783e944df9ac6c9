Register map
============

The register port gives a host on ``rp_clk`` access to an identifier, two mode bits and nine event
counters. The registers live in the ``clk`` domain, and each access is a four-phase handshake across the
two clocks. Every register is 32 bits wide, and ``rp_addr`` is a register index.


Handshake
---------

1. The host raises ``rp_req`` with ``rp_we``, ``rp_addr`` and ``rp_wdata`` stable.
2. It waits for ``rp_ack`` high. ``rp_rdata`` is then valid and is held while ``rp_ack`` is high.
3. It lowers ``rp_req``, and may change the other inputs only after this.
4. It waits for ``rp_ack`` low before the next request.

Inside, ``rp_req`` is registered on ``rp_clk``, and ``rp_we``, ``rp_addr`` and ``rp_wdata`` are captured on
the edge that first samples ``rp_req`` high and held until the next request. The registered request
crosses into ``clk`` through an ``ldq_sync`` synchroniser. The ``clk`` side performs the access in the
first cycle in which it sees the request, exactly once for each rising request and again after a core
reset only if ``rp_ack`` has not risen for it, and raises an acknowledge level. That level crosses back through a second synchroniser, whose last stage is ``rp_ack``. The ``clk``
side keeps the read data in a register that loads only on an access and has no reset. That register is
sampled into ``rp_rdata`` on ``rp_clk`` while ``rp_ack`` is low and held while ``rp_ack`` is high. An
access takes a few ``rp_clk`` cycles, and the host must wait for ``rp_ack`` rather than count cycles.

Every access returns data. A read returns the register's value. A write returns the value that the
register held before the write. An unmapped index reads 0, ignores writes and is still acknowledged.

The ``clk`` side drops its acknowledge level on the first edge that samples ``rst_n`` low, so ``rp_ack``
is low by the third ``rp_clk`` edge. ``rp_rst_n`` clears the request registers, both synchroniser stages of
the acknowledge and ``rp_rdata``. What each reset does to an access in progress is given in Interface,
section Where requests meet.


Registers
---------

Access is RO (read only, writes ignored) or RW (read and write). Indices not listed are unmapped.

.. list-table:: Registers
   :header-rows: 1
   :widths: 9 17 8 15 51

   * - Index
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ID
     - RO
     - 0x4C44_5100
     - fixed identifier, "LDQ" in ASCII in bits 31:8 and 0 in bits 7:0
   * - 0x01
     - MODE
     - RW
     - 0x0000_0000
     - mode bits, below
   * - 0x10
     - INSERTS
     - RW
     - 0x0000_0000
     - insert handshakes, dropped inserts included
   * - 0x11
     - REJECTS
     - RW
     - 0x0000_0000
     - ``rej_valid`` pulses at the pins, over the three insert ports
   * - 0x12
     - DROPS
     - RW
     - 0x0000_0000
     - inserts dropped at acceptance, at or older than the last retire age
   * - 0x13
     - STORE_CHECKS
     - RW
     - 0x0000_0000
     - store check handshakes, over both store ports
   * - 0x14
     - SNOOPS
     - RW
     - 0x0000_0000
     - snoop handshakes, those taken while ``snoop_disable`` is set included
   * - 0x15
     - VIOLATIONS
     - RW
     - 0x0000_0000
     - cycles with ``vio_valid`` and ``vio_ready`` both high
   * - 0x16
     - MERGES
     - RW
     - 0x0000_0000
     - violations discarded in the merge because an older one, or one naming the same load, was kept
   * - 0x17
     - EVICTIONS
     - RW
     - 0x0000_0000
     - eviction violations that reached the merge stage from the banks
   * - 0x18
     - FLUSHES
     - RW
     - 0x0000_0000
     - cycles in which a flush is accepted (``flush_valid`` high and ``rst_n`` high)

Core reset clears MODE and every counter, one ``clk`` cycle after ``rst_n`` is first sampled low.
``rp_rst_n`` touches none of them.

.. list-table:: MODE fields
   :header-rows: 1
   :widths: 10 22 10 10 48

   * - Bit
     - Name
     - Access
     - Reset
     - Effect when set
   * - 0
     - ``snoop_disable``
     - RW
     - 0
     - snoops are accepted and pulse ``snp_done``, but never report a violation
   * - 1
     - ``counter_freeze``
     - RW
     - 0
     - every counter holds its value, and events during the freeze are lost
   * - 31:2
     -
     - RO
     - 0
     - read as 0, writes ignored

``snoop_disable`` is taken when a snoop is accepted. A snoop accepted after ``rp_ack`` has risen for the
write uses the new value, and one accepted before may use either. ``counter_freeze`` acts on events that
reach the counters after the write. Writes to a counter still take effect while it is set.


Counters
--------

Each counter is 32 bits wide and adds all the events of a cycle at once. It wraps to zero past 0xFFFF_FFFF and keeps counting. There is no overflow flag, no saturation and no
interrupt, and a read does not clear the counter. A counter is cleared by writing 0.

.. list-table:: Events counted
   :header-rows: 1
   :widths: 20 12 68

   * - Counter
     - Per cycle
     - Where the event is taken
   * - INSERTS
     - 0 to 3
     - each insert handshake at the pins
   * - REJECTS
     - 0 to 3
     - each ``insN_rej_valid`` pulse at the pins
   * - DROPS
     - 0 to 3
     - each insert handshake whose age is at or older than the last retire age
   * - STORE_CHECKS
     - 0 to 2
     - each store check handshake at the pins
   * - SNOOPS
     - 0 or 1
     - each snoop handshake at the pins
   * - VIOLATIONS
     - 0 or 1
     - each violation handshake at the pins
   * - MERGES
     - 0 to 6
     - each violation that the merge discards for one that it keeps. Up to two evictions of one cycle are
       discarded in front of the eviction register, and up to four of the merge register, the eviction register and
       the three check ports' results are discarded in M.
   * - EVICTIONS
     - 0 to 3
     - each eviction that a bank sends to the merge stage, counted even if the merge discards it or a flush
       removes it there. At most three inserts enter the banks in a cycle, one from each insert port, so at
       most three banks evict in one cycle.
   * - FLUSHES
     - 0 or 1
     - each accepted flush

A merge is an event of the cycle in which the discarded result meets the kept one in front of M or of the
eviction register. Results that a flush removes are not counted as merges.

Events reach a counter through a register, so a counter includes an event from the second ``clk`` cycle
after it, and MERGES, EVICTIONS and FLUSHES from the third. A write replaces the count. The events that reach
the counter in the cycle of the write are lost, and events after that count from the written value. A read
returns the count in the cycle of the access, which lies between the rise of ``rp_req`` and the rise of
``rp_ack``. Which cycle it is cannot be seen at the pins.
