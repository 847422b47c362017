.. ======================================================================
.. design_review.rst
.. Review findings of the adapter plan and their cover
.. ======================================================================

=========================================
Jackfish-D2D design review record
=========================================

1 Findings of the plan review
=============================

The plan was worked through by concrete cases before design work began. The
following table keeps each finding with its severity, the fix that is now
part of the specification, and the testbench run (``+test=NAME``) or flow run
that covers it.

==== ======================================================= ========= =================================================== =====================================
ID   Failing case                                            Severity  Fix or reason                                       Cover
==== ======================================================= ========= =================================================== =====================================
E1   Replayed flits keep epoch 0 after CONFIRM of epoch 1,   critical  Every send from a retry buffer passes the stamping  ``restripe``, ``crc_nak`` (late NAK)
     and a late resend carries an acknowledge that has                 stage, which writes epoch, ack and NAK and the CRC
     wrapped
E2   A module fails with half of flit 41 sent and flit 45    critical  The stage always drains into the retry buffer, and  ``restripe`` (failure at each of the
     in its stage; neither is whole in a retry buffer                  the freeze waits until every stage is empty          9 phases)
O1   A management flit takes sequence number 42 and a        critical  Flit type is decoded in the FDI register; only      ``mgmt``
     stripe turn; the remote waits for it forever                      data flits are numbered and striped
E3   A credit reset at CONFIRM lets slice 0 send 26 flits    serious   No credit reset. The credit is the acknowledge      ``credits``
     toward 16 entries                                                 window, and old-epoch fields are ignored
E4   A slice timeout resends replayed flit 47 on the old     serious   Replayed flits are replay-owned, never resent by    ``replay_faults``
     map; a 64-flit replay outlasts the slice timeout                  their slice; one link timer covers them
E5   An empty map or a reset side never recovers             serious   Rejoin by PROPOSE and CONFIRM; start-up with a      ``rejoin``, ``reset_local``,
                                                                       clear flag                                          ``reset_remote``
O2   One repeater register in the merge claim loop costs a   serious   Slices report from a register and the top grants    ``workload`` (full rate),
     cycle per flit                                                    by map, so the loop stays in the top                placement timing of the grant path
O3   Every full-rate flit goes through the landing buffer    serious   A row enters the stage once its half has been       ``workload``, ``latency``
                                                                       presented; two macros per buffer
B1   The replay path has 88 ps in the top for 590 um         serious   Replay is registered in the source slice, the       placement timing, replay paths
                                                                       centre column and the destination stage
B2   FDI registers spread along the north edge make slot     serious   FDI pins over the middle 300 um of each half, each  placement timing, floorplan check,
     bits of 620 to 690 um                                             FDI register under its pin (a centre column before  flat timing
                                                                       the lanes of section 5)
B3   Port budgets seemed to ignore the clock tree            none      Budgets count from the mean clock arrival at the    ``sdc`` and ``slack`` at both levels
                                                                       port registers
B4   Clock insertion near 635 ps against 595 ps              serious   Root beside the pin, east of the keep-out; slice    flat clock script after the tree
                                                                       tree budgeted at 215 ps
B5   The size estimate did not close                         moderate  Slice 140 x 143 um, strip 95 um, repeaters listed   cell count at synthesis,
                                                                       apart; outline from the trial netlist               utilization script
==== ======================================================= ========= =================================================== =====================================

2 Findings of the second review
===============================

A second reading of the plan gave the following cases. Each is settled in the
specification and carried by a testbench run.

==== ======================================================= ========= =================================================== =====================================
ID   Failing case                                            Severity  Fix or reason                                       Cover
==== ======================================================= ========= =================================================== =====================================
R1   Flits sent on a breaking module never land and their    serious   Credits follow the link acknowledge, so a flit that ``credits``
     credits are never returned, so a rejoined module has              never lands holds no credit
     none
R2   The start-up clear has no direction, and either         serious   A flagged PROPOSE clears one direction; a running   ``reset_remote``, ``reset_local``
     reading loses flits or hangs                                      side that receives one restarts its own; Active
                                                                       needs both directions confirmed
R3   With an empty map FDI refuses the management write      serious   FDI stays open to management in the Disabled state  ``mgmt``
     that would re-enable a module
R4   A module re-enabled on one side returns in one          serious   A remote map that includes a module is a rejoin     ``mgmt``, ``rejoin``
     direction only, and its NAKs have no carrier                      trigger; NOPs go on every Active module
R5   Flits queued in landing buffers leave every 10 cycles,  serious   A waiting flit is reported once rows 0 to 3 are in  ``crc_nak`` (rate after a NAK)
     so the link stays at 3.6 flits per 9 cycles                       the stage
R6   The module of the first flit after a re-stripe is not   serious   Flit n_e goes to the first live module and turns    ``restripe``
     defined                                                           follow from there, independent of sequence wrap
==== ======================================================= ========= =================================================== =====================================

3 Findings of the design work
=============================

Changes made while the units were designed got the same review. The following
cases were found and fixed.

