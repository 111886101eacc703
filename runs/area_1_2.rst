Area breakdown of release 1.2
=============================

Release 1.2 holds 625,320 um2 of standard cells in the partition and 614,452
um2 of the top's own, fill and decap aside. Both outlines are frozen, so the
next release can recover area only inside them. This record breaks the area
down by cause, by unit and by region of the top, judges the candidates for
recovering it, and finds why the top's worst setup path fell from +1.003 ns in
release 1.1 to +0.401 ns. Nothing in the flow or the RTL was changed. The
counts, areas, slacks and overflows below are measured on the runs named with
them, and every saving is an estimate.

The runs
--------

Release 1.2 is the clean run of 8646a86 in the Release 1.2 record. Its build
folder is ``/var/cache/iqf/rel12/build`` (``B`` below), and the slacks are
those of its sign-off runs ``$B/signoff/iqf_link`` and ``$B/signoff/iqf_top``,
the worst of every mode and corner in their ``timing`` folders.
``scripts/area_breakdown.py`` read them as follows.

.. code-block:: sh

   B=/var/cache/iqf/rel12/build
   export PDK_ROOT=/opt/pdk
   python3 scripts/area_breakdown.py --synth $B/iqf_link/synth.v --final $B/iqf_link/final.v \
     --def $B/iqf_link/final.def --timing $B/signoff/iqf_link/timing \
     --congestion $B/iqf_link/global_route.congestion.rpt --plan total=29000 \
     --plan u_rx_unpacker=7656 --plan u_tx_packer.u_fifo=4115 --plan u_tx_scheduler=3402 \
     --plan u_tx_packer=2107 --plan u_tx_ingress=1520 --plan u_rx_store=694 --plan u_tx_cw=368 \
     --plan u_rx_sync=355
   python3 scripts/area_breakdown.py --synth $B/iqf_top/synth.v --final $B/iqf_top/final.v \
     --def $B/iqf_top/final.def --lef $B/iqf_link/routed/iqf_link.lef \
     --timing $B/signoff/iqf_top/timing --congestion $B/iqf_top/global_route.congestion.rpt \
     --plan total=33000 --plan 'g_link[*].u_gate_*=5260'

Release 1.1's build is not kept, so it was rebuilt. A clone of 99fa3d1 at
``/var/cache/iqf/h_area/v11``, whose ``build`` links to
``/var/cache/iqf/h_area/v11build`` (``V`` below), ran ``make eco THREADS=4``
in 6 minutes 19 seconds. It laid out release 1.0 from the RTL and ran the ECO
on its top. The files below have the hashes of the Release 1.1 record, so the
rebuild is release 1.1 byte for byte.

.. code-block:: text

   df63032e6cd5de5b  build/iqf_link/final.gds
   3b45827fae22b9ac  build/iqf_link/final.v
   4ef0b20206c2217a  build/iqf_top/final.v
   a7389843bb4c2978  build/eco/iqf_top/final.gds
   fb014e0f7b36ac37  build/eco/iqf_top/final.def
   f7e3485161481de6  build/eco/iqf_top/final.v

The slack check then ran alone in that clone.

.. code-block:: sh

   make build/iqf_link/routed/iqf_link_typ.lib THREADS=4
   signoff run signoff/iqf_top_eco.toml -D build=build/eco -D release=build --only slack -j 4 \
     --out /var/cache/iqf/h_area/v11slack

Its first try stopped with ``error run: corner typ_1p20V_25C: there is no file
build/eco/iqf_link/routed/iqf_link_typ.lib``, since ``make eco`` makes only
the partition's slow and fast views. With the typical view made it read ``PASS
slack 66 of 66 items passed`` and ``setup_slack_ns=1.0028
hold_slack_ns=0.055482`` in 3.5 minutes, release 1.1's figures. The
configuration's ``build`` is the ECO's folder and ``release`` the release's,
as the Makefile's ECO targets pass them, so ``-D build=build`` alone would
have pointed it at release 1.0's top. The script read the rebuild with ``--synth
$V/iqf_top/synth.v --final $V/eco/iqf_top/final.v --def
$V/eco/iqf_top/final.def``, the partition's LEF of the rebuild, the slacks of
``/var/cache/iqf/h_area/v11slack/timing`` and release 1.0's congestion report
(``$V/iqf_top``), since the ECO routed only its own nets. The rebuilt partition
had no sign-off run, so its slacks are not given.

