Fulvetta-FPE design plan
========================

Fulvetta-FPE pairs the two directions of each IPv4 flow seen by two 100GbE
ports and exports one merged feature record when the flow ends. The chip
carries 16 of these blocks. Each takes a 192-bit descriptor every second cycle
at 1.0 GHz (500 M descriptors/s against 298 Mpps for two ports at minimum
frame size), keeps up to 512 flows in a two-way cuckoo table plus a stash, and
sends 256-bit merged records out through a 64-entry queue. The block is one
flat level, ``fulvetta_fpe``, closed on ASAP7 with the approved cell list.

What is seen at the ports and registers is specified in the interface note
(Fulvetta-FPE interface). This plan covers how the block is built.

Units
-----

=================== ==============================================================
Unit                Job
=================== ==============================================================
ingress             input register, ``desc_ready`` from the slot phase and the
                    record space
canonicalizer       orders the endpoints, sets the direction bit, builds the key
hash                CRC-32 and CRC-32C of the key with their seeds, low 8 bits
lookup              two-way key compare, merged with stash, carry and tag matches
tracker             one tag per write in flight, with key and location
update              record read-modify-write in one cycle
stash               ``STASH_DEPTH`` entries in flops with a key CAM
insert engine       carried or returning flow, up to eight moves, then stash
sweeper             table clear, epoch, one index and one stash slot per step
join                merged record arithmetic and input buffer
export              queue control over the 64x256 memory, output flops, space count
counters            the nine event counters
ring node           frames, registers and counter copies on ``ring_clk``
ring bridge         the core side of the three handshakes
=================== ==============================================================

Wrappers keep the kit out of the RTL: ``fpe_sram_key``, ``fpe_sram_record``
and ``fpe_sram_queue`` for the macros, ``fpe_clock_gate`` for the ICG and
``fpe_sync`` for the two-flop synchronizer. The scan lockup latch is added by
the scan stitching step, not in the RTL.

Pipeline and slot plan
----------------------

Cycles count from the cycle after the transfer. Memory slots alternate. A
slots (lookup reads of the six lookup memories) fall on odd cycles, B slots
(writes and background reads) on even cycles. One free-running slot-phase flop
gives ``desc_ready``, the accept cycle and every B-slot arbiter, so gating a
unit never shifts the phase.

===== ============================================================================
Cycle Work
===== ============================================================================
0     descriptor registered
1     canonicalize
2     both hashes, stash and carry compare
3     A slot: read six memories at ``h0`` and ``h1`` (index register per memory)
4     key compare, tag compare, correction for stash and carry writes since
      cycle 2, hit decision, record pair select
5     update, new key entry, join trigger
6     B slot: write record and key if changed, or hand the flow to join
===== ============================================================================

The latency is six cycles against the limit of nine. Stages added between the
read and the write must come in pairs to keep the write in a B slot, so the
fallback for a lookup cycle that misses timing is latency 8 with a write-hold
register.

Each B slot serves, in order: the pipeline's write, then sweeper reads and
invalidations, then the insert engine. Background work never takes an A slot
and never holds ``desc_ready`` low. An engine that waits eight frames parks a
displaced flow in the stash, or evicts it through join when the stash is full,
and ends a stash return with the flow left in its stash slot. A sweeper visit
that finds its way written in 16 frames in a row skips that way.

Memories
--------

=================== ==================== ============================= =========
Instance            Macro                Content                       Index
=================== ==================== ============================= =========
``u_key_way0``      ``fakeram_256x128``  key entries of way 0          ``h0``
``u_key_way1``      ``fakeram_256x128``  key entries of way 1          ``h1``
``u_fwd_way0``      ``fakeram7_256x256`` forward records of way 0      ``h0``
``u_fwd_way1``      ``fakeram7_256x256`` forward records of way 1      ``h1``
``u_rev_way0``      ``fakeram7_256x256`` reverse records of way 0      ``h0``
``u_rev_way1``      ``fakeram7_256x256`` reverse records of way 1      ``h1``
``u_queue``         ``fakeram7_64x256``  merged records                queue pointer
=================== ==================== ============================= =========

