R03 Congestion at the bank channel mouths
=========================================

The first full-size run (LANES = 2, no clock gating, 114,500 cells, side
302.4 um) placed without guides. Global routing failed at the mouths of the
south bank channels under the alignment network::

    [WARNING GRT-1285] 2073 nets must cross the edge of the area from (133.9, 65.0)
    to (147.1, 85.5) um, but at these settings the router counts 1550 tracks across it
    [WARNING GRT-9012] 2% of the die asks for more than detailed routing can fill,
    up to 219% near (132.2, 82.1) um.

The placer had spread each bank's capture registers over its neighbours'
channels and filled the channels with other logic, so buses crossed the
macro rows sideways, where only M6 runs horizontally over the macros.

Each bank's cells are now fenced into their own channel (an exclusive
region, so that nothing else goes there), buffers that repair and the clock
tree add join a fence when everything they drive lies in it, and a soft
blockage 6.48 um deep keeps the cells off the mouths of both rows. The
same netlist then routed globally with no overflow beyond the adjusted
capacity (GRT-9010 only, with free tracks everywhere), and detailed routing
ended with 0 markers.
