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
eleven runs of 1.0             PASS         PASS         PASS
============================== ============ ============ ============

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
