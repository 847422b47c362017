.. ======================================================================
.. mutant_survivors.rst
.. Surviving mutants of both levels and their reasons
.. ======================================================================

=========================================
Jackfish-D2D surviving mutants
=========================================

1 Survivors
===========

The sign-off command's mutant check draws 30 mutants over all modules and 20
more in control logic at each level, with its default seed. The following
table lists the mutants that the testbench did not catch in the check's last
run, with the number the check gives them. A survivor is either argued to
change no port of the adapter under any legal stimulus, stays open with the
reason that no check of the testbench sees it yet, or is caught by a bench
case added since, which section 3 shows with the mutant applied by hand.
Both levels run the same testbench, so a slice survivor must show at the
adapter's ports to be caught.

========= ================================== ============================================== ==========
Mutant    Place                              Change                                         Verdict
========= ================================== ============================================== ==========
top 6     ``d2d_sideband`` line 225          ``repeats_left - 2'd1`` becomes                caught
          (link B)                           ``repeats_left - 2'd0``
top 21    ``d2d_rx_checker`` line 788        ``~rows_held[7]`` stuck at 1 in case item      open
          (slice 1)                          ``4'b0101`` of ``ready_rows``
top 110   ``d2d_tx_framer`` line 652         ``queue_count > 0`` for queue slot 0 becomes   equivalent
          (slice 1)                          ``queue_count > 1`` in ``header_in_flight``
slice 6   ``d2d_rx_checker``, landing_seq    reset value of one entry is 64                 unobservable
slice 10  ``d2d_tx_framer`` line 283         ``current_entry`` is always ``send_entry``     equivalent
slice 20  ``d2d_rx_checker`` line 262        ``arrival_drop`` ignored in ``data_usable``    caught
slice 30  ``d2d_rx_checker`` line 514        ``row_drop`` ignored in ``row_write``          unobservable
slice 91  ``d2d_retry_engine`` line 511      ``clear`` ignored in ``replay_hit``            unreachable
slice 93  ``d2d_retry_engine`` line 414      ``pending_rewind`` ignores a target at head    open
slice 22  ``d2d_retry_engine`` line 398      ``~send_at_head`` stuck at 0 in ``send_walk``  caught
slice 105 ``d2d_tx_framer`` line 316         ``readable_start`` inverted                    caught
slice 110 ``d2d_retry_engine`` line 401      arms of ``pending_clamp`` swapped              caught
earlier   ``d2d_retry_engine``               ``pending_rewind`` inverted                    caught
========= ================================== ============================================== ==========

Slice 20 and the last row were drawn as slice 19 and slice 110 by the check on
earlier RTL. The last row is no longer drawn.

2 Reasons
=========

**top 6.** The mutant leaves the repeat count of link B's sideband
(``repeats_left``) at three, so a side whose credit count has not reached four
since its reset returns a set every 64 cycles without limit. The datasheet
(section 7) allows three repeats after the first set. Where the remote returns
its credits within the first three repeats, the count reaches four and ends
the repeats in both designs, and every other reset in the testbench ends
them that way. The ``sb_credit_late_reset`` run now also holds the
remote in reset for 400 cycles after the adapter's reset window, so that no
credit comes back, and requires exactly four sets of four credits, 64 cycles
apart, until the remote is released. The mutant is caught (section 3).

**top 110.** ``header_in_flight`` is read only through ``nop_needed`` by
``start_nop``, which also needs ``send_busy`` low. The two versions differ
only when the header row stands alone in queue slot 0 with no header in the
return register. At most row 1 of its flit has then been issued behind it, and
``send_busy`` falls only with the issue of row 7 or when the module leaves
Active, which also empties the queue. The sender is therefore still busy and
no NOP can start in either version. A probe in a copy of the RTL outside the
repository finds the state 37,733 times in all 24 runs of the testbench (4,460
times in slice 1), every time with ``send_busy`` high. The same change was
drawn earlier as top 105, 108 and 109.

