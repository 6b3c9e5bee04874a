Fulvetta-FPE integration notes
==============================

The chip carries 16 copies of ``fulvetta_fpe``. Each copy takes its
descriptors from the parser of two 100GbE ports on its west edge, sends
merged records east to the export block across a channel, and joins the
register ring on its north edge. This note gives what the chip top needs to
place, connect, clock, power and test the block. The behaviour at the ports
is specified in the interface note (Fulvetta-FPE interface).

The figures come from run full-15's final layout, its extraction, views
and sign-off where run full-15 is named, and from run full-14's, whose
placement and pins run full-15 kept, where run full-14 is named.
Run full-15's layout, of the RTL that release 1.2 is to carry, fails
sign-off on two items and is not released (Known limits); release 1.1's
notes are those of commit c6ecbb0. Three scripts give the figures again
for any final folder:

* ``flow/report_pins.tcl`` gives every port's edge, layer and place, by
  bus with its range and pitch, and the supply pins
  (``PINS_INPUT=<odb> PINS_REPORT=<file>``).
* ``flow/report_analyses.tcl`` gives the clock latencies at one corner a
  session, with the final SPEF (``ANALYSIS_CORNER=SS`` or ``FF``,
  ``ANALYSIS_INPUT=<final folder>``, ``ANALYSIS_DIR=<folder>``), and at SS
  also the scan chains, the clock gates and the paths of the
  ``analysis-*`` run records.
* ``flow/report_views.tcl`` gives the port timing of a hand-off Liberty
  pair by bus (``tclsh flow/report_views.tcl <max lib> <min lib>
  constraints/func.sdc <file>``).

The OpenROAD scripts run from the repository root with the environment of
the flow (``CONSTRAINTS_DIR``, ``FLOW_DIR``, ``LIB_DIR``, ``OUT_DIR``,
``THREADS``).

Outline and pins
----------------

The die is 282.420 x 176.580 um (aspect 1.599), with the macro row along
the north edge and the record queue in the south-east corner. The pins
below are run full-14's. Positions are pin centres along their edge,
measured from the die's south-west corner. Within a bus the bits are not
in bit order, since the pins were placed next to their logic;
``report_pins.tcl`` lists every port.

====== ==================== ===== ====== =============================== ===============
Edge   Ports                Bits  Layer  Position (um)                   Pitch (um)
====== ==================== ===== ====== =============================== ===============
west   ``desc_data``        192   M4     1.068 to 155.724 (the 170 read  0.096 and up
                                         bits), 173.484 to 175.500 (the
                                         22 unread bits 169, 171 to 191)
west   ``desc_valid``       1     M4     25.068
west   ``desc_ready``       1     M4     25.260
east   ``rec_data``         256   M4     50.988 to 75.660                0.096 to 0.192
east   ``rec_valid``        1     M4     72.876
east   ``rec_ready``        1     M4     75.468
north  ``ring_in_data``     16    M5     12.396 to 16.236                0.096 to 0.960
north  ``ring_out_data``    16    M5     12.588 to 15.948                0.096 to 0.576
north  ``ring_in_valid``    1     M5     13.548
north  ``ring_out_valid``   1     M5     16.140
north  ``ring_clk``         1     M5     12.300
north  ``ring_rst_n``       1     M5     13.068
north  ``ring_id``          6     M5     12.972 to 15.660                0.096 to 0.768
south  ``clk``              1     M5     138.252
south  ``rst_n``            1     M5     144.204
south  ``scan_en``          1     M5     24.204
south  ``scan_in``          12    M5     15.036 to 242.988               4.416 to 32.928
south  ``scan_out``         12    M5     17.484 to 245.004               3.984 to 37.104
====== ==================== ===== ====== =============================== ===============

The LEF abstract obstructs M1 to M9 over the whole outline, so the chip
routes no signal over the block.

Clocks and resets
-----------------

