Release 2.0 rebuilt on two machines
===================================

A clean ``make signoff`` of commit a6ff18a (release 2.0's tree) on another machine of the same kind, from
an empty ``build/`` and without the sign-off lock beside the checkout, ended with status 0 in 6 h 14 min
37 s, with SIGNOFF PASS at ``ldq_bank`` (29 checks, the lock check not applicable) and at ``ldq_top``
(30 checks) and every own check passing. The bank rebuilt exactly (``cts.odb``
6e68439796b223cfe6e493a073f8fdf0, as in release 1.0's record). The top did not, and its figures moved.

.. list-table:: Top figures of the two builds
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 2.0 run (this machine's kind, runs/release_2_0)
     - Other machine
   * - First ECO before repair, setup and hold
     - +7.6 ps, -0.9 ps
     - +8.7 ps, -1.2 ps
   * - Second ECO, cells and nets changed
     - 72 and 173
     - 65 and 152
   * - Sign-off setup at SS
     - +7.1 ps
     - +21.4 ps
   * - Sign-off hold at FF
     - +6.9 ps
     - +7.2 ps
   * - Flat timing, setup at SS and hold at FF
     - +7.1 ps, +6.1 ps
     - +4.7 ps, +6.1 ps
   * - Wire
     - 413,640 um
     - 413,354 um
   * - IR drop in sign-off, own check
     - 1.21%, 0.754% and 0.742%
     - 1.21%, 0.754% and 0.742%

The original machine's work area is gone, and its top stages' checksums were never recorded. This
machine was new in this session, so the top of a6ff18a was built here again through global route, with
the bank copied from this session's bank build (whose ``cts.odb`` is again 6e68439796b223cfe6e493a073f8fdf0).

.. list-table:: Top stage checksums (md5) of a6ff18a
   :header-rows: 1
   :widths: 20 40 40

   * - File
     - This machine
     - Other machine
   * - synth.odb
     - 944561c3cdfbc130b9c69afa17337005
     - 009d226ac4d264d268869d32f4c7a9c6
   * - floorplan.odb
     - 0295fedd7ca9d0bd8bf0c54b25e1fcd5
     - 6a09ec9036f7bd6c5240ca63d41bc33f
   * - global_place.odb
     - b647530d66d7f94385e9e0ef6cb5e363
     - 541f84e00d6166c042f15c93688558fa
   * - place.odb
     - 2de6cbc02854153331d0fc7c65d8bcbe
     - eb7e82554679168eacb6431cf369b7d9
   * - cts.odb
     - 2b0ff4000aeca5b51977a8c6942e1b5f
     - 4ff5cbf8868a3e1d2e7baef693113a01
   * - global_route.odb
     - 8f59f13d7b927720458ff498f7178009 (varies from run to run, below)
     - 04cda3ac347f3227bd4e8aeca14d4763
   * - route.odb
     - not built
     - fe640c024cf7eea1876df4dc6df1ebf4

This machine's global route reads 751,583 of M6 capacity at 17.50% use and 448,404 um of wire, the
figures that runs/top_eco_5 gives for route 7, and synthesis gives 17,636 cells and the eight banks, as
recorded. So this machine repeats the original one, and the first file that differs on the other machine
is the top's ``synth.odb``.

Why the other machine's synthesis differs was not found. Here the top's ``synth.odb`` and ``synth.v``
stayed byte-identical with a different checkout path and no lock beside it, with ``nproc`` at 8
(``taskset``), ``LC_ALL=C``, another ``PYTHONHASHSEED``, ``TMPDIR`` and ``HOME``, and without
``PYTHON_EXE`` and ``FLOW_HOME``. Every top stage before the route runs on 6 threads whatever the machine,
because the top's ORFS settings fix ``NUM_CORES``, and Yosys runs on one. Synthesis stores the bank's LEF
and reads its Liberty views, which the bank writes from its routed database and SPEF. The other machine
gave the bank's checksum at the clock tree only, so its bank route, extraction and views are the first
inputs to compare. The kit's floating point on another CPU was not tested. This machine is an AMD EPYC
(family 25, model 1) with AVX2 and FMA.

The top's ``global_route.odb`` also differs between two runs on this machine at 6 threads, while the DEF,
netlist, guides and every instance, net and pin written from it are the same. Two runs at one thread match
each other. The bytes that move are the pins of the hold buffers that the stage inserts, stored in the
order in which the threads finished. ``make stage-checksums`` therefore gives each database's DEF checksum
beside its file checksum, and the release record lists both.

Not run here: the detailed route and ECOs of a6ff18a, so the first ECO's reading on this machine was not
compared.