All seven are single-port, with read data one cycle after the edge and held
only for that cycle. Key entry:

======== ==================================================
Bits     Field
======== ==================================================
0        valid
104:1    flow key
112:105  index of the flow in the other way
113      forward direction (canonical)
114      reverse seen
115      direction of the latest packet
116      FIN or RST seen forward
117      FIN or RST seen reverse
127:118  epoch of the latest packet
======== ==================================================

Direction record:

======== ==================
Bits     Field
======== ==================
31:0     packets
71:32    bytes
119:72   first stamp
167:120  last stamp
215:168  maximum turn lag
247:216  turns
255:248  zero
======== ==================

Storing the other way's index in the key entry spares the insert engine a
second hash. A direction's record is ignored until its seen bit is set, so an
insert writes only the key and one record. A stash entry holds the key entry's
state, both indexes and both records (640 bits) in flops.

Clocks and resets
-----------------

* ``clk`` runs at 1.0 GHz and ``ring_clk`` at 100 MHz, asynchronous to it.
* No flop has an asynchronous reset, since ASAP7's scan flops have none. Each
  reset passes a two-flop synchronizer on its own clock and acts
  synchronously. The synchronized reset is ORed into every clock-gate
  enable, because a gated flop sees no edge to reset on. The table's gates
  also take the table-clear state. The periphery's gates do not, since
  nothing there runs during the clear.
* Ring to core, CONTROL and TIMEOUT go over a four-phase request and
  acknowledge handshake with held data. At the end of each core reset the core
  fetches CONTROL, TIMEOUT and both seeds over a second one before
  ``desc_ready`` rises. Core to ring, counter snapshots go over a third. The
  core registers each snapshot's word and counter index together as the
  request rises, in flops without reset, and the ring picks the copy from that
  held index, since a core reset can fall after the ring has caught the
  request.
* Clock gates sit at the root of each unit, and each stash entry has its
  gates with the stash enable folded in, so no path has two gate levels. Only
  the sweeper, epoch counter, slot phase, reset synchronizers, gate enables
  and the stash valid bits run free.
