Cell counts over NUM_CARRIERS
=============================

Both levels were synthesized at the slow corner for every value of
``NUM_CARRIERS`` from 6 to 12 by ``make sweep``, which changes the value in a
copy of the RTL under the build folder and leaves ``rtl/iqf_pkg.sv`` alone. The
partition is synthesized with its four SRAMs as macros, and the top with the
partition as a black box, so the top's count is its own. Registers are kept as
written, which the sign-off's register checks need.

The placed count adds what layout adds to the synthesized netlist. Scan
insertion swaps each flop for its scan twin and adds no cells, so the growth is
buffering and timing repair. At ``NUM_CARRIERS = 8`` the partition grew from
20,408 to 24,388 cells through legal placement (1.20 times), and the top's own
cells from 19,622 to 25,361 (1.29 times), mostly buffers that repair slew and
fan-out along the west strip. The other placed counts are estimated with these
factors.

.. list-table::
   :header-rows: 1

   * - ``NUM_CARRIERS``
     - Partition, synthesized
     - Partition registers
     - Partition, placed
     - Top, synthesized
     - Top registers
     - Top, placed
   * - 6
     - 18,640
     - 5,476
     - 22,300
     - 16,953
     - 4,659
     - 21,900
   * - 7
     - 19,482
     - 5,683
     - 23,300
     - 18,260
     - 5,091
     - 23,600
   * - 8
     - 20,408
     - 6,030
     - 24,388
     - 19,622
     - 5,523
     - 25,361
   * - 9
     - 21,381
     - 6,372
     - 25,600
     - 21,179
     - 5,955
     - 27,400
   * - 10
     - 22,055
     - 6,577
     - 26,400
     - 22,353
     - 6,387
     - 28,900
   * - 11
     - 22,863
     - 6,782
     - 27,300
     - 23,764
     - 6,819
     - 30,700
   * - 12
     - 23,456
     - 6,987
     - 28,000
     - 25,115
     - 7,251
     - 32,500

Every value meets the core clock in synthesis by the layout estimate, the
partition by 0.007 to 0.07 ns and the top by 1.06 to 1.43 ns.

No value brings the partition to 19,000 placed cells. The nearest is 6, at
about 22,300, which cannot carry the design point. At 8, the least value that
does, the partition is 28% over the plan. Each carrier adds about 800 cells to
the partition. At 8 the partition's units synthesize to these counts.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
   * - ``iqf_rx_unpacker``
     - 7,656
     - 1,917
   * - ``iqf_tx_word_fifo``
     - 4,115
     - 1,974
   * - ``iqf_tx_scheduler``
     - 3,402
     - 880
   * - ``iqf_tx_packer``
     - 2,107
     - 190
   * - ``iqf_tx_ingress``
     - 1,520
     - 194
   * - ``iqf_rx_store``
     - 694
     - 458
   * - ``iqf_tx_cw``
     - 368
     - 109
   * - ``iqf_rx_sync``
     - 355
     - 176

The top is not near 13,000 cells of its own either. At 8 it holds 5,064 shift
gates and 5,523 registers, 3,456 of which are the carrier tables of four links
in both directions, and both grow with the number of carriers.

The placed counts of values other than 8 are estimates and were not laid out.
The unit counts come from one synthesis that keeps the units apart, whose total
is within 0.1% of the flat count.