**slice 6.** The merge reads ``sts_rx_seq`` only together with
``sts_rx_valid``, and a slice reports valid only for a flit whose landing
entry an accept has written (the accept cycle itself takes ``header_seq``).
The reset value is never reported with valid.

**slice 10.** During a send from a retry entry the retry engine's send pointer
moves only at ``send_done``, the issue of row 7, so ``send_entry`` equals
``send_entry_held`` in every cycle in which ``read_entry`` is used.
``send_entry_held`` differs only after a NOP or stage send, and every entry
send loads it from ``send_entry`` before it is read.

**slice 20.** ``arrival_drop`` is set by an arrival that overflows the landing
buffer, by a module that leaves Active, or by ``ctl_rx_load`` during a flit.
An overflow needs a sender beyond its credits. A module that leaves Active
delivers no row until it returns, and its next row starts a new flit with a
new ``arrival_drop``. A load during a flit normally comes with a new receive
epoch, which drops the flit anyway. The one case left is a PROPOSE sent again
with the same epoch (datasheet, section 7) that is served after the remote has
taken the first CONFIRM and begun its replay. A replayed flit cut by that
second load is then accepted with the rows after the load missing. In the
``replay_faults`` run the adapter's CONFIRM is held in the sideband during
traffic for the remote's TIMEOUT of 256 cycles, the remote sends its PROPOSE
again, and the copy goes out with row 0 of the remote's first flit of the new
epoch. The bench requires two CONFIRM messages, every
flit delivered once and whole, and a SEQERR count of at least one, which shows
that the second load cut a flit. The mutant is caught (section 3).

**slice 30.** Beyond the overflow, which needs a sender beyond its credits,
the mutant writes the rows of a flit cut by ``ctl_rx_load`` into the free
entry at the write pointer and into the stage. That flit is still dropped at
its verdict with the buffer empty, which clears the stage, ``sts_rx_valid``
stays low meanwhile, and the top gates ``merge_data`` with its grant. The next
accepted flit writes all eight rows of the entry again.

**slice 91.** ``ctl_replay_read`` rises only in ``TX_REPLAY``, whose next
state is ``TX_REPLAY``, ``TX_CLOSE`` or ``TX_ACTIVE``, while ``ctl_clear`` is
registered from a next state of ``TX_WAIT`` or ``TX_DISABLED`` at the same
edge. A slice never sees ``clear`` and ``replay_read`` together.

**slice 93.** Where the rewind target has reached head, the RTL takes
``alloc`` for the next ``send_pending`` and the mutant takes the head entry's
state, which is free. The two differ only when a flit is allocated in the
cycle in which such a rewind is applied, and the mutant then starts that
flit one cycle later. The flit's row 0 is written in the cycle after its
allocation, so the early start cannot read it either, and both designs read
row 0 two cycles after the allocation. A NOP that the mutant chooses in the
cycle between has issued no row and gives way to the flit. What remains is
that the RTL counts the flit as in progress one cycle earlier. A freeze that
arrives two cycles after the allocation then lets the RTL send the flit and
leaves it to the replay in the mutant, and a NAK of the new flit in the cycle
after its allocation makes the RTL send it twice and the mutant once. The
datasheet allows both outcomes in each case (sections 6.2 and 6.4, step 1).
A target reaches head only when a timeout meets the acknowledge of the last
entry, or an acknowledge overtakes a pending NAK, and the allocation must
fall in the cycle in which the rewind is applied. A probe in a scratch copy
of the testbench finds no rewind applied at head in the 27 runs, nor in 120
more runs of ``timeout``, ``retry_rewind_lap`` and ``retry_acked_resend``
with seeds 1 to 40, and no freeze two cycles after an allocation in the 27
runs. The survivor stays open, argued, not proved.

