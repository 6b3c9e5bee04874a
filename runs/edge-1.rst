edge-1: hold at an ideal clock edge on run full-11's layout
===========================================================

Timing sessions in OpenSTA on run full-11's final layout (release 1.0.1),
flat, with sign-off's libraries and extraction, at SS and FF in both
modes: the committed constraints with the ``BUFx4`` at the clock ports
taken out (an ideal edge), then with the range that the flow now repairs
to (late arrivals from the ``BUFx4``, early ones from an ideal edge).
Then ``signoff run --only timing`` on the same build with that range and a
clock skew allowance in the constraints, and the new own check
``check_clock_edge`` on full-11's final folder.

Why: the integration notes said that shift hold inside the block met only
for the constraints' ``BUFx4`` (+3.1 ps at FF) and read -3.82 ps at FF
with an ideal edge at the clock ports, in the views' shift sessions, and
advised a chip with a sharper edge to time shift hold flat. A chip's tree
ends in a buffer of its own, and a top cannot mend paths inside the block.

Which paths
-----------

With an ideal edge at both clock ports, shift hold at FF read -3.08 ps on
six endpoints (sign-off's extraction); func and every other mode and
corner stayed positive, and the worst path within one clock read +4.16 ps
at FF with either edge:

=================================================== ================ =========
Path                                                Clocks           Slack
=================================================== ================ =========
``u_ring_node.fetch_data[30]`` to                   ring_clk to clk  -3.08 ps
``u_ring_bridge.seed0[21]``
``fetch_data[16]`` to ``seed0[7]``                  ring_clk to clk  -2.88 ps
``fetch_data[60]`` to ``seed1[19]``                 ring_clk to clk  -2.81 ps
``fetch_data[57]`` to ``seed1[16]``                 ring_clk to clk  -2.18 ps
``u_ring_node.timeout[1]`` to ``scan_out[0]``       ring_clk to clk  -0.75 ps
``fetch_data[65]`` to ``seed1[24]``                 ring_clk to clk  -0.43 ps
=================================================== ================ =========

All six run from ``ring_clk`` registers to ``clk`` registers (the ring
bridge's seed registers, which take the ring node's fetched words over a
handshake) or to ``scan_out[0]``, timed against ``clk``. In func these are
crossings with a bound and no hold check; in shift both clocks pulse
together, so their hold is checked. Launch and capture share no clock
path: the launch runs from the ``ring_clk`` port through its root
``BUFx16f`` and three levels to the ring node's registers, the capture
from the ``clk`` port through the port buffer, the root, two levels, the
ring bridge's clock gate and its subtree. There is no common point, so
clock reconvergence pessimism removal takes nothing out, and the edge at
each port reaches the check in full: with the ``BUFx4``, ``ring_clk``'s
port (11.8 fF) arrives 18.6 ps after the edge and ``clk``'s (3.0 fF)
3.1 ps after it; with an ideal edge both arrive at 0, so the launch moves
15.5 ps earlier against the capture. The notes' -3.82 ps came from the
views' shift sessions on the flow's own files; flat on sign-off's
extraction the worst is -3.08 ps.

The same paths also carry whatever skew the chip leaves between its two
clock pins, which the constraints did not allow for at all.

The range and the allowance
---------------------------

With late arrivals from the ``BUFx4`` and early ones from an ideal edge at
both ports (``set_driving_cell -max`` and ``set_input_transition -min
0``), full-11's layout read -5.00 ps on 32 endpoints at FF in shift, all
between the clocks; with 50 ps of hold uncertainty between ``clk`` and
``ring_clk`` in shift on top (40 ps of skew either way between the two
pins), -45.00 ps on 77 endpoints (76 registers and ``scan_out[0]``).

``signoff run --only timing`` with both in the constraints::

   FAIL  slack        32 of 36 items passed
           fail hold/shift/FF: -0.045002 ns (at least 0), ... 76 of 28004 endpoints miss
   FAIL  sdc          19 of 21 items passed
           fail driver/func: clk, ring_clk: no set_driving_cell for both edges, min and max
           fail driver/shift: clk, ring_clk: no set_driving_cell for both edges, min and max

Sign-off's constraints check wants a driving cell at both ends of every
clocked port, so the committed constraints keep the ``BUFx4`` at both and
carry only the allowance between the clocks, which sign-off times. The
ideal end is timed by the own check ``check_clock_edge`` (func and shift
at SS and FF, flat on the final folder's extraction, with the range; and
clk's insertion and skew at an ideal edge), and the flow reads the range
from the clock tree on (``read_mode_range``), so that repair closes both
ends.

The check on full-11's final folder, under 1.0.1's constraints::

   check_clock_edge: shift FF hold -5.00 ps, 32 endpoints below 0, worst
     u_ring_node.fetch_data[30]$_DFFE_PP_/QN to u_ring_bridge.seed0[21]$_DFFE_PP_/D (ring_clk to clk)
   CLOCK EDGE FAIL

and under the new ones -45.00 ps on 77 endpoints (CLOCK EDGE FAIL). At an
ideal edge clk's insertion read 335.7 ps at SS and 220.6 ps at FF, skew
75.5 and 51.7 ps (with the ``BUFx4``: 345.7 ps at SS).
