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
0 from the first cycle of reset. Neither shows at a port. When these runs
were made the ECO's netlists did not exist yet. Gate-level simulation of
them is sign-off's ``gatesim`` check, which passed in the run of record
(``l2pc_signoff_record_11.rst``).

Second mutant draw
------------------

Sign-off draws its mutants from the text of each expression, and
``--seed 2`` draws another thirty over all modules and twenty in control
logic. We ran that draw on the patched RTL with the bench of commit
``797d1c3``, with ``--only lock,design,bench,mutants --seed 2 -j 4`` on
both ECO configurations (runs ``top-mut-seed2`` and ``slice-mut-seed2``).
The top's draw fell below the bar over all modules:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1696 s
         fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)

The slice's draw, which covers only the slice's modules, caught 25 of 30
(83.3%, two more set aside by rule) and 19 of 20 in control logic. Every
survivor lies in logic of 1.0.

Survivors
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 30 40 22

   * - draw
     - place
     - change
     - answer
   * - top 3
     - ``l2pc_merge.sv:191``
     - ``rsp_valid`` loses its reset
     - ``response_credits``
   * - top 10
     - ``l2pc_slice_rsp.sv:75``, slice 0
     - response credits count ``drain_ack`` inverted
     - ``response_credits``
   * - top 11
     - ``l2pc_clock_gate.sv:9``, slice 6
     - clock gate of entry 6, target 3 always open
     - ``full_miss_table``
   * - top 13
     - ``l2pc_pkg.sv:72``, slice 2
     - ``leader_b`` of the retry head with set bit 2 of the compare held at 0
     - ``handoff_policy``
   * - top 14
     - ``l2pc_slice_retry.sv:82``, slice 2
     - bit 34 (entry bit 20) of the third retry place inverted
     - ``full_miss_table``
   * - top 15
     - ``l2pc_regs.sv:83``
     - ``TARGET`` written on every access, reads included
     - ``target_registers``
   * - top 22
     - ``l2pc_rf_64x64.sv:14``, slice 4
     - write mask bit 24 of the re-reference file stuck at 0
     - none, see below
   * - top 25
     - ``l2pc_top_delay.sv:20``
     - reset value of slice 4's policy select for tenant 14 inverted
     - none, see below
   * - top 97
     - ``l2pc_top_arbiter.sv:28``
     - channel 0's merge arbiter moves its last winner on idle cycles
     - ``merge_round_robin``
   * - top 99
     - ``l2pc_slice_pipe.sv:783``, slice 4
     - response and policy event registers lose their reset
     - none, see below
   * - top 100
     - ``l2pc_miss_table.sv:213``, slice 2
     - merge condition of the entry's dirty bit inverted
     - ``full_miss_table``
   * - top 103
     - ``l2pc_miss_table.sv:245``, slice 6
     - entry 1, target 3 loaded on every merge into the entry
     - none, see below
   * - top 109
     - ``l2pc_regs.sv:98``
     - one tenant's ``TARGET`` written by a write of any ``TARGET``
     - ``target_registers``
   * - slice 3
     - ``l2pc_writeback.sv:276``
     - the line of a failed write taken from another slot
     - ``write_error_slots``
   * - slice 9
     - ``l2pc_pkg.sv:72``
     - ``leader_b`` of stage 4 with ``s4_set[3]`` held at 0
     - ``plain_set_insertion``
   * - slice 12
     - ``l2pc_slice.sv:83``
     - test-mode reset select ignores ``core_rst_n``
     - none, see below
   * - slice 14
     - ``l2pc_sram_64x256.sv:11``
     - tag SRAM write data bit 94 stuck at 1
     - none, see below
   * - slice 28
     - ``l2pc_rrip.sv:185``
     - way 7's value bit 1 held at 0 in a fill while the set has an invalid way
     - none, see below
   * - slice 99
     - ``l2pc_slice_pipe.sv:458``
     - ``sequence_state == SEQ_IDLE`` stuck at 1 in ``maintenance_ok``
     - none, see below

Top 97, 99, 100, 103 and 109 and slice 99 are in the control draw.

New cases
~~~~~~~~~

