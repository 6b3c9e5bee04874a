analysis-update: the one-cycle update loop at SS
================================================

The specification fixes the record update at one cycle for back-to-back
packets of one flow, with a 40-bit byte add, the tracker's forward select
and the write-data mux in the loop. This record times that loop on run
full-4's final layout (folder ``final_fixed``) with its SPEF, in func at
SS, one corner in the session, with the flow and constraints of commit
85c8f7b::

    ANALYSIS_CORNER=SS ANALYSIS_INPUT=<full-4 final folder> ANALYSIS_DIR=<folder> \
      CONSTRAINTS_DIR=constraints FLOW_DIR=flow LIB_DIR=build/lib OUT_DIR=<folder> THREADS=3 \
      openroad -exit -no_init -no_splash flow/report_analyses.tcl

The session reads only the SS Liberty. The final SPEF is the final stage's
one extraction: the kit's rules hold a single process corner, so the same
SPEF serves SS and FF.

The loop in the RTL
-------------------

Packets of one flow are at least two cycles apart, so the loop closes over
two register stages. In cycle 5 the update (``fpe_update``) reads the
``image5``, ``view5`` and ``pass5`` flops and writes ``flow6``, with the
byte add, the packet and turn counts, the 48-bit turn-lag subtract and its
compare against the maximum, and the select of the written fields. In the
next packet's cycle 4 the lookup takes ``flow6`` back into ``image5``
through its tag select (the forward select), and ``flow6`` drives the
memory write data in cycle 6. The lag operands (``view5``) are formed in
cycle 4 beside the key compare, so cycle 5 starts its arithmetic from
flops.

Figures
-------

=============================================== ========= ===================
Segment                                         Endpoints Worst setup slack
=============================================== ========= ===================
update, ``image5``/``view5``/``pass5`` to       631       +17.8 ps
``flow6``
byte add, to the 80 byte bits of ``flow6``      80        +27.7 ps
turn lag, to the 96 maximum-turn-lag bits       96        +17.8 ps
forward select, ``flow6`` to ``image5``         --        +369.5 ps
write data, ``flow6`` to the lookup macros      --        +24.5 ps
=============================================== ========= ===================

The worst path of the update, from the report::

    Startpoint: u_flow_table.view5[3]$_DFF_P_
    Endpoint: u_flow_table.flow6[578]$_DFF_P_
                          361.5  361.5   clock network delay (propagated)
       2    2.4   52.8   95.7  457.2 ^ u_flow_table.view5[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
       2   18.8  124.5   71.7  528.8 ^ place10985/Y (BUFx2_ASAP7_75t_L)
       ...
       2    1.8   19.3   25.5 1001.5 v _74043_/Y (AO21x1_ASAP7_75t_SL)
       8   17.9   35.5   28.2 1029.8 v place6448/Y (BUFx6f_ASAP7_75t_L)
      16   17.8   31.6   44.9 1074.7 v place6442/Y (BUFx6f_ASAP7_75t_SL)
       ...
       2   31.7  182.5   69.6 1190.4 ^ _74225_/Y (OA21x2_ASAP7_75t_SL)
       1    0.6   21.1   92.4 1282.7 ^ _75339_/Y (OA21x2_ASAP7_75t_SL)
                          327.3 1327.3   clock network delay (propagated)
                           39.8 1337.1   clock reconvergence pessimism
                          -36.5 1300.6   library setup time
                                  17.8   slack (MET)

Bit 3 of the view is a bit of the stored maximum turn lag, and bit 578 of
the flow entry is a bit of the reverse record's maximum. The path is the
compare of the new lag against the maximum (the carry-save excess), whose
take decision then fans out through two buffers to the 48 bits that it
selects. From the launching clock pin to the data pin it takes 921.3 ps,
against about 540 ps in the plan's budget (Budgets). The capture clock
arrives 34.2 ps before the launch clock, and the 39.8 ps of reconvergence
pessimism on their shared branch more than makes up for it.

What it decided
---------------

The loop holds at one cycle on the extraction at SS, with 17.8 ps to
spare, and no change follows. The byte add is not the limit (27.7 ps);
the turn-lag compare and its 48-bit select are. The forward select has
369.5 ps to spare. The margin is thin enough that a later layout can lose
it, so the same script times the loop again on each final folder.

Not checked: hold (sign-off's hold check covers it at FF), the shift mode,
and the TT corner.
