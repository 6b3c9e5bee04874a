analysis-lookup: the lookup cycle at SS
=======================================

The lookup cycle carries the two-way 104-bit key compare and the merge
with the stash CAM, and the plan names it the tightest cycle in the block
(Lookup cycle). This record times it on run full-4's final layout (folder
``final_fixed``) with its SPEF, in func at SS, one corner in the session,
with ``flow/report_analyses.tcl`` and the flow and constraints of commit
85c8f7b (the command of run analysis-update, in the same session).

In the RTL the cycle starts at the key memories' read data in cycle 4,
compares both ways' keys and the tags, decides the hit and selects the
entry image into ``image5``, ``view5``, ``pass5`` and the tracker's
``op5`` and ``location5``. The stash CAM runs two cycles earlier: the key
of cycle 2 against every stash entry, into the tracker's ``stash3``
flops. The stash entry itself is read in cycle 4 through a mux whose
select is registered a cycle ahead.

Figures
-------

=============================================== ===================
Segment                                         Worst setup slack
=============================================== ===================
key memories to the cycle-5 flops               -1.7 ps
any start to the cycle-5 flops                  -1.7 ps
stash read, registered select to cycle 5        +30.9 ps
stash CAM, to ``stash3``                        +20.2 ps
record memories to the cycle-5 flops            +244.3 ps
=============================================== ===================

The lookup path is sign-off's one failing setup endpoint of run full-4.
From the report::

    Startpoint: u_flow_table.u_key_way0.u_macro
    Endpoint: u_flow_table.image5[376]$_DFF_P_
                          361.1  361.1   clock network delay (propagated)
       5   22.5   16.7  239.8  600.9 v u_flow_table.u_key_way0.u_macro/rd_out[78] (fakeram_256x128)
       1    0.7   21.5   65.6  666.5 v _53684_/Y (AO22x1_ASAP7_75t_R)
       ...
       1    2.1   19.9   24.2  935.3 v _69474_/Y (AND4x1_ASAP7_75t_SL)
       2   19.8   38.7   31.9  967.3 v place6912/Y (BUFx6f_ASAP7_75t_L)
      12   36.3   56.7   37.4 1004.7 v place6895/Y (BUFx6f_ASAP7_75t_SL)
      58   60.0   22.9   64.6 1069.3 v place6893/Y (BUFx12f_ASAP7_75t_SL)
       1    0.7   22.2  143.1 1212.4 v _71723_/Y (AO21x1_ASAP7_75t_SL)
       1    0.6   10.7   32.5 1244.9 v hold18785/Y (BUFx2_ASAP7_75t_R)
       1    0.6   10.8   28.3 1273.2 v hold15707/Y (BUFx2_ASAP7_75t_R)
       1    0.7   25.3   27.8 1301.1 v _71724_/Y (AO221x1_ASAP7_75t_SL)
       1    0.6   11.1   33.9 1335.0 v hold15708/Y (BUFx2_ASAP7_75t_R)
                          372.3 1372.3   clock network delay (propagated)
                          -19.5 1333.4   library setup time
                                  -1.7   slack (VIOLATED)

Against the plan's budget (Budgets, about 690 ps), from the memory's
clock pin:

=============================================== ========= ==========
Step                                            Budget    Measured
=============================================== ========= ==========
memory clock to read data (typical view, +10%)  240       239.8
wires, 104-bit compare and hit merge            260       334.4
select fan-out (three buffers, 58 loads last)   120       134.0
image mux, its wire and setup                   70        190.4
three hold buffers on the way                   --        94.7
total                                           690       993.3
=============================================== ========= ==========

Endpoint bit 376 is a bit of the forward record's turn count. The image
mux's input (``_71723_``) sits 143.1 ps of wire and cell away from the
select buffer that drives 58 loads, and the three hold buffers that hold
repair put on the way cost 94.7 ps. The memory's clock
arrives 11.2 ps before the capture flop's, which helps.

What it decided
---------------

The cycle misses by 1.7 ps at SS, at one endpoint, and the plan's
fallback (the record select in its own cycle, latency 8) is not taken for
that: the miss is less than the delay of one of the hold buffers on the
path. The miss stays on the pending list, and the ECO stage has not run
on full-4's layout. The stash CAM meets with 20.2 ps and the stash read
with 30.9 ps, so the stash does not set this cycle. The step figures rest
on the memories' typical-only view with its 10% derate, so the
memory-to-compare part is an estimate.

Not checked: hold of these endpoints, the shift mode and the other
corners.