================ ============ ======================================================
Clock            Period       Notes
================ ============ ======================================================
``clk``          1.0 ns       south edge, one tree with 141 clock gates (the
                              RTL's 46, cloned by place)
``ring_clk``     10 ns        north edge, asynchronous to ``clk`` in func
================ ============ ======================================================

The chip balances its own clock to the block's latency. Arrivals of the
rising edge at the block's register clock pins, from the clock port with
the SDC's driving cell (``BUFx4``) and its 5% derates, on run full-15's
extraction (``report_analyses.tcl``, one corner a session, with the one
SPEF that serves both corners):

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Pins
     - Early: mean (min to max)
     - Late: mean (min to max)
     - Midpoint: mean (min to max)
   * - ``clk``
     - SS
     - 12,729
     - 266.2 (233.6 to 290.2)
     - 313.5 (273.1 to 339.7)
     - 289.8 (253.3 to 315.0)
   * - ``clk``
     - FF
     - 12,729
     - 174.2 (155.3 to 199.9)
     - 203.7 (180.8 to 232.6)
     - 188.9 (168.0 to 216.3)
   * - ``ring_clk``
     - SS
     - 514
     - 131.2 (119.1 to 144.4)
     - 155.4 (139.0 to 170.1)
     - 143.3 (129.0 to 156.2)
   * - ``ring_clk``
     - FF
     - 514
     - 86.0 (74.4 to 96.3)
     - 101.8 (86.9 to 115.1)
     - 93.9 (80.7 to 105.6)

All values are in ps. The midpoint means are the mean arrivals from which
the port budgets count; the report also prints sign-off's own mean
arrival, 289.8 ps for ``clk`` at SS, the same as the midpoint mean. The seven macros' clock pins are not in the table:
at SS their late arrivals lie between 277.1 and 326.8 ps, inside the
registers' window. The Liberty views carry the same tree as clock-tree
arcs (shortest to longest, rise and fall, without the driving cell, the
shortest with the early derate and the longest with the late one):
``clk`` 226.0 to 353.6 ps at SS and 151.7 to 241.8 ps at FF, ``ring_clk``
95.7 to 154.0 ps and 66.4 to 114.1 ps (``report_views.tcl`` on the
committed views of run full-15).

Clock edges and skew between the clock pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The own check ``check_clock_edge`` times late arrivals from the SDC's
``BUFx4`` with early ones from an ideal edge at each clock port, flat on
the final extraction, in both modes at SS and FF; it passes on run
full-15's layout. Sign-off times the SDC's ``BUFx4`` alone, and fails
one port hold in shift at FF (Known limits), which the own check does
not see, since sign-off's port budget at FF counts from a register
clocked 12.5 ps later than the flow's:

========== ======= ============ ============ ==============================
Mode       Corner  Setup (ps)   Hold (ps)    ``clk`` at an ideal edge
========== ======= ============ ============ ==============================
``func``   SS      +3.47        +24.49       329.7 ps insertion, 66.6 ps
                                             skew
``func``   FF      +181.73      +2.23        227.9 ps, 51.9 ps
``shift``  SS      +885.78      +24.49       329.7 ps, 66.6 ps
``shift``  FF      +946.31      +2.23        227.9 ps, 51.9 ps
========== ======= ============ ============ ==============================

In ``func`` the two clocks are asynchronous and every path between them is
a handshake crossing with held data, bounded at 1000 ps without a hold
check, so the skew between the pins does not matter there. In ``shift``
and in capture both clocks pulse together, and the paths between them
(the ring bridge's registers that take the ring node's words, the scan
chain's hop behind its lockup latch, and ``scan_out[0]``) share no part
of the tree. The block allows its two clock pins to arrive up to 40 ps
apart either way in ``shift``: its constraints give those paths 50 ps of
hold uncertainty where paths within one clock have 10 ps, and sign-off
times them so. A chip must deliver ``clk`` and ``ring_clk`` to the block
within 40 ps of each other when it tests, and at any skew in func.

Both resets are asserted asynchronously and may be released anywhere. Each
passes a two-flop synchronizer on its own clock, so the chip needs none of
its own. ``rst_n`` must stay low for at least 8 ``clk`` cycles and
``ring_rst_n`` for at least 4 ``ring_clk`` cycles (40 ns), with both clocks
running. At power-up both are asserted, and ``rst_n`` is released no
earlier than ``ring_rst_n``. A core released first can fetch its registers
before the ring's synchronizer has seen the ring reset (two ``ring_clk``
cycles, 20 ns, longer than the core's 8 ns minimum), and then keeps the
values from before the ring reset. A fetch that starts while the ring is in
reset waits for it.

Port timing
-----------

Budgets from the SDC, counted from the mean clock arrival above (the
``clk`` budgets against ``clk``, the ring budgets against ``ring_clk``):

=============================== ============ ============== ================ ================
Ports                           Clock        Input delay    Output delay     Driver, load
                                             (min to max)   (min to max)
=============================== ============ ============== ================ ================
``desc_valid``, ``desc_data``   ``clk``      0 to 400 ps    --               ``BUFx2`` driver
``desc_ready``                  ``clk``      --             0 to 400 ps      2 fF
``rec_ready``                   ``clk``      0 to 500 ps    --               ``BUFx4`` driver
``rec_valid``, ``rec_data``     ``clk``      --             0 to 500 ps      10 fF
``ring_in_valid``,              ``ring_clk`` 0 to 4.5 ns    --               ``BUFx2`` driver
``ring_in_data``, ``ring_id``
``ring_out_valid``,             ``ring_clk`` --             0 to 4.5 ns      2 fF
``ring_out_data``
``scan_in``, ``scan_out``       ``clk``      0 to 500 ps    0 to 500 ps      ``BUFx2``, 2 fF
``rst_n``, ``ring_rst_n``       --           at most 1000   --               ``BUFx2`` driver,
                                             ps, no hold                     to a synchronizer
=============================== ============ ============== ================ ================

In ``shift`` both clocks run at 10 ns in phase and every port has 2.0 ns
in and out against its clock. ``ring_id`` is a static strap. It is timed
as a ring input so that it keeps a bound, and the chip must not change it
while the block runs. Crossings between ``clk`` and ``ring_clk`` are
handshakes with held data, bounded inside the block at 1000 ps in each
direction.

Port timing of the committed hand-off views (``views/``, written by
``make views`` from run full-15's final layout). The views are timing models
of the block with its clock tree inside, so the constraints count from the
edge at the clock port. Each mode and corner is a pair of Liberty files, a
max library for late paths and a min library for early ones, which a chip
top reads as a pair (``read_liberty -max`` and ``read_liberty -min`` in
OpenSTA). They carry the block's derates (5% on cells and nets, 10% on the
macros' arcs): a chip top must leave the slice's instance out of its own
derates (``set_timing_derate -early -cell_delay 1.0`` and ``-late`` on the
instance). Setup constraints come from the late paths and hold constraints
from the early ones, and both libraries carry both. The output tables of
the max library come from the late paths, those of the min library from
the early ones. Worst values over each bus in func, in ps
(``report_views.tcl`` at the SDC's loads):

======================= ============= ============= ============= =============
Port                    SS setup      SS hold       FF setup      FF hold
======================= ============= ============= ============= =============
``desc_data``           1.4           192.7         -48.2         151.4
``desc_valid``          207.0         143.7         88.8          124.3
``rec_ready``           114.5         165.4         83.1          132.7
``ring_in_data``        666.1         36.8          324.9         36.7
``ring_in_valid``       725.7         2.8           344.8         7.9
``ring_id``             699.0         -74.9         341.1         -9.5
``scan_in``             -23.4         156.8         -61.1         136.8
``rst_n``               53.7          --            27.2          --
``ring_rst_n``          84.3          --            41.4          --
======================= ============= ============= ============= =============

Clock to output in func, the min library's least to the max library's
greatest value over each bus:

======================= ====================== ======================
Port                    SS clock to output     FF clock to output
======================= ====================== ======================
``desc_ready``          413.1 to 486.9         244.4 to 286.0
``rec_valid``           570.0 to 681.8         320.1 to 381.2
``rec_data``            418.5 to 677.0         253.7 to 372.5
``ring_out_valid``      268.5 to 321.6         158.3 to 186.5
``ring_out_data``       242.0 to 549.1         138.1 to 295.4
``scan_out``            362.9 to 477.5         222.1 to 287.0
======================= ====================== ======================

The reset inputs have setup arcs only: they are bounded at 1000 ps from
the port without the clock latency, and the arcs count that way too.
``scan_out[0]`` is timed against ``ring_clk`` (289.6 to 369.5 ps at SS in
func, counted from its register's clock pin, as the block's crossing bound
counts it). The shift views (``fulvetta_fpe_shift_SS_max.lib`` and
``_min.lib`` and the same at FF, with their top SDC) time every port at
10 ns on both clocks with ``scan_en`` high. On run full-14's views their
arcs equalled the func ones within 0.1 ps but for ``scan_out[0]``, which
counts from the clock port there, and the hold of ``rec_ready`` at FF;
the shift views of run full-15 were not compared so.

The descriptor inputs must hold for up to 206.4 ps after the clock edge at
``clk`` at SS, because the block's registers see that edge through its
tree, late by 5%.

At a top of one slice that reads each pair with ``-max`` and ``-min``
(``tests/top/run.sh``, which ``make own-checks`` runs), every port path of
both modes reads between 0.99 and 1.30 ps less slack than
flat timing of the block on its SPEF, setup and hold at SS and FF (run
full-15, 3,958 port paths). By port group:

=============================================== ==============================
Ports                                           View less than flat
=============================================== ==============================
inputs, every group, both modes and corners     0.99 to 1.01 ps
``rec_data``                                    1.00 to 1.30 ps
``rec_valid``, ``desc_ready``                   1.00 to 1.27 ps
``ring_out_data``, ``ring_out_valid``           1.01 to 1.23 ps
``scan_out``                                    1.01 to 1.24 ps
=============================================== ==============================

Each arc keeps 1.0 ps on its safe side, and the output tables read up to
0.67 ps more between their loads (run full-12; not measured again on
full-14). The constraints count the
SDC's driving cells into the port's wire inside the block and take out
their drive into the view's lumped pin capacitance: a chip top with other
drivers gets its own drive at the pin, and the part of the port's wire
that the driver sees differently is not in the view (up to 12.2 ps of
wire at ``rec_ready`` for the SDC's ``BUFx4``, run views-2).

Register ring
-------------

The ring nodes of the 16 blocks form one daisy chain on ``ring_clk``:
each block's ``ring_out_valid`` and ``ring_out_data`` drive the next
block's ``ring_in_valid`` and ``ring_in_data``, and the ring's master
closes the loop. Every node passes each word on one ``ring_clk`` cycle
later, so a frame comes back to the master 16 cycles (160 ns) after it
left, whichever node answers it. The order of the blocks on the chain is
free.

``ring_id`` is strapped to a different number on each block (0 to 63, of
which the chip uses 16), best in chain order. A node answers only a write
or read frame that carries its own number, and turns it into a response,
which later nodes pass unchanged. Of two nodes strapped alike, only the
first on the chain would answer. The ID register reads ``0x4650_0100``
plus ``ring_id``, which lets software check the straps.

A core reset alone drops every flow, queued record and counter, clears
the table (256 cycles) and then fetches CONTROL, TIMEOUT, SEED0 and SEED1
from the ring before ``desc_ready`` rises. Seeds written over the ring
take effect only through this fetch. A ring reset alone returns the ring's
registers to their reset values and leaves the core's copies and its
traffic untouched, so the ring then shows defaults that the core does not
use until they are written again or the core is reset.

Scan
----

The chains of run full-15:

============= =========================================================================
Item          Value
============= =========================================================================
chains        12, ``scan_in[n]`` to ``scan_out[n]``; 1,098 flops in chains 1 and 2 and
              1,097 in the others (13,166 flops)
inversion     every flop inverts (the scan flops have only QN) and no inverter lies on
              a chain, so a chain of odd length delivers its input inverted
lockup latch  ``scan_lockup`` (``DLLx2_ASAP7_75t_R``) in chain 0, between its 588 core
              flops and its 509 ``ring_clk`` flops
chain 0 tail  the 509 ``ring_clk`` flops end the chain; its last flop is
              ``u_ring_node.counter_copy[112]``, so ``scan_out[0]`` launches on
              ``ring_clk``
``scan_en``   low and static in func; high while shifting, which opens every clock
              gate and disables the seven memories
shift clocks  ``clk`` and ``ring_clk`` at 100 MHz, in phase, from the tester
============= =========================================================================

The chains were traced from the final database (``report_analyses.tcl``,
``scan.rpt``), and the scan shift simulation on the final folder passed
through every chain with these lengths and inversions (run full-15). The order of the flops and the last flop of chain 0 change
with each layout, since the chains are stitched by place and reordered by
clock arrival.

Power
-----

The block has one supply pair. Its pins are the M9 straps (run full-14):

====== ====== ========= ============ ================================ ============
Net    Straps Width     Pitch        Centres (x, um)                  Span (y, um)
====== ====== ========= ============ ================================ ============
VDD    26     1.000 um  10.800 um    10.260 to 280.260                2.151 to 174.429
VSS    26     1.000 um  10.800 um    4.860 to 274.860                 2.151 to 174.429
====== ====== ========= ============ ================================ ============

The straps run north to south over the whole core, VSS 5.4 um west of each
VDD. Below them the grid has M1 and M2 rails under every row and M8
straps over the macros only, with stacks down to the rails and to the
macros' M4 supply pins. The chip feeds the block from above M9 onto these
straps.

Sign-off's static IR check feeds each net over these M9 pins and reads a
worst drop in run full-15 of 1.63% (10.3 mV of 0.63 V) on VDD and 0.97%
(6.1 mV) on VSS, against the specification's 3% (18.9 mV).
The check takes the workload's power at SS from the final netlist and adds
3 mW to each of the seven macros, as the sign-off configuration's power
section sets. Since the drops of the block and of the chip's grid add, the
chip's grid to these pins has 1.37% (8.6 mV) left within the 3%.

Sign-off's power on the workload at SS is 63.2 mW per block in run
full-15, 1.36 mW of it leakage (macros included): 21.0 mW of standard cells
and 42.1 mW of macros, of which 21.1 mW comes from the macros' typical
models and 21.0 mW is the added 3 mW each (sums over sign-off's table of
instances). That run uses the bench's memory models, whose read
data changes in every cycle without a read. The idle-to-full check, with
models that hold their read data as an SRAM does, gave 15.455 mW of
standard cells under load and 2.157 mW idle on run full-15's layout
(13.79%, within the specification's 15%; run full-14: 13.19%).

Memories and their models
-------------------------

The seven SRAM macros (``fakeram_256x128`` twice, ``fakeram7_256x256`` four
times, ``fakeram7_64x256`` once) have behavioural models for the testbench
and gate-level runs and a Liberty view at the typical corner only (0.7 V,
25 C). The same view serves SS and FF, with 10% of derate on the macros'
delays (late 1.10, early 0.90), so their clock to read data is 239.8 ps
late at both corners.

=========================================== ===========================================
Model                                       Used by
=========================================== ===========================================
the bench's models, read data valid only in testbench, sign-off's gate-level runs and
the cycle after a read and changed in every its power check
other cycle
models that hold their read data            the idle-to-full power check (run power-2)
models that drive zeros                     the scan shift simulation, in which the
                                            memories are disabled
=========================================== ===========================================

What rests on the typical-only view is an estimate: every path that
starts or ends at a macro at SS and FF (among them the lookup cycle and
its 11.5 ps at SS), the macros' setup and hold, their
power (21.0 mW of sign-off's figure), and the hand-off views' arcs through
the macros.

Views
-----

``make views`` writes the hand-off views from the final folder. One session
from the database writes the LEF abstract, with every pin on its edge and
the M8 and M9 supply straps, and the copies: the GDS with the macros as the
kit ships them (empty cells), the netlist with and without supplies, one
SPEF, ``fulvetta_fpe_all_corners.spef`` (the kit's extraction rules hold one
process corner, and sign-off's SS, TT and FF files are the same
extraction), and the func and shift SDC. Then each mode and corner in a
session of its own:

* The session reads the final netlist and SPEF with the mode's SDC, the
  clock ports' driving cells and the port loads left out, and writes the
  timing model; in shift the clock gates pass the clock (``scan_en`` is
  held on every pin it reaches through buffers but the gates' SE pins,
  since OpenSTA passes no clock through an ICG with SE at 1).
* The loads are then set and each arc moved to the block's own timing:
  setup from each input's worst late path and the capture clock's early
  latency, hold from its early path and the late latency, and each
  output's table from its late arrival in the max library and from its
  early arrival in the min library. Arcs that the mode does not time are
  left out.
* A drive session reads the Liberty pair at a top of one slice with the
  top SDC and takes out each input's drive into the pin capacitance.

The two libraries of a pair hold the same cell, pins and arcs, with no
condition on any timing group, and differ only in the output tables.
OpenSTA, given the pair with ``-max`` and ``-min``, builds its timing graph
from the library that it links the cell from (the first one read) and
takes from the other only the values of the arcs that the first one has.
An arc in the other library alone is lost with no more than a warning
(``STA-1111``). It takes setup constraints from the max library, hold
constraints from the min library, each path's output table from its own
side and both clock-tree arcs from the first library. Both libraries
therefore carry every constraint and clock-tree arc with the same values.

Each session writes the Liberty pair and the top SDC of its mode and
corner, with VDD and VSS as supply pins:

============ ================================= ================================= =============================
Mode, corner Max library                       Min library                       Top SDC
============ ================================= ================================= =============================
func, SS     ``fulvetta_fpe_SS_max.lib``       ``fulvetta_fpe_SS_min.lib``       ``fulvetta_fpe_SS.sdc``
func, FF     ``fulvetta_fpe_FF_max.lib``       ``fulvetta_fpe_FF_min.lib``       ``fulvetta_fpe_FF.sdc``
shift, SS    ``fulvetta_fpe_shift_SS_max.lib`` ``fulvetta_fpe_shift_SS_min.lib`` ``fulvetta_fpe_shift_SS.sdc``
shift, FF    ``fulvetta_fpe_shift_FF_max.lib`` ``fulvetta_fpe_shift_FF_min.lib`` ``fulvetta_fpe_shift_FF.sdc``
============ ================================= ================================= =============================

The top SDC gives clocks, mode, drivers and loads, and budgets counted
from the clock port, and no derates. A last session checks the written
files, among them that no timing group carries a condition and that the
libraries of each pair agree as above. The abstract, the four Liberty
pairs and the four top SDC files are committed under ``views/`` and
compared with each new build by sign-off.

Known limits
------------

* Run full-15 fails sign-off on two items. In ``shift`` at FF the hold
  of ``scan_out[0]`` from ``u_ring_node.counter_copy[112]`` (a
  ``ring_clk`` register) misses by 0.69 ps against the top SDC's port
  budget, which counts from the register at ``clk``'s mean arrival with
  50 ps of hold uncertainty between the clocks. One clock pin
  (``u_join.input_valid``) reads 61.4 ps of clock slew at TT against
  sign-off's 60. Neither is mended in the views of this note.
* Timing meets with little margin elsewhere (run full-15's sign-off):
  setup by +3.5 ps at SS, hold by +2.2 ps at FF in func; at SS the key
  macros into cycle 5 meet by 12.2 ps, the update loop by 10.5 ps and the
  stash CAM by 5.8 ps (``report_analyses.tcl``).
* Hold inside the block meets by 2.2 ps at FF in func on the block's own
  extraction and tree. A chip that times the block flat, with its own
  clock tree ahead of the pins, extraction of the wires above the block
  and its own variation, may read hold inside the block a few picoseconds
  lower. The one-slice top times the block's port paths, flat and from
  the views; the block's inner paths under a chip's own tree and
  extraction were not timed.
* The clock tree of ``clk`` at SS meets its limits on run full-15's
  extraction by 10.3 ps of insertion (339.7 against 350) and 13.4 ps of
  skew (66.6 against 80), after flavour trims of the tree on the
  extraction; the tree as routed read 351.9 ps before the last of them.
  The latencies above spread over 61.7 ps between the registers at SS
  (midpoints).
* The idle-to-full power ratio is 13.79% against the specification's 15%
  (run full-15), with 1.21 points of margin.
* FF timing through ``XOR2`` and ``XNOR2`` cells rests on the kit's newer
  Liberty release, which the FF file holds (the README, Known
  weaknesses).
* Macro delays and macro power come from the typical-only view and are
  estimates.
* The CRC seeds cannot change which keys collide, since the hash is affine
  in the key.
* Each Liberty pair must be read as a pair. A timer that reads the max
  library alone gives min paths the late output tables, which reads hold
  at the chip's registers behind the block's outputs optimistically, by
  the difference between the two tables (the clock-to-output table above).
* The views were checked at the SDC's driving cells and loads only. At
  other loads the output tables rest on the writer's slope, 5% steeper
  above the SDC's load; with other drivers the part of the port's wire that
  the driver sees differently is not in the constraints.
* The views give the block's port timing, not its inner paths. Inside
  the block, timing is closed for any edge at the clock ports from a
  ``BUFx4``'s to an ideal one, and in ``shift`` for up to 40 ps between
  the two clock pins either way (Clocks and resets). The ideal end is
  timed by the project's own check ``check_clock_edge``, not by sign-off,
  whose constraints check wants a driving cell at both ends.
* In test, ``clk`` and ``ring_clk`` must reach the block within 40 ps of
  each other; a chip that cannot hold that must time the paths between the
  two clocks flat with its own skew.