Seven cases were added as parts of ``write_errors``, after
``abandoned_flush``, and each also runs alone. All are checked at the ports
against the reference model or the register map.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - case
     - what it checks at the ports
   * - ``target_registers``
     - ``TARGET`` written from tenant 15 down, each read twice, then
       ``TARGET[0]`` written again and the others read. The registers run
       of 1.0 writes from tenant 0 up and reads once, which hides a write
       that also lands in tenant 15 and a read that writes.
   * - ``response_credits``
     - 24 hits a slice on all eight slices with every ``rsp_ready`` low for
       500 cycles, then all answered within 4,000 cycles. Then a lookup
       waiting on each channel when a core reset comes, so that
       ``rsp_valid`` must fall during the reset (the bench's own check).
   * - ``full_miss_table``
     - Eleven lookups on one channel fill slice 2's miss table and its retry
       queue, and two updates of a cached line follow, the second into the
       last retry place. The updated entries are read back, and the flush
       after must write exactly one line. Then ten lines of slice 6 with
       four lookups each, so that every target list is full while later
       requests pass stage 4.
   * - ``handoff_policy``
     - Tenant 0 at policy 0 (``POLICY[0]`` read back), ways 0 to 6 of set 24
       of slice 2 filled at 2, and a line handed a miss entry from the retry
       queue into way 7. The next miss must evict way 0, and the handed-off
       line stays cached.
   * - ``merge_round_robin``
     - Channels 1 and 2 filled and held, with slices 2 and 6 each queueing a
       response for them ahead of one for channel 0, and every channel let
       go in the same cycle. After slice 5 last won channel 0, slice 6 must
       answer first, and after slice 7, slice 2. Had the two responses not
       met, both rounds would give the same order.
   * - ``write_error_slots``
     - Ten dirty lines of slice 0 held in the ten writeback slots, with a
       different one failing in each of ten flushes. ``WR_ERR_LINE_LO`` and
       ``WR_ERR_LINE_HI`` must name the failing line.
   * - ``plain_set_insertion``
     - Tenant 0 at policy 0 by a miss in slice 5, eight lines into set 15 of
       slice 2, which leads for neither policy, then one more miss. Way 0
       must be the victim and way 1 must stay.

Each case was run alone in the simulator on a scratch copy of the patched
RTL with its mutant made by hand, and failed. A hand-made mutant sits in
the module, so it acts in every slice where the drawn one acts in one.
Which slot the drawn slice 3 maps to which is not given by the report, so
the copy reads slot 3's line for slot 1. Top 109 was made for tenant 15,
the only tenant that the registers run leaves hidden.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - case
     - mutant
     - first message
   * - ``target_registers``
     - top 15
     - register 0040 (TARGET[0], read 2 after the writes from tenant 15
       down) reads 00000000, expected 00000a00
   * - ``target_registers``
     - top 109
     - register 007c (TARGET[15], read 1 after the writes from tenant 15
       down) reads 00000a00, expected 00000ebf
   * - ``response_credits``
     - top 3
     - rsp_valid 1111 during core reset
   * - ``response_credits``
     - top 10
     - 128 requests still busy after 4000 cycles
   * - ``full_miss_table``
     - top 11
     - channel 0 tag ef: op 0 page 3202094ff answered status 0 ppn
       6e919c1d, expected status 0 ppn 28179396
   * - ``full_miss_table``
     - top 14
     - channel 2 tag bb: op 0 page 320000f02 answered status 0 ppn
       00ba55aa, expected status 0 ppn 00aa55aa
   * - ``full_miss_table``
     - top 100
     - flush after lookups behind a full miss table: 12 lines written,
       expected 1
   * - ``handoff_policy``
     - top 13
     - line that waited for an entry, after the next miss in its set: line
       0660600c7 read 2 times, expected 1
   * - ``merge_round_robin``
     - top 97
     - channel 0 after slice 5 won it: slice 2 answered at cycle 566 and
       slice 6 at 567, expected slice 6 first
   * - ``write_error_slots``
     - slice 3
     - register 001c (WR_ERR_LINE_LO with the write of the line in slot 1
       failing) reads 6a000669, expected 6a00022a
   * - ``plain_set_insertion``
     - slice 9
     - way 0, after the next miss in its set: line 06c020078 read 1 times,
       expected 2

``write_errors`` fails on each of the eleven copies as well. Those of top
14, top 100 and slice 3 already fail in earlier parts, because the copy
acts in every slice or slot. On the unmutated patched RTL every new case
passes, alone and in ``write_errors``.

Survivors that stay
~~~~~~~~~~~~~~~~~~~

No port can show the other eight, so they get no case:

- Top 22: the re-reference file holds the values in bits 0 to 15 of a row
  and the dirty bits in 16 to 23. Bits 24 to 63 are written only by the
  reset sweep and read by nothing, so a lost write of bit 24 changes no
  output.
- Top 25: only the value that slice 4's policy-select register holds
  during reset changes. It reloads from the policy unit in the first cycle
  after reset. The slice enters and leaves reset two cycles after that
  register, resets its own copy, and takes no request before its 64-cycle
  sweep is done.
- Top 99: ``pipe_respond`` and ``pol_valid`` load from stage-4 flags that
  the same reset clears, so from the second cycle of reset they hold 0 as
  they would with their reset, and the tag, channel and tenant beside them
  are read only behind them. The first cycle's response and policy event
  go to the slice's response unit, itself in reset, and to the policy
  unit, which has been in reset for two cycles.
- Top 103: slot 3 of entry 1 is loaded by every merge into the entry
  instead of only the third. Merges fill the slots in order and slot 3 is
  read only when the list holds four targets, so its last load is always
  the fourth target's.
- Slice 12: the change acts only with ``test_mode`` high, which the
  testbench ties low, as every functional run does. Scan shift is checked
  by the scan testbench outside sign-off.
- Slice 14: bit 30 of way 2's tag word is the top bit of the stored
  tenant, which nothing reads. The hit compare and the victim's tag use
  the tag bits and the valid bit only.
- Slice 28: the changed branch is taken only while the set has an invalid
  way. Ways fill lowest invalid first and become invalid only in the reset
  sweep, so way 7 is then invalid, and it takes its insertion value at its
  own fill.
- Slice 99: the stage-3 and stage-4 fill and flush flags in the same
  product already hold maintenance off for exactly the cycles in which the
  sequence is not idle (the gap and tag write of a fill, the gap of a flush
  step).

Figures
~~~~~~~

The runs before are those above, on commit ``797d1c3``. The runs after are
on commit ``6f6147b``, which holds all seven cases, with the same options
(``top-mut-seed2-after``, ``slice-mut-seed2-after``) and, for the default
draw, without ``--seed`` (``top-mut-default-after``,
``slice-mut-default-after``). Each of these ran ``lock``, ``design`` and
``bench`` as well, and passed ``design`` (14 of 14 items) and ``bench``
(every run, 16 items at the top and 15 at the slice). For the default draw
before, the README gives 93.3% and 90.0% for release 1.1 without naming the
configuration, and we did not run it again on commit ``797d1c3``. In
the default draw after, ``write_errors`` caught no mutant of the top and
two of the slice, both in parts of 1.1 that were there before (cycles 2,853
and 2,163). The other runs are unchanged, so each default draw gives
the same before and after. The top's two survivors are those of 1.0 (see
Not checked, above). The slice's are the unread bit 24 of the re-reference
file and the test-mode reset select, as in the second draw, and two in
control logic of the re-reference loop (``~cancel`` in ``near_write`` and
``|flush_candidate`` in ``next_pick_dirty``), which were not looked at
here. The slice's figures are the README's.

