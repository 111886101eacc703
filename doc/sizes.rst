Sizes and margins
~~~~~~~~~~~~~~~~~

Both outlines are fixed. They were sized at the RTL freeze from the routed
layouts, so that the routed cells meet the utilization targets, and the
floorplan step now takes them as given. The routed cell area of that layout,
over the target, gives the area where cells can go. Heights are whole rows
(3.78 um) and widths whole sites (0.48 um).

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
   * - routed cell area
     - 609,898 um2
     - routed layout at the RTL freeze
   * - band height
     - 880.74 um
     - routed cell area / 0.48 / width, rounded up to 233 rows
   * - outline
     - 1,446.24 x 1,175.58 um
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
     - 4,762.80 um
     - four partitions and three channels
   * - routed cell area of the strip
     - about 587,700 um2
     - routed layout at the RTL freeze, 50.6% of a strip 243.84 um wide
   * - strip width
     - 237.60 um
     - routed cell area / 0.52 / core height, rounded up to sites
   * - strip to partitions
     - 20.16 um
     - one channel
   * - port column
     - 19.20 um
     - 15 um of rows and the 3.84 um that the wells keep free beside the
       partitions, rounded up to sites
   * - outline
     - 1,723.20 x 4,845.96 um
     - strip, channel, partition and column; core and margins

Rows are cut to the strip and the port column, and a placement blockage covers
the partitions, the channels and the first 3.84 um of the column, so that the
column's cells keep the decks' well spacing (NW.b1, NBL.c, NBL.d) from the
partitions' edge cells, and the column holds only the link ports' cells.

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
holds each placed layout within 3 points of its utilization target divided by
the routing factor (43.5% and 45.7%), and checks
the SRAM halos, the macro orientations, the pin sides, the routing layers
against the locked limits, the power taps and straps, and the scan chains. At
the top it also checks that each link's tables, slices and shift gates lie
within its partition's span and half a channel, and that the register port,
timer and clock entry lie within 300 um of the middle. The layout target check
(``scripts/layout_targets.tcl``, run by ``make layout-targets``) measures the
routed layout, fill aside, against the targets themselves: the routed
utilization must not exceed 48% in the partition and 52% in the strip. The
results of ``make check`` and ``make layout-targets`` on release 1.3's layout
are below.

.. list-table:: Utilization
   :header-rows: 1

   * - Level
     - Area where cells can go
     - Placed cells
     - Routed cells
     - Routed utilization
   * - partition
     - 1,273,761 um2
     - 564,518 um2 (44.3%)
     - 590,738 um2
     - 46.4%
   * - top strip
     - 1,131,641 um2
     - 520,167 um2 (46.0%)
     - 564,084 um2
     - 49.8%

The port column holds a further 13,412 um2 of the top's cells after routing.

Cell counts
^^^^^^^^^^^

The first estimates of the requirements, 19,000 placed cells a partition and
13,000 of the top's own, were made before the carrier count was set. With
``NUM_CARRIERS = 8`` the planned sizes are those of the design, about 29,000
routed cells a partition and about 33,000 of the top's own, and nothing was
padded or cut to move them. The partition's synthesized netlist is already
over its estimate, mostly from the eight carriers' tables and accumulators in
each direction (6,035 flops). The top's own logic holds a shift gate at every
partition pin that shift must hold still (5,260 cells) and the carrier tables
of the four links (3,456 flops), neither of which the estimate counted.
Layout then adds the cells listed below (``scripts/area_breakdown.py`` on
release 1.3's layout; release 1.2's are in ``runs/area_1_2.rst``).

.. list-table:: Cell counts
   :header-rows: 1

   * - Cells
     - Partition
     - Top's own
   * - first estimate
     - 19,000
     - 13,000
   * - synthesized
     - 20,689
     - 19,604
   * - tie cells at the flops' unused clear pins and other constant pins
     - 583
     - 155
   * - tie cells at the SRAMs' tied pins, up to eight pins each
     - 176
     -
   * - port buffers
     - 1,283
     - 1,267
   * - clock tree buffers
     - 1,284
     - 1,704
   * - hold buffers
     - 404
     - 806
   * - buffers for fan-out, slew and timing repair and the reset and
       scan-enable trees, net of removed synthesis cells
     - 2,831
     - 4,590
   * - diodes
     - 1
     - 0
   * - routed
     - 27,251
     - 28,126

The layout's hold repair before routing aims at a small margin (0.03 ns in the
partition, zero at the top), and a repair stage after detailed routing
(``flow/*/eco.tcl``) takes setup, hold and slew to their margins on the
extracted wires, routing each round again in place. Its log, and
``eco.changes.rpt`` beside it, name every cell that it added, removed or
resized, or say that nothing changed.

Fill, decap and the SRAMs are not counted.

The partition's grid has Metal1 rails of 0.44 um, TopMetal1 straps of 10 um
over the full height (VSS centred 30 um from the west edge, VDD 75 um further,
150 um between straps of one rail), and Metal5 straps of 2 um at a 10 um pitch
over each SRAM. The top's strip repeats the rails and one pair of TopMetal1
straps with the nets swapped, VDD nearest the west edge, where the clock entry
draws the most current, and the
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