* A gate enable must settle about 200 ps before the registers' clock edge,
  since the gate sits that much earlier on the tree. Enables therefore come
  from flops or short logic. Where a decision is made late in its cycle from
  memory or stash read data (the sweeper's idle hand-offs and stash takes,
  the sweeper's stash clears), the gate opens for the whole window in which
  the decision can fall, known from flops, and the data that it loads without
  a decision carries a clear valid bit. The stash valid bits run free for the
  same reason.
* The stash entries, the carry and the victim hold a flow entry whose key,
  forward record and reverse record lie beside their own memories, across
  the whole core. Each of the three parts has its own gate with the same
  enable, so that no gated branch of the tree spans the core.
* In ``shift`` both clocks run at 100 MHz in phase, the gates are forced on by
  ``scan_en`` and the memory chip enables are forced off. Paths between the
  two clocks share no part of the tree, so their hold moves with the edge
  and the arrival at each clock port. Shift allows the two ports 40 ps apart
  either way (50 ps of hold uncertainty between the clocks, 10 ps within
  one), and from the tree on the flow repairs with late arrivals from the
  constraints' ``BUFx4`` at the clock ports and early ones from an ideal
  edge, so that the block is closed for any edge between the two.
* The bit-sliced buses still spread a unit's or an entry's registers over up
  to 222 um, so before the tree is built each gate whose registers span
  more than 100 um across or 60 um up is cloned by location: its registers
  are cut at the median until each part fits, and each part gets an
  ``ICGx4`` of its own, with the original gate's clock, enable and test
  enable, placed three quarters of the way from the part's central register
  to the core's centre, so that every gate stands near the root and the
  free tree stays short. The free-running registers are cut the same way,
  each part behind one LVT buffer, and an LVT buffer at the clock port
  drives the wire to the tree's root. After the tree is built, the
  builder's delay buffers with one load become ``BUFx4``, and the branches
  below the gates are balanced on the timer's arrivals (run cts-5).
* The trunk of each clock, every net from the port down to the clock gates'
  clock inputs and the macros' clock buffers, routes with the non-default
  rule ``clock_trunk``, set in the tree stage: the minimum width and twice
  the minimum spacing on the clock layers M4 to M7 (0.048 um on M4 and M5,
  0.064 um on M6 and M7). It covers 71 nets, 63 of ``clk`` and 8 of
  ``ring_clk``, which on run full-12's layout route 2,444 um: 825 um on
  M4, 1,331 um on M5, 141 um on M6 and 147 um of pin access on M2 and M3.
  The leaves and everything below the gates keep the default rule. The technology's width table allows only
  the minimum width and then five times it (0.12 um on M4 and M5, 0.16 um
  on M6 and M7), and the extraction rules hold one width a layer, so a
  wider trunk would take tracks without any figure showing its lower
  resistance.

Scan
----

Full scan in 12 chains balanced within 10%. Flops map to ``DFFHQNx*`` in
synthesis and are swapped to ``SDFHx*`` after the floorplan, then stitched by
location after global placement. ``SDFH`` has only QN, so the chains invert.
The ``ring_clk`` flops form the tail of one chain behind a ``DLLx1`` lockup
latch. No chain ends on a synchronizer's first stage.

Floorplan
---------

* The six lookup macros stand in one row flush with the north core edge, in
  face-to-face pairs sharing a pin channel. Each pair holds one field of both
  ways, west to east: forward way 0 (MY) with forward way 1 (R0), key way 0
  (MY) with key way 1 (R0), reverse way 0 (MY) with reverse way 1 (R0). The
  key pair sits in the middle, so the hit decision starts at the centre of
  the row and each record field is selected in its own pair's channel.
* The queue macro sits in the south-east corner, pins west (R0).
* Logic fills the band under the macro row in data-flow order: ingress and hash
  at the west edge, lookup, update, stash and tracker under the middle
  channels, join and export to the east. The ring node takes the north-west
  corner beside the ring pins.
* Descriptor pins are on the west edge, record pins on the east edge, ring pins
  side by side on the north edge, clock and reset at the south centre.
* Power: M1 and M2 rails, straps on M8 and M9, via stacks down to the rails and
  the macros' M4 pins. Signals route on M1 to M7.

Spare cells
~~~~~~~~~~~

For metal-only changes after release, groups of spare cells stand on an even
grid over the standard-cell area, at least 5 um from the macros, placed with
the logic before the clock tree and the route. Each group holds one
``DFFHQNx1``, two ``NAND2x1``, two ``NOR2x1``, one ``INVx2``, one ``BUFx4``,
one ``AOI22x1``, one ``OAI21x1`` and one ``AO22x1`` (all RVT), with every
input on the group's own ``TIELOx1`` and every output free. Groups are added
until they reach 1% of the logic cells' area: on run full-4's placement 76
groups, 760 cells and 90.9 um2 (0.97%). They are don't-touch, so no repair
sizes or removes them. The flop is a plain ``DFFHQN`` with its clock tied
low, so the scan stages leave it out of the chains and the tree builder
leaves it alone. The detailed placement stage lists each group and the
place of its tie cell in ``build/flow/spare_cells.rpt``; a metal-only change
rewires the cells of the nearest group and moves none.

The groups and the places of their tie cells in um, from run spare-2 (run
full-4's placement with this stage; each group's cells stand beside its tie
cell after legalization)::

      spare_0 (  11.4,   11.6)    spare_1 (  30.0,   11.6)    spare_2 (  48.5,   11.6)    spare_3 (  67.1,   11.6)
      spare_4 (  85.6,   11.6)    spare_5 ( 104.1,   11.6)    spare_6 ( 122.7,   11.6)    spare_7 ( 141.2,   11.6)
      spare_8 ( 159.7,   11.6)    spare_9 ( 178.3,   11.6)   spare_10 ( 196.8,   11.6)   spare_11 ( 215.4,   11.6)
     spare_12 ( 233.9,   11.6)   spare_13 (  11.5,   30.8)   spare_14 (  30.1,   30.8)   spare_15 (  48.5,   30.8)
     spare_16 (  67.1,   30.8)   spare_17 (  85.6,   30.8)   spare_18 ( 104.1,   30.5)   spare_19 ( 122.7,   30.5)
     spare_20 ( 141.2,   30.8)   spare_21 ( 159.7,   30.8)   spare_22 ( 178.3,   30.8)   spare_23 ( 196.8,   30.8)
     spare_24 ( 215.4,   30.5)   spare_25 ( 233.9,   30.8)   spare_26 (  30.0,   50.0)   spare_27 (  48.5,   49.7)
     spare_28 (  67.1,   50.0)   spare_29 (  85.4,   50.0)   spare_30 ( 104.0,   50.0)   spare_31 ( 122.7,   50.0)
     spare_32 ( 141.2,   49.7)   spare_33 ( 159.7,   50.0)   spare_34 ( 178.3,   50.0)   spare_35 ( 196.8,   49.7)
     spare_36 ( 215.4,   50.0)   spare_37 ( 234.1,   50.0)   spare_38 (  11.4,   69.1)   spare_39 (  30.0,   69.1)
     spare_40 (  48.5,   69.1)   spare_41 (  67.1,   69.1)   spare_42 (  85.6,   68.6)   spare_43 ( 104.1,   69.1)
     spare_44 ( 122.6,   69.1)   spare_45 ( 141.2,   69.1)   spare_46 ( 159.6,   69.1)   spare_47 ( 178.3,   69.1)
     spare_48 ( 196.3,   69.1)   spare_49 ( 215.4,   69.1)   spare_50 ( 233.9,   69.1)   spare_51 ( 270.6,   69.4)
     spare_52 (  11.4,   87.2)   spare_53 (  67.1,   88.3)   spare_54 ( 141.0,   88.3)   spare_55 ( 215.4,   88.3)
     spare_56 ( 270.2,   87.8)   spare_57 (  11.1,   87.2)   spare_58 (  67.3,  106.9)   spare_59 ( 141.2,  107.5)
     spare_60 ( 215.4,  107.5)   spare_61 ( 270.4,   87.5)   spare_62 (  10.7,   87.2)   spare_63 (  67.2,  126.6)
     spare_64 ( 141.3,  126.9)   spare_65 ( 215.4,  126.6)   spare_66 ( 271.2,   86.9)   spare_67 (  53.8,  146.9)
     spare_68 (  67.1,  145.8)   spare_69 ( 141.2,  145.8)   spare_70 ( 215.4,  145.8)   spare_71 ( 228.4,  144.7)
     spare_72 (  54.7,  165.2)   spare_73 (  67.1,  165.0)   spare_74 ( 141.2,  165.0)   spare_75 ( 215.4,  165.0)

Flow-table model
----------------

Forwarding, cuckoo moves, stash, sweeper and join share the table state, so
the protocol was model-checked with Murphi (rumur) before the lookup and
insert RTL was written. ``make model`` builds and runs both models outside CI.

================ ============================================ ========== ===== =======
Model            Size                                         States     Time  Covers
================ ============================================ ========== ===== =======
table messages   5 flows, 6 packets, 1 FIN, 4 join entries    1,401,740  79 s  7 of 7
pipeline         4 flows, 6 packets, 1 FIN, 5 join entries    2,544,164  161 s 18 of 18
================ ============================================ ========== ===== =======

Both use two indexes per way and one stash slot, with every flow on the same
index pair. They check that no update is lost, doubled or reordered, that
every packet is counted exactly once when none is in flight, that each flow
has one location among its candidates, that join never refuses a hand-off and
that the block can always drain. The pipeline model also checks that no way
sees two accesses in one cycle. Times are on four threads, liveness included.

What the models leave out:

* records are packet counts, with no bytes, stamps or lags;
* one FIN closes a flow, rather than one per direction;
* the epoch and the 256-cycle timer, whose trigger and idle test are free
  inputs;
* reset, table clear, the ring, clock gating and the latency-8 fallback;
* the displacement and wait limits, which are 2 instead of 8;
* the queue, output flops and join buffer, which are one counter;
* the sweeper's deferred invalidation, its skip of a written way and the
  engine's copy of a returning flow (a model visit whose invalidation loses
  its B slot drops the step, and the model sweeper moves a stash flow to a
  free candidate in one write of its own);
