cts-6: gate parts cut at macros, late branches hung higher
==========================================================

The clock-tree stage (``flow/cts.tcl`` with ``flow/clock_gate_split.tcl``
and ``flow/clock_balance.tcl``) alone on run gr-6's placed database, 4
threads, one scratch folder a trial, beside run full-5's detailed route.
Each trial ends where the stage writes its tree, before its setup and hold
repair (run cts-5's trials were read after the repair). Arrivals of the
rising edge at every register and macro clock pin of ``clk`` at SS on
placement estimates; run cts-5 found that full-4's extraction reads 0.942
of such an estimate. Clock slew is the worst register clock pin at TT on
the same estimate. The idle-to-full ratio is the power check's on the
tree database with estimated wires, before the leakage stage.

Why: run gr-6's global route kept 69 slew misses that repair did not take
(51 test-enable pins of cloned gates, 12 leaf-buffer inputs of one lookup
part's subtree, 6 clock pins of free registers in the macro channels), and
its tree read 133.0 ps of clock slew at TT at 104 pins and 377.4 ps of
insertion on the estimate.

What the misses came from
-------------------------

- Clock slew at TT: all 104 pins hung on 13 leaf nets of 7 to 15
  registers, each 60 to 142 um wide. Most of those parts and groups held
  registers in two channels of the macro row, so their leaf wires crossed
  or went round a macro.
- The lookup part's subtree: its first buffer stood in the channel between
  the key-way macros and its twelve leaf buffers in the channel two macros
  east.
- The free registers of the arbiter: one group held registers in three
  channels of the row.
- The latest registers: in trial mcut5 the latest path, into the lookup
  gate's fifth part, ran behind four of the builder's delay buffers
  (112 ps), which early branches shared, so the balance could not take
  them out. Every level of the builder's tree above the gates stood within
  about 10 um of the core's centre, where the gates are pulled.

Trials
------

======= ======================================================= ====== ======== ===== ===== ===== ===== ========= ============ =========
Trial   Change                                                  Latest Earliest 1%    99%   Skew  Gates Clock buf TT slew      Idle/full
======= ======================================================= ====== ======== ===== ===== ===== ===== ========= ============ =========
gr-6    the stage as in run gr-6                                377.4  316.4    319.3 374.5 60.9  164   1,960     133.0 (104)  17.33%
mcut1   parts cut at any macro between their registers          377.9  319.5    322.5 372.0 58.4  152   1,918     100.7 (8)    --
mcut2   mcut1, free groups cut down to 4 registers              378.0  319.6    322.5 371.4 58.4  152   1,924     110.8 (2)    --
mcut3   mcut2, every delay buffer taken out before the balance  --     --       --    --    --    --    --        --           --
mcut4   mcut5, a delay buffer goes with up to 3 early branches  375.6  293.5    312.7 364.9 82.1  152   1,923     61.4 (1)     --
mcut5   mcut1, free groups cut down to single registers         394.2  334.5    336.5 383.7 59.8  152   1,951     61.4 (1)     17.90%
trunk1  mcut5, a trunk of own buffers above the gates           --     --       --    --    --    --    --        --           --
hoist1  mcut2, late branches hung one level higher              361.5  283.1    286.4 358.6 78.4  152   1,912     110.8 (2)    --
hoist2  mcut5, late branches hung one level higher              354.8  277.9    289.5 352.9 76.9  152   1,925     61.4 (1)     17.00%
hoist5  hoist2, small free-tree BUFx16f made BUFx4 or BUFx8     --     --       --    --    --    --    --        --           --
hoist8  hoist2, delay buffers out all at once, leaves split     353.2  270.4    285.5 349.2 82.8  152   1,918     none         --
======= ======================================================= ====== ======== ===== ===== ===== ===== ========= ============ =========

TT slew gives the worst pin and, in brackets, the pins over 60 ps.

- mcut1: a part or free group whose registers stand on both sides of a
  macro, within its height (or width), is cut at the macro before the
  size limits apply. Fewer clones (106 against 118), and the clock slew
  misses fell from 104 pins to 8; the rest sat on one free group of seven
  registers 110 um apart, which the gates' minimum of 16 a part kept
  whole.
- mcut2 and mcut5: free groups cut further. With single registers allowed
  (mcut5) no group leaf missed, but the builder's tree above came out
  16 ps slower, the latest path behind the four delay buffers above.
- mcut3: with all 45 delay buffers gone the latest was 367.8 ps, and
  padding every early branch in front raised the latest each round
  (517.6 ps at round 14): the multi-load delay buffers also drove the
  levels below them. Stopped.
- mcut4: taking a delay buffer out while up to three early branches below
  it lose it too needed 260 pads and ended at 82.1 ps of skew.
- trunk1: a root buffer at the centre of the 165 branch roots and one
  buffer for each 20 of them, the builder given only the nets below the
  gates (``-clk_nets``). Each trunk buffer drove up to 84 fF, the gates'
  clock inputs came at 190 to 240 ps, and the balance diverged (994 ps at
  round 27). Stopped; the file was not kept.
- hoist1 and hoist2: a late branch whose delay buffers also serve early
  ones is hung from the net above its feeding buffer when that buffer lies
  within 30 um; the levels above the gates stand close together, so the
  move costs little wire. 16.5 and 39.4 ps off the latest; the idle ratio fell
  0.9 points against mcut5 with the delay buffers taken out.
- hoist5: free-tree BUFx16f driving small loads made BUFx4 or BUFx8 ahead
  of the balance: the latest rose from 408.7 to 450.2 ps in the first
  round. Stopped; not kept.
- hoist6 and hoist7 (all late branches hung in one round, pads withheld
  where they would make a wide branch the latest): best 351.2 ps at round
  23, then back to 384 ps once the pads and hoists added load above.
  Stopped.
- hoist8: one hoist a round, every removable delay buffer out in one
  round, and leaf nets over 80 um of half perimeter split in two (two
  leaves here). No clock pin over 60 ps at TT. The 60 rounds ended while
  late branches were still being hung, so the early branches got neither
  pad nor RVT and the skew stayed at 82.8 ps. A run with the RVT step
  turned off (hoist9) came out the same, since the step was never reached.

The stage now runs as hoist8 with hoists stopped after 40 rounds and up to
70 rounds in all, so that the early branches are slowed by RVT buffers
below their gate (about a seventh of LVT's leakage, which every gated
buffer draws in the idle window) or padded. Its first result is run
gr-7's tree stage.
