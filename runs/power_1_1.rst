Power breakdown of release 1.1
==============================

The chip draws 163.7 mW in the functional workload at the typical corner: the
four partitions 36.88 mW each (147.5 mW), the top's own cells 16.2 mW. The
figures below come from release 1.1's clean run at 99fa3d1, from the sign-off
runs of the partition (``build/signoff/iqf_link``) and the ECO'd top
(``build/eco/signoff/iqf_top``, complete). Nothing was run again. The workload
lasts 230.7 us (28,347 cycles of ``clk_core``) through reset, scan shift and
traffic, and every figure is a mean over all of it.

.. code-block:: sh

   B=build  # the build folder of that run
   export PDK_ROOT=/opt/pdk
   python3 scripts/power_breakdown.py $B/signoff/iqf_link \
     --synth $B/iqf_link/synth.v --final $B/iqf_link/final.v \
     --registers 'word FIFO entries=u_fifo\.g_entry' \
     --registers 'packer rotate in=u_tx_packer\.q3_bits' \
     --registers 'unpacker word pipe=u_rx_unpacker\.(word_q|held_q)' \
     --registers 'unpacker residue=u_rx_unpacker\.g_residue' --registers 'unpacker output=u_rx_unpacker\.bb_rx_tdata' \
     --registers 'unpacker divider=u_rx_unpacker\.div_' --registers 'scheduler a1 to a3=u_tx_scheduler\.a[123]_' \
     --registers 'TX read data=u_tx_bank\d\.rd_data' --registers 'RX read data=u_rx_bank\d\.rd_data'
   python3 scripts/power_breakdown.py $B/eco/signoff/iqf_top \
     --synth $B/iqf_top/synth.v --final $B/eco/iqf_top/final.v \
     --lef $B/eco/iqf_link/routed/iqf_link.lef --macro iqf_link=$B/signoff/iqf_link/report.json \
     --registers 'carrier tables=u_carrier_config\.g_link' --registers 'register port counters=u_reg_port\.count' \
     --registers 'RTD delay=u_rtd\.delay' --registers 'TX slice skid=u_bb_tx_slice\d\.skid_data' \
     --registers 'RX slice skid=u_bb_rx_slice\d\.skid_data'

The ECO'd top's ``final.v`` is release 1.0's layout and eight ECO cells, so its
growth counts from ``build/iqf_top/synth.v``. Each run's instances sum exactly
to its ``report.json`` total, which the script checks. From the runs:

.. code-block:: text

   partition  total: 36.88 mW on the run test=workload, mode func, corner typ_1p20V_25C
              annotated: 100 % (at least 95), of 106371 pins     (power.log: PINS 106371)
              note: activity comes from a run without cell delays, so glitch power is left out
   top        total: 163.7 mW on the run test=workload, mode func, corner typ_1p20V_25C
              note: each iqf_link counts with the 36.88 mW of its own run

Power by group
--------------

A flop is free-running when its clock pin is high for at least 49 % of the run.
The clock trunk is the part of the tree that no clock gate drives.

===========================  ======  ======  ======  ======
Group                          Link      mW     Top      mW
===========================  ======  ======  ======  ======
clock tree, trunk               280    3.10     284    3.43
clock tree, gated branches      876    0.87   1,329    0.77
clock gates                      71    0.15     213    0.42
registers, free-running       1,939   11.78   1,066    6.19
registers, gated              4,092    4.57   4,457    1.78
combinational logic          13,231    1.93  12,600    1.43
SRAM macros                       4   12.64
partitions (own runs)                             4  147.54
hold buffers                  2,232    0.32   1,563    0.72
repair buffers                3,445    0.96   5,888    0.21
port buffers                  1,283    0.57   1,267    1.25
tie cells, diodes, trees      1,594    0.00   4,557    0.00
total                        29,047   36.88  33,228  163.74
===========================  ======  ======  ======  ======

The groups add up to the report's split (clock 4.12 and 4.61 mW, sequential
16.35 and 7.97 mW). Registers draw 44 % of the partition and the SRAMs 34 %.

Power by unit
-------------

A cell without a unit name goes to the one unit whose registers, gates or macros
its fan-out reaches through other unnamed cells, or else its fan-in. The rest
stay unattributed: 2,122 cells in the partition (2.40 mW, 1.79 mW of it the
clock trunk, 0.48 mW logic) and 1,546 at the top (2.15 mW, 2.10 mW the trunk).

