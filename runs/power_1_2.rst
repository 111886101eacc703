Power recovery of release 1.2
=============================

Release 1.1 draws 36.88 mW a partition and 163.7 mW for the top with its four
partitions at the functional workload (``test=workload``, mode ``func``,
typical corner). Its breakdown (``runs/power_1_1.rst``) put 16.3 mW of the
partition in registers, 12.6 mW in the SRAMs and 4.1 mW in the clock tree. Most
of the registers' share was clock-pin power of free-running registers whose
data rarely changes, and the data pins of the 1,960 word FIFO flops, which
followed write buses that change every cycle. The goal is 10% less at each
level: at most 33.2 mW for the partition and 147.4 mW for the top, held as
``[[goal]]`` rows on ``power_mw`` in ``signoff/iqf_link.toml`` and
``signoff/iqf_top.toml``.

Every figure below comes from the sign-off's ``power`` check (``signoff run
--only power``) on a routed layout of the attempt. Attempts A to C were laid
out at 8 threads, and D at both 8 and 4, which gave the same partition to the
last figure (31.909 mW, setup and hold equal). The layouts of attempts A to C
were overwritten by the next attempt, so only their power reports remain. The release figures come from the
clean run recorded in ``runs/release_1_2.rst``.

Attempts
--------

=======  =====================================================  ======  =====  ==========  =============  =====
Attempt  Change                                                 Total   Clock  Sequential  Combinational  SRAMs
=======  =====================================================  ======  =====  ==========  =============  =====
1.1      release 1.1 at 99fa3d1                                  36.88   4.12       16.35           3.78  12.64
A        clock gates for enables of 4 bits and more in           33.81   4.54       12.88           3.76  12.64
         synthesis; enables on the divider and rate stages;
         SRAM read data loaded after a read
B        A, and enables on the RX store's write stages           33.93   5.02       12.57           3.72  12.63
C        B, and the word FIFO's write buses isolated per four    32.02   5.06       10.59           3.74  12.63
         entries
D        C, with the partition's pins at release 1.1's places    31.91   4.98       10.55           3.75  12.63
=======  =====================================================  ======  =====  ==========  =============  =====

Partition power in mW. Attempt A's synthesis put 195 gates on 1,051 register
bits; its registers fell by 3.5 mW, and its clock tree rose by 0.4 mW for the
gates and the subtrees behind them. Attempt B's RX store stages took 0.3 mW off
the registers but the tree grew again (1,148 buffers in release 1.1, 1,464 in
B), so the partition came out 0.1 mW above A. The change stays, since it saves
register power wherever the write stages idle, and attempt C was judged on top
of it.

Attempt C isolates the FIFO's write buses: each group of four entries sees the
buses only in a cycle that loads one of its entries. The entries' data pins
toggled 0.256 times a cycle and now 0.045, and the entries draw 0.80 mW in place
of 2.83 mW, for about 1,200 cells and 9,300 um2 more in synthesis. Attempt D is the same
RTL with the partition's pins held where release 1.1 placed them
(``flow/iqf_link/pins.tcl``), after the pin placer had moved many of them for
the new netlist. Its layout meets setup by 0.701 ns and hold by 0.090 ns.

========================  ======  ======  ======
Partition group, mW          1.1       D  Change
========================  ======  ======  ======
clock tree and gates        4.12    4.98   +0.86
registers, free-running    11.78    4.51   -7.27
registers, gated            4.57    6.04   +1.47
combinational logic         1.93    1.97   +0.04
SRAM macros                12.64   12.63   -0.01
buffers added in layout     1.85    1.79   -0.06
total                      36.88   31.91   -4.97
========================  ======  ======  ======

The top
-------

The same synthesis settings put no gate on the top's registers (its register
clocks come through the test clock muxes). Explicit gates on the register
port's 12 event counters and its two read words (about 1.3 mW in release 1.1)
were tried with attempt C and taken out again: with them the top's placed wire
length rose from 3.30 to 3.59 m, global routing crossed 19,500 congested gcell
edges against 7,900 in release 1.1, and the layout missed setup by 0.197 ns and
hold by 0.057 ns at global route. Top layouts of the same partition with
release 1.0's netlist, release 1.1's RTL and the final RTL without the register
port's gates placed at 3.30, 3.30 and 3.33 m, so the gates alone caused it.
Without them the top's own cells draw 16.45 mW (16.20 in release 1.1), and the
top with four partitions of attempt D about 4 x 31.91 + 16.45 = 144.1 mW, which
the clean run signs off.

Rejected and left
-----------------

- SRAM accesses: a TX beat needs its write every cycle at the design point, and
  the breakdown of release 1.1 found at least 30 of 32 reads a basic frame in
  use, so no access can go.
- The unpacker's action pipeline (``act1_q`` to ``act4_q``, 0.45 mW): its
  fields feed ``bb_rx_tdata`` also in cycles without a valid beat, so gating it
  would change what the port shows there.
- The 64-bit data pipelines that move a word every cycle (received words, the
  transmit word, the packer's and store's first stages, about 3 mW).
- Diodes at the top's partition inputs: they draw no measurable power.
- The clock tree: it grew by 0.86 mW with the gates. Fewer, larger gates or a
  looser tree slew were not tried, since the goal was met.

Shift power
-----------

Every gate is open in shift, so the registers behind them clock as before and
the gates add their own clock pins. The partition draws 10.89 mW in shift
(10.38 in release 1.1), and ``signoff/iqf_top_shift.toml`` counts each partition
at that figure. The drop in shift is signed off in the clean run.

Side effects found on the way
-----------------------------

- With the register port's gates, synthesis folded the top's reset select
  (``test_mode ? rst_core_n : synchronizer``) into an and-or, so that
  ``test_mode`` no longer cut the synchronizer's path in the test modes. The
  sign-off then timed that path in shift from the top's stagger edge to the
  partitions' later edges and reported a hold miss of 13.9 ns. The selects are
  now the kit's mux cell (``iqf_clock_mux``), which synthesis keeps whole.
- The partition's pins moved with its netlist, since the pin placer follows the
  connections. They are now placed from a table of release 1.1's positions,
  which ``scripts/pin_table.py`` wrote from that release's routed partition,
  and the floorplan stops if a pin lands elsewhere. The script fails on a DEF
  without a PINS section and on a pin entry that it cannot read.
