Fulvetta-FPE integration notes
==============================

The chip carries 16 copies of ``fulvetta_fpe``. Each copy sits between the
parser of two 100GbE ports on its west side and the export block across a
channel on its east side, with the register ring along its north edge. This
note gives what the chip top needs to place, clock, power and test the block.
The port behaviour is in the interface note (Fulvetta-FPE interface).

Clocks and resets
-----------------

================ ============ ==================================================
Clock            Period       Notes
================ ============ ==================================================
``clk``          1.0 ns       enters at the south centre, one tree with unit gates
                              near the core centre
``ring_clk``     10 ns        asynchronous to ``clk`` in functional mode
================ ============ ==================================================

Both resets are asserted asynchronously and released anywhere. Each is
synchronized inside the block, so the chip needs no reset synchronizer of its
own. ``rst_n`` must stay low for at least 8 ``clk`` cycles and ``ring_rst_n``
for at least 4 ``ring_clk`` cycles, with both clocks running.

``ring_id`` is a static strap. The block times it as a ring input so that it
keeps a bound, but the chip must not change it while the block runs.

Port budgets
------------

All budgets count from the mean clock arrival at the block's registers.

=================== ============= ============== ===================================
Ports               Input delay   Output delay   Driver and load
=================== ============= ============== ===================================
``desc_*``          400 ps        400 ps         BUFx2 driver, 2 fF load
``rec_*``           500 ps        500 ps         BUFx4 driver, 10 fF load
``ring_in_*``       4.5 ns        --             BUFx2 driver
``ring_out_*``      --            4.5 ns         2 fF load
=================== ============= ============== ===================================

Crossings between ``clk`` and ``ring_clk`` are handshakes with held data,
bounded in the SDC by one ``set_max_delay -ignore_clock_latency`` of 1000 ps
in each direction with the hold check removed.

Pins and floorplan
------------------

* Descriptor pins are on the west edge, record pins on the east edge, ring
  pins side by side on the north edge, clock and reset at the south centre,
  scan pins on the south edge.
* The die is 1.6:1 (width to height) at 54% utilization. The outline is given
  in the plan with its derivation.
* Signals route on M1 to M7. M8 and M9 carry power only, so the chip can route
  over the block on M8 and above only where it keeps clear of the block's
  straps.

Power
-----

The block has one supply pair, VDD and VSS, on M1 and M2 rails with straps
on M9 (and M8 where the stacks allow). The IR-drop limit is 3% of 0.63 V per
rail, with each macro taken at 3 mW. The chip feeds the block from its own
M9 straps or bumps over the block.

Test
----

``scan_en`` high opens every clock gate and disables the seven memories. The
block has 12 chains that invert (the scan flops have only an inverted output).
The ``ring_clk`` flops form the tail of chain 0 behind a lockup latch, so the
tester must run both clocks in phase at 100 MHz while shifting.

Views
-----

``make views`` builds the hand-off views from the routed database: GDS, LEF
abstract, Liberty at each corner (each written in a session of its own, from
an SDC without a driving cell on the clock), netlist, SPEF and SDC. These
views are not built yet; the first routed run has not landed.
