analysis-hash: the hash index's fanout to six macros, and the cost of no xp cells
==================================================================================

The hash index fans out to six macros, and without xp cells every light
load costs an x1 cell in area and power. This record traces the index on
run full-8's final layout and compares one synthesis that may use xp cells
against the project's synthesis of run full-4 (52,966 standard cells,
the same count as in run full-8).

Index fanout at SS
------------------

``flow/report_analyses.tcl`` ran at SS on run full-8's final folder with
its SPEF, in func, with the flow and constraints of commit 370a719 (the
command of run analysis-update, in the same session). Each of the 16
index bits is walked from its parity tree's output through every
combinational cell to the registers it reaches, and each macro's address
pins are traced back through buffers to their flops.

Each index net has two loads and no buffer of its own. Behind it, one to
four buffers or inverters and three or four cells of the address choice
lead to three registers: the tracker's copy (``index0_3`` or
``index1_3``) and two address flops.

=============================== ========== ====== ======= ==================== ==================
Bits                            Buffers    Logic  Levels  Worst setup slack    full-4 (before)
                                and
                                inverters
=============================== ========== ====== ======= ==================== ==================
``hash_index0[0..7]``           1 or 2     3      3 or 4  +23.6 to +85.9 ps    +98.0 to +162.6 ps
``hash_index1[0..7]``           3 or 4     4      5       +34.8 to +58.7 ps    +109.4 to +160.8 ps
=============================== ========== ====== ======= ==================== ==================

The 38 buffers and inverters of the 16 cones are 11 ``BUFx6f`` LVT, 11
``BUFx6f`` RVT, 3 ``BUFx2`` RVT, 1 ``BUFx2`` SLVT, 1 ``BUFx3`` RVT, 1
``BUFx10`` RVT, 2 ``BUFx24`` (LVT and RVT) and 8 ``INVx1`` (1 LVT, 2 RVT,
5 SLVT). The worst path runs from ``key2[23]`` through a ``BUFx3``, eight
``XNOR2x2`` levels of the parity tree, all RVT, an ``OA21``, one
``BUFx6f`` and another ``OA21`` into ``u_arbiter.address[26]``, with
23.6 ps to spare; its capture clock arrives 49.5 ps before the launch
clock (18.3 ps of reconvergence pessimism back).

The address flops and the macros:

================================ ======== ============ =============== ==========
Macro                            Buffers  Flop to pin  Flops at x (um) Slack
                                 (8 pins) (um)
================================ ======== ============ =============== ==========
``u_flow_table.u_fwd_way0``      39       81.4-88.9    131.8-135.1     +573.6 ps
``u_flow_table.u_fwd_way1``      32       5.1-16.0     63.6-72.9       +614.9 ps
``u_flow_table.u_key_way0``      24       4.4-9.1      131.3-133.8     +665.7 ps
``u_flow_table.u_key_way1``      13       18.1-22.0    134.4-137.1     +632.2 ps
``u_flow_table.u_rev_way0``      43       71.8-79.4    131.8-135.1     +535.5 ps
``u_flow_table.u_rev_way1``      39       159.3-170.3  63.6-72.9       +461.2 ps
================================ ======== ============ =============== ==========

Distances are Manhattan, from the flop to the macro pin. The final netlist
holds 32 address flops where the RTL writes 48: each way's forward and
reverse record memories always take the same address, so synthesis merged
their two banks into one (``address[8..15]`` and ``address[32..39]`` are
gone), and the flops of each way's records drive both memories, 5 to 170
um away. The placer put each way's flops in one group (way 0 at x = 131
to 137 um, way 1 at x = 63 to 73 um), beside one of its memories and not
beside each macro as the plan's budget (Budgets, index to six macros) and
the arbiter's comment intend. Timing does not suffer: the index reaches
its flops with 23.6 ps to spare and the flops reach the macros with
461.2 ps or more.

Cost of no xp cells
-------------------

One synthesis of the same RTL (commit 4abb197, as exported at commit
85c8f7b) with ``flow/synth.tcl`` unchanged and ``LIB_DIR`` pointed at
copies of the kit's SS Liberty from which only the five-input AND and OR
cells were removed, so that the xp cells of all three flavours were
available. The copies were made with the approved-list script's own
filter, and the netlist served this comparison only::

    DESIGN_JSON=design.json LIB_DIR=<copies> OUT_DIR=<folder> FLOW_DIR=flow \
      yosys -q -l <folder>/synth.log -c flow/synth.tcl
    End of script. Logfile hash: 4785f33bf3, time: 90.70s

Against run full-4's synthesis (its ``stat.rpt``; full-8's counts the same cells),
standard cells only:

=================================== ============ ============ ===========
Item                                full-4       xp allowed   Change
                                    (approved)
=================================== ============ ============ ===========
cells                               52,966       51,965       -1,001
logic cells (no buffers, no ties)   48,353       47,833       -520
buffers (``BUF``, ``HB1``)          4,612        4,131        -481
inverters                           4,268        4,525        +257
flops (``DFFHQNx1``)                13,144       13,144       0
xp cells                            0            33,732       --
area (um2)                          7,827.8      6,885.6      -942.2 (-12.0%)
area without flops (um2)            3,995.0      3,052.8      -942.2 (-23.6%)
=================================== ============ ============ ===========

With xp cells allowed, synthesis used them for 33,732 of the 38,821
cells other than flops (2,587.0 um2): most of all ``NOR2xp33`` (3,001),
``NAND2xp33`` (2,808), ``INVxp33`` (2,622) and ``HB1xp67`` as buffers
(3,518 in the three flavours). The ``OA22``, ``AO221`` and ``OA211``
cells that the approved list leaves for the same functions (2,532, 1,428
and 1,921 in full-4) almost vanish (3, 4 and 168). Without xp cells the
combinational logic is 31% larger (3,995.0 against 3,052.8 um2), and the
standard cells 13.7% larger. That is before the tree, repair and hold
buffers, which on the approved list are ``BUFx2`` where an ``HB1xp67``
would serve.

What it decided
---------------

The index needs no more buffering than repair gave it, and no change
follows. Its paths have lost room since full-4 (98.0 to 23.6 ps), with
the parity tree now RVT throughout, and keep more than the ECO round's
margin. The plan's budget and the arbiter's comment describe address
flops beside each macro, which the built layout does not have. The margins
above show that it does not need them. The approved list costs 942.2 um2
of synthesized area (13.7% more than with xp cells), which the outline of
the plan already carries.

Not checked: the xp netlist's timing and power (it was not placed), the
hold at FF of the index paths, and the merged banks' effect on the
sign-off checks that read register names (they passed in runs full-4 and
full-8).
