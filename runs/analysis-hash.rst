analysis-hash: the hash index's fanout to six macros, and the cost of no xp cells
==================================================================================

The hash index fans out to six macros, and without xp cells every light
load costs an x1 cell in area and power. This record traces the index on
run full-4's final layout and compares one synthesis that may use xp cells
against run full-4's.

Index fanout at SS
------------------

``flow/report_analyses.tcl`` ran at SS on the final folder
``final_fixed`` with its SPEF, in func, with the flow and constraints of
commit 85c8f7b (the command of run analysis-update, in the same session).
Each of the 16 index bits is walked from its parity tree's output through
every combinational cell to the registers it reaches, and each macro's
address pins are traced back through buffers to their flops.

Each index net has two loads and no buffer of its own. Behind it, one or
two buffers or inverters and three or four cells of the address choice (three or four
levels) lead to three registers: the tracker's copy (``index0_3`` or
``index1_3``) and two address flops.

=============================== ========== ====== ======= ====================
Bits                            Buffers    Logic  Levels  Worst setup slack
                                and
                                inverters
=============================== ========== ====== ======= ====================
``hash_index0[0..7]``           1 or 2     3      3 or 4  +98.0 to +162.6 ps
``hash_index1[0..7]``           2          4      4       +109.4 to +160.8 ps
=============================== ========== ====== ======= ====================

The 26 buffers and inverters of the 16 cones are 11 ``BUFx6f_ASAP7_75t_L``, 6
``BUFx24_ASAP7_75t_L``, 1 ``BUFx2_ASAP7_75t_R`` and 8 ``INVx1`` (2 L, 1
R, 5 SL). The worst path runs from ``key2[21]`` through a ``BUFx3``, eight
``XNOR2x2`` levels of the parity tree, the address choice (``OA21``,
``OA222``) and one ``BUFx6f`` into ``u_arbiter.address[42]``, with
98.0 ps to spare.

The address flops and the macros:

================================ ======== ============ =============== ==========
Macro                            Buffers  Flop to pin  Flops at x (um) Slack
                                 (8 pins) (um)
================================ ======== ============ =============== ==========
``u_flow_table.u_fwd_way0``      16       15.2-23.7    63.5-71.8       +557.7 ps
``u_flow_table.u_fwd_way1``      16       5.1-57.3     57.6-131.0      +439.2 ps
``u_flow_table.u_key_way0``      16       64.1-75.7    57.2-68.2       +535.0 ps
``u_flow_table.u_key_way1``      25       85.5-100.3   59.4-72.8       +396.3 ps
``u_flow_table.u_rev_way0``      25       137.4-145.8  63.5-71.8       +340.6 ps
``u_flow_table.u_rev_way1``      22       101.4-180.5  57.6-131.0      +343.8 ps
================================ ======== ============ =============== ==========

Distances are Manhattan, from the flop to the macro pin. The final netlist
holds 32 address flops where the RTL writes 48: each way's forward and
reverse record memories always take the same address, so synthesis merged
their two banks into one (``address[8..15]`` and ``address[32..39]`` are
gone), and the flops of each way's records drive both memories, 5 to 181
um away. The placer put all 32 flops between x = 57 and 131 um, near the
hash logic (x = 77 to 88 um), not beside each macro as the plan's
budget (Budgets, index to six macros) and the arbiter's comment intend.
Timing does not suffer: the index reaches its flops with 98.0 ps to spare
and the flops reach the macros with 340.6 ps or more.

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

Against run full-4's synthesis (its ``stat.rpt``), standard cells only:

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
follows. The plan's budget and the arbiter's comment describe address
flops beside each macro, which the built layout does not have. The margins
above show that it does not need them. The approved list costs 942.2 um2
of synthesized area (13.7% more than with xp cells), which the outline of
the plan already carries.

Not checked: the xp netlist's timing and power (it was not placed), the
hold at FF of the index paths, and the merged banks' effect on the
sign-off checks that read register names (they passed in run full-4).
