Mutant survivors
================

The CI run at commit 0625224 (``make ci`` on a clean clone, 12 minutes) passed
the mutant check at both levels. The top's draw caught 26 of 30 mutants over
all modules and 18 of 20 in control logic; the partition's draw, tested as
``dut.u_link0``, passed both bars as well. The survivors below stay listed as
weaknesses of the bench until a test catches them.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Why no run catches it
   * - top
     - ``iqf_clock_delay.sv:14``, a tap of the stagger line stuck at 0
     - the delayed test clock only drives registers in shift, and the RTL has
       no scan chain, so nothing that RTL simulation sees depends on it; the
       scan shift simulation on the final netlist is meant to catch it
   * - top
     - ``iqf_clock_mux.sv:8``, the test clock inverted at link 0's mux
     - as above
   * - top, partition
     - ``iqf_tx_ingress.sv:110``, the guard of the stale-beat check
     - the guard only matters when a ring clear meets a read within three
       cycles, which the random run reaches too rarely
   * - top
     - ``iqf_rx_unpacker.sv:634``, a bit of ``req_word_q`` stuck at 1
     - the word read decision has slack in most tables; a table whose
       container ends just past a read would show it
   * - top
     - ``iqf_reg_port.sv:118``, the request flag set during core reset
     - a request made while the core is in reset is answered with
       ``reg_err`` either way, and the flag is cleared before release
   * - top
     - ``iqf_tx_scheduler.sv:381``, ``cmd_valid`` never reset
     - every run starts from reset with the scheduler idle, so the command
       valid is cleared by its first write
   * - partition
     - ``iqf_rx_unpacker.sv:258``, a bit of the divider's denominator stuck
     - bit 6 of ``den`` is 0 in the rates that the runs use at that stage
   * - partition
     - ``iqf_tx_scheduler.sv:352``, a carrier compare stuck in the rate gate
     - the gated accumulator of carrier 1 is written again before it is used
   * - partition
     - ``iqf_rx_unpacker.sv:730``, ``take_carrier`` stuck at 0 for the
       bit counts
     - the held bit counts equal the next ones in the tables that reach it
