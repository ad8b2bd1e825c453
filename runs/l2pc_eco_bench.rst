Release 1.1 testbench on the patched slice
==========================================

The testbench patch of release 1.1 (``eco/tb.patch``) adds eight runs on
write errors during a flush. They were run with the eleven runs of 1.0 on
the patched RTL (``eco/rtl.patch``), in the simulator with
``make bench-runs BENCH_DESIGN=designs/l2pc_top_eco.json`` and in sign-off
with ``--only lock,design,bench`` and ``--only coverage,mutants`` on
``signoff/l2pc_top_eco.toml`` (``lock,design,bench`` also on
``signoff/l2pc_slice_eco.toml``). The new runs were also run on the RTL of
1.0, which leaves a line clean and lost after its flush write fails, so
every run that expects the line to be kept must fail there.

Results
-------

============================== ============ ============ ============
run                            1.0 RTL,     1.1 RTL,     1.1 RTL,
                               simulator    simulator    sign-off
============================== ============ ============ ============
``flush_write_error``          FAIL         PASS         PASS
``flush_all_errors``           FAIL         PASS         PASS
``evict_write_error``          FAIL         PASS         PASS
``redirty_install_same_set``   FAIL         PASS         PASS
``redirty_miss``               FAIL         PASS         PASS
``flush_late_dirty``           PASS         PASS         PASS
``redirty_all_slots``          FAIL         PASS         PASS
``redirty_reset``              PASS         PASS         PASS
``flush_pass_start_write``     FAIL         PASS         PASS
``flush_drop_raise``           PASS         PASS         PASS
``flush_core_reset_regs``      PASS         PASS         PASS
``flush_cfg_reset``            FAIL         PASS         PASS
``flush_idle_time``            FAIL         PASS         PASS
``redirty_walk_leaves_set``    FAIL         PASS         PASS
``abandoned_flush``            FAIL         PASS         PASS
eleven runs of 1.0             PASS         PASS         PASS
============================== ============ ============ ============

The last seven cases were added later for the review findings (see Cases
for the review findings). Their sign-off column is the run ``write_errors``
of ``signoff run signoff/l2pc_slice_eco.toml --only lock,design,bench`` and
of the same for ``signoff/l2pc_top_eco.toml``. Their simulator columns come
from ``make bench-runs`` with each case's name in ``BENCH_RUNS``, on the
patched RTL and on a design description that names ``rtl/`` instead.

``flush_late_dirty`` and ``redirty_reset`` pass on 1.0 as they should,
because 1.0's walk always looks for the lowest dirty set and a reset drops
the line either way. On 1.0 the others fail where the kept line is
expected back, for example:

.. code-block:: text

   bench flush_write_error: FAIL
   cycle 911: second flush: 0 lines written, expected 1
   bench redirty_install_same_set: FAIL
   cycle 15302: a write error -10 or more cycles after the fill's data lost the line, expected from 2 on

The check case ``flush-write-lost`` keeps the first of these as a bad input.

Error-free figures on the patched RTL are those of 1.0:

================================ ========= =================
figure                           1.0       1.1 (sign-off)
================================ ========= =================
``hit_latency_cycles``           9         9
``port_requests_per_cycle``      4.0       4.0
``slice_requests_per_cycle``     1.0       1.0
``miss_interval_cycles``         25        25 at 10 entries
``fill_round_trip_cycles``       250       250
``workload_cycles``              7,664     7,664
================================ ========= =================

The nineteen runs take 14.5 s in sign-off's simulator, against 8.4 s for
the eleven of 1.0. Coverage is 99.5% of lines (1,312 of 1,318) and 99.1%
of branches (460 of 464). The new branch left open is the writeback
buffer's wait for an earlier unmarked write of its line, which 1.0 did not
reach either. Mutants are caught 29 of 30 and 19 of 20 in control logic.

Failures
--------

Both ECO configurations fail ``design`` on the run count:

.. code-block:: text

   FAIL  design       13 of 14 items passed
         fail bench/runs: 19 runs (at most 12)

Sign-off allows twelve runs a bench, and the eight new runs join eleven.
``bench`` itself passes all nineteen (23 of 23 items at the top). An
``[[extra_bench]]`` would pass ``design``, but its runs count only for
coverage and mutants and not at a release, so it was not used.

In the simulator, the 1.0 run ``replacement`` failed on seed 1, with the
1.0 bench on the 1.0 RTL as well:

.. code-block:: text

   cycle 7356: slice 3: line 1e2006589 hit, which no choice of victims in the specification explains

