Design review
=============

Concrete cases were worked through the plan before design work. Each row
below is a fault that was shown with a failing case, the fix that went
into the plan, and the test or run that covers it. Rows R2 come from a
second reading of the plan, rows M from the Murphi models, rows P
from the runs of the flow, and rows R3 from cases at the ports of
release 1.1's RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - Packet P2 of a new flow F is two cycles behind P1, which creates F in
       a free slot or the stash, or displaces an occupant into the carry.
       P2's stash and carry compare ran before the entry existed, so F is
       inserted twice.
     - serious
     - Tags carry the 104-bit key as well as the location. Lookup compares
       the packet's key against the tags and against stash and carry
       entries written since cycle 2.
     - bench run ``test=pipeline``; pipeline Murphi model
   * - DR-2
     - Packet Q of the carried flow C hits the carry. The engine writes C
       into the table and D becomes the carry, so Q's write lands on D or
       is lost.
     - serious
     - When the engine moves a flow, the tags of that flow's packets in
       flight move to the new location and their writes follow.
     - bench run ``test=pipeline``; pipeline Murphi model
   * - DR-3
     - One flow writes a way's record in every frame while the engine needs
       that way. The old rule stalled ingress for a frame after eight,
       giving 444 M descriptors/s.
     - serious
     - Background work never stalls ingress. The engine parks its carry in
       the stash after eight frames, or evicts it when the stash is full.
     - bench run ``test=pipeline``, rate checked every frame and PARK_COUNT read
   * - DR-4
     - ``rec_ready`` is low, the queue is full, and an eviction or close is
       handed to join with nowhere to go.
     - serious
     - Ingress stops while the free record places are fewer than the
       hand-offs that can still arrive. Background hand-offs wait for space.
     - bench run ``test=backpressure``
   * - DR-5
     - Ingress is gated after a burst and traffic returns after an odd gap.
       A frozen accept phase puts lookup reads on the sweeper's B slots.
     - serious
     - One free-running slot-phase flop gives ``desc_ready``, acceptance and
       every arbiter.
     - bench run ``test=sweeper``; the arbiter's assertion that no memory is written in an A slot
   * - DR-6
     - Idle UDP flows in the stash are never visited, so the stash fills and
       live flows are evicted.
     - serious
     - The sweeper visits one stash slot per step and moves a live stash flow
       back to a free table location.
     - bench run ``test=sweeper``, with STASH_LEVEL read
   * - DR-7
     - The ring writes a timeout, then the core is reset alone and falls back
       to the default that the ring no longer shows.
     - serious
     - At the end of each core reset the core fetches every ring-held core
       register before ``desc_ready`` rises.
     - bench run ``test=ring``
   * - DR-8
     - ``rst_n`` is asserted while idle, the gates are closed and the gated
       flops keep old or unknown values.
     - serious
     - The synchronized reset and the clear state are ORed into every gate
       enable. The minimum reset length covers the synchronizer, the gate
       latch and one edge.
     - four-state reset simulation; bench runs ``test=resets`` and ``test=ring``
   * - DR-9
     - An RVT clock tree with one gate level reaches about 390 ps of
       insertion at SS against the 350 ps limit.
     - serious
     - LVT clock buffers and gates, one gate level everywhere.
     - runs cts-1 and full-1 with the insertion and skew check (full-1: 438.2 ps
       and 122.0 ps after the tree, a miss)
   * - DR-10
     - A latency-7 fallback would put the record write into an A slot.
     - minor
     - Stages between read and write come in pairs.
     - the arbiter's slot assertion, if the fallback is used
   * - DR-11
     - In an eviction flood every record costs a write and a read of the
       single-port queue memory.
     - minor
     - A record goes straight to the output flops when the queue is empty.
     - bench run ``test=backpressure`` (eviction flood at full rate)
   * - DR-12
     - Sizing to 48,000 synthesized cells gives 56,000 to 58,000 routed
       cells after hold buffers and the tree.
     - minor
     - The size is counted as synthesized logic cells, and the routed count
       is given beside it.
     - cell counts in the run records
   * - R2-1
     - Three live flows share ``h0`` and ``h1``. An idle engine returning the
       stash flow would displace among the three forever, keeping the engine
       and memories busy between bursts.
     - serious
     - Stash flows return only into a free candidate, one stash slot per
       sweeper step, never by displacement.
     - bench run ``test=sweeper`` (DISPLACE_COUNT flat over 34 idle steps);
       bench test ``idle_stash`` run through the power check on run full-4's
       final layout: 13.71% with a stash entry that cannot return; the
       ordinary workload's idle window already holds 11 such entries, one
       take and one park in each of its 16 steps, 14.13%
   * - R2-2
     - A reverse packet from the other port carries a stamp slightly older
       than the forward packet before it, and the unsigned lag becomes
       2^48 - 2 for the rest of the flow.
     - serious
     - Stamp differences are signed modulo 2^48 and clamped at zero.
     - bench run ``test=pipeline`` (stamps 1000 then 998)
   * - M-1
     - A FIN of the carried flow during a displacement leaves the engine
       running on an empty carry.
     - serious
     - A close of the carried flow stops the engine at whatever step it is
       in.
     - pipeline Murphi model; bench run ``test=pipeline`` (FIN 0 to 9 frames after the displacement)
   * - M-2
     - A flow displaced while the sweeper's invalidation of it is pending is
       both exported and carried.
     - serious
     - A packet whose compare follows the hand-off reads the location as
       empty until it is invalidated; a location that a packet in flight
       writes or may write is skipped (rows R3-2 and R3-4).
     - bench runs ``test=sweeper`` (arrival swept over the visit); the
       table Murphi model checks the rule before row R3-2
   * - M-3
     - A stash return copies a stale entry when a packet of that flow writes
       the stash slot in the same cycle.
     - serious
     - A packet write to the stash slot of a return also writes the
       engine's copy (row R3-1).
     - bench run ``test=pipeline`` (packets swept over the stash visit);
       the table Murphi model checks the rule before row R3-1
   * - M-4
     - A FIN of a stash flow and a new flow of the same key in the same stash
       slot, with a return pending, moves the new flow.
     - minor
     - A close of the returning flow ends the return, and its slot stays
       valid until the return writes the table, so no new flow takes it
       (row R3-1).
     - bench run ``test=pipeline`` (close and new flow swept over the
       visit); the table Murphi model checks the rule before row R3-1
   * - P-1
     - With the key memories at the two ends of the macro row, the lookup
       select of cycle 4 spans the die: key way 1's compare result crossed
       about 230 um and 15 buffers to the record select (run place-2, slack
       -157 ps after detailed placement).
     - serious
     - The row is regrouped by field, forward pair, key pair in the middle,
       reverse pair, each pair way 0 (MY) facing way 1 (R0). This changes
       the plan's floorplan; the change was checked by placement only.
     - runs place-2 and place-3
   * - P-2
     - The stash entries', carry's and join's gate enables came from the
       sweeper's idle and take decisions, made late in their cycle from
       memory and stash read data. A gate sits about 200 ps earlier on the
       tree than its registers, so the enable checks missed setup by 220 to
       391 ps on every tree tried (runs cts-1 and cts-2).
     - serious
     - The join and carry gates open for the whole hand-off or take window,
       known from flops; the stash valid bits run on the free clock so that
       the entry gates open on writes only. Assertions check that every
       hand-off, take and park falls inside its window.
     - runs cts-2 and cts-3; the flow table's window assertions in every bench run
   * - P-3
     - A stash entry, the carry and the victim each hold key, forward record
       and reverse record beside their own memories across the whole core,
       so one gate each made gated branches that spanned the core and the
       latest arrivals (485 ps, run cts-3).
     - minor
     - Each of the three fields has its own gate with the same enable.
     - run full-1 with the insertion and skew check
   * - P-4
     - The stash write bus was selected by the slot phase, so its 640 bits
       changed every cycle while idle and reached every stash register's
       data pin: 1.37 mW of 2.39 mW idle power.
     - serious
     - The bus carries the carry only in the engine's park window, known
       from flops.
     - runs power-2 and full-1 with the idle-to-full power check
   * - P-5
     - Scan chains stitched by location join neighbours on different
       branches of the tree; each such shift hop misses hold at FF, and hold
       repair inserted 19,231 buffers.
     - serious
     - The tree stage orders each chain by falling clock arrival, leaf by
       leaf (1,650 hold buffers on the same design).
     - run cts-3; scan shift simulation on the final layout
   * - P-6
     - Where an M9 strap crosses a macro's pin edge, the grid's stacks to the
       macro's M4 supply stripes stand beside the signal pins every 0.768 um
       up the edge and block their escapes on M4 to M7; every violation left
       in the later rounds of the first detailed route lay along the key way
       0 pin edge (run full-1).
     - serious
     - The grid stage removes stack shapes within 2.5 um of each pin edge and
       fails if a macro keeps no stack of a supply.
     - run full-2
   * - P-7
     - In shift the tester pulses ``clk`` and ``ring_clk`` together, so the
       paths between the two domains have a hold check there, which func,
       with its asynchronous clocks, waives. The flow repaired hold in func
       only, and sign-off found hold misses in shift of up to 157 ps into
       the handshake synchronizers' first stages and at ``scan_out[0]``
       (run full-2).
     - serious
     - The ECO stage lifts func's exceptions between the clocks, reads the
       shift constraints with the scan enable held at the scan flops only
       (held on the port, it also holds the clock gates' test enables, and
       the registers behind them went untimed), repairs hold, reads func
       again and repairs func hold once more; the global-route repair does
       the same in each round.
     - run eco-2 (the four misses it could see closed on the estimate); run
       full-3's record (the session's shift hold TNS equal to sign-off's once
       the gated registers are timed); runs eco-3 and gr-1 (closed on the
       estimate); run full-4's sign-off (hold in shift -0.8 ps at FF at one
       endpoint, the same as in func; -148.6 ps in full-3)
   * - P-8
     - Leakage was 0.92 of the 2.38 mW of standard-cell power in the idle
       window, and the idle-to-full ratio missed its limit at 15.42% (run
       full-2), since repair had left SLVT and LVT cells on paths with room
       to spare.
     - serious
     - A leakage stage after detailed routing swaps logic cells with room
       on their setup paths to their RVT twins (20 ps), then SLVT cells to
       LVT (10 ps), timed on the extraction, in eight interleaved batches
       so that the cells of one path are not undone together; a swap keeps
       footprint and pins, so no new route follows.
     - run leakage-1 (14.50% on full-2's layout); run eco-3 (route not
       finished); run leakage-2 (14.41% on full-3's routed layout); run
       full-4 (14.13% on its final layout, 7,848 swaps, setup -2.7 to
       -1.7 ps); run leakage-4 (batches: 269.1 against 186.6 uW of leakage
       saved at SS on full-7's routed layout, 14.37% against 15.27%); run
       full-8
   * - P-9
     - Synthesis recoded the insert engine's and sweeper's state machines,
       and sign-off's RTL match paired 9,143 registers with nothing while
       the equivalence check between netlists passed (run full-2).
     - serious
     - Synthesis runs without the fsm pass, so state registers keep the
       RTL's encoding. The arbiter's record select, a register whose next
       state always equalled the key select's low bit, is decoded from the
       key select (RTL commit 4abb197), so synthesis has no equal pair to
       merge.
     - run full-3 with sign-off's rtl check (9,143 unpaired registers became
       75 undecided ones behind ``u_flow_table.key_source[0]``, which
       synthesis merged); run rtl-1 (the check passes on the new
       synthesis); run full-4
   * - P-10
     - Repair at placement, tree and global route used the platform's wire
       capacitance, and the extraction of run full-3's routed layout gave
       173.9 pF where those values over the same routed lengths give
       153.7 pF; setup read +23.8 ps at global route and -81.3 ps
       extracted, hold at FF +3.6 and -16.0 ps.
     - serious
     - Estimates carry 13% more capacitance on M2 to M7, and global-route
       repair works to a 20 ps hold margin.
     - run full-4 (global route +15.2 ps setup and +20.0 ps hold at FF,
       extracted -1.7 and -0.8 ps); run full-7 (sign-off: +11.1 ps setup
       at SS after the setup swap stage, +3.0 ps hold at FF)
   * - P-11
     - With one register fewer the floorplan's solved core came out 0.162 um
       wider, the macros moved against the grid's straps, and the grid's
       connectivity check found pieces of a macro's M4 supply pins with no
       stack left (PSM-0069, run full-4's first start).
     - minor
     - The floorplan keeps the outline frozen at RTL freeze and fails if the
       solved core lies more than 1% from it. The grid's stack removal
       beside pin edges still depends on where the straps fall.
     - run full-4 (the grid's check and sign-off's grid check pass)
   * - P-12
     - The bit-sliced buses spread each gated unit's and stash entry's
       registers over up to 222 um, the gated branches took up to 255 ps
       below their gates, and the tree builder held the shorter branches
       and the free registers back with up to twelve delay buffers: 443.9 ps
       of insertion and 200.1 ps of skew on run full-4's final layout.
     - serious
     - Before the tree, each gate whose registers span more than 100 x
       60 um is cloned by location (ICGx4, the same enable and test enable),
       and the free registers are cut the same way behind buffers; gates
       stand near the root; after the tree the delay buffers are made
       smaller, and the branches are balanced on the timer (late branches
       hung higher, early ones slowed by RVT buffers below their gate).
       Parts are also cut at macros, each gate whose output wire spans
       over 30 um drives it through an LVT BUFx16f, the levels above the
       gates are SLVT, the tree carries no non-default rule, and the
       leakage stage trims the macros' clock buffers by flavour on the
       extraction (the ECO round did until run full-10, P-17).
     - run cts-5 (on full-4's placement, estimates: 377.1 ps and 57.8 ps
       against 483.7 and 217.4 ps); runs cts-6 and cts-7 (trials); run
       full-7 (final layout with its SPEF: 347.5 ps and 69.7 ps, clock
       slew 42.6 ps at TT)
   * - P-13
     - The leakage stage's RVT swaps doubled the pins over the Liberty slew
       limit on the extraction (28 before, 60 after, run full-4), and six
       long nets missed it before any swap.
     - serious
     - A swap whose cell drives a pin over the limit is undone, drivers of
       pins still over it take a faster flavour, and the closing ECO round
       resizes the rest.
     - run leakage-3 (39 pins after the swaps, 35 left for the ECO round);
       run eco-4; run full-7 (sign-off's electrical check passes at every
       corner in both modes)
   * - P-14
     - A released block has no spare cells, so a metal-only change has
       nothing to rewire.
     - minor
     - 76 groups of ten spare gates and a flop, about 1% of the logic area,
       on an even grid away from the macros, placed before the tree; inputs
       tied, outputs free, the flop on its nearest register's clock.
     - runs spare-1 (a flop with a tied clock was an unclocked endpoint) and
       spare-2 (constraint checks clean in both modes); run cts-5 from
       trial spare-2 on

   * - P-15
     - With the 26 levels above the gates in SLVT (P-12), the idle window's
       clock drew 110.9 uW more than with LVT ones, and the idle-to-full
       ratio read 15.27% against 15% on run full-7's final layout (14.83%
       in run full-6).
     - serious
     - The levels stay SLVT, since the tree meets its insertion limit by
       2.5 ps with them. The leakage stage's batches (P-8) take more
       leakage off both windows, and the ratio falls, since idle power is
       the smaller of the two; the ECO round's incremental global route may end with a small
       overflow, which its detailed route mends.
     - run leakage-4 (14.37% on full-7's routed layout, every own check
       passing); run full-8

   * - P-16
     - The hand-off views carried none of the block's derates and gave each
       output one table, from the late paths, for setup and hold alike. At
       a top of one slice, 1,943 port paths read more slack than flat
       timing, up to 58.9 ps at the data ports and 278.9 ps at the reset
       inputs, whose arcs took off a clock latency that the block's reset
       bound ignores (run views-2; run full-8's check of eight paths had
       read up to 20.8 ps). There was no shift view.
     - serious
     - Each arc is moved to the block's own timing in the views session
       (late paths for setup and the first output table, early paths for
       hold and a second, conditional one), the top's drive at the pin is
       taken out, and shift views are written with the clock gates
       passing the clock. The one-slice top compares every port path with
       flat timing in both modes at SS and FF as an own check, with the 1.0
       views as its fault.
     - run views-2 (3,958 port paths, 0.99 to 1.68 ps more pessimistic
       than flat; the 1.0 views fail on 1,960)

   * - P-17
     - The ECO round's estimates read better than the extraction after its
       route: -6.6 ps of setup at SS and -0.8 ps of hold at FF against
       +10.6 and +4.1 ps estimated (run full-10). Once its incremental
       route has started, a change of flavour routes the cell's nets
       again, among them the clock net into a trimmed macro clock buffer,
       whose macro took its clock 11.3 ps later than counted. On the
       next layout its ``repair_design`` left one net over the slew limit
       on the extraction (322.2 ps against 320 in sign-off), since it
       judges each net on its own estimate. The setup swap stage stopped
       on a hold miss that it had not caused.
     - serious
     - The macro clock trim and setup by flavour are made in the leakage
       stage, whose swaps reach the routed database with no route; after
       ``repair_design`` the round buffers every net whose loads are still
       within 5% of the slew limit on the extraction; a setup swap round
       is undone only for a hold miss that it makes worse.
     - run eco-5 (estimate and extraction within 0.1 ps); run eco-6
       (sign-off's timing group passes); run full-11 (the release run)

   * - P-18
     - Shift hold met only for the constraints' ``BUFx4`` at the clock
       ports (+3.1 ps at FF); with an ideal edge there it read -3.08 ps on
       six paths from ``ring_clk`` registers to ``clk`` registers and to
       ``scan_out[0]`` (run edge-1). Those paths share no clock path, so
       the edge and the arrival at each port reach the check in full, and
       nothing allowed for skew between the chip's two clock pins.
     - serious
     - Shift allows 40 ps between the two clock pins either way (50 ps of
       hold uncertainty between the clocks). From the clock tree on, the
       flow reads each mode with late arrivals from the ``BUFx4`` and
       early ones from an ideal edge, so that repair closes both ends.
       Sign-off's constraints check wants a driving cell at both ends of a
       clocked port, so the ideal end is timed by the own check
       ``check_clock_edge`` on the final layout, with a fault.
     - run edge-1 (1.0.1's layout fails the check, -5.00 ps under 1.0.1's
       constraints); run full-12 (CLOCK EDGE PASS in both modes at SS and
       FF); run full-13 (the release run, the same figures)
   * - P-19
     - The clock tree's nets carried no non-default rule, so the trunk ran
       at minimum width and spacing, where crosstalk would show first, and
       its slowest edge at a load read 103.5 ps at SS (run full-11).
     - minor
     - The trunk (port to the clock gates and the macros' clock buffers,
       71 nets) routes at twice the spacing on M4 to M7, at minimum width,
       since the technology's width table allows only five times it and
       the extraction rules hold one width a layer.
     - run full-12 (wire capacitance 431.4 to 320.7 fF, slowest edge 81.1
       ps; the detailed route took 69 minutes against 26); run full-13
       (the release run, the same route)
   * - P-20
     - The views kept each output's late and early tables in two timing
       groups whose conditions always hold, which OpenSTA keeps apart and
       another timer may not.
     - minor
     - Each mode and corner is written as a max and a min library with no
       conditional group; both carry every constraint and clock-tree arc,
       since OpenSTA builds its graph from the library read first. The
       views check fails on a condition; the one-slice top reads each
       pair with ``-max`` and ``-min`` and fails on a pair whose arcs
       differ.
     - run full-12 (the one-slice top on the pairs; the 1.0 views as its
       fault); run full-13 (the release run, the same views)
   * - R3-1
     - With the stash full and an index pair's flows filling both of their
       locations, a sweeper visit took the visited stash flow into the
       insert engine and freed its slot before the flow could return. For
       the next cycles the engine was busy and the slot free, so a new flow
       whose two locations were full went into that slot, and the
       returning flow, with both of its locations full and the stash full,
       was evicted (reason 2) while live. STASH_LEVEL read one low during
       every such take.
     - serious
     - A stash return works on a copy in the engine's carry, and the flow
       keeps its slot, counted in STASH_LEVEL and in the stash-full
       decision, until the engine writes it to a free location, which
       clears the slot in the same B slot. A return does not make the
       engine busy for a new flow; a displacement takes the engine from
       it, and the flow stays in the stash. A returning flow is never
       parked or evicted.
     - bench run ``test=corners`` (its stash return cases, 32 arrivals around the visit; test ``stash_return`` alone); run full-14
   * - R3-2
     - One flow streaming at a third of the link rate held the ageing of
       every other flow. A visit that found a descriptor in flight at its
       index aborted the step, which was retried with the index held; a
       visit invalidated only in the B slot two cycles after its read,
       which a flow writing the same way every 4 cycles always took; and a
       flow in every accept slot kept the sweeper from reading its way at
       all, so the step waited.
     - serious
     - A location or stash slot that a descriptor in flight writes or may
       write is skipped and judged at its next visit (row R3-4). The invalidation goes in the
       first B slot in which its way is free, and until then the lookup
       reads the location as empty and the engine keeps away from it. A
       way written in 16 B slots in a row is skipped, and the step goes on
       to the other way and the stash slot.
     - bench run ``test=corners`` (its stream cases, a descriptor every 2 to 16 cycles and a 2-or-4-cycle stream; test ``sweep_stream`` alone); run full-14
   * - R3-3
     - A core reset that fell during a counter snapshot reset the
       snapshot's counter index while the word stayed held. The ring node,
       which had caught the request, took the word into the copy that the
       reset index chose, so DESC_COUNT read another counter's value until
       its next refresh.
     - serious
     - The counter index is registered with the word as the request
       rises, with no reset on either, and the ring node picks the copy
       from the held index. The crossing's reason in the sign-off
       configuration says so.
     - bench run ``test=corners`` (its 40 core resets; test ``snapshot_reset`` alone); run full-14
   * - P-21
     - On run full-14's layout (the RTL of rows R3-1 to R3-3) clk's tree
       reads 385.4 ps of insertion and 112.0 ps of skew at SS on the
       extraction, against 350 and 80, and 89.4 ps of skew at FF with an
       ideal edge; sign-off's clocks check reads 68.0 ps of clock slew at
       TT (limit 60) and 50.8 ps of port-register skew (limit 50). The tree stage's balance ended at 346.5 ps on its
       estimate; after the route 151 clock pins arrive after 350 ps, and
       on the latest a gate driver's 37.4 fF wire to its branch's first
       buffer gives a 178.7 ps edge there.
     - serious
     - The tree stage moves a leaf buffer that lies outside its sinks'
       box to their centre, cuts every single-load tree wire over 80 um
       into equal parts with a repeater at each cut, and cuts a leaf net
       that spans more than 80 um at its median, again until no part does
       (on run full-15 the far half of one cut leaf still spanned 85 um
       and read 61.4 ps of clock slew at TT); the leakage
       stage, and the setup swap stage with guards for setup, hold in both
       modes and the clock's earliest register, make the tree cells above
       registers later than 340 ps, and the drivers of clock pins with
       more than 60 ps of slew, one flavour faster on their extraction.
     - run full-15: ``check_clock_tree`` on the final extraction reads
       339.7 ps of insertion and 66.6 ps of skew, ``check_clock_edge``
       passes, and sign-off's port-register skew passes; its clock slew
       at TT still misses at one pin (61.4 ps), since the trims judge slew
       at SS
   * - P-22
     - The tree stage names each clock repeater's output net like the
       repeater. A SPEF node of such a net reads as a pin of the instance,
       so OpenSTA dropped those nodes (STA-1652) and timed the 48 nets
       with broken networks: in run full-15 the leakage stage's clock trim
       read clk's latest register at 338.7 ps and the ECO round's shift
       hold repair +4.1 ps at FF, where the same layout with the nets
       renamed reads 351.9 ps and -1.1 ps.
     - serious
     - The tree stage names each repeater's net ``clock_repeater_net_N``
       and renames any net whose name is an instance's before it saves,
       and the setup swap stage does the same again before its extraction,
       since the ECO round may add nets.
     - run full-15's setup swap stage (no STA-1652 in its reads); run
       full-17 (the tree stage on)
   * - R3-4
     - An idle flow X sharing way 0 index i with a streaming flow Y, whose
       descriptors hit at way 1 index j, was skipped at the visit of
       index i whenever a descriptor of Y was in its cycle 5 there, since
       the cycle-5 term compared the descriptor's hash index for the
       visited way, not the location that its lookup chose. With Y at the
       two ports' minimum-frame rate X stayed as long as Y streamed.
     - minor
     - A visit skips a location that a descriptor in its cycle 5 writes
       (its lookup's location), or whose index in that way is a hash
       index of a descriptor in its cycle 3, and a stash slot that a
       descriptor in its cycles 3 to 5 matches or is placed in. The
       cycle-3 term stays, since a descriptor there has not had its
       lookup.
     - bench run ``test=corners`` (test ``sweep_candidate`` alone); run
       full-16
   * - P-23
     - The flow read the shift mode with ``scan_en`` held at the port, so
       OpenSTA passed no clock through the clock gates (their SE pins at 1)
       and the port budgets' reference registers came from ungated
       registers only. Sign-off takes gated registers too, so on run
       full-15 it read output hold of ``scan_out[0]`` at FF at -0.69 ps
       against ``u_flow_table.u_engine.carry_forward[10]``, where the flow
       read +11.8 ps against a register 12.5 ps earlier.
     - serious
     - The flow's shift sessions hold ``scan_en`` on every pin behind the
       port except the clock gates' SE pins, so that the gates pass the
       clock and every register can be a reference; the final shift SDC
       keeps the case line on the port for sign-off. On run full-15's layout
       the flow then picks sign-off's reference and reads -0.69 ps.
     - run full-17
   * - P-24
     - In run full-16 the ECO round's route stopped with DRT-1231 (no
       access point at a scan input that the round had not touched). The
       route that followed in the same session began with the stopped
       route's 202 violations and ended on exactly those 202 after 20
       rounds, as did three more routes after every net that the report
       named had lost its wires, so the stage failed.
     - minor
     - The ECO round saves its database before the route. After a
       DRT-1231 it lists the pin's net and stops, and the route is run
       again in a new session from the saved database with the listed
       nets unrouted, five times at most.
     - run full-16's leakage database (a new session routed it clean);
       run full-17
   * - R3-5
     - An idle flow in stash slot 0 was skipped at its visit whenever a
       new flow bound for another stash slot was in its cycle 5 there. The
       lookup gives such a flow the location of slot 0 and the free slot
       is chosen only in cycle 6, and the cycle-5 term compared that
       location with the visited slot. The idle flow left one stash round
       (2,816 cycles at depth 11) later.
     - minor
     - The cycle-5 term of the stash slot query leaves out a new flow
       that goes to the stash, which is placed only in a free slot, where
       a visit has nothing to judge. The return hold also compares a
       cycle-5 location with a stash slot. During a return a new flow
       goes to the stash only while a displacement is in cycle 6, whose
       load ends the return at that edge, so the hold never meets such a
       flow (read from the RTL, not tested).
     - bench run ``test=corners`` (test ``sweep_stash_slot`` alone); run
       full-17
   * - P-25
     - On run full-17's routed layout 18 registers of ``u_flow_table``'s
       cycles 5 and 6 missed setup by up to 29.5 ps at SS on the
       extraction, on paths from the key memories' read through the key
       compare, all SLVT, and captured about 31 ps before the memory's
       clock. An ECO round that met setup on its estimate read -21.1 ps
       on the extraction after its route: one of those paths crossed a
       65 um wire with 82.9 ps of delay, and the repair had worked on
       estimated cells upstream.
     - serious
     - The ECO round buffers halfway each wire of a missing path that
       takes more than 40 ps on the extraction, and gives the missing
       registers of a leaf net a buffer of their own on it, one more
       while they miss, within the margins of the paths that they launch
       and of the hold into them. Its setup repair still works on
       estimates.
     - run full-17 (-29.5 to -4.8 ps at SS on the extraction; not closed)
