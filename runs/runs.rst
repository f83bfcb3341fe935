====================
dfe_engine run table
====================

Every run that decided something is listed below, with a record of its own.
Timing is setup at SS in ``func`` with 5% on-chip variation and the
specification's uncertainty, estimated from placement unless the stage says
otherwise. Overflow is the global router's estimate in tracks.

.. table:: Runs

   ===  ==========================  ==============  ========  ========  =========  ========  =========  ==========
   Run  Record                      Stage reached   WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC count  Area (um2)
   ===  ==========================  ==============  ========  ========  =========  ========  =========  ==========
   1    first synthesis, tap count  synthesis       -107      n/a       n/a        n/a       n/a        10,531
   2    first placement             placement       +29.9     0         not run    2         not run    11,702
   3    first routed layout         whole sign-off  +22.1     0         +7.0       1         0          12,381
   4    register-file power views   power and IR    +22.1     0         +7.0       1         0          12,381
   5    whole sign-off, pass        whole sign-off  +22.1     0         +7.0       1         0          12,381
   6    frozen RTL, sign-off        whole sign-off  +22.2     0         +7.1       13        0          12,300
   7    drop ECO                    whole sign-off  +22.0     0         +5.9       13        0          12,300
   8    hold margin of 20 ps        detailed route  +14.0     0         +12.9      not read  0          12,624
   9    hold margin, sign-off       whole sign-off  +26.7     0         +18.4      11        0          12,900
   10   drop ECO, straps and vias   whole sign-off  +26.7     0         +17.4      11        0          12,900
   11   release 1.0, clean clone    release runs    +26.7     0         +17.4      11        0          12,900
   12   hold cells of release 1.0   measurement     +26.7     0         +18.4      11        0          12,900
   13A  dont-use list, margins      detailed route  +2.2      0         +0.9       not read  0          12,051
   13B  restitch, routed repair     whole sign-off  +24.9     0         +13.0      14        0          11,879
   13C  SI pins' hold exception     detailed route  +23.0     0         +15.9      24        0          11,958
   14   release 1.1 layout          whole sign-off  +28.4     0         +15.3      24        0          11,844
   15   DRC windows by seed         DRC             +27.1     0         +14.7      24        0          11,844
   16   release 1.1, clean clone    release runs    +28.4     0         +15.3      24        0          11,844
   17A  spares, revision fields     whole sign-off  +21.6     0         +16.4      6         0          12,075
   17B  open tie cells beside pair  whole sign-off  +28.8     0         +16.2      3         0          12,042
   18   metal-only revision 1.2.1   whole sign-off  +28.8     0         +16.2      3         0          12,042
   19   release 1.2, clean clone    release runs    +28.7     0         +16.2      3         0          12,042
   20   release 1.2.1, clean clone  release runs    +28.7     0         +16.2      3         0          12,042
   21   timing at a 1.1 GHz grade   measurement     -63.6     -25,673   +12.3      not read  not run    12,032
   22   release 1.3 layout          sign-off parts  +34.7     0         +10.1      8         0          12,032
   23   release 1.3, clean clone    release runs    +34.7     0         +10.1      8         0          12,032
   24   release 1.4 layout          whole sign-off  +26.4     0         +12.3      2         0          11,989
   25   release 1.4, clean clone    release runs    +26.4     0         +12.3      2         0          11,989
   ===  ==========================  ==============  ========  ========  =========  ========  =========  ==========

The WNS of run 1 is the synthesis tool's layout estimate, not a timed
layout, and run 3's figures are the sign-off command's (setup at SS, hold at
FF, extracted parasitics), and run 4 is run 3's layout with the power and
IR checks run again. Run 8's figures are the flow's own, after extraction.
Run 9 signs off the routed layout with the block's configuration, and run
10 the drop ECO's layout with its own, which failed only its frozen check,
on the list of moved cells. Run 11 is the release run of both
configurations from a clean checkout. Run 12 measures run 9's layout. Runs
13A and 13C give the flow's own figures after extraction, and run 13B the
sign-off of its routed layout with the block's configuration, which failed
only its record check. Runs 14 and 16 give the routed layout's figures, and
run 15 the final layout's, which its DRC runs judged. Run 17A gives the routed layout's figures from the block configuration,
which failed only its record check, and runs 17B and 18 the final and the
revision's layouts from the drop ECO's and the revision's configurations.
Runs 19 and 20 give the routed layout's figures, the same in both. Run 21
gives the flow timer's figures for the routed layout of release 1.3 at 909 ps
(TNS in ps, hold at FF). Runs 22 and 23 give the sign-off setup of the
routed layout and the hold of the final layout, which is the lower, and the
global router's last overflow. Run 24 gives the sign-off setup of the
routed layout and the hold of both layouts, the same to 0.1 ps, and run 25
the same figures from a clean clone.
Area counts standard cells and macros. The sign-off command's own record is
``runs/signoff.csv``.
