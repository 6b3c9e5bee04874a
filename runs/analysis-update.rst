analysis-update: the one-cycle update loop at SS
================================================

The specification fixes the record update at one cycle for back-to-back
packets of one flow, with a 40-bit byte add, the tracker's forward select
and the write-data mux in the loop. This record times that loop on run
full-8's final layout (``build/flow/final``) with its SPEF, in func at SS,
one corner in the session, with the flow and constraints of commit
370a719::

    ANALYSIS_CORNER=SS ANALYSIS_INPUT=build/flow/final ANALYSIS_DIR=<folder> \
      CONSTRAINTS_DIR=constraints FLOW_DIR=flow LIB_DIR=build/lib OUT_DIR=<folder> THREADS=3 \
      openroad -exit -no_init -no_splash flow/report_analyses.tcl

The session reads only the SS Liberty. The final SPEF is the final stage's
one extraction: the kit's rules hold a single process corner, so the same
SPEF serves SS and FF. The records analysis-lookup, analysis-hash and
analysis-idle come from the same session.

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

=============================================== ========= =========== ==========
Segment                                         Endpoints Worst setup full-4
                                                          slack       (before)
=============================================== ========= =========== ==========
update, ``image5``/``view5``/``pass5`` to       631       +10.1 ps    +17.8 ps
``flow6``
byte add, to the 80 byte bits of ``flow6``      80        +10.1 ps    +27.7 ps
turn lag, to the 96 maximum-turn-lag bits       96        +12.1 ps    +17.8 ps
forward select, ``flow6`` to ``image5``         --        +429.1 ps   +369.5 ps
write data, ``flow6`` to the lookup macros      --        +23.1 ps    +24.5 ps
=============================================== ========= =========== ==========

The worst path of the update, from the report::

    Startpoint: u_flow_table.image5[428]$_DFF_P_
    Endpoint: u_flow_table.flow6[191]$_DFF_P_
                          310.6  310.6   clock network delay (propagated)
       2    3.6   64.0  107.6  418.3 v u_flow_table.image5[428]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
       1    9.2   59.4   70.0  488.3 v place12724/Y (BUFx2_ASAP7_75t_R)
       2   24.6  105.4   75.1  563.4 v place12723/Y (BUFx3_ASAP7_75t_R)
       ...
       2    5.1   35.7   44.6  799.0 v _74735_/Y (MAJx2_ASAP7_75t_L)
       1    0.8   20.5   52.4  851.5 v _74736_/Y (MAJx2_ASAP7_75t_R)
       ...
       4   17.3   54.0   41.0  979.9 ^ place7397/Y (BUFx6f_ASAP7_75t_R)
       2    1.7   35.1   52.6 1032.5 v _74814_/Y (INVx1_ASAP7_75t_R)
       6    8.2   47.5   39.3 1071.8 v _74815_/Y (AO211x2_ASAP7_75t_SL)
       2    3.9   15.8   41.8 1113.5 v place7267/Y (BUFx6f_ASAP7_75t_R)
       3    3.0   12.4   30.7 1144.2 v place7266/Y (BUFx6f_ASAP7_75t_R)
       1    0.9   24.6   49.3 1193.6 v _74841_/Y (OR3x1_ASAP7_75t_R)
       1    0.6   46.4   23.7 1217.3 ^ _74842_/Y (AOI22x1_ASAP7_75t_R)
                          283.8 1283.8   clock network delay (propagated)
                          -30.0 1253.8   clock uncertainty
                           14.2 1268.0   clock reconvergence pessimism
                          -40.6 1227.4   library setup time
                                  10.1   slack (MET)

The path is the byte add: its carry runs through the ``MAJx2`` cells,
and the carry's decision then fans out through an ``AO211`` and three
buffers to the byte bits it selects. From the launching clock pin to the data pin it takes
906.7 ps, against about 540 ps in the plan's budget (Budgets). The
capture clock arrives 26.8 ps before the launch clock; 14.2 ps of
reconvergence pessimism on their shared branch gives part of it back.
Most cells on the path are RVT: the leakage stage keeps 20 ps on every
cell it slows (run leakage-4), and the ECO round and the setup swap then
mend paths under 10 and 3 ps.

What it decided
---------------

The loop holds at one cycle on the extraction at SS, with 10.1 ps to
spare, and no change follows. Since run full-4 the byte add has become
the limit (27.7 to 10.1 ps); its cells are now mostly RVT, and the ECO
round's setup margin is 10 ps. The forward select has 429.1 ps to spare.
The margin is thin, so the same script times the loop again on each final
folder.

Not checked: hold (sign-off's hold check covers it at FF), the shift mode,
and the TT corner.
