Power of both levels on their workloads
=======================================

Sign-off's power check times the final netlist with its extracted parasitics at TT (0.7 V, 25 C) and
takes each net's activity from a simulation of a bench run at the signed-off period of 1.25 ns. The
figures below are its report for bank route 4 and for top route 4 (the top's power and ir checks were run
again on the route 4 databases with signoff 1.6d and read the same 428 mW).

.. list-table:: Sign-off power at TT
   :header-rows: 1
   :widths: 34 22 22

   * - Figure
     - ``ldq_bank``
     - ``ldq_top``
   * - bench run for the activity
     - bank bench, ``test=basic``
     - top bench, ``test=workload``
   * - simulated time
     - 935.6 ns
     - 9,385.6 ns
   * - total
     - 52.49 mW
     - 428.0 mW
   * - register files (macros), or the eight banks at the top
     - 45.07 mW
     - 419.93 mW
   * - internal
     - 38.32 mW
     - 3.64 mW
   * - switching
     - 3.51 mW
     - 4.37 mW
   * - leakage
     - 1.06 mW
     - 0.07 mW
   * - clock network
     - 1.25 mW
     - 1.74 mW
   * - flip-flops
     - 1.30 mW
     - 1.48 mW
   * - combinational
     - 4.87 mW
     - 4.86 mW
   * - energy over the run
     - 49.1 nJ
     - 4,017 nJ
   * - nets annotated from the simulation
     - 100% of 78,322 pins
     - 100% of 79,902 pins

At the top each bank counts with the 52.49 mW of its own sign-off run, so the banks' share follows the
bank bench's ``basic`` run and not the top's ``workload`` run. The top's own cells draw 8.08 mW, which
sign-off's per-instance list splits as follows.

.. code-block:: text

   logic, repeaters, taps and fill      75,117 instances   4.78 mW
   flip-flops                            1,868             1.48 mW
   clock tree buffers                      450             1.34 mW
   hold buffers                          3,653             0.44 mW
   clock gates                              29             0.04 mW

The register files are the bank's power: 45.07 of its 52.49 mW come from the typical-only register file
model, which has no slow or fast view, so these figures are estimates at the macros (Specification,
section Memories).

Not done: the bank's power from the top's ``workload`` run. Sign-off can take a block's activity from
the top's bench (a ``bench`` entry with the instance under test in the bank's configuration); the bank
still uses its own bench, whose ``basic`` run inserts and checks at a rate that has not been compared with
the top's workload.
