Settle chain 2
==============

Record settle-chain-1 showed two kinds of 64-byte rows over the settle
bound: rows that start off the 32-byte grid, which touched three windows,
and pieces with three CHAIN segments, which spent four cycles in each of two
windows. This record covers the RTL mend (82b86e2, with the clock gates that
pay for its area) and the checks run on it. The layout is not part of it.

Mend
----

* The row load reads eight words from the word that holds the row's first
  byte, across up to three half-lines of the ring, and the fetcher counts
  the row's distances (bytes left, limit, room in the bank) from that word.
  A row of ``n`` bytes that starts ``o`` bytes into its word touches
  ``ceil((n + o) / 32)`` windows.
* The comparator array keeps copies of a piece's second and third CHAIN
  segments once a chain test reaches the third. A later window whose
  remaining starts lie in its first 16 offsets (8 with a fourth CHAIN
  segment) then tests the three CHAIN segments together in columns 0 to 7,
  one cycle for each eight starts.

A first try loaded the next four segments into the four column groups from
a four-port read of the segment store. It met the bound but took the
synthesized lane from 4,190 to 4,842 um2, 52.2% of the frozen outline
against the plan's 46%. Of that, the row load's third half-line took about
180 um2 and the group test about 470 um2. The group test was then rebuilt
on captured copies, which need no extra read port, and the saved window and
the fetcher's row records moved from enable multiplexers to clock gates.
The saved window now loads in every step of a head search, which is known
early, because it is read only after a chain test has started from one.

========================================  =========  =========  =========
Synthesized lane (flow/synth.tcl)         b4131d5    first try  82b86e2
========================================  =========  =========  =========
cells                                     29,042     35,726     30,081
area, um2                                 4,190      4,842      4,340
utilization at floorplan (plan 46%)       45.7%      52.2%      46.7%
========================================  =========  =========  =========

Checks
------

The rate run (``+test=workload +case=rate``) now goes on with the
settle_chain case, since the sign-off command takes twelve runs of the
bench. Its six chunks of 64-byte rows, timed over whole rounds of the four
lanes:

=====================================  =====  ==========  ========
Chunk                                  Bound  b4131d5     48062a1
=====================================  =====  ==========  ========
'%Complaints%', 24 bytes into a line   5      5.97        4.02
'%Complaints%', 8 bytes into a line    5      4.98        4.02
3 CHAIN segments, on the grid          7      8.00        6.00
2 CHAIN segments, on the grid          6      6.00        6.00
3 CHAIN segments, 31 bytes in          7      8.92        6.95
4 CHAIN segments, 31 bytes in          8      9.91        6.95
=====================================  =====  ==========  ========

On the lane of b4131d5 the run fails on four chunks. ``make settle-bound``
times every row that a lane starts; on 48062a1 it judged 18,872 rows of up
to 64 bytes over six cases from the row's load to its decision, all waits
left out, and found none over its bound. On the lane of main before the
mend it found 3,406 rows over, in settle_chain and settle_random, from 1 to
3 cycles. A review of the mend then found rows that wait inside the row for
their third half-line after a row decided early (design review, L1). From
5605347 on the check counts such waits and has a case for them,
settle_after, in which 160 rows of 1,997 are over by 1 or 2 cycles (listed
in the pending list); the six other cases hold.

The second stepping's step model (``lane_steps`` in the early exit's patch)
follows the new windows and the group test. It gives the lanes' own step
counts exactly: 6,253 with the early exit and 7,672 without on the early
exit case, 30,500 and 33,262 on settle_random, 20,402 on settle_chain and
21,086 and 21,240 on random. A random search with that model over 4,000
patterns of one to three floating pieces, prefixes and suffixes, with rows of
1 to 64 bytes at all 32 places in a half-line, found no row over the bound in
either stepping; the same search on the model before the mend found 756
rows over by up to 3 cycles in 1,500 patterns. The search is a scratch
script and is not in the tree.

The top's bench (``signoff run --only lock,design,bench``), the eco model
and compare runs, and the lane's coverage and mutants on the first try pass.
The mutant and proof runs on 82b86e2 and a layout of it were not part of
this record.
