views-1: hand-off views of run full-4, checked at a top of one slice
====================================================================

Run full-4's final folder ``final_fixed``, read as it is. ``make views``
with ``flow/views.tcl`` as changed here (on commit 85c8f7b), three threads,
into a scratch output folder, and once more by a second session into
another folder to compare. Then ``tests/top/run.sh``: the slice in a top of
its own read from the abstract and the Liberty view, and the block flat
from its final netlist and SPEF, each view and corner in a session of its
own, both with the top constraints that the views write for that corner.

What the views held
-------------------

Run full-4's views folder, written by the earlier script, against the list
of hand-off views:

- The abstract had every pin on the edge of the design plan (Floorplan):
  194 west, 258 east, 42 north with the ring pins side by side, 27 south
  with ``clk`` and ``rst_n`` at the centre. Its supply pins had only their
  M9 straps. The 189 M8 straps over the macros were not in it.
- Each Liberty file was written in a session of its own corner, and the
  fast one had the fast figures (``rec_data[0]`` clock to output at
  1.44 fF: 472.7 ps at SS, 269.9 ps at FF). Both gave VDD and VSS as signal
  inputs, and both counted the SDC's port loads into every output arc.
- The timing model's SDC had no driving cell on ``clk`` or ``ring_clk``.
- The platform's extraction rules hold one density model
  (``DensityRate 1 0``). Sign-off's ``SS.spef``, ``TT.spef`` and
  ``FF.spef`` of run full-4 are byte-identical copies of one extraction
  (MD5 ``b905bad2...``), and equal the final folder's SPEF but for its
  date line. The views gave it as ``fulvetta_fpe.spef``, with no corner.
- There were no constraints for the top. The copies of the func and shift
  SDC count the port budgets from a register clock pin inside the block
  (``-reference_pin``), which a top with the Liberty view does not have.
- The GDS was not in the views folder.

The output loads cost most. The model's tables are indexed by the load
outside the block, and the writer adds the SDC's ``set_load`` to every
index. ``rec_data[0]``, cell rise at SS from 1.44 to 23.04 fF::

    with set_load 10:    472.67584,477.96640,487.64343,506.26343,543.27228
    without set_load:    437.93024,443.22079,452.89783,471.51782,508.52667

Changes
-------

- The timing model reads the func SDC without the clock drivers and now
  without port loads as well.
- The supplies become ``pg_pin`` groups with a ``voltage_map`` at the
  corner's nominal voltage, and the area gets its semicolon.
- The M8 straps of VDD and VSS are added to the supply pins before the
  abstract is written. The short M8 pieces under the via stacks lie inside
  the M9 straps and stay out.
- Each corner's session writes a top SDC (``fulvetta_fpe_SS.sdc``,
  ``fulvetta_fpe_FF.sdc``) from the final SDC: clocks, mode, drivers and
  loads without the clock drivers, port budgets, exceptions and the 5%
  derates. Each budget adds the clock arrival at the register that the
  block's budgets count from (at SS ``u_ring_bridge.seed0[7]``, 286.32 ps
  early and 332.83 ps late), so the slice's own timing does not move.
- The SPEF is copied as ``fulvetta_fpe_all_corners.spef``, and the script
  stops if the rules ever hold more than one model. The GDS is copied too.
- A check session reads only the written files: pins on the plan's edges,
  M8 and M9 shapes on both supply pins, the same pins in both Liberty files,
  every FF clock-to-output and clock tree figure under 0.8 of the SS one, no
  clock driver or inner pin in the top SDC, no load in the model's SDC, and
  the generator's line at the head of the five committed files. Each of its
  failures was seen once on a broken copy of the views (a pin moved east,
  ``clk`` off the centre, a pin without shapes, ``scan_en`` between the ring
  pins, the ring pins renamed, VDD removed and VSS made a signal, full-4's
  old abstract and FF Liberty, the SS Liberty given as FF, an output arc
  dropped, a clock driver, an inner pin, a missing clock and a load put
  back, no size, a missing SPEF), and so was the one-model stop on a copy of
  the rules with two.

The check's lines::

    views: 287 clock-to-output figures, desc_ready at FF 285.33844 ps, at SS 492.94290 ps
    views: 4 clock tree figures, clk max_clock_tree_path at FF 272.51065 ps, at SS 387.65347 ps
    views: PASS, 5 committed views and the copies checked in build/h6_views/views

The two runs wrote the abstract, both Liberty files and both top SDC files
byte for byte alike, and ``signoff run --only rebuilt`` in a scratch copy
with those five files under ``views/`` passed its five items (and failed
one when a budget in the committed SDC was changed).

Top against flat
----------------

Flat timing with the top SDC at SS gives the slacks that a scratch session
gave with the block's own SDC and its reference pins, clock drivers left
out (``desc_data[0]`` setup 293.88 ps, ``rec_data[0]`` setup 297.45 ps both
ways). The views sessions themselves report worst slacks of -1.50 ps (SS
setup) and +0.14 ps (FF hold) without the clock drivers, where sign-off
read -1.7 and -0.8 ps with them. Slack read at the top minus flat slack, in
ps, before and after the load change:

============================= ===== ============ ============ ===========
Path                          Check Top, before  Top, after   Flat
                                    minus flat   minus flat   slack
============================= ===== ============ ============ ===========
``desc_data[0]`` to register  SS    +19.27       +19.27       293.88
                              setup
worst ``clk`` input           SS    +2.04        +2.04        19.43
                              setup
register to ``rec_data[0]``   SS    -34.15       +2.34        297.45
                              setup
worst ``clk`` output          SS    -35.18       +8.84        198.10
                              setup
``desc_data[0]`` to register  FF    +17.73       +17.73       35.55
                              hold
worst ``clk`` input           FF    +21.15       +21.15       11.53
                              hold
register to ``rec_data[0]``   FF    +23.70       +10.81       51.13
                              hold
worst ``clk`` output          FF    +23.42       +10.41       41.23
                              hold
============================= ===== ============ ============ ===========

The worst input is ``rec_ready`` for setup and ``desc_data[148]`` for hold,
the worst output ``rec_data[28]`` for setup and ``rec_data[136]`` for hold.
The hold at ``desc_data[0]`` at FF, top and flat::

              0.00    0.00 ^ u_slice/clk (fulvetta_fpe)
             10.00   10.00   clock uncertainty
            124.07  134.07   library hold time
                   -187.35   data arrival time
                     53.28   slack (MET)

      5.01  218.48 ^ u_ingress.pkt_data[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     10.00  228.48   clock uncertainty
      7.08  235.56   library hold time
           -271.11   data arrival time
             35.55   slack (MET)

The model's checks carry the block's paths without its 5% derates, so flat
timing puts the late derate on the clock inside the block and the early one
on its data, where the top puts none: about 15 of the 17.7 ps at
``desc_data[0]``. At the outputs one table per arc, from the late paths,
serves hold as well. At FF the early path reaches ``rec_data[0]`` in
245.71 ps, where the table gives 256.52 ps with the top's early derate.

The load change stays. The rest is a limit of the timing model. A top
that reads these views sees the slice's ports up to 21.2 ps more
optimistic in hold at FF and up to 19.3 ps in setup at SS than flat timing
does, so the chip must time the slice's port paths flat, or keep that
margin at them.

Not checked
-----------

The ring ports and the scan ports were not timed at the top, and there is
no view of the shift mode. The views were compared between two runs at
three threads, and the FF files once more at one thread (equal too). The top was read with the standard-cell Liberty for the
drivers of its constraints and no wires between its ports and the slice's.