**slice 105.** The mutant leaves ``readable_start`` true only while the
stage's own row 0 is unwritten. The writer then holds macro 0, so
``free_start`` is false, and an entry send never reads its row 0 in the cycle
in which it starts. Every start from a written entry loses a cycle. The rows
queued after the macro hide that cycle, and the bench's PHY pauses once in 9
cycles, which falls inside or right after every flit that the sender reads
at the writer's pace, so ``crc_nak`` saw no gap. The ``resend_back_to_back``
run keeps the PHY ready in every cycle. In each of 15 rounds the first flit
of every module is lost to its CRC, and the second follows at a different
delay. The NAK returns during that second flit, which the sender reads
right behind the writer, so no row is queued at its end. The bench requires
the resend's row 0 in the cycle after that flit's row 7 (sections 4.3 and
6.2). The mutant is caught (section 3).

**slice 110.** The mutant swaps the arms of ``pending_clamp``. Where the send
pointer stands on an acknowledged entry and the oldest local entry waits, it
raises ``send_pending`` a cycle late. A NOP chosen in the cycle after the
flit in progress is then not displaced, and it goes out ahead of the waiting
flit, which section 4.3 forbids. The ``resend_skips_acked`` run loses the
third flit of one module per link while the remote holds its deliveries, lets
every slice time out, and holds that module's resend of its first flit in
the PHY for 80 cycles after row 0 while the deliveries resume. They
acknowledge the first two flits, and remote traffic keeps a NOP wanted. The
bench requires the next flit that the module begins after the held resend
to be the third flit. The mutant is caught (section 3).

Note that the RTL itself can start a NOP with an entry waiting. When several
entries are acknowledged together shortly before the flit in progress ends,
the send pointer follows the oldest local entry one entry a cycle, and a NOP
chosen meanwhile goes out. A probe finds 35 such NOPs in the 27 runs (34 in
``timeout``, 1 in ``retry_rewind_lap``), and the bench run
``resend_skips_two_acked`` (a hold of 26 cycles, the lost flit 12 after the
first) fails on it. The slice RTL is frozen, so that run stays out of the
extra benches. The ``resend_skips_acked`` run gives the acknowledge 80
cycles to settle before the flit ends.

**top 21.** The match of ``ready_rows`` for ``4'b0101`` compares the selector
``{~rows_held[6], ~rows_held[4], ~rows_held[7], ~rows_held[5]}`` with a 0 in
the place of ``~rows_held[7]``, so with that bit stuck at 1 the match never
succeeds. The selector then takes the default arm, and ``upper_ok`` is 0 where
it was ``fetch_now``. This is the same change as the earlier form of the
mutant, and it is applied by hand by taking the value out of the case item.
Each of the three calls has its own match, and only the call on ``held_keep``
can change its result, because ``held_reset`` and ``held_dropped`` hold at
most one arriving row and one fetched row, never rows 0 to 3 together. In that
call the selector is ``4'b0101`` when rows 0 to 3, 6 and 7 of the stage flit
are held and rows 4 and 5 are not. For a stored flit with ``sts_rx_valid`` low
the unmodified checker reports in that cycle and the mutant does not. Rows 4
and 5 lie in different macros, and neither a deferred row nor the fetch in
flight can hold back both, so one of them is fetched in that cycle and the
mutant reports in the next. A probe inside the checker, in a copy of the RTL
outside the repository, finds the state 2,136 times in 10 of the 12 runs (344
in ``workload``, and on slice 1 in 5 runs). In 2,123 of them the report rises
exactly one cycle late, and in the other 13 a load (``ctl_rx_load``) in the
next cycle clears it in both designs.

The state is reached when rows 0 to 5 of a flit land while its predecessor
waits for the merge, and rows 6 and 7 arrive after the predecessor's beat 1.
In all 2,136 cases the state falls five cycles after the predecessor's beat 0
is granted. The unmodified checker can then have the flit's beat 0 granted two
cycles later and the mutant three. With four live modules the flits of the
other three slices take the merge for the six cycles after the predecessor's
beat 1, so the flit is granted no earlier than the mutant allows. With the
mutant applied by hand to slice 1 alone, and to every slice, all 12 runs pass
and every adapter output keeps its value in every cycle.

