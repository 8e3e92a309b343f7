Top floorplan
=============

The top is 245.01 x 197.44 um in run t3 (244.36 x 196.36 um in t2), about 7 um taller than the
plan's 190 um, because each partition is about 90.5 x 90.7 um and the channel between the two
partitions of a column is 12 um. The partitions sit 2 um from the die edges in R0, MY, MX and R180, the spine is 60 um wide with two
columns of two ``fakeram_256x128`` (left MY, right R0, pins toward the logic strip), and each
macro is centred beside its partition, so the gap between the macros of a column lines up with
the channel.

Run t1 failed the floorplan check because rounding the die to the site grid left the channels
at 12.17 um, over the 12 um limit (that run's log was not kept; the report line has the form
of the passing one below). The die size is now rounded before the partitions are placed, and
runs t2 and t3 pass all 57 items of the check (t2's lines below; t3 reads 11.93 um)::

    PASS channel u_quadrant0 u_quadrant2: 11.98 um, at most 12.0 um
    PASS channel u_quadrant1 u_quadrant3: 11.98 um, at most 12.0 um

Placed timing at the slow corner is +39.6 ps in t2 and +78.1 ps in t3, the worst path in t3
being the ``evt_n_rst_n`` port to ``u_quadrant1/evt_rst_n`` under its 400 ps bound, then
``ctl_enable[3]_reg`` toward quadrant 3 at +82.1 ps. The top's own logic is 7,534 mapped cells and
11,920 placed in t3, against the plan's estimate of 12,000: the plan's figure was high, and
nothing is added to reach it.

The power grid adds M7 straps (0.544 um at 10.8 um pitch) and M8 and M9 straps (1.6 um at 20 um
pitch), joined to each partition by about 150 M6 to M7 vias per rail, with cut pitches of
0.078 um (M6 to M7) and 0.114 um (M8 to M9). Thirty supply bumps per rail at a 40 um pitch,
staggered, feed the grid; no DRC or drop analysis has been run on it yet.
