====================
dfe_engine run table
====================

Every run that decided something is listed below, with a record of its own.
Timing is setup at SS in ``func`` with 5% on-chip variation and the
specification's uncertainty, estimated from placement unless the stage says
otherwise. Overflow is the global router's estimate in tracks.

.. table:: Runs

   ===  ==========================  =============  ========  ===  =========  ========  =========  ==========
   Run  Record                      Stage reached  WNS (ps)  TNS  Hold (ps)  Overflow  DRC count  Area (um2)
   ===  ==========================  =============  ========  ===  =========  ========  =========  ==========
   1    first synthesis, tap count  synthesis      -107      n/a  n/a        n/a       n/a        10,531
   2    first placement             placement      +29.9     0    not run    2         not run    11,702
   ===  ==========================  =============  ========  ===  =========  ========  =========  ==========

The WNS of run 1 is the synthesis tool's layout estimate, not a timed
layout. Area counts standard cells and macros.
