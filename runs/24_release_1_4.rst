=====================================================
Run 24: release 1.4, core reset and BIST port repairs
=====================================================

Release 1.3 broke three rules of the interface at its ports, seen in
top-level simulation of its RTL with both ``SPECULATED_TAPS`` = 3 and 5:

* After a core reset in continuous traffic, block 0 began with two words
  from before the reset and lost the first word of the new epoch. The write
  pointer and write enable were released two ``dig_clk`` edges before the
  clock switch, which the same reset had cleared, let the input macros'
  write clock through, and the capture register ignored the core reset, so
  a word taken at the last reset edge was written at the first normal one.
* A core reset that met a register access before its acknowledge cleared
  the core's completion and read data while the register port still held
  its request. The core then carried out the old request again after the
  reset, and its completion acknowledged the host's next access with the
  old read data, or with 0. A reset after the acknowledge, with ``reg_req``
  still high, took ``reg_ack`` away and carried the write out twice.
* A BIST started while the output FIFO held words put a BIST pattern on the
  link as a data word, because ring entry 0 is also the BIST's read-data
  register and the link's port register kept loading from the ring.

The project's own ``reset_core`` run could not see the first fault: its
window of uncounted losses opened at the send time of the first word not
yet delivered, which could be a word from before the reset, and the model
failed a delivered word only if it was older than the last one delivered.
On release 1.3 the run delivered words 448 and 449, sent at 849.4 and
850.5 ns, after the release at 964.75 ns, and passed.

1 Repair
========

The repairs, at commit a7d5911, are:

* ``input_buffer``: the capture register's valid bit takes the core reset
  as well as the digitizer reset.
* ``clock_switch``: the functional side takes no reset. The core reset
  clears the select and the BIST side, so the functional side turns on
  within two ``dig_clk`` edges, during the reset.
* ``dfe_engine``, ``register_port``, ``register_file``: a reset
  synchronizer of the core reset in ``reg_clk``, whose asynchronously
  asserted stage the register port reads. The port lowers a request not yet
  acknowledged while the core is in reset and raises it again once the core
  is up and its completion has cleared. The core reset sets the core's
  completion flag, so the core starts no access until it has seen the
  request low. The request synchronizer and both read-data registers take
  no reset, and the read data change only at the next access.
* ``output_buffer``: the port register takes no ring word while the BIST
  holds the datapath, and still hands over the word that it holds.
* ``memory_bist``: the start synchronizer and its edge detector take no
  reset, so a start during a core reset is spent there and ignored.
* ``ID`` revision and IDCODE version 4, and ``EXPECTED_REVISION`` 4.

The search asked for by the repair, for every pointer released ahead of
its clock, every completion or read-data register that one domain's reset
clears while another relies on it, and every register the BIST shares
with a word in flight, read the RTL of the seven modules that cross
domains or take the BIST. It found the three causes above and the BIST
start synchronizer, which a core reset cleared so that a start arriving
during the reset was taken after it. The static crossing reason of the
BIST fail flags does not mention the core reset and was left as it is.

Two weaknesses were found by reasoning and are not covered by a run:

* The register port's request and acknowledge flops sample the core
  reset's asynchronously asserted stage, so an assertion near a
  ``reg_clk`` edge can leave them metastable for that cycle. Either value
  leads to an outcome that the interface allows (the access is
  acknowledged before the reset, or carried out again after it), and the
  fields and read data that they enable load the same values either way.
  No simulation shows metastability.
* A core reset pulse shorter than two ``clk`` cycles right after a BIST
  start can meet the start synchronizer, which now runs through the reset,
  while its input changes.

2 Testbench
===========

The epoch after a core reset now starts at the fifth ``dig_clk`` edge
after ``rst_n`` rises: a delivered data word sent before that edge fails,
and the window of uncounted losses closes a quarter period before it. The
helper that finds the next ``dig_clk`` edge rounded to the nearest edge
before it stepped, and could skip one; it now rounds down. Three checks
were added:

* ``reset_core``: six restarts in continuous traffic, ``rst_n`` rising at
  six phases of ``dig_clk``, with a word offered at every edge.
* ``reset_core``: a core reset swept across twelve ``CONTROL`` reads and
  six ``ID`` reads, each followed by a ``CONTROL`` write and its read-back,
  and four core resets while ``reg_req`` is held for eight ``reg_clk``
  cycles after a write's acknowledge. Every run also fails if ``reg_ack``
  rises while ``reg_req`` is 0 or falls while it is 1, but at a
  register-port reset.