* in the pipeline model, arbitration per macro (it arbitrates per way) and
  the eviction by a new packet, which needs five live flows and is reached in
  the table model only.

Decisions taken while writing the models:

* Nothing writes in an A slot, so ways, stash and carry change only at B-slot
  edges. The three macros of a way are granted together. The stash write bus,
  the carry register and the join input are B-slot resources too, each with
  the priority pipeline, sweeper, engine.
* Every write in the B slot of a packet's cycle 4 carries a tag with key,
  source, destination and record, and the cycle-4 result applies all of them.
  This moves the packets of the carried flow and also those of the flow that
  the engine displaces from the table into the carry. Tags at cycles 5 and 6
  never need moving, because the only B slot between a compare and its write
  is the write's own slot, which the pipeline wins.
* A FIN on a miss goes straight to join. A FIN that closes the carried flow
  stops the engine at whatever step it is in.
* An engine step reads at slot t and writes or swaps at t+2. A lost write
  slot restarts the step with a fresh read and counts as a wait. The engine
  yields any slot in which the pipeline writes the carry.
* A sweeper visit reads at t and hands an idle flow to join at t+2. It skips
  a location that a descriptor in its cycle 5 writes, or whose index in that
  way is a hash index of a descriptor in its cycle 3, and a stash slot that a
  descriptor in its cycles 3 to 5 matches or is placed in, and the step goes
  on. The location is invalidated at t+2 if its way is free then, or else in
  the first later B slot in which it is. Until then the lookup
  reads it as empty and the engine keeps away from it, so a packet whose
  cycle-4 compare follows the hand-off starts a new flow, and a pipeline
  write to the location drops the pending invalidation. A packet is never
  added to a record that has already been exported.
