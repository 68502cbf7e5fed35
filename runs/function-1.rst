Function checks 1
=================

``signoff run signoff/pme_top.toml --only bench`` at commit c272d49, with the
testbench as it then stood, passed 13 of its 15 items in 112 s and measured
``bench_values_bytes_per_cycle`` at 64. Two runs failed::

    fail run/test=reset_both: BENCH FAIL an offsets beat was accepted while CTRL.ENABLE is 0
    fail run/test=reset_cdc: BENCH FAIL CTRL reads 0x00000010 in the first access after rst_n

In reset_both the testbench drives random traffic before the first reset and
its record of CTRL.ENABLE lags the register, which is 1. In reset_cdc, sweep 2
asserts both resets at once 0.05 ns into a CTRL write and keeps ``psel`` and
``penable`` high through ``presetn``. The APB side, once out of reset, sees an
access in progress and carries it out, so CTRL holds the written slot. The
interface specification did not say what a transfer held through ``presetn``
does.

The mutation check could not start at either partition. It first runs every
testbench run on the RTL as Yosys reads it, with no mutant in. At pme_lane,
run patterns then failed in the collector's check that ``res_last`` comes on
the bit its count expects, so the lane as Yosys reads it does not behave as
the RTL simulates. At pme_manager, run reset_both stopped as above.

The lane's mismatch came from one line of ``pme_lane_results``, which wrote
a 2-bit entry of the tail word through a variable part-select. Yosys writes
that as a select at a negative offset, and Verilator evaluates such a select
as if its offset were 0, so entries 1 to 7 of every tail word were written as
zero. Run side by side, the RTL and the Yosys-read lane first differed at
10.059 us in lane 2 (``tail_word`` 0101 against 0001); Icarus simulates the
same Yosys output correctly, so the synthesized lane was never wrong. The
entries now have decoded enables, which Yosys proves equal to the old module,
and the two readings of the lane agree in all eleven runs (commit 6571e70).

With run reset_both left out of a trial copy of the design file, the lane
level then got past the check's first step and caught 24 of 30 mutants, below
the 85% bar, with 7 survivors. Those survivors have not been answered by
tests yet, and the mutation check stays pending until run reset_both passes.

The finished testbench passes all eleven runs at every level (seeds 1 to 40
too), so both pending rows on the bench went. Its first version inlined every
task call and took 18 minutes to compile; the APB master and the case pass now
each run in one process, and a build takes about 40 s. The mutation check then
ran at every level (``--only bench,mutants -j 4``):

=============  ==========  ======================================  ==========
Level          Caught      Survivors                               Time
=============  ==========  ======================================  ==========
pme_lane       24 of 30    7, in the lane's fetcher, bank count,   423 s
                           one compare bit and the limit window
pme_manager    over bars   3                                       214 s
pme_top        over bars   4 (three in the lane, one in the APB    648 s
                           side's reset synchronizer)
=============  ==========  ======================================  ==========

The lane's result stays pending until its survivors get directed tests.

Directed tests for the survivors
--------------------------------

At commit 50ffd97 the cases gained rows that straddle every compare offset at
the row's end, long rows with chained literals, offsets across every power of
two, and a sweep of the compare grid bit by bit; the workload run fails below
99% of 64 bytes per cycle, and run basic ends by rewriting a slot that every
lane holds. Each change was seen to catch its mutant in a mutated copy of the
RTL before the official runs:

=============  ==========  ============  ===============================
Level          All         Control       Out folder
=============  ==========  ============  ===============================
pme_lane       27 of 30    20 of 20      ``build/tb_dev/so_lane2``
pme_manager    28 of 30    20 of 20      ``build/tb_dev/so_manager``
pme_top        29 of 30    20 of 20      ``build/tb_dev/so_top``
=============  ==========  ============  ===============================

Six survivors have no test, because we found no input that shows them at the
ports:

* lane ``bank_restored[3]`` stuck at 0 frees the previous bank one 8-byte
  step early, after the fetcher has already read it;
* the lane fetcher's ``in_use`` guard never acts, since a ring write lands one
  cycle after the read that claimed its slot (a probe over all runs saw about
  50,000 writes, and a miter of the fetch unit alone differs only when the
  release pointer moves backwards, which the sequencer never does);
* lane ``last_batch`` stuck loses a shared half-line that 3-cycle rows never
  need within their 4-cycle budget;
* the manager's ``!load_busy`` in ``reread_now`` is redundant during a
  pattern load (a probe saw 6,437 load cycles and no reread wanted);
* the manager's inverted ``!spill_move1`` costs one stall at beat 64 of the
  workload (63.984 bytes per cycle), inside the 1% allowance; this rests on
  reading the RTL only;
* the top's ``u_core_reset_apb.meta`` stuck at 1 moves the APB side's view of
  the core's reset by one ``pclk`` edge, where the specification leaves the
  outcome free.