* ``mbist``: a BIST started with ``mem_ready`` low and 60 to 110 words
  waiting, after which every word that leaves must be a word that the
  datapath wrote, in order, and no state word may leave. The run ends with
  five BISTs, each stopped by a core reset 0.6 ns long between two ``clk``
  edges, after which ``MBIST_STATUS`` and ``STATUS`` bit 1 read 0.

The sign-off command's lock, design and bench checks on release 1.3's RTL
(commit 6af03b1, revision 3) with this testbench:

::

   fail run/test=reset_core: BENCH FAIL 48 failures, first: block 0 word 0: digitizer word 448,
        captured at 849.383 ns, is older than the fifth dig_clk edge after the core reset (969.920 ns)
   fail run/test=mbist: BENCH FAIL 6 failures, first: data word 3 of 4 after the memory BIST started,
        markers 00000000, is no word that the datapath wrote, or is out of order

The ``reset_core`` log of that run also shows the register fault, for
example:

::

   FAIL read of address 01 across a core reset (rst_n low from 5065.070 ns) returns 00000000,
        neither 00000862 from before the reset nor 00000113 after it
   FAIL register CONTROL written after a read across a core reset reads 00000113, expected 00000840
   FAIL reg_ack fell while reg_req was still 1

On the repaired RTL all twelve runs pass, in 64 s of the bench check with
its build. The lock, design, bench, coverage and mutants checks pass:

::

   PASS  bench        18 of 18 items passed, 53 s
   PASS  coverage     3 of 3 items passed, 68 s
   PASS  mutants      2 of 2 items passed, 533 s
         note: survivor 110 (control): rtl/memory_bist.sv:146: u_equalizer.u_control.rst_sync_n stuck at 0
               as the condition of 'if (!rst_sync_n) begin', in the logic of u_memory_bist.check

Mutant 110 holds the BIST's compare of the output macros off for good, so
the BIST never reports an output macro's fault. Release 1.3's RTL, run
through the same mutants check with this testbench, drew no such mutant
and caught all its mutants: its draw differs from this one in two control
mutants, since the RTL changed. Only a faulty macro can show mutant 110,
and the bench has no way to plant one: the register files' models are
flattened into the mutated netlist under other names than the RTL's and
the gate netlist's, so a fault planted by name in one cannot be compiled
with the others. The five BISTs stopped by a core reset were added as a
try and do not catch it. It stays a listed miss. The same compare is
exercised on the final netlist by ``make check-mbist-final-fault``, which
ties a write data bit of the last output macro low and requires the BIST
to report it; that is not the mutant's run.

3 Layout
========

``make gds THREADS=8`` built synthesis, the layout through the drop ECO and
both GDS files in about 14 minutes. The first attempt stopped after the
clock tree:

::

   scan: chain from scan_in[3] reaches 0 scan pins after 71 flops

Placement repair had put a clock inverter (``CKINVDCx20``) on the scan
link from ``slicer[131]`` to ``ctle_delayed[422]``, and the restitch after
the tree took only buffers and inverters of the ``BUF``, ``HB`` and
``INV`` kinds as link cells. It now takes ``CKINV`` too (commit d982f9a),
and the second attempt ran through.