====================  =====  ==========================  ======
Partition unit           mW  Top unit                        mW
====================  =====  ==========================  ======
u_tx_bank* (SRAM)      8.46  u_link* (own runs)          147.96
u_rx_unpacker          6.86  u_bb_tx_slice*                5.27
u_rx_bank* (SRAM)      5.63  u_reg_port                    2.13
u_tx_packer.u_fifo     3.75  u_carrier_config              1.76
u_rx_store             2.42  u_bb_rx_slice*                1.64
u_tx_ingress           1.72  g_link[*].u_gate_* (shift)    1.59
u_tx_scheduler         1.69  g_link[*].u_rtd               0.66
u_tx_packer            1.60  u_frame_timer                 0.49
u_rx_sync              1.21  u_test_clocks                 0.07
u_tx_cw                1.15  reset synchronizers           0.01
unattributed           2.40  unattributed                  2.15
====================  =====  ==========================  ======

Registers and toggles
---------------------

In the partition 964 of 6,031 flops are clocked every cycle and toggle their Q
less than 0.05 times a cycle, 4.75 mW: 300 with an enable (``$_DFFE_``, a mux
from their own Q) 1.43 mW and 664 without 3.32 mW. At the top 787 of 5,523
flops draw 3.71 mW, 635 enable flops 2.95 mW of it. The synthesis netlists hold
no clock gate but the RTL's own (71 and 213 ``sg13g2_slgcp_1``): at 99fa3d1 the
synthesis script bars the cell, as the kit's library does.

A least-squares fit of each ``sg13g2_sdfrbpq_1`` flop's internal power to its
pins' toggle rates (residual 7 % RMS) gives 19.2 fJ a clock toggle, 4.7 uW for a
flop clocked every cycle, and 39.8 fJ a D toggle, charged whether a clock edge
follows or not. The clock and D parts below are these energies times the
toggles. Edges are clock rises a cycle, and every rate is per ``clk_core`` cycle.

===================  =====  ====  ========  ====  =====  =========
Registers             Bits    mW  Clock mW  D mW  Edges  D toggles
===================  =====  ====  ========  ====  =====  =========
word FIFO entries    1,960  2.82      0.22  2.45  0.024      0.256
packer rotate in        64  0.47      0.30  0.10  1.000      0.333
unpacker word pipe     384  1.31      0.60  0.38  0.334      0.200
unpacker residue       256  0.23      0.00  0.22  0.000      0.179
unpacker output         64  0.47      0.30  0.06  1.000      0.200
unpacker divider       231  1.18      1.09  0.01  1.000      0.005
scheduler a1 to a3     147  0.77      0.69  0.01  1.000      0.007
TX read data            64  0.52      0.30  0.11  1.000      0.355
RX read data            64  0.38      0.30  0.06  1.000      0.200
top: carrier tables  3,456  0.07      0.02  0.02  0.001      0.001
top: port counters     192  1.00      0.96  0.00  1.000      0.000
top: TX slice skid     276  0.68      0.00  0.67  0.000      0.489
===================  =====  ====  ========  ====  =====  =========

The FIFO entries take 0.012 Q toggles a cycle against 0.256 on their D pins.
At the TX banks the addresses toggle 0.177 times a cycle and the data 0.355,
and the enables rise once and stay on, 71 % of the run. At the RX banks the
write address toggles 0.268 and data 0.353, the read address 0.100 and data
0.200, and the enables are on 66.5 % (write) and 40.1 % (read) of the run.

Layout growth
-------------

Standard cells only, area in um2. The macros are the same in both netlists.

===================================  ======  ========  ======  ========
Cause                                  Link  Area um2     Top  Area um2
===================================  ======  ========  ======  ========
synthesis netlist                    20,372   433,803  19,616   406,705
scan flops in place of plain flops            +87,556           +80,289
hold buffers and delay cells         +2,232   +25,986  +1,563   +17,583
clock tree                           +1,148   +15,713  +1,547   +26,719
port buffers                         +1,283   +18,623  +1,267   +18,391
slew, capacitance and wire repair    +1,060    +9,275  +1,498   +14,896
fanout repair                          +887    +6,532  +3,130   +24,407
timing repair buffers and remap      +1,600   +10,560  +1,317   +12,066
tie cells                            +1,599   +11,605    +155    +1,125
diodes                                   +1        +5  +4,316   +23,493
scan-enable and reset trees, ECO                          +92      +799
synthesis cells removed              -1,139    -9,397  -1,277   -11,463
synthesis cells resized                          -363              +412
final netlist                        29,043   609,898  33,224   615,421
===================================  ======  ========  ======  ========