With fewer live modules the late report can move a grant. A probe run outside
the repository reaches it with link A on modules 0 to 2 under full load and 27
management reads. A management response at the merge delays one flit of each
slice by two cycles, so the flit of slice 1 is granted three cycles after its
report. The next flit of slice 1 reaches the state while the merge is free,
and the mutant delivers its two FDI receive beats one cycle later, after an
idle cycle. With the mutant in slice 1 alone this is the one grant that moves,
and no other output changes in any cycle. With the mutant in every slice 14
grants move. The bench's checks pass on both.

The datasheet (section 5.2) gives the report rule in terms of rows in the
stage, but leaves the order and pace of the read-back to the design. This flit
must read rows 0 to 5, six rows, as a flit that landed whole does. A read-back
that takes rows 4 and 5 before rows 0 to 3 meets every rule of the datasheet,
including the spacing of 9 cycles for queued flits, and reports this flit two
cycles after the unmodified checker and one after the mutant. The mutant's FDI
timing therefore lies inside what the datasheet allows. The bench already
requires the flit to leave by the latest of the three bounds that the
datasheet gives (two cycles after the flit before, 9 after the flit before on
its slice, 8 after its row 7), and the mutant meets it. A check that fails the
mutant at the adapter's ports would fail that read-back too. The survivor
stays open. A check of the report cycle needs the order and pace of the
read-back in the datasheet, or a check at the slice's ports, which the
adapter's testbench cannot see.

**pending_rewind inverted (earlier draw).** Where the rewind target is a valid local entry, the mutant
starts the resend one cycle late. Where the target retires in the cycle the
rewind is applied (a timeout meeting its acknowledge), the mutant resends a
flit that is already acknowledged, which the remote drops as a duplicate. The
testbench allows a resend to start up to 30 cycles after its acknowledge,
because an acknowledge in flight can legally meet a resend, so neither effect
failed a run. The ``crc_nak`` run loses one flit of every module to its
CRC under full load, with FDI traffic started again at each of the nine
phases of the PHY's pause. Section 6.2 of the datasheet has the sender
complete the flit it is sending and then resend, so for each NAK the bench
takes the first flit that the module begins after the NAK arrived, and
requires the resend in the next cycle in which the PHY takes a row, with no
other flit and no idle cycle between them. A resend that comes before that
flit passes unchecked. The check is armed only in this case. Section 4.3 lets
the sender lose a cycle where it meets the stage writer on one macro, and no
resend of the case loses one on the unmodified design. The mutant is caught
by the first effect (section 3).

3 Mutants applied by hand
=========================

Each open survivor was applied by hand to a copy of the RTL outside the
repository, and the testbench was run on it with
``signoff run signoff/d2d_adapter.toml --only bench``. ``top 21`` was applied
to the checker of slice 1 alone, as the check places it, and also to all
eight slices. The slice mutants were applied to every slice. The unmodified
design passes every run, with 36 and 35 resends checked in ``crc_nak`` (32
and 34 of them in the cycle right after their flit). The following table
gives the results. The slice's mutant check then ran again in the full sign-off
run of slice run 11 (``signoff run signoff/d2d_slice.toml``, default seed)
and caught 27 of 30 and 19 of 20: slice 19 and slice 110 are caught, and the
survivors are slice 6, 8, 29 and 91; the full sign-off run of slice run 12
caught the same 27 of 30 and 19 of 20, with the same survivors. The adapter's check ran again in the test
command on commit ec57d2d and caught 29 of 30 and 18 of 20, with the same
survivors as before (top 21, 105 and 111). Commit 12d4353 changed the top's
netlist, and with it the draw: the test command on commit d515054 caught 28
of 30 and 18 of 20, with survivors top 15, 21, 90 and 105. Top 111 is no
longer drawn, and top 21 is now drawn as a stuck pin in the same case item.
Top 15 and top 90 were applied by hand to every slice, and all 12 runs of the
testbench passed with every adapter output equal, cycle by cycle, to the
unmodified design's. Later changes to the RTL moved the lines, and the
adapter's check on commit 33d0ae9 caught 28 of 30 and 19 of 20, with
survivors top 6, 21 and 108. The check itself now proves top 15 and top 90
equivalent, and top 108 is top 105 on its new line. Top 6 was run from the
check's own mutated netlist (``+signoff_mutant=6``) against the testbench
with the longer remote reset in ``sb_credit_late_reset``, and the check then
ran again on commit 5924e5d and caught 29 of 30 and 19 of 20, with survivors
top 21 and 108, as it did on commit d6ba343, which holds every mend of the
receive stage, retry engine, replay, re-stripe, start-up and sideband rules.