* A stash flow returns only while the engine carries no displaced flow, only
  into a free candidate, way 0 first, never by displacement. The engine works
  on a copy, and the flow keeps its stash slot until the table write, which
  clears the slot in the same B slot, so the stash-full decision always
  counts it. A packet write to that stash slot updates the copy too. A
  pipeline displacement takes the engine from a return, and the flow stays
  in the stash. Each engine run is bounded, so three flows on one index pair
  cannot keep the engine busy.
* ``desc_ready`` for the next accept cycle needs the free record places, less
  any sweeper reservation, to be at least the packets in flight plus two.

Counterexamples found while writing the models, each a bench case:

* A FIN of the carried flow during a displacement left the engine running on
  an empty carry.
* A flow displaced while the sweeper's invalidation of it was pending was
  both exported and carried.
* A stash return copied a stale entry when a packet of that flow wrote the
  stash slot in the same cycle.
* A FIN of a stash flow followed by a new packet of the same key in the same
  stash slot, while a return was pending, moved the new flow.

Removing one mechanism at a time showed that the models catch the missing
key in the tags, the missing move of the carried and displaced flows' tags, an
engine that moves the carry in the slot where a packet writes it, a credit
that leaves out the eviction entry, and a sweeper reservation that leaves out
the packets in flight.

Size and outline
----------------