==== ======================================================= ========= =================================================== =====================================
ID   Failing case                                            Severity  Fix or reason                                       Cover
==== ======================================================= ========= =================================================== =====================================
D1   A transmit stage that drains straight to RDI frees its  serious   The stage drains into the retry buffer at one row   ``workload`` (full rate)
     second half at cycle 9 of a flit, but the top learns              per cycle whatever the PHY does, and the sender
     it 3 cycles later, so beat 1 of the next flit waits               reads from there
     and the link falls to 4 flits in 11 cycles
D2   The trial netlist holds about 42,000 cells against the  serious   The slice grows to 160 x 160 um and the die to      ``scripts/check_targets.tcl`` in CI,
     22,000 planned and fills a 140 x 143 um slice to 65%,             1,360 x 257 um, with the row of slices and the      slice placement
     against the 52% that the specification requires                   strip kept                                         
D3   The merge grant crosses the slice in one cycle, and     serious   ``merge_data`` is a slice register holding the next placement timing of both levels
     its 450 ps input and 500 ps output budgets exceed the             beat; the top gates it with its own grant register
     888.8 ps period before any logic                                  before the OR
==== ======================================================= ========= =================================================== =====================================

4 Findings of verification after the freeze
============================================

Verification against the datasheet and the interface specification after the
RTL freeze found the following cases, each of which changed a rule of the
specification. Each fix is covered by a regression run that failed before it.

==== ======================================================= ========= =================================================== =====================================
ID   Failing case                                            Severity  Fix or reason                                       Cover
==== ======================================================= ========= =================================================== =====================================
V1   The FDI and replay windows admit (DEPTH - 1) x N + 1 =  serious   The window is DEPTH x N flits (datasheet 4.2, 14.1) ``window_full_loop``
     61 flits, so full rate ends at a loop of about 137
     cycles against 144
V2   Two sides whose PROPOSE messages cross take each        critical  Every PROPOSE reports the proposer's live modules,  ``propose_cross``
     other's map and propose again without end                         and no side takes the remote's map (6.3, 7)
V3   A start-up PROPOSE resent across the CONFIRM clears a   critical  Each copy carries the next epoch, and only the      ``startup_resend``
     receive direction that already holds new-session data             CONFIRM of the last copy completes start-up (6.6)
V4   An acknowledge that arrives in the start-up hold is     serious   A duplicate that the acknowledge covers makes its   ``startup_ack_hold``
     discarded, and the flit is resent every TIMEOUT for               module carry the acknowledge again (5.1)
     ever
V5   A remote released from reset later than the adapter     critical  Credits come back in sets of four, repeated until   ``sb_credit_late_reset``,
     never gets a credit; two sides can return credits to              the peer's count is full, one set for excess        ``sb_credit_reset_mid``
     each other without end                                            credits (7)
V6   The PROPOSE and the quiet time leave while rows of a    critical  sts_tx_idle waits for every data row in the slice,  ``freeze_queued_rows``
     data flit still wait at RDI                                       and the quiet time counts from the clear (6.4, 6.6)
V7   An old acknowledge from a long PHY stall or an ended    critical  An acknowledge is applied only before the next      ``ack_stale``, ``ack_old_session``
     session reads as new, and FDI closes for good                     sequence number; the merge stops while a flit
                                                                       carries an acknowledge 56 changes old (3.2, 6.1)
V8   A data flit in the PHY for the full transit that a      critical  The PHY transit is bounded at 64 cycles and the     ``quiet_transit_flit``
     144-cycle loop allows reaches the remote after its                quiet time is 72 (interface 2.4, datasheet 6.6)
     clear, since the quiet time was 32 cycles
V9   A row 7 held at RDI for hundreds of cycles carries an   critical  A slice whose flit carries an acknowledge 56        ``ack_row7_wait``, ``ack_aged_row``
     acknowledge 140 to 250 numbers old, which reads as new,           changes old stops the merge until the PHY takes
     so flits retire undelivered and transmit can stop                 its row 7, so none is carried 64 or more behind;
                                                                       pl_trdy needs no bound (6.1, interface 2.4)
==== ======================================================= ========= =================================================== =====================================

5 Findings of the floorplan review
==================================

The lanes of the strip and the FDI pin order (datasheet 11) were worked
through by the same kind of cases. The slot and merge distances against the
port budgets, the grant broadcast, vertical tracks, hold on the slot, merge
and replay paths, the clock's reach to the registers, the keep-out and scan
stitching gave no fault, though the slot and merge margins fall to about
20 ps at the slow estimate of wire delay, which placement and flat timing
must confirm. The following case was found and fixed.

==== ======================================================= ========= =================================================== =====================================
ID   Failing case                                            Severity  Fix or reason                                       Cover
==== ======================================================= ========= =================================================== =====================================
L1   The track count gives one merge wire a bit, but the     serious   The receive pins, and the receive registers under   global and detailed route of the top:
     merge is fed from four slices. With the receive                   them, stand between the merge pins of the link's    6,392 overflows at global route
     registers spread over the FDI range, a line between a             two inner slices, where the merge's halves meet, so against 5,182 without the window
     bit's second and third source carries two of its                  one merge wire a bit crosses each line              (runs lane_t5n and lane_t3), so the
     wires: 3,586 bus wires at x = 400 um against 4,000                                                                    window brings no gain there; both
     derated tracks                                                                                                        route in detail with no violation
==== ======================================================= ========= =================================================== =====================================
