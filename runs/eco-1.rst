eco-1: first ECO round on the final layout of full-2
=====================================================

Flow of this commit, ``make eco`` on ``build/flow/final/fulvetta_fpe.odb``
with its SPEF read at both corners, func mode, 8 threads, 10 repair passes.
Its starting slacks equal sign-off's on the same layout::

    eco: start: slow corner, setup WNS -114.9 ps, TNS -20990.4 ps, hold WNS 15.7 ps, TNS 0.0 ps
    eco: start: fast corner, setup WNS 115.8 ps, TNS 0.0 ps, hold WNS -6.7 ps, TNS -25.0 ps

Edits, in order, and what each gave:

- Lone M8-to-M9 grid vias beside the macro pin edges, left by the grid
  stage's stack removal (the cause of sign-off's M8.A.1 markers), removed:
  ``eco: 334 lone M8-to-M9 grid vias removed beside macro pin edges``.
- Port buffers: the first try, ``buffer_ports``, buffered all 306 ports at
  the ports and legalization then failed on 33 of them (DPL-0036), those of
  the north edge having no row within reach of the macro row. Only ports
  whose net meets a cell other than a buffer now get one, at that cell:
  ``eco: 33 port buffers``.
- Long clock wires: ``Found 38 long wires``, ``Inserted 59 buffers in 38
  nets`` (limit 60 um).
- Slew and load: ``Found 256 slew violations``, ``Inserted 180 buffers in
  255 nets``.
- Setup at SS and hold at FF: the second try stopped in setup repair with
  GRT-0703 (no route segment at a pin) once buffer removal joined routed
  nets; with buffers kept, the estimate reached::

      eco: estimated: slow corner, setup WNS 0.3 ps, TNS 0.0 ps, hold WNS 22.1 ps, TNS 0.0 ps
      eco: estimated: fast corner, setup WNS 166.7 ps, TNS 0.0 ps, hold WNS 0.4 ps, TNS 0.0 ps
      eco: 58456 cells held in place
      eco: 588 cells new, moved or resized, 1297 nets touched, 859 wires removed

The detailed route of the round worked over every tile, not only the 859
rerouted nets: its first pass ended with 14,644 violations (30 GB, 27
minutes), about a third of full-2's first pass; the second pass left 1,428
(full-2: 10,853), and the third stopped the router 76 minutes in::

    [ERROR DRT-1231] Pin u_flow_table.u_stash.g_entry\[0\].entry_forward\[32\]$_DFF_P_/SI does not have access point
    Error: eco.tcl, 229 DRT-1231

The pin's net was not among those the round rerouted. The next round must
also destroy the wires of nets whose pins lose access and route again, so the round has no routed database, extracted timing or sign-off
run yet. The shift-mode hold misses (ring_clk into clk) are left to a second
round in shift (``make eco-shift``), not yet run.

A round of this size costs nearly a full detailed route here. Before the
next one, the router's work should be held to the touched nets' region
(fewer wires destroyed, or the round's guides kept for untouched nets), and
the ECO should be judged at its estimate first, as this one was.
