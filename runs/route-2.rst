route-2: where run full-4's routing time went
=============================================

Run full-4's detailed-route log and marker reports, its global-route
log and databases were read, and one global route ran on its clock-tree
database. No detailed route was run. The marker reports were binned with
``flow/report_drc_bins.py``. The per-bin layout figures it joins (cells, row
area, pins, hold buffers, power via stacks, guides) were read from
``route_global.odb`` by a short odb script at 3 threads. Run full-2's
reports (the same floorplan to within one site, its stacks read from its
own database) served as a second sample.

Rounds
------

The detailed route took 200.3 minutes in its 17 rounds, after 3 minutes of
pin access, at 8 threads. The busy cores per round are the log's CPU time
over its elapsed time:

===== ========== ======= ===== ======= ========== ======= =====
Round Violations Minutes Cores Round   Violations Minutes Cores
===== ========== ======= ===== ======= ========== ======= =====
0     41,241     24.6    7.7   9       59         11.5    1.1
1     10,700     32.9    7.7   10      34         9.2     1.1
2     9,784      25.5    7.7   11      15         8.5     1.1
3     1,335      16.9    7.7   12      14         3.7     1.1
4     383        7.3     6.9   13      14         3.8     1.1
5     173        4.3     4.7   14      1          10.3    7.6
6     100        3.5     3.5   15      1          0.2     1.0
7     82         24.0    1.1   16      0          3.3     5.9
8     68         10.7    1.4
===== ========== ======= ===== ======= ========== ======= =====

Rounds 0 to 6 took 115 minutes, as in run full-3 (116), so the 4,047 more
instances of full-4 did not slow them. Rounds 7 to 9 took 46 minutes, on
little more than one core, against full-3's 3, 2 and 4: 37 of the 50
minutes between the two runs. Rounds 7 to 13 together took 71 minutes for
100 violations. In round 7 a single batch of workers ran for 17 minutes::

    Completing 20% with 100 violations.
    elapsed time = 00:00:27, memory = 30649.59 (MB).
    Completing 30% with 82 violations.
    elapsed time = 00:17:31, memory = 27542.75 (MB).

The route reached 27 GB in round 0 and peaked at 32.9 GB.

First round by type and layer
-----------------------------

The tool's table after round 0::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    552      0    327      0     77      0    122      0
    EOL                  0      0   2310      0    578      0    445      0     58      0     37      0      9
    Metal Spacing       66      0   1029      0   1061      0    821      0    189      0   1626      0     48
    Recheck             30      0   3554      0   2469      0    884      0    387      0     94      0     24
    Short                0      1   4072    198   2023     26    960     54    248     14    229      1     63
    eolKeepOut           0      0  11586      0   1903      0   2169      0    420      0    450      0     27

M2 holds 22,551 (54.7%), M3 8,034 (19.5%), M4 5,279 (12.8%) and M6 2,436
(5.9%). By type, end-of-line keep-out holds 16,555 (40.1%), 11,586 of them
on M2. These are the layers of the cells' pin access and of the stacks'
lower pads. The flow writes markers only after rounds 5, 10 and 15
(``-drc_report_iter_step 5``), so no report places round 0's markers.

Where the markers sit
---------------------

Binned on 10 um. Run full-4 after round 5 (173 markers)::

    markers within a distance of a power via stack centre, and random points in the rows
      0.25 um     104 (60.1%)   random 6.5%
      0.50 um     155 (89.6%)   random 17.1%

