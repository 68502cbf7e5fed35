Routing 16: the head's RTL, the partitions
==========================================

The lane and the manager were built from synthesis, 6 threads a stage, in
the working tree, with the stages of ``make signoff`` run by hand so that
the second stepping's lane could start as soon as the base lane was done.
The RTL is that of rate-chunks-1 (f8b98f7), laid out for the first time.
The lane's tree stage ran at 88dd2a0 and its stages from the ECO on at
bbf010c. The manager's stages ran at 88dd2a0 and again at bbf010c, and
gave the same files each time: its tree stage's database equalled that of
an earlier build at f7e33c8 byte for byte, so its route stages were taken
as built, and its trim and ECO rewrote the same databases. Each level's
sign-off ran with ``--record``. The second stepping's lane, the top, the
second stepping's top, the XOR, flat timing, the level checks, the hand-off
views and the release bars had not finished when this was recorded. The
top's first build stopped at its trim stage, whose session asked the
partition views for TT, which the top's views lack; from 0347dbd the trim
loads TT only where every view has it. The second stepping's lane was
edited and routed on the new base lane (one DRT-1231 retry); its sign-off
was started by hand before the patched sources that ``make -f
flow/respin.mk synth`` writes existed, so its design check failed on the
missing files, and the run had not finished at the stop.

=====================  =================================  ==========================
Run                    Sign-off                           Release bar
=====================  =================================  ==========================
``pme_lane``           **PASS**, 28 passed                not run
``pme_manager``        **PASS**, 28 passed                not run
=====================  =================================  ==========================

==========================  ==========  ==========
Figure                      Lane        Manager
==========================  ==========  ==========
setup, func, SS             +3.4 ps     +22.3 ps
hold, worst corner (FF)     +2.4 ps     +8.2 ps
clock slew at TT, worst     58.3 ps     50.6 ps
synthesized cells           30,300      20,641
cell area, um2              5,852       3,802
power, workload, SS         34.7 mW     48.2 mW
drop, worse rail            0.83%       0.82%
mutants, all / control      28 / 20     28 / 19
==========================  ==========  ==========

The lane's clock slew
---------------------

At f7e33c8 the lane failed the clock slew check at TT::

    pme_lane:clocks:slew/func/TT: 64.559 ps (at most 60), u_compare.copy[2][74]$_DFFE_PP_/CLK; 3 of 6976 pins over

The three pins sit on ``clkbuf_leaf_27_clk_regs``, whose 20 pins spread
over 84.2 by 14.3 um: the tree builder's cluster and eight spare flops that
joined it as the nearest free-running leaf. On the tree stage's placement
parasitics they read 64.4 ps at TT and 76.6 ps at SS. The tree stage now
splits such a leaf (``split_slow_leaves``, on for the lane at 60 ps at SS)
into groups within the cluster diameter, each on a copy of the leaf buffer
at its centre, with a group of spare flops alone joined to the nearest
working group::

    Clock leaf clkbuf_leaf_27_clk_regs: 74.6 ps at ss over 20 pins, split in 2
    Clock leaves: 1 over 60.0 ps at ss, 1 copies added, now at most 55.3 ps

The worst leaf after the tree stage read 50.7 ps at TT on placement
parasitics. The routed trim, which now keeps a swap to a slower threshold
only where the clock pins behind it stay within 55 ps at TT, held none of
its 156 swaps. On the routed extraction, though, the leaf
``clkbuf_leaf_5_clk_regs`` read 60.2 ps at TT (49.0 ps on the tree stage's
estimate and 59.5 ps at SS, under the split's bound): three spare flops
hang 40 um north of its buffer. A split would not have served either,
since its spare flops would join its one working group again.

The ECO now reads TT where a level bounds its clock pins' slew there, and
gives a clock buffer over the bound the first stronger master that brings
its pins within it. Three tries on the same trimmed database:

=========================  ==========================================  =========================
ECO                        Change                                      Result
=========================  ==========================================  =========================
bound 57.5 ps (085fe69's   BUFx8 L to BUFx12 L, 60.4 to 55.5 ps,       26 router violations
first form)                placed and routed                           (shorts on M2 and M3 along
                                                                       the rerouted leaf) after
                                                                       two retries; stage failed
bound 58.5 ps (085fe69)    BUFx8 L to SL, 60.4 to 58.3 ps, swapped     sign-off FAIL: both of the
                           after the incremental route started         buffer's nets open
                                                                       (routing, lvs, parasitics)
bound 58.5 ps (bbf010c)    the same swap before the incremental        sign-off PASS, 58.291 ps at
                           route                                       ``spare_9_17/CLK``
=========================  ==========================================  =========================

From the passing run::

    PASS  slew/func/TT: 58.291 ps (at most 60), spare_9_17/CLK; 0 of 6976 pins over

The margin is 1.7 ps. The root of the last miss, a spare flop's leaf chosen
by the nearest buffer rather than by the leaf's own pins, is not mended in
the tree stage.

The record
----------

At f7e33c8 the record check failed at the lane and the respin lane, whose
recorded figures were route-14's (b4131d5): synthesized cells 30,300
against 29,037, cell area 5,851.4 against 5,543.2 um2 and timed endpoints
30,316 against 28,904, each more than 2% over. The lane's RTL gained the
early read of the ring and its readiness terms since route-14. The
sign-off runs above rewrote the lane's and the manager's rows of
``runs/signoff.csv``; the respin lane's rows are rewritten by its own
sign-off run.

Stage times
-----------

Lane, 6 threads: synthesis to placement 6 minutes, the tree stage 57
minutes, global route 3, detailed route 41, trim 8, the ECO 32 with TT
loaded (its 24 setup rounds), final, GDS and views 3. Lane sign-off at
``-j 4``: 28 minutes; manager sign-off: about 15 minutes.