Two queries ran in the router's own timer and antenna check, each on a
database read into memory and left unchanged on disk. ``report_checks -to
u_link0/tmr_x[0]`` timed the worst path of each release on its ``final.odb``
with the sign-off's parasitics (``parasitics/slow_1p08V_125C.spef``) and
constraints (``timing/func/slow_1p08V_125C/effective.sdc``). The other
destroyed the ``partition_diode_*`` instances of ``$B/iqf_top/final.odb`` and
ran ``check_antennas`` before and after.

Area by cause
-------------

Layout adds 41.5% to the partition's synthesis netlist and 51.2% to the top's,
and scan flops alone add 20% at each level. A cell added in layout counts by
the prefix that its step gives its name, a tie cell by the pins it ties and a
diode by where it stands. The rows add up to the final netlist, whose cells the
script also checks against the DEF.

==================================  ========  ======  ========  =======  ======  =======
Standard cells, um2                 Link 1.1   Cells  Link 1.2  Top 1.1   Cells  Top 1.2
==================================  ========  ======  ========  =======  ======  =======
synthesis netlist                    433,803  20,689   442,044  406,705  19,604  406,462
scan flops in place of plain flops   +87,556           +87,628  +80,289          +80,271
clock tree                           +15,713  +1,420   +18,182  +26,719  +1,567  +30,418
hold buffers and delay cells         +25,986  +2,411   +27,700  +17,583  +1,619  +18,861
port buffers                         +18,623  +1,283   +18,623  +18,391  +1,267  +18,391
slew and capacitance repair           +9,275  +1,092    +8,749  +14,889  +1,426  +12,612
fan-out repair                        +6,532  +1,304    +9,589  +24,407  +2,939  +22,128
wire-length repair                                                   +7      +1      +15
timing repair buffers                 +9,587  +1,375    +8,522  +11,400  +1,254  +10,367
timing repair logic (remap)             +973                       +666    +133   +1,352
scan-enable and reset trees, ECO                                   +799     +86     +758
tie cells at flop resets              +4,202    +577    +4,188   +1,110    +153   +1,110
tie cells at SRAM pins                +7,366  +1,015    +7,366
other tie cells                          +36      +8       +58      +15      +2      +15
diodes at partition pins, strip                                 +21,925  +4,028  +21,925
diodes at partition pins, column                                 +1,568    +288   +1,568
other diodes                              +5      +1        +5
synthesis cells removed               -9,397    -839    -6,882  -11,463  -1,346  -12,021
synthesis cells resized                 -363              -454     +412             +220
final netlist                        609,898  30,336   625,320  615,421  33,021  614,452
==================================  ========  ======  ========  =======  ======  =======

The partition grew by 15,422 um2 from release 1.1, mostly in its synthesis
netlist (+8,241 um2, the power recovery's write-bus isolation and clock gates),
its clock tree (+2,469 um2) and fan-out repair (+3,057 um2). The top shrank by
969 um2, its fan-out and slew repair by 4,556 um2, while its clock tree grew by
3,699 um2. At the top, the 4,316 diodes at the partition inputs take 23,493
um2, more than the port buffers.

By unit
-------

A synthesis cell belongs to the unit of its instance name. A cell without one,
every cell of the layout among them, goes to the one unit that its fan-out
reaches through other such cells, and a diode to the unit of the pin it
guards. Cells that reach several units are shared. Bank and slice numbers are
folded. The clock, hold, repair and diode columns are parts of the added area,
in um2.

=========================  ===============  ===========  ==========  =========  =====  =====  ======
Partition unit             Synthesis cells  Added cells  Placed um2  Added um2  Clock   Hold  Repair
=========================  ===============  ===========  ==========  =========  =====  =====  ======
``u_rx_unpacker``                    6,774        2,502     193,985     25,414  3,738  7,481   6,372
``u_tx_packer.u_fifo``               3,484        1,983     157,087     18,850  7,169  5,655   4,320
``u_tx_scheduler``                   3,376        1,574     101,862     18,191  1,760  6,755   3,384
``u_rx_store``                         541          271      32,077      2,054  1,134    298     376
``u_tx_cw``                          1,628          426      25,861      3,338    191    459   2,036
``u_tx_ingress``                       869          245      21,403      2,569    376    947     238
``u_tx_packer``                        878          104      18,991        793    223     65     417
``u_rx_sync``                          240          220      14,294      2,513    174  1,103     169
``u_tx_bank*``, SRAM side               69          852      11,699      7,479    254  2,468   1,005
``u_rx_bank*``, SRAM side               70          835      11,458      7,232    165  2,197   1,168
shared                               1,634        1,179      24,801     10,398  2,252     53   7,181
own registers, ports only              287          295      11,803      4,152    748    220     194
=========================  ===============  ===========  ==========  =========  =====  =====  ======

The partition's port buffers go to the units they feed, 6,300 um2 to
``u_rx_unpacker`` and 6,285 um2 to ``u_tx_scheduler``, whose carrier table
inputs they buffer. The SRAM rows hold the banks' tie cells (3,752 and 3,701
um2).

