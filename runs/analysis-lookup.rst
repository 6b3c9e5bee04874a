analysis-lookup: the lookup cycle at SS
=======================================

The lookup cycle carries the two-way 104-bit key compare and the merge
with the stash CAM, and the plan names it the tightest cycle in the block
(Lookup cycle). This record times it on run full-8's final layout with
its SPEF, in func at SS, one corner in the session, with
``flow/report_analyses.tcl`` and the flow and constraints of commit
370a719 (the command of run analysis-update, in the same session).

In the RTL the cycle starts at the key memories' read data in cycle 4,
compares both ways' keys and the tags, decides the hit and selects the
entry image into ``image5``, ``view5``, ``pass5`` and the tracker's
``op5`` and ``location5``. The stash CAM runs two cycles earlier: the key
of cycle 2 against every stash entry, into the tracker's ``stash3``
flops. The stash entry itself is read in cycle 4 through a mux whose
select is registered a cycle ahead.

Figures
-------

=============================================== =========== ==========
Segment                                         Worst setup full-4
                                                slack       (before)
=============================================== =========== ==========
key memories to the cycle-5 flops               +12.7 ps    -1.7 ps
any start to the cycle-5 flops                  +12.7 ps    -1.7 ps
stash read, registered select to cycle 5        +12.9 ps    +30.9 ps
stash CAM, to ``stash3``                        +12.1 ps    +20.2 ps
record memories to the cycle-5 flops            +228.4 ps   +244.3 ps
=============================================== =========== ==========

The worst lookup path, from the report::

    Startpoint: u_flow_table.u_key_way0.u_macro
    Endpoint: u_flow_table.image5[173]$_DFF_P_
                          293.3  293.3   clock network delay (propagated)
       4   13.5   12.7  239.8  533.1 ^ u_flow_table.u_key_way0.u_macro/rd_out[5] (fakeram_256x128)
       1    0.7   14.8   70.9  604.0 v _53797_/Y (XNOR2x2_ASAP7_75t_R)
       1    1.5   22.7   38.8  642.8 v _53799_/Y (OR4x1_ASAP7_75t_SL)
       ...
       2    5.2   30.8   18.7  869.3 v _69442_/Y (NOR2x2_ASAP7_75t_SL)
       5   17.8   32.2   28.8  898.2 v place7807/Y (BUFx6f_ASAP7_75t_SL)
      21   34.7   19.9   45.0  943.2 v place7792/Y (BUFx12f_ASAP7_75t_SL)
      54   51.0   37.0   89.9 1033.1 v place7780/Y (BUFx12f_ASAP7_75t_SL)
       1    0.6   21.7  119.4 1152.4 v _72434_/Y (AO22x1_ASAP7_75t_SL)
       1    0.7   22.6   29.6 1182.0 v _72435_/Y (AO221x1_ASAP7_75t_SL)
       1    0.6   13.4   22.1 1204.1 v _72436_/Y (AO21x1_ASAP7_75t_SL)
                          260.5 1260.5   clock network delay (propagated)
                          -30.0 1230.5   clock uncertainty
                           10.3 1240.8   clock reconvergence pessimism
                          -24.0 1216.8   library setup time
                                  12.7   slack (MET)

Against the plan's budget (Budgets, about 690 ps), from the memory's
clock pin:

=============================================== ========= ========== ==========
Step                                            Budget    Measured   full-4
=============================================== ========= ========== ==========
memory clock to read data (typical view, +10%)  240       239.8      239.8
wires, 104-bit compare and hit merge            260       336.2      334.4
select fan-out (three buffers, 54 loads last)   120       163.8      134.0
image mux, its wire and setup                   70        195.2      190.4
hold buffers on the way                         --        0          94.7
total                                           690       935.0      993.3
=============================================== ========= ========== ==========

The path's cells after the memory are SLVT but for the first compare
gate, and no hold buffer sits on it now, where full-4's path held three
(94.7 ps). The memory's clock arrives 32.8 ps after the capture flop's,
which costs as much; 10.3 ps of reconvergence pessimism gives part of it
back. Among the seven macros' clock pins this one is among the earliest
(293.3 ps late, against 287.4 to 347.4 ps).

What it decided
---------------

The cycle meets at SS with 12.7 ps, and the plan's fallback (the record
select in its own cycle, latency 8) is not needed. The stash CAM meets
with 12.1 ps and the stash read with 12.9 ps, so the stash does not set
the cycle either. Both have lost room since full-4 (20.2 and 30.9 ps);
the stash CAM's worst path is RVT but for two LVT cells.
The step figures rest on the memories' typical-only view with its 10%
derate, so the memory-to-compare part is an estimate.

Not checked: hold of these endpoints, the shift mode and the other
corners.
