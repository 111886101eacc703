Mutant survivors
================

The whole sign-off runs of the RTL freeze (``build/signoff/iqf_link`` and
``build/signoff/iqf_top``) passed the mutant check at both levels. The
partition's draw, tested as ``dut.u_link0``, caught 90% of the mutants over all
modules and 95% of those in control logic; the top's caught 86.7% (26 of 30)
and 90% (18 of 20), against the bars of 26 of 30 and 14 of 20. The survivors
below stay listed as weaknesses of the bench. No test was added for them in the
freeze runs, so that the bench stayed the one that both levels were signed off
with.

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
     - ``iqf_rx_unpacker.sv:647``, a bit of ``req_word_q`` stuck at 1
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
     - ``iqf_rx_unpacker.sv:271``, a bit of the divider's denominator stuck
     - bit 6 of ``den`` is 0 in the rates that the runs use at that stage
   * - partition
     - ``iqf_tx_scheduler.sv:352``, a carrier compare stuck in the rate gate
     - the gated accumulator of carrier 1 is written again before it is used
   * - partition
     - ``iqf_rx_unpacker.sv:743``, ``take_carrier`` stuck at 0 for the
       bit counts
     - the held bit counts equal the next ones in the tables that reach it