================================  ===============  ===========  ==========  =========  ======  ======  ======
Top unit                          Synthesis cells  Added cells  Placed um2  Added um2   Clock  Repair  Diodes
================================  ===============  ===========  ==========  =========  ======  ======  ======
``u_carrier_config``                        7,247        4,056     315,571     44,632  21,521  21,619
``u_reg_port``                              2,249          993      63,145     11,012   1,270   5,608
``g_link[*].u_gate_*``                      5,068        1,041      56,185     10,208           4,834
``u_bb_tx_slice*``                          1,236          825      53,285     11,864   2,023     555
``u_bb_rx_slice*``                          1,252          417      45,821      4,291   1,905     459
``g_link[*].u_rtd``                           632           43      12,487        354      60     279
``u_frame_timer``                             452           92       9,792        822      33     775
``u_link0`` to ``u_link3``                               4,452      24,859     24,859     296     856  23,448
test clocks, reset synchronizers               73            9       1,591        188     172      16
ports only                                               1,297      16,386     16,386             172
shared                                         49        1,538      15,330     14,903   3,137  11,300      44
================================  ===============  ===========  ==========  =========  ======  ======  ======

The carrier tables hold half of the top's cell area and most of its clock tree
and repair. The cells that reach only ports are the port buffers (9,087 um2)
and the hold cells ahead of them (7,127 um2).

Placed cells against the plan
-----------------------------

The plan's sizes are those of the Specification (Sizes and margins, Cell
counts) and of the run record Cell counts over NUM_CARRIERS, whose unit counts
come from a synthesis that kept the modules apart. The flat netlist gives its
numbered cells to units by fan-out, so logic between two units counts to the
one it drives. The 1,519 numbered cells that read the word FIFO's entries
into the control-word unit's output register count to ``u_tx_cw`` here, while
the hierarchical synthesis counted them to the FIFO or the packer.

==================================  ======  ===============  ============  =============
Unit                                  Plan  Synthesis cells  Placed cells  Placed / plan
==================================  ======  ===============  ============  =============
partition                           29,000           20,689        30,336           1.05
``u_rx_unpacker``                    7,656            6,774         9,276           1.21
``u_tx_packer.u_fifo``               4,115            3,484         5,467           1.33
``u_tx_scheduler``                   3,402            3,376         4,950           1.46
``u_tx_packer``                      2,107              878           982           0.47
``u_tx_ingress``                     1,520              869         1,114           0.73
``u_rx_store``                         694              541           812           1.17
``u_tx_cw``                            368            1,628         2,054           5.58
``u_rx_sync``                          355              240           460           1.30
top's own                           33,000           19,604        33,021           1.00
shift gates ``g_link[*].u_gate_*``   5,260            5,068         6,109           1.16
==================================  ======  ===============  ============  =============

After routing, the top's placement regions fill as follows, each cell counted
where its centre stands. The Specification (Sizes and margins) plans the fill
after placement.

============  =============  ======  =========
Region        Cell area um2  Fill %  Planned %
============  =============  ======  =========
link 0              132,598    47.1         45
link 1              134,097    56.8         56
link 2              133,166    56.4         56
link 3              133,988    47.6         45
middle               59,699    62.4         55
port columns         20,904    24.1
============  =============  ======  =========

Congestion of the top
---------------------

