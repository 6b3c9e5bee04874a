rtl-1: sign-off's rtl check on the new synthesis, before layout
===============================================================

RTL of commit 4abb197 (the record select decoded from the key select),
synthesis of run full-4's first start; ``signoff run --only rtl`` with a
scratch configuration whose database was the floorplan stage's, which
holds the synthesized netlist before scan, 4 jobs.

Why: in run full-3 the rtl check found no partner for the arbiter's
``u_flow_table.key_source[0]``, which synthesis had merged with the record
select register of the same next state, and 75 registers undecided and 624
macro inputs differing behind it. The check was run ahead of layout to see
whether the RTL change cures it before the routed run depends on it.

The check's lines::

    registers pass 13101 of 13165 registers' next states proved equal to the RTL
    macros pass 1611 of 1611 macro inputs proved equal to the RTL
    random pass 0 differences from the RTL in 64 random runs of 20000 cycles
    note: not a full proof: 64 of 41377 compare points rest on 20000 random cycles (u_flow_table.u_arbiter.address[0], u_flow_table.u_arbiter.address[16], u_flow_table.u_arbiter.address[17] and 61 more)
    SIGNOFF PARTIAL rtl_early (not signed off): 1 passed

Every register now has its partner and every macro input is proved. The
check passes with 64 of the arbiter's address points resting on random
cycles rather than on a proof, as its note says. This was the synthesized
netlist only: the routed netlist is judged in run full-4's sign-off.
