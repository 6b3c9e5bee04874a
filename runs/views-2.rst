views-2: hand-off views from the block's own timing, checked port by port
=========================================================================

Run full-8's final folder, read as it is. ``flow/views.tcl`` as changed
here, one session a mode and corner at three threads into a scratch folder
while the construction was found, then ``make views THREADS=8`` in run
full-8's clone (526 s). Each attempt was judged by ``tests/top/run.sh``:
the slice in a top of its own from the abstract and the Liberty view, and
the block flat from its final netlist and SPEF with the block's derates,
in func and shift at SS and FF, setup and hold, for every port path
(2,162 with a path on both sides).

What the writer does
--------------------

The written tables, against flat timing of the same session:

- ``write_timing_model`` leaves out the derates that the session sets. The
  setup constraint of ``desc_data[0]`` at SS was -63.54 ps; flat, with the
  data path late and the capture clock early, -42.8 ps. Its clock tree
  arcs are the tree's delays without derate.
- Each output has one table, from the late paths. OpenSTA uses it for min
  paths too.
- It keeps the mode's case analysis: in shift it gives no arc to
  ``desc_data`` or ``rec_data``, as flat timing has none.
- It gives each output pin the capacitance of its net inside the block
  (``rec_valid`` 14.0 fF), which a timer adds to the top's load before it
  reads the table.

The writer cannot hold both sides of an output in one table, so its file
gives the pins, their capacitance, the tables' slope over the load and the
clock tree arcs, and every arc is moved to the block's own timing in the
same session (Fulvetta-FPE integration notes, Views).

What was tried
--------------

========================================= ===========================================
Attempt                                   At the one-slice top
========================================= ===========================================
Arcs from the worst port paths in the     inputs within 3 ps; outputs up to 85 ps
database session; a second output table   more hold slack than flat: OpenSTA keeps
in a second timing group                  only the first of two groups without a
                                          condition
Second group with a condition that        min paths took the early table, max paths
always holds, first without               too: a group without a condition is left
                                          out beside one with
Both groups with such a condition         each side takes its table
(``scan_en | !scan_en`` and
``!scan_en | scan_en``)
Tables read at the SDC's load             up to 16.4 ps more pessimistic at
                                          ``desc_ready``: the pin's own 6.6 fF was
                                          left out; read at load plus pin
                                          capacitance
Loads set after the model is written      ``rec_valid`` up to 40.8 ps more setup
                                          slack than flat: a load set after a
                                          timing update reaches a net with wire in
                                          the SPEF only once the SPEF is read again
                                          (14.0 fF of its 24.0); the SPEF is read
                                          again after the loads
Database session against the netlist      same figures once the SPEF is read again;
session                                   the timing now reads the netlist and
                                          SPEF, as sign-off and the top's flat
                                          sessions do
Input data path from the pin after the    up to 12.2 ps more setup slack than flat
port                                      (``rec_ready``): the port's wire to its
                                          first pin was left out
Input data path from the port, then the   every port path 0.99 to 1.68 ps more
top's drive into the pin capacitance      pessimistic than flat
taken out (drive step)
Shift views from the shift SDC as read    every port path passed, but flat timing
                                          and the views timed 1 of 12 ``scan_in``
                                          and 2 of 12 ``scan_out`` ports, and no
                                          descriptor or record port: OpenSTA
                                          passes no clock through an ICG whose SE
                                          is held at 1. In shift the case on
                                          ``scan_en`` is now set on every pin it
                                          reaches through buffers but the 152
                                          gates' SE pins (13,151 pins), in the
                                          views' sessions and the top's flat ones
``scan_out[0]`` in func, late table with  142.6 ps more pessimistic: the block
the clock latency                         bounds it by a path delay that ignores the
                                          latency; its late table now gives the
                                          arrival from the register's clock pin
========================================= ===========================================

Result
------

``make views`` at 8 threads, before the shift change, wrote the abstract,
four Liberty files and four top SDC files byte for byte as the sessions at
three threads did, and ``make own-check-top`` on them took 1 min 49 s. The
shift sessions with the change ran again at 8 threads, and the top check
on the views of both modes::

    top: func SS setup desc_data, 170 ports, view less than flat by 1.00 to 1.01 ps
    top: func SS setup rec_data, 256 ports, view less than flat by 1.00 to 1.68 ps
    top: func FF hold rec_data, 256 ports, view less than flat by 1.00 to 1.24 ps
    top: shift SS setup scan_in, 12 ports, view less than flat by 0.99 to 1.01 ps
    top: shift FF hold scan_out, 12 ports, view less than flat by 1.01 to 1.09 ps
    TOP CHECK PASS: 3958 port paths, none more optimistic than flat, none over 5.0 ps more pessimistic

Every port group reads between 0.99 and 1.68 ps less slack than flat: the
1.0 ps margin of each arc and up to 0.68 ps of the output tables'
interpolation between their loads. The release 1.0 func views, in place of
the new ones, fail it on 1,960 port paths and lines: 1,943 port paths read
more slack than flat, up to 58.9 ps among the data ports (``ring_id[3]``
hold at SS) and 278.9 ps at ``rst_n`` (setup at SS: the 1.0 arc takes off
the capture clock's latency, which the block's reset bound ignores), and
17 read over 5 ps less. The views check failed once on the 1.0
SS Liberty (not moved by the drive step; 574 output tables without their
pair), and ``signoff run --only rebuilt`` passed its nine items.

Figures at SS in func (``report_views.tcl``): descriptor inputs must hold
up to 210.3 ps after the clock edge at ``clk`` (179.5 ps in the 1.0 view);
``clk``'s clock tree arcs run from 230.9 to 365.9 ps (243.0 to 348.5 ps
without derates).

Found on the way
----------------

- With the case on the ``scan_en`` port and no driving cell on the clock
  ports, the shift sessions read -2.85 ps of hold inside the block at FF;
  sign-off, with the SDC's ``BUFx4`` drivers and its own handling of the
  clock gates, reads +3.0 ps. With the gates passing the clock they read
  -2.85 ps too (+23.58 ps at SS). Func at FF reads +6.92 ps.
- Outside this run's reach: a session that sets port loads after a timing
  update would miss them as above. The flow's stages read the loads with
  the mode's SDC before any update.

Not checked
-----------

The construction is checked at a top with the SDC's driving cells and
loads and no wire between the top's ports and the slice's; a chip top with
other drivers gets the drive into the lumped pin capacitance from its own
timer, and the difference between that and the drive into the port's wire
inside the block (up to 12.2 ps on ``rec_ready`` at FF) is in the
constraints for the SDC's drivers only. The conditions on the output
groups were read by OpenSTA alone. The tables were checked at the SDC's
loads only; at other loads they rest on the writer's slope, 5% steeper
above the SDC's load.
