Top on the locked outline
=========================

The specification's outline goal for the top is 8,308,800 to 8,350,600 um2,
the width that 52% gives the strip by the routed figures of the freeze. Both
floorplans now take their outline as a fixed size (``die_size`` in the
settings), so that a netlist change no longer moves it. The partition kept its
outline and its layout (29,043 cells, the same DEF as at the freeze). The top
is 1,723.20 x 4,845.96 um (8,350,558 um2), its strip 237.60 um wide, 6.24 um
narrower than at the freeze.

Global route
------------

The first layout on the new outline (3ad5dda) routed globally with every
congested gcell edge still on free tracks. The congestion report puts nearly
all of the congestion in the strip, vertical, between y = 1,000 and
3,500 um, where the tables and slices of links 1 and 2 meet the register
port's read mux at the middle; horizontal congestion stays near links 1 and 2.
The routed picture shows the same band. The strip filled to 52.2%, and the
router finished with no violation and no antenna.

.. code-block:: text

   [INFO GRT-9010] 7565 gcell edges exceed the adjusted capacity by 11523 tracks; all have free tracks.
   extracted: slow setup 0.756 ns (tns 0.000), hold 0.255 ns (tns 0.000)
   extracted: fast setup 2.882 ns (tns 0.000), hold 0.091 ns (tns 0.000)

Flat timing of that layout found one hold miss in ``shift`` at the fast
corner, -0.024 ns from ``u_reg_port.ack_flag`` to the first stage of the
acknowledge synchronizer. In shift the register tree now reaches its flops
after the core tree, so the 0.5 ns floor of data path delay that the layout
constraints gave the crossings from the register side is now given to the
crossings from the core side too.

The views of the partition then changed (``runs/flat_vs_hierarchy.rst``): each
reads the sign-off extraction of its own corner. Two layouts stopped at global
route and were not routed further:

- With the new views the tree builder left link 2's clock pin 73 ps ahead of
  the mean, and the trim step put one ``sg13g2_buf_1`` on the pin. On the
  pin's 0.12 pF it added 0.55 ns, and skew at slow went from 0.196 to
  0.898 ns. A trim buffer that leaves the pin further from the mean than it
  found it is now taken out again, and link 2 keeps no trim.
- Routing around the 4,316 diodes at the partitions' inputs, after the
  third repair round, lengthened two long nets of the strip between the
  frame timer and link 3's round-trip delay counter, to 0.70 and 0.66 pF on ``sg13g2_buf_2`` drivers (slews up to 4.95 ns, setup
  from +1.19 to +0.12 ns). One more repair after the diodes, with the
  partitions' input nets held so that no buffer lands between a diode and
  its pin, takes them up.

.. list-table:: Slow setup and fast hold (ns)
   :header-rows: 1

   * - Layout
     - Stage
     - Setup, slow
     - Hold, fast
     - Limits
   * - 3ad5dda, old views
     - extracted
     - +0.756
     - +0.091
     - clean
   * - new views, trim as before
     - global route
     - -0.565
     - +0.042
     - 1 slew, 1 load
   * - trim taken out
     - global route
     - +0.120
     - +0.093
     - 3 slew, 2 load
   * - repair after the diodes (a2e1a29)
     - global route
     - +1.015
     - +0.114
     - clean
   * - repair after the diodes (a2e1a29)
     - extracted
     - +1.365
     - +0.077
     - clean

Sign-off's timing group, run alone on that layout with the kit's Liberty, read
+1.003 ns setup and +0.055 ns hold over every mode and corner
(``build/s3/top_timing``). ``make layout-targets`` read a strip at 52.6%,
channels of 20.16 um, hold buffers at 2.9% of the cell area, TM2.bR clean and
a worst clock-path slew of 0.357 ns. The whole sign-off of this layout is the
clean-checkout run in ``runs/release.rst``.

Partition GDS
-------------

Rerunning the partition's flow gave the same DEF and database but a GDS of a
new hash, since the merge wrote the time into the file. The top's sign-off
then found no passing run for that GDS and checked the partitions flat: its
DRC ran for over an hour on rules that take six minutes with the partition as
a signed-off block. The merge now writes no time stamps, and two merges of the
partition give identical files.

Stricter antenna deck
---------------------

The kit's antenna deck counts a gate as protected when any diode shares its
net. A copy made from it at build time (``mk/antenna.mk``) reads each gate's
own ratio instead. On the top's GDS of 3ad5dda it found no marker, in 21
minutes on two threads. The same GDS with the 4,316 partition-input diodes
taken out gave 48 markers on 12 nets (``Ant.b`` on Metal4 to TopMetal2), so
the check is seen to fail. ``make antenna-strict`` runs it in the project
checks.

Not checked here
----------------

The density rules and metal fill, which the chip's fill provides. The
capture and shift modes and the typical corner in the flat-against-hierarchy
comparison.