The global route's congestion report lists each overflowing gcell with its
direction and the tracks it lacks, summed over that direction's layers. It
names no layer (``on Layer -``). In this kit the vertical edges are Metal2,
Metal4 and TopMetal1, and the horizontal ones Metal3, Metal5 and TopMetal2.
The report holds the stage's last route, since its 14,005 tracks are those of
the last overflow summary of ``global_route.log``, 9,132 gcell edges over the
adjusted capacity by 14,005 tracks, which counts each layer's edge apart.
Release 1.1's top, release 1.0's layout, ended with 7,594 edges and 12,506
tracks.

==============================  ============  ============  ============  =========
Region                          Gcells H / V  Overflow 1.2  Overflow 1.1  Worst 1.2
==============================  ============  ============  ============  =========
strip beside link 0                    0 / 8             9            19          2
strip beside link 1               12 / 2,244         3,840         3,177          6
strip beside link 2               46 / 3,361         8,530         7,758          8
strip beside link 3                   0 / 18            19            18          2
middle of the strip                  0 / 151           171           118          3
port columns                           0 / 3             3            19          1
channel west of the partitions       0 / 607         1,433         1,395          8
over a partition                                                       2
total                             58 / 6,392        14,005        12,506          8
==============================  ============  ============  ============  =========

Nearly all overflow is vertical, and 88% of it lies in the strip beside links 1
and 2. These regions border the middle and fill to 56%, against 47% beside
links 0 and 3, and the wiring between the middle and links 0 and 3 crosses
them. The channel between the strip's rows and the partitions holds most of
the rest. The channels between the partitions are clear, and so are the port
columns but for three gcells. The partition has one overflowing gcell.

Worst setup path of the top
---------------------------

The worst setup path of release 1.2's top, +0.401 ns in ``func`` and
``capture`` at the slow corner (``slow_1p08V_125C``), runs from the frame
timer's ``u_frame_timer.x[0]`` to the partition pin ``u_link0/tmr_x[0]``.
From the sign-off's ``setup.rpt``:

.. code-block:: text

   Startpoint: u_frame_timer.x[0]$_DFFE_PN0P_
   Endpoint: u_link0 (rising edge-triggered flip-flop clocked by clk_core)
        Cap    Slew   Delay    Time
                              2.8333 ^ u_frame_timer.x[0]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
    15.2660  0.1226  0.3806  3.2139 ^ u_frame_timer.x[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
   314.8382  0.8065  0.5409  3.7548 v _14811_/Y (sg13g2_inv_2)
    18.4179  0.2098  0.5285  4.2833 ^ _14812_/Y (sg13g2_inv_2)
   305.5135  0.9746  0.7908  5.0740 ^ load_slew2842/X (sg13g2_buf_2)
   252.1729  0.8022  1.0977  6.1718 ^ load_slew2843/X (sg13g2_buf_2)
   294.6588  0.9368  1.0389  7.2107 ^ load_slew2844/X (sg13g2_buf_2)
    65.1722  0.8430  1.1430  8.3537 ^ g_link[0].u_gate_tmr.g_bit[22].u_cell/Y (sg13g2_nor2b_1)
                              8.3646 ^ u_link0/tmr_x[0] (iqf_link)
                              9.2278 ^ u_link0/clk (iqf_link)
                     -0.2500  8.9778   clock uncertainty
                      0.0592  9.0370   clock reconvergence pessimism
                     -0.2712  8.7658   library setup time
                              0.4012   slack (MET)

In release 1.1 the same endpoint had +2.289 ns (``sta.tsv`` of the rebuilt
slack check). Its worst path, +1.003 ns, ran from ``u_reg_port.state[2]`` to
``u_reg_port.status_word[31]``, which keeps +0.935 ns in release 1.2, so the
fall comes from a new path. The router's timer gives the two as below (+2.294
and +0.406 ns, against the sign-off's +2.289 and +0.401 ns).

=====================================  ======  ======
Part of the path, ns                      1.1     1.2
=====================================  ======  ======
launch clock at the flop                2.690   2.829
flop to ``u_link0/tmr_x[0]``            3.469   5.533
capture clock at ``u_link0/clk``        9.021   9.229
uncertainty, pessimism removal, setup  -0.567  -0.462
slack                                  +2.294  +0.406
=====================================  ======  ======

The data path is 2.06 ns longer. In release 1.1 the flop drives the four
links' shift gates itself, and its path runs north from the middle of the
strip through a buffer before the gate and one after it, about 2.2 mm of wire.
In release 1.2's synthesis netlist the flop reaches the gates through two
inverters, ``_14811_`` and ``_14812_``, and ``_14812_`` also feeds the
counter's next-state logic. The floorplan's region spreading gave ``_14812_``
the region of link 3, since its only neighbours with a region were the four
links' gates, one vote each (the DEF's ``GROUPS`` list it under ``link3``). It
stands at the north edge of that region at y = 1,221 um, 1,024 um south of the
flop at y = 2,245 um. The signal for link 0 goes south to it and back north to
the gate at y = 4,045 um, about 4.3 mm of wire, through three
``sg13g2_buf_2`` slew buffers that drive 0.25 to 0.31 pF each with slews of
0.80 to 0.97 ns. The counter's next-state logic stood in link 3's region in
release 1.1 too (``_16141_`` and ``_19785_`` at y = 1,206 and 1,210 um), but
no path to a partition passed through it. The region script is the same in
both releases, so the cause is the new netlist meeting the old rule. A
numbered cell whose named neighbours lie in several link regions could join
the middle instead, which was not tried.