Slice 3 installed that line at cycle 7033 as its one-in-32 policy-1 fill at
2 (the slice's count at 0), but the model's last guess had it at 3. The
model advanced its count of policy-1 fills whenever any live guess
predicted a miss, also on accesses that hit, so at cycles 3294 and 3700 it
counted a fill that the slice never made and kept the wrong phase. The
count now moves only on a real miss. The run passes in sign-off and, on
seeds 1 to 3, in the simulator. Its sign-off figure is unchanged (366
handshakes).

Cases for the review findings
-----------------------------

Seven cases cover the review findings F2, F5, F11, F12, F13 and F16 and
the trace of the message model that had no run. They are parts of
``write_errors``, after the first eight, and each also runs alone.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - case
     - finding
     - what it checks at the ports
   * - ``flush_pass_start_write``
     - F2
     - An install into set 0 of slice 0 is let go at offsets 0 to 16 from
       the start of the write of ``CTRL.FLUSH``. In the round whose install
       reaches stage 4 as the pass starts, the pass writes the line and a
       second pass follows. Every line is in DRAM at ``FLUSH_DONE``, and the
       next flush writes only what was left dirty.
   * - ``flush_drop_raise``
     - F5
     - With every write held, the walk stops inside set 30 of slice 2.
       ``CTRL.FLUSH`` is dropped, the line of set 5 (way 0) is updated, and
       the flush is set again. The new flush writes set 5 before the rest of
       set 30 and set 40, ``FLUSH_DONE`` reads 0 right after the write of 1,
       and at ``FLUSH_DONE`` every line holds its data in DRAM.
   * - ``flush_core_reset_regs``
     - F11
     - A core reset alone with a flush's writes open. Read right after it,
       ``CTRL.FLUSH``, ``FLUSH_DONE``, ``RD_ERR_COUNT``, ``WR_ERR_COUNT`` and
       the line registers are 0 (all were set before). ``FLUSH_DONE`` stays
       0 over twelve reads until ``CTRL.FLUSH`` is written, that flush writes
       nothing, and a later one writes the new updates.
   * - ``flush_cfg_reset``
     - F12
     - A register-port reset alone while every write of the flush is open,
       one of them failing. ``FLUSH_DONE`` rises with no new write of
       ``CTRL``, which still reads 1, ``WINDOW`` and the error registers keep
       their values, and the next flush writes the kept line.
   * - ``flush_idle_time``
     - F13
     - On an idle block, ``STATUS`` read 71 or 72 core cycles after the
       write of ``CTRL.FLUSH`` shows ``FLUSH_DONE`` at 0, and read 77 cycles
       after it at 1, with an empty cache and with clean lines cached. Nine
       lines of slice 3 in three sets, dirtied in reverse, are written in
       set and way order, each once.
   * - ``redirty_walk_leaves_set``
     - F16
     - The flush write of the line alone in set 40 of slice 0 fails, and an
       install behind the walk sends it round again. The error is let go at
       offsets 13 to 21 from the second pass's write of the install. Up to
       offset 16 the pass writes the line again. From offset 17, where the
       walk leaves set 40 on the old summary, the line is left dirty with
       the old data in DRAM, ``WR_ERR_COUNT`` has risen by one, and the next
       flush writes it.
   * - ``abandoned_flush``
     - model
     - The trace of the protocol models, section Release 1.1, on page
       ``0x000``, with the held write answered with SLVERR at offsets 2 to
       20 from the start of the second write of ``CTRL.FLUSH``. In every
       round the count at ``FLUSH_DONE`` is the one read before that write
       plus one. Early errors are written by the new flush. Once the walk
       has left set 0, the line is dirty at ``FLUSH_DONE`` with DRAM holding
       the data from before step 1, and a full round writes it. The case
       asks for both outcomes within the sweep.

No case reads a signal inside the design, because sign-off's design check
fails a bench that does (``bench/inside``). A first version, which confirmed
its sweeps with a probe of slice 0's walk, failed it with 21 such places.
Each sweep now shows its hit at the ports:

- ``flush_pass_start_write`` has a marker in set 1 whose first write fails.
  It is dirty again behind the walk, so only a second pass writes it again
  in the same flush. An install one cycle early comes before the pass (one
  pass), and one a cycle late finds the walk leaving set 0 and is written in
  the second pass. Only the cycle in which the pass starts gives the line in
  the first pass of two, and the case fails if no offset gives it. The
  rounds must also come in that order.
- ``redirty_walk_leaves_set`` starts every round from a core reset, so that
  the install is always in way 0. A step that finds way 7 goes to the next
  set a cycle sooner, which made a first sweep skip set 40. The spacing of
  the two passes' writes must be the same in every round, and the error
  comes a cycle later at each offset, so the first offset that leaves the
  line dirty is the cycle in which the walk leaves set 40. The case fails
  unless the sweep crosses it.
- ``flush_idle_time`` cannot see single core cycles through the register
  port, which resolves about one ``cfg_clk`` period. Each idle flush reads
  ``STATUS`` once, 12 to 15 ``cfg_clk`` cycles after the write, and the
  case takes the distance between the two requests in core cycles, since
  both accesses are performed equally late after their requests. The reads
  place the rise after 71 or 72 cycles and by 77, against 73 in the
  specification.

A copy of the bench with probes of slice 0 and of the top's ``ctrl_flush``
and ``flush_done`` (on the patched RTL only, not committed) agreed in the
simulator. The install of offset 11 reached stage 4 in the cycle the pass
started, the re-dirty of offset 17 met the walk at set 40 as it moved on to
set 41, the first dirty round of ``abandoned_flush`` (offset 13) met the
walk leaving set 0, and all eight idle flushes took 73 cycles from
``ctrl_flush`` to ``flush_done``.

Register writes land one ``cfg_clk`` cycle apart in the two simulators. The
register driver raises ``reg_req`` on the ``cfg_clk`` edge at which the
bridge samples it. The simulator gives the bridge the old value there and
sign-off's simulator the new one, so an aim taken from the start of a
register write comes about six core cycles sooner in sign-off:

========================================== ========== ==========
offset                                     simulator  sign-off
========================================== ========== ==========
pass start (``flush_pass_start_write``)    11         5
first dirty round (``abandoned_flush``)    13         7
========================================== ========== ==========

The sweeps cover both. The driver was left as it is, because the earlier
runs were measured with it. The aim of ``redirty_walk_leaves_set``, which
is taken from DRAM traffic (offset 17), and the distances of
``flush_idle_time`` are the same in both.

Each new case was also run on a bad input, and failed:

.. list-table::
   :header-rows: 1
   :widths: 22 33 45

   * - case
     - bad input
     - first message
   * - ``flush_pass_start_write``
     - patched RTL with again cleared at every pass start
     - no install landed in the cycle the pass started (written in the
       first pass of two)
   * - ``flush_drop_raise``
     - patched RTL whose walk keeps its pointer while ``CTRL.FLUSH`` is 0
     - line 054004144 of set 40 written before set 5 after the flush was
       set again
   * - ``flush_core_reset_regs``
     - ``CTRL.FLUSH`` not cleared by the core reset
     - register 0004 (CTRL right after a core reset during a flush) reads
       00000001, expected 00000000
   * - ``flush_cfg_reset``
     - RTL of 1.0
     - flush after a register-port reset: 0 lines written, expected 1
   * - ``flush_idle_time``
     - RTL of 1.0
     - empty cache: FLUSH_DONE read as 1 66 cycles after the write of
       CTRL.FLUSH, expected after 73
   * - ``redirty_walk_leaves_set``
     - patched RTL in which a re-dirty sets again
     - the sweep from 13 to 21 did not cross the cycle the walk leaves set 40
   * - ``abandoned_flush``
     - RTL of 1.0
     - round after an error 2 cycles after the start of the write of
       CTRL.FLUSH: 0 lines written, expected 1

``flush_pass_start_write`` and ``redirty_walk_leaves_set`` fail on 1.0's RTL
as well, where the failed writes are lost. ``flush_drop_raise`` and
``flush_core_reset_regs`` pass there, since 1.0 behaves the same at the
ports. The check case ``flush-write-lost`` still builds the bench on 1.0's
RTL and gets its message.

The seven cases add about 56,000 cycles to ``write_errors``. The sign-off
figures are from the slice's configuration, and a later run of the same
gave 9.8 s and 18.7 s, so they move with the machine's load:

============================== ========== ==========
``write_errors``               before     after
============================== ========== ==========
cycles                         65,000     121,000
simulator                      2.9 s      3.4 s
sign-off's simulator           7.1 s      10.7 s
sign-off, ``rtl_simulation_s`` 18.2 s     19.9 s
============================== ========== ==========

Checks made outside the runs
----------------------------

Each mechanism of the plan review was also broken by hand in a copy of the
patched RTL, and the run named below failed:

========================================================== ==============================
change                                                     run that failed
========================================================== ==============================
a marked slot still matches its line (E3)                  ``redirty_miss``
a fill goes ahead of a waiting re-dirty (E5)               ``redirty_install_same_set``
a dirty write in the walk's own set does not restart (E2)  ``flush_late_dirty``
a dirty write after the pass does not restart (E2)         ``flush_late_dirty``
each flush step looks from way 0                           ``redirty_all_slots``
========================================================== ==============================

Not checked
-----------

Of the new cases, ``flush_pass_start_write`` lands only a late install at
the pass start, not a buffered update or a re-dirty, and only at the first
pass of a flush. ``flush_idle_time`` places ``FLUSH_DONE`` at the ports
only between 71 and 77 cycles, and the exact 73 rests on the probe copy.
``flush_core_reset_regs`` does not write ``CTRL.FLUSH`` during the line
sweep after the reset.

The runs see the slice only at the ports. Where a fill and an error meet,
the outcome turns on cycles inside the slice, so ``redirty_install_same_set``
holds the measured boundary. A write response reaches the slice 3 cycles
after its B beat and a fill starts 6 cycles after its R beat, so an error up
to 1 cycle after the fill's data keeps the line and one from 2 cycles on
loses it. Ten slots
marked at the same time cannot be made from the ports, because B beats
arrive one a cycle and each re-dirty takes the next issue slot. In
``redirty_all_slots`` all ten slots hold failing flush writes, and at most
four were marked at once. The two surviving mutants are those of 1.0: an
inverted clock at one target slot's clock gate, which is written and read
hundreds of cycles apart, and a lost reset of ``s3_flush``, whose input is
0 from the first cycle of reset. Neither shows at a port. The ECO's
netlists do not exist yet, so gate-level simulation was not run.