After round 10 (34 markers), 24 (70.6%) lay within 0.25 um of a stack
centre. Run full-2 after round 5 (200 markers) had 85 (42.5%) there. No
marker of these reports lies beside a macro pin edge (within 5 um of it
and within the macro's height). The round-15
marker is an M3 short of a signal against the VDD stack at
(150.66, 75.33 um).

Two VDD stack columns hold most of the late markers. Both lie under the
channel between the key macros (key way 0's pin edge at x = 128.688 um, key
way 1's at 153.690 um):

============== =============== =============== ===============
Column (x, um) full-4 round 5  full-4 round 10 full-2 round 5
============== =============== =============== ===============
129.06 (VDD)   72 of 173       15 of 34        84 of 200
150.66 (VDD)   25              12              0
134.46 (VSS)   14              1               42
============== =============== =============== ===============

The x = 129.06 um column is 0.37 um east of key way 0's pin edge. The grid
stage removes stacks beside the pin edge only within the macro's height,
so the column runs on down through the rows below the channel.

Hot spots in full-4 after round 5, with what the odb shows there:

==================== ======= ======= ===== ===== ==============================================
Bin (x, y in um)     Markers Density Pins  Hold  Contents
==================== ======= ======= ===== ===== ==============================================
120-130, 70-80       26      67%     1,290 22    column 129.06, stash flops, 24 clock buffers
120-130, 80-90       26      59%     1,193 7     column 129.06 at the channel mouth
150-160, 70-80       25      76%     1,149 33    column 150.66, 112 stash cells, 46 clock buffers
120-130, 50-60       21      64%     1,505 28    column 129.06, flow-table pipeline cells
130-140, 60-70       12      64%     1,481 29    column 134.46, flow-table pipeline cells
==================== ======= ======= ===== ===== ==============================================

Density is cell area over row area in the bin. The 20 markers against
VDD in bin 150-160, 70-80 all lie within 0.11 um of the column's centre,
on the stack's pads from M3 to M6. Among the 45 cells of the window
(149.8-151.2, 71.2-76.8 um) are 12 clock buffers, 17 flops and 6 hold
buffers, and the markers of round 10 there name the root nets of the
gated stash clocks (``clknet_0_u_flow_table.u_stash.g_entry[0].forward_clock``
and others), which carry the tree's non-default rule.

Every marker of rounds 5 and 10 lies in a bin of 55 to 76% density, the
denser half of the bins. The cells are packed, and not for lack of room:
cells take 38% of the row area, but the rows below y = 30 um, from x = 10
to 230 um, hold 0 to 11%, while 71 of the 198 whole-row bins are above
60%. In the global placement's database the mean was 33.5% and the
densest bins held 61 to 63% (the placer's target is 0.60). The tree, the
repairs and the hold buffers then added 15 to 18 points there (bin
150-160, 70-80 from 61 to 76%, bin 40-50, 40-50 from 61 to 79%).

Global route
------------

The log's first route of full-4 (8 threads, 4:00)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              877524        262842           29.95%             0 /  0 /  0
    M3             1156422        355242           30.72%             0 /  0 /  0
    M4              999623        308882           30.90%             0 /  0 /  0
    M5             1231173        245642           19.95%             0 /  0 /  0
    M6             1195594        299554           25.05%             0 /  0 /  0
    M7             1168606         83681            7.16%             0 /  0 /  0
    Total          6628942       1555843           23.47%             0 /  0 /  0

The stage took 54 minutes, of which pin access and the route took 6.9
(``route_global: routed: 415 s``) and the three repair rounds 46.6
(``route_global: repaired: 2794 s``). Setup read +10.0 ps after the tree and
-425.9 ps on the first route, and the repair closes that gap. The stage's
time is repair, not routing.

The grid's stacks
-----------------

The core grid has 9,421 stacks from the M2 rails to the M9 straps, one at
every rail of the strap's net, so every 0.54 um up each of 53 columns 5.4 um
apart (VDD and VSS alternating). Their cuts are 1 by 2 on V2 to V4 and V6
to V8, and 1 by 1 on V5. The macro grid adds 3,038 stacks from the macros' M4 stripes. A track is
counted blocked where a wire on it would come within the layer's spacing
of a stack's pad. In the band of rows under the macro row (y 2.16 to 88 um):

===== ===== ===== ============= ========== ==========================================
Layer Dir   Pitch Pad across    Blocked    Effect in the band
            (nm)  tracks (nm)   per stack
===== ===== ===== ============= ========== ==========================================
M3    V     36    142           5.0        266 of 7,725 tracks (3.4%), full height
M4    H     48    24            1.7        15.3% of tracks at each column, 33.2% at
                                           one column or more
M5    V     48    138           4.5        238 of 5,793 tracks (4.1%)
M6    H     64    54 (V5 pad)   2.2        25.6% at each column, 55.5% at one or more
M7    V     64    146           3.7        198 of 4,345 tracks (4.6%)
===== ===== ===== ============= ========== ==========================================

The VDD and VSS columns alternate 5.4 um apart and cut different tracks,
so a horizontal wire longer than about 5 um keeps its track only on the
66.8% of M4 and 44.5% of M6 tracks that none of them cuts. The global
router derates M4 by 16.53% and M6 by 11.35% in all, the 0.10 adjustment
included, and its capacity per gcell cannot express that the same tracks
are cut at every column. Even so the band is not short of room: the guide
length on M4 in the band is 31% of its track length (47% of the length of
the tracks free at every column), on M6 18% (40%).

Causes
------

- (a) Adjustment of 0.10 on M4 to M7: the router is told of horizontal
  capacity in the band that detailed routing does not have. But the round-0
  markers are 74% on M2 and M3, where the adjustment stays 0.25, and the
  band's guides stay under half of the real capacity, so it is not what
  made the route long. The trial below shows that derating the band costs
  wire.
- (b) Grid stacks: confirmed as the cause of the slow late rounds. 60 to
  71% of the markers of rounds 5 and 10 lie within 0.25 um of a stack
  centre, against 6.5% for a random point in the rows, in full-4 and in
  full-2 alike, mostly on the VDD columns at x = 129.06 and 150.66 um.
- (c) Macro pin edges: ruled out for rounds 5 to 15. No marker within 5 um
  of a pin edge, and every one of the 3,147 macro pins got a planar access
  point (``#macroNoAp = 0``). What counts is the stack column left under
  key way 0's pin edge below the macro.
- (d) Hold buffers: 4,435 BUFx2 hold buffers (1,199 at the tree stage and
  3,236 in the global-route repair, 2,215, 743, 53, 221 and 4 by round).
  1,461 of them sit in ten bins at x < 60 um, in chains that end at the
  ingress and ring bridge registers, at 27 to 88% density, where no late
  marker lies. Whole-row bins above 70% density hold 47.5 hold buffers on
  average, those under 40% hold 2.7. They add to the density but did not
  lengthen the first rounds (full-3 took as long). Their cost is in the
  global-route repair rounds.
- (e) Other: cell density. Every late marker lies in the denser half of
  the bins, and the rows are far from evenly used. Of the 64,861 nets, 114
  carry the clock tree's non-default rule, and some of them meet a stack
  column in the worst spot (150-160, 70-80). Every standard-cell pin got
  an access point (``#stdCellPinNoAp = 0``). Fill goes in only after
  routing, so it plays no part.

Global-route trial
------------------

A script run by hand loaded full-4's ``cts.odb`` with the flow's corners,
layers, macro extension and adjustments, and added region adjustments over the
band (x 2.16 to 280.26 um, y 2.16 to 88.2 um) of 0.28 on M4 and 0.50 on M6,
meant to leave the band about 65% and 45% of its capacity on those
layers, what the stacks leave to long horizontal wires. Route only, 3
threads, 22 minutes in all::

    M4         Horizontal    1197559       4590318        -283.31%
    M6         Horizontal    1348734        901725          33.14%
    ...
    M2              877524        322297           36.73%             0 /  0 /  0
    M3             1156422        403618           34.90%             0 /  0 /  0
    M4             4590318        295649            6.44%             0 /  0 /  0
    M5             1231173        360020           29.24%             0 /  0 /  0
    M6              901725        259517           28.78%             0 /  0 /  0
    M7             1168606        132026           11.30%             0 /  0 /  0
    Total          9925768       1773127           17.86%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1196936 um
    [INFO GRT-0303] Global routing runtime = 00:13:58

The router reported M4's derated capacity at nearly four times its
original capacity after the M4 region adjustment. The band includes the
record queue macro, which blocks M4, but the cause was not checked. The
M4 figures of this trial are therefore not valid. It still routed without overflow, after 25 extra
rounds where full-4 needed 12. Against full-4's first route the wire
length rose 14.5% (1,196,936 against 1,045,114 um) and the vias 8%
(720,024 against 665,900), and the worst slack that the script prints
after the route fell to -700.1 ps (full-4: -226.5 ps). Derating the
band sends the wires round, so the stacks are better taken out of the way
than described to the router.

Flow changes that the data supports
-----------------------------------

- ``flow/route_detail.tcl``: ``-drc_report_iter_step 1`` in place of 5, so
  that every round's markers are kept and the early rounds can be placed.
  It costs only the files.
- ``flow/place_global.tcl``: ``-density 0.45`` in place of 0.60 in its
  three ``global_placement`` calls. Cells take 33.5% of the rows at
  placement, but the placer packs them to its target and the later stages
  add 15 to 18 points there, while a third of the rows stay nearly empty.
  At 0.45 the densest bins should end near 60 to 63% (an estimate), under
  the 64 to 76% of full-4's hot spots. Every late marker lies in a bin of 55% or more, and
  74% of round 0's markers are on M2 and M3. Timing must be judged again
  at placement and at global route, since the logic moves away from the
  macro row.
- Keep cells off the stack columns under the macro row: a hard placement
  blockage 0.54 um wide (five sites each side) centred on each core stack
  column, from the core's bottom edge to the macro row's keep-out, made by
  query from the grid's M2 to M3 vias before global placement. It takes
  about 9% of the row area (53 columns by 0.54 um by 86 um) and leaves
  the grid and its IR drop as they are. It aims at the 60 to 71% of late
  markers within 0.25 um of a stack centre.
- No change to the global-route adjustments. The route has no overflow and
  under 37% usage on every layer, and the trial's derating cost 14.5% of
  wire length.

Another way is to extend the grid stage's clearance at the pin edges down
through the rows below each macro. That removes the x = 129.06 um column
that was the hottest in full-2 and full-4, and the columns below the other
pin edges, but it leaves those rails 21.6 um between feeds. It needs
sign-off's ir check (1.84% in run full-4, against 3%) before it can be
chosen, and it would not have cleared x = 150.66 um.

Not checked
-----------

- No detailed route ran, so none of these changes has a measured effect on
  violations or time.
- Round 0's markers were never written, so the claim that they are pin
  access in dense rows rests on their layers and types alone.
- The trial's M4 capacity is wrong, and the trial ran at 3 threads against
  full-4's 8, so only its iteration count, wire length and vias compare.
- The bins' densities are read from ``route_global.odb``, after repair, and
  the hot spots of round 0 may differ from those of round 5.
- Guide length counts each guide box's long side, so it overstates the
  wire on a layer. The blockage and the lower density are judged from
  where the markers of rounds 5 and 10 fell, in two runs.