Flat setup fell from +0.906 to +0.399 ns for the same reason. The worst path
of release 1.2's flat timing (``make flat-timing``, ``func`` at the slow
corner) is this path continued to ``u_link0/u_tx_scheduler.last_frame_seen``.
It leaves the top's shift gate at 8.354 ns, as in the top's own timing, and
spends 1.22 ns inside the partition, whose view of ``tmr_x[0]`` barely changed
between the releases. Release 1.1's flat timing was not rebuilt, so its worst
path (at ``u_link0/u_tx_scheduler.a2_rem[3]``) was not timed again.

Causes to attack
----------------

Each saving is an estimate from the figures above, and none was laid out.

===========================================  =====  ========  ============  =======
Cause                                        Cells  Area um2    Saving um2  Verdict
===========================================  =====  ========  ============  =======
diodes at the partitions' inputs, top        4,316    23,493  about 23,400   accept
tie cells at single SRAM pins, partition     1,015     7,366   about 5,800   accept
port buffers at the link ports, top            576     8,361   about 8,200   accept
timing repair buffers, 2 ns and more, top      220     1,432   about 1,400   accept
the same in the partition                      324     1,938   about 1,900   accept
hold cells, ends with 0.3 ns and more, top     634     7,862   up to 7,900  examine
``scan_en`` tree's fan-out buffers, top        931     6,757   about 1,700   reject
fan-out and slew repair, 2 ns and more, top  2,320    17,863          none   reject
the same in the partition                      496     3,952          none   reject
other port buffers, both levels              1,974    28,653          none   reject
===========================================  =====  ========  ============  =======

The accepted causes come to about 33,000 um2 at the top (5.4% of its cells)
and 7,700 um2 in the partition (1.2%). The hold cells could add up to 7,900
um2 at the top.

Diodes. The top's global route puts an ``sg13g2_antennanp`` beside every
partition input, because its comment holds that the partition's abstract
states no gate area. The abstracts of both releases state it on 1,078 of the
1,079 inputs, all but ``test_mode``. With the 4,316 diodes taken out of
release 1.2's routed top, the router's antenna check finds two nets over the
limits, at ``u_link0/tmr_bfn[0]`` (Metal4, cumulative ratio 293 against 200)
and at ``u_link3/scan_en``, and none with them. The stricter deck found 12
such nets on the top's GDS at 3ad5dda without the diodes (Top on the locked
outline, Stricter antenna deck). Diodes only where either check asks for one,
and on the four ``test_mode`` nets, would save about 4,300 cells. Five fan-out
repair cells drive a diode's net and six are loaded by one (92 um2 in all), so
the diodes cost next to nothing in fan-out repair. Every diode's net has the
partition pin as its only other load, but for eight nets.

Tie cells. Of the partition's 1,600 tie cells, 577 tie flop resets, 4,527 pins
or 7.8 a cell, and cannot share more. The other 1,015 tie one SRAM pin each.
Cells of one macro and one value within 20 um of each other, up to eight pins
a cell, come to 215, which is 800 fewer. The span moves the count, to 354
cells at 10 um and 146 at 50 um.