The partition grows by 40.6 % and the top by 51.3 %, and scan flops alone add
20 %. The removed synthesis cells are mostly buffers. The layout splits the
synthesis netlist's one tie cell of each kind into cells of up to eight flop
resets each and one for every tied SRAM pin.

Causes to attack
----------------

Every saving is an estimate from this run's figures, not a measurement. A
gating saving is the flops' clock part times the share of cycles without a
load, less 2.1 uW for each clock gate added (84 in the partition, 44 at the top).

=======================================  =======  ========================
Cause                                    Verdict  Saving (mW)
=======================================  =======  ========================
enable flops clocked every cycle         accept   1.1 a partition, 2.5 top
``div_*`` and ``a1_`` to ``a3_`` stages  accept   1.5 a partition
word FIFO entry D pins                   accept   up to 2.3 a partition
slice skid registers                     accept   up to 0.9 top
SRAM read-data registers                 accept   0.3 a partition
clock tree leaves, with the gates above  accept   0.7 a partition, 0.9 top
SRAM accesses                            reject   at most 0.2 a partition
top carrier tables                       reject   0.07 in all
=======================================  =======  ========================

The accepted causes come to about 5.9 mW a partition and 4.3 mW at the top,
28 mW of the chip's 163.7 mW (17 %).

Enable flops. The 300 quiet enable flops of the partition and 635 of the top
(the register port's event counters 0.96 mW, the RTD delays 0.40 mW) run on the
free-running clock. If synthesis may turn enables of several bits into clock
gates, 90 % of their clock part goes, taking the enables as on one cycle in ten.

Divider and scheduler stages. At 99fa3d1 these stages load every cycle, valid
carrier or not, and recompute the same values. Loading them only behind their
valid bits (``walking_q`` and ``div_valid_q``, ``a_run``, ``a1_valid`` and
``a2_valid``), with clock gates from synthesis or the RTL, would recover 0.97
and 0.57 mW.

Word FIFO. Each entry's 70 D pins follow the shared even or odd write bus,
0.256 toggles a cycle, while the entry loads in 2.4 % of cycles. With its clock
held low a flop's master latch is open, so every D toggle costs energy. Holding
each entry's D still outside its write (a gate per bit) saves up to 2.34 mW,
less the new cells' own power, not estimated. The unpacker's residue registers
show the same at 0.22 mW, and the top's slice skid registers at 0.87 mW.

SRAM read data. The wrapper takes ``dout`` into ``rd_data`` every cycle.
Loading it only in the cycle after a read, behind a clock gate, saves 0.09 mW
on the TX banks and 0.18 mW on the RX banks, provided the macro's output holds
between reads (not checked here).

SRAM accesses. Every TX beat is written, and the TX read enables stay on through
traffic. At the design point of 1,920 payload bits a basic frame, at least 30 of
32 reads are needed, so at most 1/16 of the TX read power (3.2 mW) can go. The
RX enables follow the received and delivered words.

Clock tree. The trunk's leaf buffers draw 2.04 mW for 1,678 sinks in the
partition and 1.22 mW for 798 at the top. Gating the flops above (678 and 635)
moves them to gated branches, about 0.7 and 0.9 mW. The tree's build itself was
not examined.

Not covered
-----------

- The SRAM figures are the power tool's. Each macro's ``MEN`` and ``WEN`` (or
  ``REN``) are one net, yet the figures match a weight of the product of their
  duties. By the library's 33.45 pJ a write and 26.01 pJ a read, the banks
  would draw about 6.4 mW more a partition (estimate, not checked otherwise).
- 302 more quiet free-running flops without an enable (clock part 1.42 mW,
  ``u_rx_store`` stages, packer and scheduler command pipes) were not examined.
- The flops' scan inputs toggle in function mode, 0.84 mW a partition by the
  fit; no fix was looked for. Glitch power is not in the activity.

The script fails on bad input with status 1. On a copy of the partition run in
``/tmp`` whose ``instances.tsv`` was cut at 3,000,000 bytes it stopped with
``instances.tsv:63561: cannot parse '_16943_ ... 2.9396'``, cut at 45,000 lines
with ``instances sum to -0.000 mW, the report gives 36.885 mW``, and without
the file with ``missing file .../power/instances.tsv``. The top run without
``--macro`` ended with ``(4 hard macros count 0 mW, see --macro)``.
