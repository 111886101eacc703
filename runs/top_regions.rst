Top placement in regions
========================

The placed top missed the core clock by 1.54 ns. Every failing path went from
the core reset synchronizer to the carrier tables of link 1, through a chain of
17 buffers that repair had built for slew, ending on a ``sg13g2_buf_1`` that
drove 0.32 pF at a slew of 1.97 ns:

.. code-block:: text

   5    0.318    1.966    1.370    4.471 ^ load_slew7122/X (sg13g2_buf_1)
   7    0.299    1.839    1.586    6.057 ^ load_slew5398/X (sg13g2_buf_1)
   4    0.322    1.967    1.616    7.673 ^ load_slew4997/X (sg13g2_buf_1)
                                 -1.545   slack (VIOLATED)

All but the first four buffers of that chain stood in the port column at the
east edge, 1.5 mm from the strip. Global placement left 309 cells over the
partitions and channels, where there are no rows, and repair placed its buffers
on the straight line between their pins, over the partitions too. Legalization
then moved them to the nearest row, up to 1,501 um away, so that 226 nets
crossed the partitions and the column held 10,248 um2 of the strip's buffers.
Repair had reached +0.83 ns before legalization.

Each link's slices, tables, event counters, round-trip delay counter and shift
gates now go into a placement region over its partition's span, the register
port, timer, clock entry and rule check into a region at the middle, and each
link's port gates into the column beside their partition
(``flow/iqf_top/regions.tcl``). Four attempts failed on the way:

- The placer closes a region that holds cells to every other cell, whatever its
  type, and stopped with GPL-0303, since the regions cover the strip. Every cell
  now joins a region: 10,866 by name, the other 8,752 by a vote of the cells
  they are wired to, each net giving its other pins one vote in all.
- Timed global placement adds and sizes buffers itself, outside every region,
  and stopped the same way. It now runs with ``-keep_resize_below_overflow 0``
  and repair follows.
- Buffers that repair added joined the region of their wired neighbours, and
  some stood far from it: legalization moved cells up to 4,119 um and the worst
  slack fell to -18.14 ns. They now join the region where they stand.
- Setup repair moved buffers out of their regions (633 cells after one call)
  while they kept their group, and legalization then moved cells up to
  3,921 um (-14.56 ns). After each repair, cells that stand outside their
  region now join the one where they stand, named cells aside.

The middle region is sized so that its cells fill half of it (418 um), and the
links' regions take the rest of their spans, so links 1 and 2 fill to 52% and
links 0 and 3 to 42 and 43% before repair. The placement density went from 0.60
to 0.65: sized for 55%, the middle filled to 60.9% after the first repair and
stopped timed placement with GPL-0302.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Largest move (um)
     - Cells in the column (um2)
   * - flow as committed
     - -1.54
     - -8.22
     - 1,501
     - 10,248
   * - regions
     - -0.27
     - -0.54
     - 23
     - 9,364

The regions run is that of the final floorplan (link ports level with the
partition pins); on the earlier floorplan it gave -0.43 ns. What is left are
the partitions' ``rst_n`` pins, which the reset reaches through 30 buffers of
the strip-long chain (4.43 ns at ``u_link0/rst_n``, -0.27 ns), and one path from
``scan_en`` (-0.06 ns). The trees of both nets are the next run.

The floorplan check of the committed flow's layout fails the two new checks:
283 of 10,112 cells of the links' tables, slices and shift gates lie off their
partition's span, and 80 of 426 cells of the register port, timer and clock
entry lie more than 300 um from the middle (the timer's cycle counter at
1,211 um).