The slice's check with the regression runs (``signoff run
signoff/d2d_slice.toml -j 4 --only design,mutants``) caught 27 of 30 and 16
of 20 on commit f0fc862, with survivors slice 6, 9, 28, 91, 93, 105 and 110.
Slice 105 and 110 were applied by hand to every slice and also run from the
check's own netlist (``+signoff_mutant=105`` and ``110``) against the runs
``resend_back_to_back`` and ``resend_skips_acked``. The same command on
commits ca16278 and 3e9f38c caught 27 of 30 and 18 of 20, with survivors
slice 6, 9, 28, 91 and 93. The adapter's check on commit ca16278 (``signoff run
signoff/d2d_adapter.toml -j 4 --only design,mutants``) caught 29 of 30 and 19
of 20, with survivors top 21 and 108 as before. On the acknowledge hold of
commit 528d59b it caught 29 of 30 and 19 of 20 again, with survivors top
21 and 109, which is top 108 on its new line, and the slice's check caught 27
of 30 and 18 of 20, with survivors slice 6, 10, 29, 91 and 93 (slice 9 and 28
drawn again as 10 and 29). With the replay lanes and ``ctl_merge_shift``
(merge 301901b) the adapter's check (``--only design,bench,coverage,mutants``)
caught 29 of 30 and 19 of 20, with survivors top 21 and 110, which is top
109 on its new line. The slice's full run on slice run 18 caught 26 of 30 and 18 of 20, with
slice 22 surviving beside slice 6, 10, 30, 91 and 93 (slice 29 drawn
again as 30). ``resend_skips_two_acked`` had stopped reaching its race on
the new RTL, so slice 22, which switches the NOP hold off, passed it. With
the run's hold and distance moved to 28 and 16 and a second run at a hold
of 30 (commit de36be2), the slice's check (``--only mutants``) caught 27 of
30 and 18 of 20, with survivors slice 6, 10, 30, 91 and 93.

========= ========================== ===============================================
Mutant    Result                     First failure
========= ========================== ===============================================
slice 20  ``replay_faults`` fails    cycle 4417 on link A, serial 1266 (sequence
                                     30) delivered on FDI with rows that differ
                                     from those sent, and likewise on link B
slice 105 ``resend_back_to_back``    cycle 522, module 0 of both links left the PHY
          fails                      idle between the flit begun after the NAK of
                                     40 and the resend, in all 16 resends of each
                                     link
slice 110 ``resend_skips_acked``     cycle 724, module 0 of link A began a NOP
          fails                      after resending flit 0 with flit 8 waiting,
                                     and module 3 of link B likewise
earlier   ``crc_nak`` fails          cycle 3877 on link A, module 0 idle with the
                                     PHY ready between the flit begun after the
                                     NAK and the resend, in 15 resends on link A
                                     and 16 on link B
top 6     ``sb_credit_late_reset``   cycle 3722, link B returned 7 sets (28
          fails                      credits) to a remote in reset, 4 sets of 4
                                     expected
top 21    every run passes           none, in slice 1 alone or in all slices, and
                                     every adapter output keeps its cycle
========= ========================== ===============================================
