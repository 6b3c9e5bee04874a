route-1: global route, layer adjustment
=======================================

On the cts-3 database (65,067 instances), the global route with the
platform's adjustment of 0.25 on M2 to M7 and fifty congestion rounds had
not ended after 20 minutes and was stopped. A probe with five rounds showed
where the overflow sits::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M4              894850        310292           34.68%             2 /  0 / 217
    M5             1070117        301192           28.15%             0 /  2 / 49
    M6              918194        302288           32.92%             2 /  1 / 1107
    Total          5797364       1680527           28.99%             5 /  5 / 1394

Usage is under 35% on every layer; the overflow is one track at a time in
gcells of capacity 6 on M6, in the band under the middle of the macro row
(x 120 to 200 um, y 120 to 156 um), where the record read and write buses
of the forward and key pairs cross. The router's own advice::

    [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 0%

With 0.25 kept on M2 and M3 for pin access and 0.10 on M4 to M7, thirty
rounds allowed, the route had no overflow and took 2 minutes 19 seconds::

    Total          6618438       1618196           24.45%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:02:19

The stage now uses those adjustments.