Port buffers. Every port of both levels has an ``sg13g2_buf_4``. At the top's
288 link inputs, in the port column, the buffer drives one shift gate, within
30 um at 287 of them. At the 288 link outputs a hold cell (247) or the shift
gate (41) drives the buffer, within 30 um at 278. These 565 ports keep at
least 1.696 ns of setup slack and 0.184 ns of hold slack. The common
constraints drive the inputs with an ``sg13g2_buf_4`` and load the outputs
with 10 fF, which a shift gate or a hold cell can take. At the baseband ports
most buffers have a hold cell beside them, and in the partition only 44 of
1,283 buffers have their far side within 30 um. There the buffers give the top
one small input at every partition pin and every output a driver at the edge,
which the views and the budgets rely on.

===========================  =====  ===========  ===============  ==============
Ports of the top             Cells  Near, 30 um  Setup, least ns  Hold, least ns
===========================  =====  ===========  ===============  ==============
``link*`` inputs               288          287            1.696           0.184
``link*`` outputs              288          278            2.022           0.354
``bb*`` inputs                 284           29            2.233           0.100
``bb*`` outputs                284          206            3.107           0.175
register, scan, reset, test    123           26            1.364           0.114
===========================  =====  ===========  ===============  ==============

Hold cells. Hold repair runs with a 0.12 ns margin before routing, and the
sign-off reads +0.073 ns for the partition and +0.074 ns for the top. A hold
cell counts at the worst timed endpoint ahead of it over every mode and
corner. Six of the top's cells reach no timed endpoint.

================  ==========  ========  =========  =======
Final hold slack  Link cells  Link um2  Top cells  Top um2
================  ==========  ========  =========  =======
under 0.1 ns              29       307
0.1 to 0.2 ns          2,008    21,711        548    6,907
0.2 to 0.3 ns            373     5,666        431    4,030
0.3 to 0.5 ns              1        16        539    6,314
0.5 to 1.0 ns                                  95    1,548
total                  2,411    27,700      1,613   18,799
================  ==========  ========  =========  =======

The partition's hold cells stand where they are needed. At the top, 634 cells
stand ahead of endpoints that keep 0.3 ns or more, with at least 2.02 ns of
setup slack. Taking them off needs a pass after routing that removes or
shrinks hold cells, which the flow lacks, and each cell's delay was not read,
so the figure is an upper bound.

Repair buffers. A buffer of fan-out, slew or timing repair counts by the least
setup slack, over every mode and corner, of the endpoints it reaches, so that
every path through it keeps at least that much.

====================  ===================  ==================  ======================
Repair buffers        Link, 2 ns and more  Top, 2 ns and more  Top, untimed ends only
====================  ===================  ==================  ======================
fan-out                               340               1,600                     931
slew and capacitance                  156                 720                       6
timing                                324                 220                       8
====================  ===================  ==================  ======================

Timing repair buffers on paths with 2 ns and more gain nothing, and a recovery
pass could take them out. Fan-out and slew repair answer the kit's
``default_max_fanout`` of 8 and its slew limits whatever the slack, and stay.
The 931 fan-out buffers at the top that reach only untimed ends make up the
``scan_en`` tree to 4,862 scan-enable pins. A tree of fan-out 8 needs about
700 cells, so about 230 could go, too little for the work.

Bad inputs
----------

The script stops with status 1 and one line that names the fault. These
inputs were made from the partition's netlist in a scratch folder.

.. code-block:: text

   $ head -c 3000000 final.v > cut.v
   area_breakdown: .../cut.v: ends before endmodule
   $ (head -n 100000 final.v | sed '$d'; echo endmodule) > short.v
   area_breakdown: .../short.v holds 63,789 instances and .../final.def 91,955,
     RM_IHPSG13_2P_256x32_c2_bm_bist 0 against 4
   $ sed '0,/\.A(_02956_)/s//.A({_02956_)/' final.v > bad.v
   area_breakdown: .../bad.v: unexpected ')' in a connection
   $ ... --def none.def
   area_breakdown: missing file .../none.def

The causes are summed against the final netlist too, and the script stops if
they differ. No bad input is kept under ``tests/cases``, since the lines above
make each one.

Not covered
-----------

- No saving was laid out or timed. The port buffers' removal was not checked
  against the chip's budgets, and the hold cells' delays were not read.
- The congestion report names no layer, so overflow is given by direction.
- The rebuilt partition of release 1.1 had no sign-off run, and release 1.1's
  flat timing was not rebuilt.
- The plan's unit counts come from a hierarchical synthesis, and the flat
  netlist's attribution by fan-out moves logic between neighbouring units.