Synthesis gave 57,276 cells and 11,235 registers (57,268 in the sign-off
command's count). The stages' own figures:

::

   floorplan: die 180.414 x 129.060 um, core 176.094 x 124.740 um, utilization 51.1%
   spares: 42 groups, 2142 cells, farthest cell 22.1 um from a group
   placement: worst slack max 23.0
   global route, after repair: worst slack max 10.0, worst slack min 17.7
   detailed route, extracted: worst slack max 18.4, worst slack min 14.1
   ir eco: 78 of 84 clock buffers moved, 108 nets routed again
   ir eco: 281 strap pieces added (M7 1047.7 um, 52% of its tracks, M6 2167.0 um, 37% of its tracks)
   drop ECO, extracted: worst slack max 18.1, worst slack min 13.6

The global router's last overflow was 2 tracks on 2 gcell edges, all with
free tracks, and detailed routing ended with 0 violations. The ECO's list
of moved clock buffers was written to
``signoff/dfe_engine_ir_eco_moved.toml`` from this build.

4 Sign-off
==========

``make signoff SIGNOFF_FLAGS=--release`` then ran in the working checkout
on this build, at commit 73f98ae, whose sources equal the build's: the
sign-off command under the release bars on the block and drop ECO
configurations, then the own checks on both layouts. Before it, the
figures of the run record were written by runs with ``--record`` on the
checks that measure them, one for each configuration; the drop ECO's goals
check there could not read its drop goal, because the ir check was left
out of that run, as in release 1.3.

::

   sign-off command on dfe_engine, exit 0: SIGNOFF PASS dfe_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   sign-off command on dfe_engine_ir_eco, exit 0: SIGNOFF PASS dfe_engine_ir_eco: 31 passed; not applicable: antenna, levels, faults
   PASS  faults       10 of 10 items passed, 189 s                      (dfe_engine)
   PASS  frozen       5 of 5 items passed, 583 s                        (dfe_engine_ir_eco)
   PASS  rebuilt      1 of 1 items passed, 0 s                          (dfe_engine_ir_eco)
   PASS  record       17 of 17 items passed, 0 s                        (each configuration)

The ten planted faults still apply to the new RTL and are caught. The
drop ECO moved 78 clock buffers, each on the list written from this build.

.. table:: Sign-off figures of release 1.4 against release 1.3

   =========================  ==============  ==============  ==============
   Figure                     Release 1.3,    Release 1.4,    Release 1.4,
                              final (run 23)  routed          final
   =========================  ==============  ==============  ==============
   setup slack, SS, func      +34.7 ps        +26.4 ps        +26.2 ps
   setup slack, SS, shift     +449 ps         +452 ps         +449 ps
   hold slack, FF, func       +10.1 ps        +12.3 ps        +12.3 ps
   hold slack, FF, shift      +10.1 ps        +14.2 ps        +13.2 ps
   workload power, TT         53.547 mW       54.413 mW       54.437 mW
   worst rail's drop          1.49%           2.06%           1.48%
   cell area                  9,924.9 um2     9,882.0 um2     9,882.0 um2
   wire length                358,430 um      364,664 um      364,833 um
   synthesized cells          57,630          57,268          57,268
   placed cells               66,320          66,031          66,031
   exceptions, endpoints      57, 2,729       57, 2,747       57, 2,747
   =========================  ==============  ==============  ==============

Workload power rose by 0.89 mW over release 1.3, and is 0.46 mW under the
goal of 54.9 mW. The cause was not analysed; wire length rose by 1.8%.
The routed layout's VDD drop of 2.06% lies at a macro clock buffer near
the northeast output macro, against the limit of 2.4%, and the drop ECO
takes it to 1.48%.

All 27 own checks of ``make signoff`` passed on both layouts:

::

   pass  check-floorplan, check-floorplan-spare-fault, check-reset-x
   pass  check-scan-routed, check-scan-final, check-scan-spare-fault, check-spares-fault
   pass  check-skew-routed, check-skew, check-skew-fault, check-slvt-routed, check-slvt
   pass  check-ir-rails, check-ir-rails-fault, check-hold-cells-routed, check-hold-cells-fault
   pass  hold-breakdown, leakage, leakage-routed, handoff, check-handoff, check-handoff-fault
   pass  check-mbist-final, check-mbist-final-fault, check-mbist-final-fault-x
   pass  check-revision-fault, stimulus

Their figures:

::

   SCAN SHIFT PASS: 44 chains, 11213 flops, 424 cycles
   PASS  skew  corner slow: skew 18.0 ps over 10879 sinks, mean latency 219.9 ps, limit 80.0 ps
   PASS  skew  corner typical: skew 16.6 ps over 10879 sinks, mean latency 163.0 ps, limit 80.0 ps
   PASS  skew  corner fast: skew 16.0 ps over 10879 sinks, mean latency 130.9 ps, limit 80.0 ps
   PASS  slvt_share  7694 of 66031 cells are SLVT, 11.7%, limit 35.0%
   rail  before %   after %  after mV   x1.25 %
   VDD      2.065     1.485     10.39     1.856
   VSS      1.506     1.194      8.36     1.493
   PASS  hold_cells 2694 <= 10150
   leakage  total                      1.5831
   RUN test=mbist seed=1 revision=4 clk_period=1.0000 ns dig_period=1.0667 ns
   [5447.300 ns] memory BIST done, status 001, seen 1340.0 ns after the start
   BENCH PASS
   RUN test=mbist seed=1 revision=3 ... (check-revision-fault)
   [160.700 ns] FAIL register ID reads dfe00304, expected dfe00303

The routed layout's skew is 13.5, 12.6 and 12.5 ps at SS, TT and FF; the
drop ECO's moves of clock buffers add 3.5 to 4.5 ps. The SLVT share rose
from 8.9% to 11.7% and the hold cells from 2,560 to 2,694 against release
1.3. The integration notes take their figures from this run.

A continuous-integration run on a fresh clone of commit 73f98ae, with an
empty home folder, passed all nine steps in 16 minutes.