=================================== ============= =============
draw (configuration)                before        after
=================================== ============= =============
seed 2 (top), all modules           22 of 30      28 of 30
seed 2 (top), control logic         15 of 20      18 of 20
seed 2 (slice), all modules         25 of 30      27 of 30
seed 2 (slice), control logic       19 of 20      19 of 20
default (top), all modules          29 of 30      29 of 30
default (top), control logic        19 of 20      19 of 20
default (slice), all modules        28 of 30      28 of 30
default (slice), control logic      18 of 20      18 of 20
=================================== ============= =============

The bars are 85% over all modules (26 of 30) and 70% in control logic (14
of 20). The top's second draw now passes both, and the slice's passes with
one mutant to spare over all modules.

The seven cases add about 17,600 cycles to ``write_errors``. Its times in
sign-off's simulator move with the machine's load:

======================================= ============= =============
``write_errors``                        before        after
======================================= ============= =============
simulated time (top bench)              110 us        126 us
sign-off's simulator (top bench)        10.2 s        13.1 s
sign-off's simulator (slice bench)      10.6 s        15.0 s
one survivor's run, mutant check (top)  26.0 s        33.3 s
======================================= ============= =============

Not checked
~~~~~~~~~~~

The cases were run against hand-made copies of the mutants, not against
sign-off's own mutated netlist, which sign-off ran in the runs after. Top
13 and slice 9 rest on the one-in-32 count of policy-1 fills being 0 after
the reset that starts each part, and ``plain_set_insertion`` keeps every
policy-1 fill out of slice 2 for that reason. ``merge_round_robin`` sets
two orders in one channel with fixed slices and does not sweep the
arbiter's state. Coverage was not run again.
