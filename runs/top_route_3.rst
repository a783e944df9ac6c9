Top route 3: the top on the passing bank, to global route
=========================================================

Route 3 is the top of commit 6bbe3e1 on the views of bank route 4 (commit a49b6ef), taken through
``make top-route`` from synthesis (6 threads, OR_SEED 1). It carries the fixes that route 2 called
for: a buffer beside each clock port in a short row of the centre channel, one site of padding on
every cell, and a 78 nm cut pitch on the spine's M2-to-M7 via stacks. Its detailed route was
started and stopped with the session, so it has no final database or sign-off run.

The first two attempts stopped in detailed placement on the padding check (DPL-0011) of the two
fixed port buffers, which stood one site from their tap cells; they now keep two sites.

.. code-block:: text

   clock_ports: clk_port_buffer at 244.944 138.240, clk_spine_buffer at 245.052 80.190
   scan_stitch: chains 32 to 38 on clk hold 256 flops each, chain 39 on rp_clk holds 76
   vt_check: 18498 cells, LVT 5074, RVT 10395, SLVT 3029 (16.4%)
   clock_tree: clk latency to 1800 register pins min 257.3 mean 538.0 max 608.8, spread 351.6
   clock_tree: worst buffer pin slew 41.7 at rp_clk_port_buffer/A
   clock_tree: worst gate pin slew 121.0 at u_router.g_insert[1].u_skid.u_slot1_gate.u_icg/GCLK
   clock_tree: worst register pin slew 137.3 at u_bank3/clk
   bank_clocks: u_bank0/clk inside the bank 486.1, against the registers' mean 539.1: -53.0
   bank_clocks: u_bank5/clk inside the bank 563.7, against the registers' mean 539.1: +24.6
   after the tree: setup +0.11 ps, hold +9.92 ps
   global route: no overflow (M2 35.8%, M3 20.2%, M4 42.7%, M6 17.0%, M7 0.3%)
   after repair at global route: setup WNS +0.736 ps, hold +10.0 ps

All figures use estimated wires. The port buffers fixed the ports' own nets (rp_clk's worst pin is
41.7 ps), but the clk tree still has slow nets behind a clock gate and at two bank clock pins, and
the banks' insides spread from 53 ps before to 25 ps after the top's registers.
