Power-down during a memory BIST: the mend and its runs
======================================================

A power-down during a memory test that an export walk waited on did not complete while ``mbist_start`` stayed
high. A partition keeps a request of the merge that arrives during a test or the clear after it, and answers it
only once ``init_done`` rises, which is after ``mbist_start`` falls. Its slice in the top waited for that answer, a
stopped merge left ``COLLECT`` only when no slice waited, and the power sequencer waited in ``DRAIN`` for
``merge_idle``. An epoch end during a test led to the same wait, since the merge asks port 0 for slot 0 at once.
With no walk running, the same power-down completed in 23 cycles.

The mend (fed02e5) is in the top only:

- Once the merge stops, a slice drops its request to a partition whose ``init_done`` is low. The power-down that
  follows resets that partition, so nothing waits for the answer.
- A partition in a test still answers a request whose record is already in its buffer. Such an answer can begin
  just after a stopped merge has gone idle, and the clamps then cut it, so the merge's beat count restarts in
  ``IDLE``.

The partition's RTL is unchanged, so P18 and its views stand. The interface document states once what a power-down
during a test does to the test and to the flags (section Memory BIST and test).

Bench
-----

``test=mbist_power`` (647016d) joins the memory BIST run, ``+test=mbist,mbist_walk,mbist_edge,mbist_power``, so the
bench keeps its twelve runs (25.2 s together). Twice it starts a memory test 3,000 cycles into the walk of an epoch
with light traffic and lowers ``pwr_req`` with ``mbist_start`` held until ``pwr_ack`` falls: 1,000 cycles into the
test, then 80 cycles after ``mbist_done``. ``pwr_ack`` must fall within the bench's 64 cycles with ``mbist_done``
and ``mbist_fail`` low, and each power-up is followed by an epoch whose records are compared in full.

``signoff run signoff/afg_top.toml --only design,bench`` at 4f50ca6 (the RTL before the mend) with the new test::

    BENCH FAIL pwr_ack does not fall within 64 cycles of pwr_req (test mbist_power, core cycle 284666, 227733210)

With fed02e5's RTL every run passes, and ``pwr_ack`` falls 25 cycles after ``pwr_req`` in both rounds (``pwr_req``
at 284,601 and 323,839, ``mbist_done`` of the second round at 323,759). Scratch runs outside the bench showed the
mend also covers an epoch end during a test with no walk running and a power-down during the clear after
``mbist_start`` falls (20 and 100 cycles after); each hung before the mend and took 25 cycles after it.

Function checks and a better test
---------------------------------

M11, the top's function checks at 647016d (``signoff run signoff/afg_top.toml --only
lock,design,bench,coverage,mutants -j 4``, beside the layout), passed the bars but left a new control survivor::

    survivor 97 (control): rtl/afg_top.v:501: '~chain_q' stuck at 0 in '~chain_q & ~slice_init_done[i]', in the logic of g_slice[1].waiting_q

that is, the mend taken out of slice 1 alone. In every cut of the first ``mbist_power`` the partition that held the
request was port 0, because the ports walk in step and the merge's next request after the test starts goes to
port 0. A test that starts while the merge takes field 3 of slot 0, after port k - 1 has answered and before port k
has, leaves slot 1 unbuffered in ports k to 7 (a partition in a test still answers from its buffer, and one that
has just freed its buffer runs its next burst before its test starts), so slice k waits on a held request. Scratch
probes of internal signals, outside the bench, found these windows in an empty epoch, cycles after the epoch end:

=====  =======  =======  =======  =======  =======  =======  =======
slice  1        2        3        4        5        6        7
=====  =======  =======  =======  =======  =======  =======  =======
start  164-169  170-173  174-179  180-183  184-189  190-193  194-199
used   166      171      176      181      186      191      196
=====  =======  =======  =======  =======  =======  =======  =======

``mbist_power`` now also makes one cut for each of ports 1 to 7 at these offsets (bb2d404), with ``pwr_req``
falling 100 cycles into the test and the same bound and flag checks; its memory BIST run grows from 354,112 to
472,894 cycles. With that bench, mutant 97 fails at the port-1 cut ("pwr_ack does not fall within 64 cycles of
pwr_req"), the drop term taken out by hand for any one slice of 0 to 7 fails at that slice's cut (with the bench
of 647016d only slice 0 failed), and M12, the same function checks on bb2d404's bench in a worktree, passed with 97
caught.

==========  =====================  =====================  =====================
run         coverage, lines        mutants, all           mutants, control
            and branches
==========  =====================  =====================  =====================
M11 (top)   98.1%, 98.2%           28 of 30               17 of 20 (90, 97, 103)
M12 (top)   98.1%, 98.2%           28 of 30               18 of 20 (90, 103)
==========  =====================  =====================  =====================

The survivors other than 97 are the four of M10, each argued in the design review (section "Mutants that no port
shows"), where the argument for ``rx_beat`` now allows for the count restarting in ``IDLE``.

Not covered by the bench:

- The merge's half of the mend. With that half taken out, a sweep outside the bench (427 runs, the test start
  stepped over 3,000 to 3,180 cycles after an epoch end and ``pwr_req`` falling 1 to 16 cycles after
  ``mbist_start``) corrupted the first record after the power cycle in 24 runs, all with ``pwr_req`` falling in a
  window of about 2 cycles at the start of a field. The bench has no run in that window.
- The offsets of the per-slice cuts are tuned to the present RTL; no output shows which port holds the request,
  so a change of the walk's timing would move the wait to another port without a failure. They are placed in empty
  epochs at slot 0 only.
- A power-down during the clear after a test, and an epoch end during a test, are cut with slice 0 waiting only
  (scratch runs), and no mutant of the ``~slice_init_done[i]`` side was checked by hand.
