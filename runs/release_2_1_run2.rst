Release 2.1 run, second run: make signoff from an empty build folder after the register port fix
===================================================================================================

This run rebuilds both levels on the mended register port. In release 2.0 and in the first release 2.1
run, the ``clk`` side's read data register was cleared by the core reset, so an access served just
before ``rst_n`` was first sampled low, and acknowledged during the reset, returned 0. The register now
loads only on an access and has no reset (commit 7dceecd). The bank's RTL and flow are unchanged, and
the top is built again from its synthesis.

The run is ``make signoff TOP_SIGNOFF_ARGS=--record`` in a fresh clone with ``build/`` a link to a new,
empty folder on a newly set up machine of the same kind, with the stages' own thread counts (bank flow 6,
top flow up to its route 6, top routes 12, sign-off 8). A clean run takes about 6 h 45 min, more than a
working session leaves, so it runs in parts through the stamps, as the first release 2.1 run did
(runs/release_2_1).

Register port fix
-----------------

The top bench's run ``reset_regport`` now also holds an ID read, then a MODE write, while ``rst_n``
falls 0 to 24 ``clk`` cycles after the rise of ``rp_req``. Every acknowledge must carry the served
access's data, each request gets one acknowledge, and ``rp_ack`` is low from the third ``rp_clk`` edge
of the reset. On release 2.0's ``ldq_regport.sv`` it fails at starts 13 to 19, for the read and for the
write::

   ERROR cycle 9754: ID read with reset start 18: rp_ack rose during the reset with rp_rdata 0x00000000, expected 0x4c445100 (the ID)
   ERROR cycle 14450: MODE write with reset start 13: rp_ack rose during the reset with rp_rdata 0x00000000, expected 0x00000002 (MODE ahead of the write)
   BENCH FAIL 10 errors, stopped in cycle 14978

On the mended RTL every run of ``make tb-top`` passes (``reset_regport`` 3.1 s), and ``make xprop``
passes. Sign-off's function and mutant checks of the top (``signoff run signoff/ldq_top.toml --only
lock,design,bench`` and ``--only mutants``) pass. The ``rp_clk`` side takes only the acknowledge level and
this register from the ``clk`` side, so no other state needed the same change.

Stages
------

The bank's stages started at 00:52 at commit 70d5865 (``make bank-views``), and the clone was moved to
7dceecd at 00:54 and later to 513e17e, before any stage of the top; neither commit changes a file that a
bank stage reads. ``make signoff`` starts when the bank's views are written.

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - Stage
     - Ended
     - Result
   * - bank synthesis, floorplan, placement, tree
     - 01:07:09
     - ``cts.odb`` 6e68439796b223cfe6e493a073f8fdf0, as in release 2.0 and the first release 2.1 run
