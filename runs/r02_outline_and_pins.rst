R02 The L-shaped outline, notch pins and macro grid
===================================================

The die is a polygon (the square with its northeast quarter cut away), and
the core is the same polygon 2.16 um inside it. Rows are made only inside
the L, so the notch is free of cells, wires and supply metal without
blockages. The first routes of the outline, on a development netlist with
the real ports and macros, found three faults.

Pins on the notch edges. The router takes the notch for an obstruction, so
every pin drawn up to the notch's inner edges was a short and an end-of-line
spacing fault against it::

    [WARNING DRT-9950] 268 violations lie between ports or fixed metal and a
    notch of the die, which counts as an obstruction (first: plane_in_tdata[0]).

The plane-in and plane-out pins now stop 0.1 um short of the notch edges,
more than the end-of-line spacing of M4 and M5. The south edge is an outer
edge of the die, and its pins reach it.

Macros off the track grid. With a core margin of 1.08 um the south row
stood at y = 1.08, which puts the M4 pins of ``fakeram_256x128`` between
tracks, and every pin of the ten south macros had no access point
(DRT-0073, 2,670 pins). The margin is now 2.16 um, a multiple of both the
row height and the M4 pitch, and every macro is placed on that grid.

Macros 20 nm apart. Back-to-back banks stood one site grid step apart, and
the router read the gap between their M4 obstructions as a spacing fault.
Banks now stand 0.1 um apart, and no row fits between them.

======================================  ==========  =========
run                                     router DRC  note
======================================  ==========  =========
pins on the notch edges                 272         268 at the notch, 4 between macros
pins 0.1 um back, margin 2.16 um        0           development netlist, 25,000 cells
======================================  ==========  =========
