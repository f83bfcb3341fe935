=====================================
Run 15: DRC over the die's windows
=====================================

The sign-off's DRC deck runs on 50 of the die's 247 windows, a grid of 19
by 13 windows of about 9.5 x 9.9 um, and ``--seed`` draws others. Which
windows a seed draws was read from the window layouts that each run writes
before its deck starts, by the window that holds most of each layout's
shapes, for the plain draw and seeds 1 to 101 (88 draws read in full). The
draw is weighted by content: most windows came up in 10 to 36 of the 88
draws, those over a register file or at a corner of the die in 0 to 9,
and eight windows in none.

.. table:: Windows never drawn in 88 draws, by column and row

   ============  ===========================================================
   Windows       Content
   ============  ===========================================================
   (0, 0) to     the 20 x 20 um keep-out: no cell and no wire on M1 to M7,
   (1, 1)        only the M8 and M9 straps
   (2, 1),       wholly over an input register file: its pins and the wires
   (2, 11)       and straps over it
   (14, 2),      wholly over an output register file: the same
   (16, 0)
   ============  ===========================================================

The draw also depends on the layout: the same seeds drew other windows on
release 1.1's final layout than on release 1.0's, on which the 88 draws
above were read. The seeds were chosen from those draws to cover the 239
windows that some draw reached there (a greedy cover, taken in two steps
as the reading went on), and each run's own window layouts then gave the
windows that it checked on release 1.1's final layout. Each seed ran as
``signoff run signoff/dfe_engine_ir_eco.toml --only drc --seed N -j 4``
with its own ``--out``, on the final layout of run 14. The release run's
GDS of that layout (run 16) holds the same shapes and cells, by KLayout's
layout comparison, and differs only in the dates that each cell records.

Every run ended in PASS on the deck's three items, with no violation and
only the markers of the rules that stock blocks break too.

::

   signoff run signoff/dfe_engine_ir_eco.toml --only drc --seed 16 -j 4 --out .../s16
   PASS  drc          3 of 3 items passed, 1272 s
           note: the deck ran on 50 of the die's 247 windows; --seed draws others

.. table:: DRC runs of release 1.1's final layout

   ===========================================  ===========  ===========
   Seeds                                        Violations   Result
   ===========================================  ===========  ===========
   plain draw (run 14)                          0            PASS
   9, 12, 16, 18, 24, 25, 31, 33, 34, 35        0            PASS
   42, 52, 55, 71, 80, 81, 88, 97, 101          0            PASS
   105, 106                                     0            PASS
   ===========================================  ===========  ===========

The first 19 seeds and the plain draw checked 236 of the 247 windows of
release 1.1's final layout. Two windows with cells, (0, 5) and (17, 11),
were still missing, and twelve more draws read on that layout found seeds
106 and 105 for them; a third, (2, 5), came up in none of those twelve.
With seeds 105 and 106 the deck has checked 238 windows. Nine were never
checked in any run: the four of the keep-out, the four that lie wholly
over a register file, which no draw on either layout reached, and (2, 5),
beside the middle input register file, which holds cells but was not
drawn by any of the seeds tried.

No error was found, so nothing in the flow changed. The runs took 18 to 75
minutes each, the longer ones beside the release run. Seven of them ran at
once during the first release attempt, whose block configuration then lost
a router process for want of memory (run 16).
