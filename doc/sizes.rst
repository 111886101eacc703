Sizes and margins
~~~~~~~~~~~~~~~~~

Both outlines are derived by the floorplan step from the synthesized netlist.
The placed area is estimated as the netlist's cell area, plus the growth of
every flop into its scan twin, times a factor for the buffers that placement
adds (1.06 in the partition and 1.09 in the top, taken from the placed
results). The area where cells can go is that estimate over the utilization
target. Heights are whole rows (3.78 um) and widths whole sites (0.48 um). The
figures below are those of the RTL at ``NUM_CARRIERS = 8``, synthesized to
20,367 cells in the partition and 19,622 in the top.

.. list-table:: Partition
   :header-rows: 1

   * - Size
     - Value
     - Derivation
   * - SRAM
     - 702.83 x 136.97 um
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
   * - SRAM halo
     - 10 um
     - on every side of each bank
   * - gap between banks
     - 20 um
     - two halos
   * - width
     - 1,446.24 um
     - two banks, the gap and a halo at each end
   * - SRAM row with halo
     - 147.42 um
     - 136.97 + 10 um, rounded up to 39 rows
   * - placed area
     - 552,711 um2
     - (433,899 + 87,527 um2 of scan growth) x 1.06
   * - band height
     - 797.58 um
     - placed area / 0.48 / width, rounded up to 211 rows
   * - outline
     - 1,446.24 x 1,092.42 um
     - band and two SRAM rows

The TX banks stand at the north edge in orientation R0, so that their pins face
south, and the RX banks at the south edge in MX. The rows cover the band alone,
so no cell is placed in a halo or between the banks.

.. list-table:: Top
   :header-rows: 1

   * - Size
     - Value
     - Derivation
   * - channel
     - 20.16 um
     - 48 Metal3 tracks, so that the partitions' pins stay on the top's tracks
   * - north and south margins
     - 41.58 um
     - 11 rows, for two TopMetal1 bars of 15 um each
   * - core height
     - 4,430.16 um
     - four partitions and three channels
   * - placed area of the strip
     - 530,456 um2
     - (406,489 + 80,167 um2 of scan growth) x 1.09
   * - strip width
     - 230.40 um
     - placed area / 0.52 / core height, rounded up to sites
   * - strip to partitions
     - 20.16 um
     - one channel
   * - port column
     - 15.36 um
     - 15 um rounded up to sites
   * - outline
     - 1,712.16 x 4,513.32 um
     - strip, channel, partition and column; core and margins

Rows are cut to the strip and the port column, whose rows start two sites clear
of the partitions, and a placement blockage covers the partitions and the
channels, so the column holds only the link ports' cells.

The strip is divided into placement regions. Each link's region spans its
partition and half of each channel beside it, and holds the link's baseband
slices, carrier tables, event counters, round-trip delay counter and shift
gates. The middle region, centred on the die, holds the register port, the
frame timer, the clock entry and the rule check, which the four links share.
It is sized so that its cells fill half of it, 418 um of the strip's height.
The gates of each link's ports have a region in the column beside their
partition, and each link port stands on the east edge level with the partition
pin that it serves. Cells that synthesis named only by number join the region
of the cells they are wired to, and buffers that placement adds join the region
where they stand. The links' regions then fill to 45% (links 0 and 3) and 56%
(links 1 and 2), and the middle to 55%.

The floorplan check (``scripts/check_floorplan.tcl``, run by ``make check``)
holds each placed layout within 3 points of its utilization target and checks
the SRAM halos, the macro orientations, the pin sides, the routing layers
against the locked limits, the power taps and straps, and the scan chains. At
the top it also checks that each link's tables, slices and shift gates lie
within its partition's span and half a channel, and that the register port,
timer and clock entry lie within 300 um of the middle. The placed results are
below.

.. list-table:: Placed utilization
   :header-rows: 1

   * - Level
     - Cell area
     - Area where cells can go
     - Utilization
   * - partition
     - 566,142 um2
     - 1,153,492 um2
     - 49.1%
   * - top strip
     - 514,421 um2
     - 1,020,709 um2
     - 50.4%

The port column holds a further 5,928 um2 of the top's cells.

The partition's grid has Metal1 rails of 0.44 um, TopMetal1 straps of 10 um
over the full height (VSS centred 30 um from the west edge, VDD 75 um further,
150 um between straps of one rail), and Metal5 straps of 2 um at a 10 um pitch
over each SRAM. The top's strip repeats the rails and TopMetal1 straps, and the
port column has one pair of 2 um TopMetal1 straps 2 um apart. Each TopMetal2
strap has the width of the TopMetal1 strap below it, so the wide ones are 10 um
and stand 65 um apart. The TopMetal1 bars are 15 um wide in the margins, VSS
nearer the die edge, and 7.5 um wide in the channels, where the bars and the
partitions keep 1.72 um apart. The
westmost, middle and eastmost 10 um strap of each rail run on to both die edges
as its taps. TopVia2 arrays of 0.9 um cuts at a 1.96 um pitch join every
overlap of straps and bars of one net.

.. figure:: img/iqf_link_placed.png

   Placed partition, Metal1 to Metal5 hidden (``scripts/picture.tcl``,
   ``make pictures``).

.. figure:: img/iqf_top_placed.png

   Placed top, link 0 at the north, Metal2 to Metal5 hidden. The strip's
   Metal1 shows where its cells stand, and the outlines in it are the
   placement regions of the links and of the middle.
