eco-2: the ECO's repair with hold in shift, to its estimate
===========================================================

Flow of commit faa9b71, the repair part of ``flow/eco.tcl`` (everything
ahead of its legal placement, run from a copy cut there) on full-2's final
layout with its SPEF at both corners, 4 threads. No placement, routing or
database came out of this run; it judged the repair at its estimate before
a routed round, as the record of eco-1 asked.

The round lifts func's exceptions between the two clocks, reads the shift
constraints over them, repairs hold and reads func again. Read so on the
same layout before any repair, the session gave sign-off's figures in shift
and, after the return, func's figures unchanged::

    func: slow corner, setup WNS -114.9 ps, TNS -20990.4 ps, hold WNS 15.7 ps, TNS 0.0 ps
    shift after func: slow corner, setup WNS -1170.3 ps, TNS -1170.3 ps, hold WNS -157.0 ps, TNS -557.1 ps
    func again: slow corner, setup WNS -114.9 ps, TNS -20990.4 ps, hold WNS 15.7 ps, TNS 0.0 ps

The setup figure in shift there is func's one-cycle bound between the
clocks, which stayed because only the hold waivers had been lifted; the
round lifts both. The four hold misses in shift were the first stages of
the three handshake synchronizers in the ring bridge (-157.0, -150.9 and
-149.7 ps) and ``scan_out[0]`` (-99.5 ps).

The round, in order::

    eco: 334 lone M8-to-M9 grid vias removed beside macro pin edges
    eco: 33 port buffers
    [INFO RSZ-0048] Inserted 59 buffers in 38 nets.
    [INFO RSZ-0038] Inserted 180 buffers in 255 nets.
    [INFO RSZ-0051] Resized 174 instances: 43 up, 0 up match, 0 down, 131 VT
    [INFO RSZ-0032] Inserted 161 hold buffers.
    eco: shift before hold repair: slow corner, setup WNS 885.2 ps, TNS 0.0 ps, hold WNS -147.3 ps, TNS -495.6 ps
    eco: shift before hold repair: fast corner, setup WNS 945.2 ps, TNS 0.0 ps, hold WNS -107.7 ps, TNS -378.7 ps
    [INFO RSZ-0032] Inserted 39 hold buffers.
    eco: shift after hold repair: slow corner, setup WNS 885.2 ps, TNS 0.0 ps, hold WNS 28.2 ps, TNS 0.0 ps
    eco: shift after hold repair: fast corner, setup WNS 945.2 ps, TNS 0.0 ps, hold WNS 5.7 ps, TNS 0.0 ps
    eco: estimated: slow corner, setup WNS -0.3 ps, TNS -0.3 ps, hold WNS 22.1 ps, TNS 0.0 ps
    eco: estimated: fast corner, setup WNS 166.9 ps, TNS 0.0 ps, hold WNS 0.4 ps, TNS 0.0 ps

So one round repairs both modes: 39 buffers close shift hold, and func is
where eco-1 left it. These are estimates on Steiner trees for the changed
nets; the routed round and sign-off on it are still to run.
