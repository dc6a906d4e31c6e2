r07: the column to GDS and its first whole sign-off run
=======================================================

The column places four copies of the r06 block north to south with no gap,
inside a frame of 6.0 um (west, east) and 6.5 um (south, north) that holds
411 port buffers and 34 tie cells. Its clock trunk is two levels of SLVT
buffers from the west ports to the copies' pins. The whole column flow
takes about 20 s.

The first whole sign-off run of the column failed three checks:

- ``drc``: 65 M6.W.2 and 16 V7.M7.EN.1 markers at the frame's first supply
  stack (M5 straps stacked up to M8). The frame straps are now M7 at the
  copies' width.
- ``parasitics``: 390 nets between abutted copies had no parasitics,
  because the pins touch with no wire between them. Each such net now gets
  an M5 stub inside its two pins.
- ``ir``::

      fail drop/VDD: 2.5231 % (at most 2), 17.7 mV at g_copy[2].u_txpc (105.92, 256.23)
      fail drop/VSS: 2.3883 % (at most 2), 16.7 mV at g_copy[1].u_txpc (105.248, 156.33)

  The solver hangs each copy's 84.8 mA per rail on the mid-points of its
  19 M7 pins. About a third of the drop fell along the M7 pins between that
  mid-height and the nearest M8 strap (up to 3.6 um away), and most of the
  rest in M9, 1.6 um straps every 21.6 um. M8 is now 2.0 um every 9.99 um,
  with a pair across each copy's mid-height, and M9 2.0 um every 6.0 um.
  The 16 um bumps stand 42 um apart per rail, centred on a strap, with feed
  points on every strap under the pad.

==================================  ==============  ==============
figure                              first run       after the fixes
==================================  ==============  ==============
static drop, VDD                    2.52%           0.81%
static drop, VSS                    2.39%           0.91%
DRC markers beyond stock            81              0
setup slack at SS (column paths)    +48.3 ps        +74.1 ps
hold slack at FF (column paths)     +28.0 ps        +31.2 ps
==================================  ==============  ==============

Flat timing across the copies (``make flat-timing``), the proof of the
chain hop, passes in both modes at SS, TT and FF. The worst path is inside
copy 0 at SS (+3.5 ps setup, against +22.4 ps for the same path in the
block's own run), because the copies' registers sit about 19 ps later
behind the column's trunk. Hops between copies keep at least +334.8 ps of
setup and +80.2 ps of hold. Insertion at the copies' registers is
295.9 ps with 22.7 ps of skew among late arrivals at SS, within the
specification's 350 ps and 80 ps; the column's trunk itself takes 76 ps,
over the plan's 55 ps share.

The column's whole run after the fixes, recorded with ``--record``::

    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  levels       1 of 1 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS txpc_column: 28 passed; not applicable: frozen, antenna, rebuilt, goals, faults, record

The column's workload power is 237.6 mW, four copies of 59.3 mW and the
frame. The kit's deck reads a sample of the column's windows (185 of 924),
so the rest of its area is checked by the router's own rules and by each
copy's run only.