The stash is the sizing parameter. A stash entry costs about 1,400
synthesized cells, and depth 11 comes nearest the 48,000 logic cells of the
scope (47,563 at the sizing run, 47,865 at RTL freeze, 47,953 once
synthesis kept the state machines' encoding, run full-3).
Throughput does not depend on the depth, only the occupancy at which a new
flow falls back to eviction.

RTL freeze
~~~~~~~~~~

The RTL was first frozen at commit 6d078e6, frozen again at commit
4abb197 after one change that sign-off's rtl check called for, and is
frozen now at commit fdcee06 after the change of rows R3-1 to R3-3
(the stash return, the sweeper's skips and deferred invalidation, and the
held snapshot index), whose full pass is run full-14. The changes
that the first full pass called for, each with its cause, are rows P-2 to
P-4 of the design review: gate enables from flop-known windows, a gate per
field of each flow entry, and a stash write bus that is quiet while idle.
The change of 4abb197 is row P-9: the arbiter's record select is decoded
from its key select instead of being a register of its own, since the two
registers always held the same low bit, synthesis merged them, and the rtl
check then found no partner for the key select (run full-3). Later changes
to rtl/ need a new entry in the design review and a new full pass.

The outline is computed by the floorplan script from the synthesized area
of the frozen RTL, for 54% utilization (cells, taps and macros over the
core) at a die of 1.6:1. Synthesis keeps the state machines' encoding since
run full-3 (the fsm pass recoded the insert engine's and sweeper's states,
which sign-off's RTL match could not pair), which changed the synthesized
area by 4.7 um2 and the core by 9 um2; the figures are those of run full-3.
Since run full-4 the floorplan keeps this outline: with the register of
4abb197 gone the solved core came out 0.162 um wider, which moved the
macros against the grid's straps and failed the grid's connectivity check,
so the solved core now only has to lie within 1% of the frozen one
(278.262 um against 278.100 um in run full-4).

=============================================== ============
Item                                            Area (um2)
=============================================== ============
standard cells after synthesis (13,144 flops)   7,795
scan flops in place of plain flops              958
tree, hold and repair growth, 15%               1,313
placed estimate                                 10,066
taps                                            260
macros                                          15,537
total at 54% utilization                        47,906
=============================================== ============

Core 278.100 x 172.260 um (47,906 um2) with a 2.16 um margin: die
282.420 x 176.580 um, 49,870 um2, aspect 1.599 (run full-1: core 278.154
um, die 49,879 um2, aspect 1.600). Measured in run full-3, the placed
cells, taps and macros take 53% of the core after the tree, repair and
global-route repair (25,615 um2), against the planned 54%.

Lookup cycle
~~~~~~~~~~~~

The lookup cycle is the tightest in the block. The macro's clock-to-output
is 240 ps at SS, the 104-bit compare and hit merge take about 260 ps, and the
select must reach 640 image bits. With the key memories at the two ends of
the row the hit signal crossed about 230 um and the path missed by 64 ps
after placement. With the key pair in the middle of the row it has 18 ps to
spare.

Budgets
-------

The macro area is fixed by the seven macros:

=========================== ===== ============= ==========
Macro                       Count Size (um)     Area (um2)
=========================== ===== ============= ==========
``fakeram_256x128``         2     16.72 x 84.0  2,809
``fakeram7_256x256``        4     33.25 x 84.0  11,172
``fakeram7_64x256``         1     33.25 x 46.8  1,556
Total                                           15,537
=========================== ===== ============= ==========

Timing at SS (1000 ps, 30 ps uncertainty, 5% derate, 10% on the typical-only
macros):

============================= ==========================================================
Path                          Budget
============================= ==========================================================
lookup (cycle 4)              macro 240, wires 40, 104-bit compare 180, merge 40, select
                              fan-out to 512 bits 120, mux 40, setup 30: about 690 ps
update loop (cycle 5)         forward mux 60, 48-bit turn-lag subtract 250, maximum
                              compare 150, write-data mux 50, setup 30: about 540 ps;
                              the 40-bit byte add runs beside it
hash (cycle 2)                parity trees of up to 68 inputs: about 250 ps
index to six macros           index flops copied next to each macro, address setup 50 ps
descriptor input              400 ps outside, then an input flop
============================= ==========================================================

Power at SS: full-load cell power is estimated near 30 mW, so idle must stay
under about 4.5 mW. Flops are RVT and clock cells LVT, except the 26
buffers above the clock gates, which every register waits for and which are
SLVT (run cts-7); SLVT is otherwise kept to critical logic. The IR-drop limit is 3% of 0.63 V (18.9 mV) per rail, with each
macro taken at 3 mW.

Checks of our own
-----------------

The approved-list builder and the per-stage banned-instance check, the SLVT
share, the idle-to-full power ratio, clock insertion and skew, clock-pin slew,
utilization and aspect, the floorplan and scan check, the scan shift
simulation, the four-state reset simulation, the Murphi models, the
one-slice top on the hand-off views, and the clock edge check, which times
the final layout with an ideal edge at the clock ports, where sign-off
drives them from a ``BUFx4``. Everything else is judged by the sign-off
command.
