Density fill over the core (on run m3's GDS)
============================================

Run m's whole DRC failed on density alone (17 markers). The kit's density deck
(``run_drc.py --density_only``, three threads) on run m3's filled GDS reported 16::

    Metal2     Density % = 30.13%  [Min = 35.00%,  Max = 60.00%]
    Violated rules are : {'M4Fil.h', 'M2.j', 'M5Fil.h', 'M3Fil.h', 'M2Fil.h'}
    M2Fil.h  window_bbox_um : (1200.000,1600.000) - (2000.000,2400.000)  ratio_percent : 19.728

Cause
-----

The coverage rules count the drawn metal and the fill in each 800 um window, the SRAMs' own
layout included. The SRAMs carry 36% to 48% of their area on Metal1 to Metal4, so the windows
that failed on Metal2 to Metal4 lie over the centre logic, not over the macros. There the routed
wires cover about 15% of the window on Metal2 and Metal3, and the square pattern of
``seal_fill.py`` (4.0 um squares on a 5.2 um pitch, then 1.6 um squares on 2.2 um, each 0.8 um
from wires) needs a free gap of 3.2 um or more between wires. It placed 1.5% to 3% of fill
there, although free area at least 1 um wide covered 9% to 15% of the window. The SRAMs carry no
Metal5. In the south-west window the west band's sample SRAMs and the row store take half of the
area, so the channels, halos and strips around them must be about half Metal5 on their own, and
wires and squares covered a third of them. The pad ring, about a fifth of the die, holds 8% to
11% Metal2 in the signal pads and none in the pad fillers, which with the logic kept the global
Metal2 density at 30%.

Fix
---

``flow/scripts/seal_fill.py`` (commit 838d321) now cuts Metal2 to Metal5 fill from the free area
itself. Bands 4.7 um wide run across each layer's routing direction, so that every gap between
wires gives pieces up to 4.7 um long, and only wider pieces are cut into 4.7 um squares. Parts
narrower than 1 um are dropped, and so is any piece that the width or space check of 1 um and
0.42 um still finds (at first 450 Metal2 width and 167 space markers of the kit's fill rules,
where two free areas met at a corner). In every 395 um tile the pieces are thinned to the
densest of all, three of four, every other or one of four that keeps metal and fill under a
ceiling of 55% (Metal2) or 50% (Metal3 to Metal5). Fill keeps 0.6 um from wires on Metal2 and
Metal3 and 0.8 um on Metal4 and Metal5. No fill goes into the SRAMs or the pad cells, which keep
their 1 um keep-out. The script takes 141 to 158 s on three threads and 1.7 GB on run m3's GDS.

Results
-------

The kit's density deck, on the GDS that the script wrote from run m3's ``6_final.gds``
(the window figures from the same deck run with the window limit raised so that it lists
every window):

=======  ==================  =================  ======================  =====================
layer    global before       global after       windows under 25%       worst window after
=======  ==================  =================  ======================  =====================
Metal2   30.13% (M2.j)       38.74%             8 (worst 19.73%) to 0   28.49%
Metal3   44.25%              47.33%             4 (worst 21.23%) to 0   33.12%
Metal4   46.59%              48.32%             1 (worst 24.58%) to 0   35.83%
Metal5   47.80%              46.13%             2 (worst 20.18%) to 0   32.40%
=======  ==================  =================  ======================  =====================

The deck passes with no marker. The worst windows of Metal2 to Metal4 lie over the centre
logic at 800 to 1,600 um in x and y, and that of Metal5 over the south-west SRAMs at 400 to
1,200 um. The densest window is 53.34% (Metal5, north-east corner) against the 75% limit.
Activ, GatPoly, Metal1, TopMetal1 and TopMetal2 keep 39.33%, 17.41%, 41.48%, 45.59% and
43.78%. The TopMetal layers have global rules only, so their fill was left as it was.

What was checked and what was not
---------------------------------

The main deck's fill tables (``metalnfiller``, ``topmetal1filler``, ``topmetal2filler``,
``activfiller``, ``gatpolyfiller``) and the ``offgrid`` and ``angle`` tables ran on the whole
GDS before the last change, which only drops pieces, and ``metalnfiller`` ran again after it.
They report no fill marker. The ``offgrid`` table lists 7,168 Metal1 pin shapes off the 5 nm grid,
all inside the eight single-port SRAMs (512 in each 256x32 and 1,024 in each 512x64), which
the fill does not touch and run m's whole DRC did not report. The extra rules of the kit
(``sg13g2_maximal.drc``: fill width, space and distance to TRANS) ran on an extract of the fill
layers, TRANS and the seal ring, and report no fill marker. Their one marker, Seal.n, comes
from the missing Passiv ring of the extract and appears on the old fill too. The whole main
deck (over two hours) was not run. Timing was not rerun with fill, because the extracted
parasitics do not see it.
