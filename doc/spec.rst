.. ======================================================================
.. spec.rst
.. Adapter specification: function, protocol, floorplan, clocking
.. ======================================================================

=========================================
Jackfish-D2D die-to-die adapter datasheet
=========================================

1 Design
========

The adapter joins one edge of the compute chiplet to a neighbouring die over
two UCIe links, A and B. Each link stripes whole 256-byte flits over four
standard-package x16 modules at 16 GT/s, in sequence order, across the modules
that are live. A module moves 256 bits in 8 of every 9 cycles of the
1.125 GHz clock, so one flit (2,048 bits, 8 RDI rows, 2 FDI beats) crosses a
module every 9 cycles. A link moves 4 flits every 9 cycles in each direction
at full width and 3 with one module out.

The design has two levels. The partition ``d2d_slice`` serves one module and
is hardened once and placed eight times. The top ``d2d_adapter`` holds the
eight slices, the stripe logic and re-stripe controller of each link,
management, sideband, reset and the clock tree. Slices 0 to 3 carry modules 0
to 3 of link A and slices 4 to 7 those of link B, in bump-map order from west
to east.

The two links are independent. Everything below describes one link, and
module m of link L is slice 4L + m.

1.1 Units
---------

The following modules make up the design, one per file in ``rtl/``.

=====================  =========  ===========================================
Module                 Level      Function
=====================  =========  ===========================================
``d2d_adapter``        top        slices, links, reset, scan ports
``d2d_link``           top        one link's stripe logic and control
``d2d_stripe_tx``      top        FDI transmit register, sequence, slot bus
``d2d_merge_rx``       top        expected sequence, grants, merge, FDI receive
``d2d_replay``         top        replay bus and its centre register
``d2d_restripe_ctrl``  top        failure, freeze, map, epoch, handshake, replay
``d2d_mgmt``           top        management flits and link registers
``d2d_sideband``       top        sideband message port with credits
``d2d_slice``          partition  one module
``d2d_tx_framer``      partition  transmit stage, stamping, CRC, RDI transmit
``d2d_retry_engine``   partition  retry buffer, retirement, rewind, replay reads
``d2d_rx_checker``     partition  RDI receive, checks, landing buffer, stage
``d2d_crc32``          partition  one-row CRC update function
``d2d_sram_64x256``    both       wrapper of ``fakeram7_64x256``
``d2d_sync``           both       two-flop synchronizer
=====================  =========  ===========================================

2 Clocks, reset and modes
=========================

2.1 Clock
---------

One clock, ``clk``, enters at the middle of the north edge. There is no other
clock and no crossing between clocks.

The following modes are timed, each with an SDC of its own.

============== ======= ========= ====================== ================================================
Mode           Clock   Period    Uncertainty            Case analysis
============== ======= ========= ====================== ================================================
``func``       ``clk`` 888.8 ps  27 ps setup, 8 ps hold ``scan_en`` = 0, ``scan_mode`` = 0
``scan_shift`` ``clk`` 10 ns     27 ps setup, 8 ps hold ``SE`` of every scan flop = 1, ``scan_mode`` = 1
============== ======= ========= ====================== ================================================

In ``scan_shift`` the clock gates' test enable is not held, so that the clock
reaches the registers behind them. ``scan_en`` is timed to the gates instead,
with the input delay of the scan inputs.

2.2 Reset
---------

``rst_n`` is active low and asynchronous at the pin. ``d2d_sync`` turns it into
a synchronous reset, which two register stages carry to each slice and to each
link's control. The second stage has a flop of its own for every slice and
link, so that each is placed beside the partition it resets, and synthesis
must not merge them. Every register is reset synchronously, because the ASAP7
scan flops have no asynchronous reset. ``rst_n`` must be held low for at
least 4 cycles of ``clk``, the depth of the synchronizer and the two stages.
Registers that only hold data qualified by a valid, such as the RDI transmit
row, have no reset, so ``rdi_Lm_lp_data`` is undefined while
``rdi_Lm_lp_valid`` is 0. Every other output is known from the first cycle
after reset.

The adapter has one clock domain, so a reset always resets the whole adapter.
``rst_n`` is sampled by ``d2d_sync`` and carried by two register stages, so a
reset acts on the registers from the fourth rising edge of ``clk`` after
``rst_n`` falls, and the last edge that resets them, e4, is the fourth after
``rst_n`` rises. FDI, RDI and sideband transfers can still take place before
the first of these edges. From that edge until edge e4+4 the outputs keep
their reset values:

* ``fdi_L_pl_trdy`` = 0, ``fdi_L_pl_valid`` = 0, ``fdi_L_pl_state_sts`` = 0 (Reset).
* ``rdi_Lm_lp_valid`` = 0.
* ``sb_L_lp_cfg_vld`` = 0 and ``sb_L_lp_cfg_crd`` = 0.

RDI input is taken from edge e4+1, where the PHY presents a row 0 first.
Sideband input is taken from edge e4+5, and the initial credits follow edge
e4+4.

After reset each link runs its start-up (section 6.6). A reset of the remote
die is seen only through the remote's start-up PROPOSE.

2.3 Scan
--------

Scan flops replace every flop after synthesis. Each slice has four chains
and the top four, 36 in all, stitched by placement inside their own partition.
Synthesis inserts the clock gates as ``ICGx1`` cells with the test enable tied
low. Scan insertion moves the test enable onto ``scan_en``, and the clock
stage makes the gates ``ICGx2`` in SLVT. In the RTL the scan ports exist and
``scan_out`` is driven low.

Every chain is gated by ``scan_mode`` at both of its ends at the top, where it
meets the west edge: ``scan_in`` and ``scan_out`` pass through an AND gate
with ``scan_mode``. The slices' chains are gated in the top's RTL and the
top's own chains by the stitcher. In the functional mode the chains are
therefore constant, so the wires of up to 1.3 mm from the far slices to the
west edge neither toggle nor form a path at ``clk``, and no timing exception
is needed for them.

3 Interfaces
============

The ports, timing of transfers and registers are given in the adapter's
interface specification (Jackfish-D2D interface specification). This section
gives the behaviour behind them.

3.1 Flit format
---------------

A flit is 2,048 bits. On FDI, beat 0 carries bits 1023:0 and beat 1 bits
2047:1024. On RDI, row r carries bits 256r+255:256r. The adapter owns the
header in bits 63:0 and the CRC in bits 2047:2016. The protocol layer sets
only the type field of the header on FDI transmit, and the adapter ignores the
rest of the header and the CRC bits.

The header fields are as follows.

======== ======== ============================================================
Bits     Field    Meaning
======== ======== ============================================================
1:0      type     0 NOP, 1 data, 2 management, 3 reserved
9:2      seq      link sequence number of a data flit
11:10    epoch    transmit epoch of a data flit
13:12    repoch   the epoch of the reverse direction that ack and nak refer to
21:14    ack      last sequence number delivered in the reverse direction
22       nak      a NAK is carried
30:23    nakseq   sequence number expected on the carrying module
63:31    zero     sent as zero
======== ======== ============================================================

A management flit (type 2) is seen only on FDI. Its header is given in the
interface specification. A NOP carries only the ack and NAK fields, with
seq 0 and epoch 0, takes no sequence number and is never delivered.

The CRC is CRC-32 with polynomial 0x04C11DB7, initial value 0xFFFFFFFF, no
final inversion, over flit bits 0 to 2015 in ascending order. Each bit is
XORed into register bit 31 and the register shifts left. The result goes in
bits 2047:2016, register bit 31 in flit bit 2047. ``d2d_crc32`` computes the
effect of one 256-bit row in one cycle. A row-7 update covers bits 223:0 only.

3.2 Sequence arithmetic
-----------------------

Sequence numbers are 8 bits. "a is before b" means (b - a) mod 256 lies in
1 to 127. A link never holds more than DEPTH x N = 64 flits unacknowledged,
and a received acknowledge is at most 92 behind its sender's when it is used
(section 6.1), so every comparison falls inside that half of the space
(section 14.1).

4 Transmit path
===============

4.1 Normal operation
--------------------

A flit's two FDI beats enter the link's FDI transmit register. The type field
is decoded there. A management flit goes to ``d2d_mgmt`` and takes no sequence
number and no stripe turn. A data flit gets the next link sequence number and
is sent as two beats on the transmit slot bus to the slice of the next stripe
turn. The stripe turn walks the live modules of the transmit map in bump-map
order and wraps.

The slice captures each beat in its 2,048-bit transmit stage. The stage drains
into the retry buffer at one row per cycle, so the stage is free again 9
cycles later whatever the PHY does. The sender reads the retry buffer in entry
order, stamps the header, updates the CRC a row at a time, inserts it in
row 7 and presents each row at RDI. Every send, first or repeated, passes
through this stamping stage, which writes the current epoch, ack and NAK
fields and recomputes the CRC. The sequence number and payload stay as
stored.

The retry buffer is the transmit queue. Its entries are allocated in order,
and the sender never overtakes the stage's writer. This keeps the transfer
from FDI to the stage free of any feedback from the PHY, which a stage that
drained straight to RDI could not do at full rate (section 11).

4.2 Flow control at FDI
-----------------------

``fdi_L_pl_trdy`` is a register. It is 1 in a cycle of the Active state when
all of the following hold for the slice of the next stripe turn:

* its ``sts_tx_ready`` is 1,
* the next sequence number s satisfies (s - a - 1) mod 256 < DEPTH x N,
  where a is the last acknowledged number and N the live modules of the map,
* no management response is waiting (section 8).

The window bound is the credit rule. The receiver frees a landing-buffer entry
only by delivering its flit in sequence order, or by discarding it at a
re-stripe, so the acknowledge is also the credit return. The flits a + 1 to s
are at most DEPTH x N consecutive numbers. Since the last clear or re-stripe
the stripe turn has given every N-th number to the same module, and the
receiver has delivered every flit up to a, so a module holds at most DEPTH
undelivered flits once s lands, and no accepted flit finds its landing buffer
full. A flit that never lands holds no credit. The replay keeps to the same
bound on the new map (section 6.4). Full rate holds while the acknowledge
loop stays within DEPTH x 9 = 144 cycles (section 14.2).

The retry buffer needs no bound of its own. ``sts_tx_ready`` is 0 while the
entry at the head of the slice's retry buffer is in use, and FDI then waits at
that stripe turn, so the stage never takes a flit without a free entry. Apart
from replay-owned entries, the window leaves a slice at most DEPTH
unacknowledged flits, so the head is in use when s is due only while an
acknowledged entry has not yet retired. Retirement follows the acknowledge by
3 cycles more than the window does, and an entry acknowledged while its slice
sends it stays until the flit ends or is cut (M10 in section 15). FDI waits in
both cases, and no entry is written while it is read.

Once beat 0 of a flit is taken its beat 1 is always taken, so FDI closes
only at a flit boundary. A beat accepted while the link is not Active, or a
data flit while the map is empty, is dropped and counted in DROPPED. NOP and
reserved types from FDI are dropped without a count. Each slice has its own
9-cycle pacing counter in the top.

4.3 Stage drain and sender
--------------------------

The stage's writer and the sender share the two macros of the retry buffer.
Row r of entry e is in macro r mod 2 at address 4e + r div 2. The writer
takes one row per cycle, chosen a cycle ahead, and alternates between the two
macros. It has priority over the sender, which alternates too, so the sender
loses at most a cycle when the two meet on one macro. A replay read holds the
writer off its macro for that cycle. The sender keeps up to five rows after
the macro, so a read issued before a PHY stall is never lost.

The sender starts a NOP only when no data entry and no replay flit is waiting,
no rewind is pending and no freeze is in force. A NOP issues its row 0 no
earlier than the cycle after it is chosen, and a data flit that reaches the
stage in the meantime takes the sender first.

5 Receive path
==============

5.1 Checks
----------

Each slice registers its RDI rows. Row 0 gives the type, sequence number,
epoch and header. The CRC is accumulated a row at a time and checked when row
7 arrives. The flit is then handled as follows.

================================== ============================================
Condition at row 7                 Action
================================== ============================================
CRC error                          drop; send NAK(expected) once; count CRCERR
NOP, CRC good                      use the ack and NAK fields only
data, epoch not the receive epoch  drop silently
data, seq = expected on the module accept; expected += N (receive map)
data, seq before expected          drop (a duplicate), see below
data, seq after expected           drop; send NAK(expected) once; count SEQERR
module not in the receive map      drop data; use the ack and NAK fields
================================== ============================================

A NAK is sent once for each error. It is re-armed only when the expected flit
has been accepted. A lost NAK is recovered by the sender's timeout. The ack
and NAK fields of a flit with a good CRC are used when its repoch equals the
local transmit epoch and are ignored otherwise. A flit whose row 0 arrived
before a receive load (section 6.5) is dropped, its ack and NAK fields
included, because they may belong to a session that has ended.

A duplicate at or before the link acknowledge shows that its sender has not
taken that acknowledge, so the module carries it again in its next flit, a
NOP if no data is waiting. A duplicate after the acknowledge is still
undelivered, and its acknowledge follows the delivery.

5.2 Landing buffer and stage
----------------------------

An accepted flit's rows are written to the landing buffer entry at the
module's write pointer as they arrive, and the pointer advances at row 7 when
the flit is accepted. A dropped flit's entry is written over by the next
arrival. The receive stage holds a copy of the oldest undelivered flit of the
slice. A row of an arriving flit enters the stage as soon as the stage half
that holds it has been presented to the merge. At full rate rows 4 to 7 of
the next flit enter straight from RDI, and rows 0 to 3, which arrive while
beat 1 of the flit before is presented, are read back from the landing
buffer.

A flit that waits behind a gap on another module is read back from the landing
buffer once its predecessor leaves. Its verdict is already known, so it is
reported to the merge as soon as rows 0 to 3 are in the stage and at most two
rows of the upper half are still to be read, because both reach the stage by
the end of the cycle in which beat 0 is granted. A flit whose verdict arrives
while its predecessor is being presented is read back from the cycle after
beat 0 of its predecessor is granted, ahead of its verdict. A row of a flit
that is dropped at its verdict never enters the stage, also when it was read
before the verdict. Queued flits therefore leave a slice at most 9 cycles
apart, and the link returns to full rate after a NAK under full load.

Each slice reports the sequence number of its stage flit and a valid bit from
a register (``sts_rx_seq``, ``sts_rx_valid``).

5.3 Merge
---------

The merge controller holds the next expected link sequence number E and the
receive stripe turn. When the slice of the turn reports valid with sequence E
it is granted for two cycles, beat 0 then beat 1, and E and the turn advance.
Grants to different slices follow back to back. Each slice holds the beat it
presents next in its ``merge_data`` register, beat 0 of its stage flit while
the flit waits and beat 1 from the cycle after beat 0 is granted. The top
gates each slice's ``merge_data`` with its own grant register and ORs the four
into the FDI receive register, so no grant passes through a slice in the
cycle that it is used. The delivered number E - 1 is the link acknowledge,
stamped into every outgoing flit of the link. No flit is granted while the
acknowledge is held (section 6.1).

6 Retry, acknowledge and re-stripe
==================================

6.1 Acknowledge and retirement
------------------------------

Acknowledges are link level and cumulative. Each slice reports the ack of the
last usable flit on its module. The link takes the latest of the four in
sequence order and broadcasts it as ``ctl_retire_seq``. Every slice retires the
retry entries whose sequence number is at or before it.

A received acknowledge is applied only when it is after the current one and
before the next sequence number to be assigned. One that names a flit not yet
numbered is ignored.

A flit's acknowledge ages while its rows wait for ``pl_trdy``, and the PHY
may hold a row for any number of cycles. The stamping stage therefore counts
the changes of the link acknowledge from the cycle in which a flit's row 0 is
loaded into the RDI register until the PHY takes its row 7, or the module
leaves Active. At 56 changes the slice sets ``sts_ack_hold``, and the merge
grants no flit while any slice of the link has it set, so the link
acknowledge stops until that row 7 is taken. The remote's window (section 4.2)
closes meanwhile. Management responses, receive loads and clears do not wait
for the hold, and a module that fails ends it.

The slice's status register and the merge's own register let one more
delivery through, and a clear of the receive direction changes the
acknowledge once more. A flit therefore carries an acknowledge less than 64
behind the link's when the PHY takes its row 7 (57 at most, 58 changes across
a clear), however long the row waits. The PHY presents row 7 at the remote
within 64 cycles (interface specification, section 2.4), and a remote built
as this adapter applies it 4 cycles later. The acknowledge moves at most once
every 2 cycles, because the merge delivers a flit in two beats, so in those 68
cycles it moves at most 34 times. The acknowledge used is therefore at most
92 behind, so its comparison with the remote's acknowledge falls inside half
the space (section 3.2), far short of the 192 at which it would fall between
the remote's acknowledge and its next sequence number and read as new.

Since the acknowledge moves at most once every 2 cycles, the hold comes no
earlier than 112 cycles after the load of a flit's row 0, so shorter PHY
stalls never stop the merge.

6.2 Go-back-N on a module
-------------------------

Each retry engine keeps, for every entry, a valid bit, its sequence number and
an owner flag. Entries written from the stage are local, and the sender sends
only local entries. On a NAK naming sequence s that is a local entry, the
sender completes the flit it is sending, because RDI has no flit marker, and
then resends from s in entry order. A NAK that names no local entry is passed to the link controller and
otherwise ignored. A NAK of an entry that is acknowledged in the same cycle
names a delivered flit and starts no resend. The target of a rewind that waits
for the flit in progress moves past every entry that retires meanwhile, and
past an entry held for the end of its send (section 15, M10), so the resend
starts from the oldest entry not acknowledged when the rewind is applied.

The retry timer of a slice runs while it holds a sent local entry, and
restarts whenever the acknowledge advances. When it reaches the programmed
TIMEOUT, the sender rewinds to its oldest local entry. A clear of the
transmit direction sets the acknowledge to 255 (section 6.6), so its first
step after the clear is an advance, even when it lands on the value that the
acknowledge had before the clear. The link raises ``ctl_retire_valid`` only
in a cycle in which the acknowledge advances, and the slice restarts its
timer on it.

6.3 Failure and rejoin
----------------------

A module is live at a side while its ``rdi_Lm_pl_state_sts`` is Active
(4'b0001). Every PROPOSE, flagged or not, reports the proposer's live modules,
those in its map and the others in its spare field (section 7). The wanted
transmit map holds the modules that are enabled in MODULE_ENABLE, live at this
side and live at the remote in its last PROPOSE, and it follows all three in
every cycle. A re-stripe starts when the wanted map differs from the transmit
map, and also when this side's live modules differ from those it last
reported, so that a change which leaves the map as it is still reaches the
remote. MODULE_ENABLE acts on this side's transmit direction only.

A side never takes the remote's map as its own, so PROPOSE messages that
cross do not undo each other. Once each side has served the other's latest
PROPOSE, both maps hold the enabled modules live at both ends and no further
PROPOSE follows. A remote PROPOSE that leaves a module out of its map but
reports it as spare does not exclude it, so it does not undo the rejoin of a
module whose state has returned. A module that fails and returns before step
2 of a re-stripe is in that re-stripe's map, because step 2 takes the wanted
map as it stands then. The remote's report holds until its next PROPOSE, also
across a restart of this side's transmit direction, and a reset of this side
counts every module as live at the remote until the remote's first PROPOSE.

6.4 Re-stripe of the transmit direction
---------------------------------------

When the transmit map must change, the link's re-stripe controller proceeds as
follows.

1. Transmit freezes at a flit boundary. ``fdi_L_pl_trdy`` falls, and the
   state is Retrain from the same cycle. A flit whose beat 0 was taken before
   is numbered and sent or replayed in order. Every
   sender ends its flit at a row boundary (a failed module's flit is cut
   short) and every stage drains into its retry buffer. A frozen slice starts
   no entry and no NOP, and reports ``sts_tx_idle`` once its stage is empty
   and the PHY has taken the last row of every flit that it began, NOPs
   included. The freeze is complete when the slot bus is empty and every
   slice reports ``sts_tx_idle``.
2. Every valid retry entry becomes replay-owned. The new map lists the live
   modules in bump-map order, and the transmit epoch advances by one.
3. The controller sends PROPOSE (map, epoch, first unacknowledged number).
4. The remote stops its merge, discards every undelivered flit, sets its
   per-module expected numbers for the new map and answers CONFIRM (epoch,
   next expected number n_e).
5. Flits before n_e are retired. The acknowledge is set to n_e - 1.
6. The controller replays n_e onwards in sequence order on the new map,
   under the window rule of section 4.2 with the new map's N. Flit
   n_e goes to the first live module and later flits take turns from there,
   independent of sequence wrap. Each flit is read from the retry buffer that
   holds it onto the replay bus, registered near the link's centre,
   written row by row into the destination slice's stage and sent once from
   there through the stamping stage. It stays in its own retry buffer until
   acknowledged.
7. New flits resume, in the Active state, once the replay has issued the last
   assigned sequence number. Their stripe turn continues from the replay's.

Replay-owned entries are never sent by their slice's own go-back-N, so a
slice timeout cannot resend them onto the old map. One link timer in the
controller covers them. It restarts whenever the acknowledge advances and
expires after TIMEOUT cycles. Its expiry, or a NAK that names a replayed
flit, restarts the replay from the oldest unacknowledged flit. A restarted
replay passes the flits acknowledged since n_e at one a cycle, and the link
timer restarts in each of those cycles, so the replay reaches the oldest
unacknowledged flit whatever the TIMEOUT. The receiver
drops duplicates, so a restarted replay needs no other state, and
every flit keeps the module that the replay order first gave it.

A failure or rejoin during a replay starts a new re-stripe from step 1.

6.5 Re-stripe of the receive direction
--------------------------------------

A PROPOSE from the remote is served in every state out of reset. The receive
side stops its merge, discards every undelivered flit in its slices, sets the
receive map and epoch, loads the expected number of the module at map position
i with n_e + i where n_e = E, sets the receive turn to 0, and answers CONFIRM.
Old-epoch flits that arrive later are dropped by the epoch check.

The 2-bit epoch alone does not cover the PHY's transit (interface
specification, section 2.4). Four re-stripes of one direction can complete
while a flit is in the PHY, and bench run ``epoch_wrap_held_flit
+hold=transit`` sees four PROPOSE messages within 57 cycles and a flit that
arrives in its own epoch after four receive loads. Its number has not been
given to another flit, because a number is reused only once the acknowledge
has passed it by 192, and the acknowledge moves at most once every 2 cycles.
Such a flit is therefore accepted as itself or dropped by the sequence check.

The two directions re-stripe independently, and PROPOSE messages that cross
on sideband are both served.

6.6 Start-up
------------

After reset, and whenever the transmit map would be empty and becomes
non-empty, a link runs the exchange of section 6.4 with the clear flag set.
A flagged PROPOSE carries sequence 0 and, in its epoch field, the number of
its copy, which is 0 for the first copy and one more (modulo 4) for each copy
sent again. The remote answers it by clearing only its receive direction
(expected numbers from 0, delivered 255, receive epoch that of the copy, every
undelivered flit discarded) and answering CONFIRM with the flag and the same
epoch. The proposer clears its own transmit direction (sequence 0, epoch 0,
retry buffers empty, acknowledge 255) before sending, and its transmit epoch
follows the copies, so the new session's flits carry the epoch of the last
copy sent.

A flagged PROPOSE tells a running side that the remote has been reset. That
side leaves Active, closes FDI, clears its transmit direction and starts its
own flagged exchange. Each side stays in start-up, with FDI closed to data,
until both its directions are confirmed, and only then is Active.

The quiet time is 72 cycles, longer than the 64 cycles that a row can stay
in the PHY (interface specification, section 2.4). A side sends its flagged
PROPOSE no earlier than the quiet time after its reset ends. A side that
learns of the remote's reset first closes FDI and drains its transmit
direction as in step 1 of section 6.4. No data flit starts after the learning
other than those that the drain needs, which are entries that a sender starts
until the freeze reaches its slice, and a replay flit already in a stage.
The side clears its transmit direction once every flit begun, NOPs
included, has left the adapter, and the quiet time runs from that clear.
Every row sent before the reset or the clear has therefore reached the
remote before the flagged PROPOSE leaves, so no flit from before them
arrives after the remote's clear. No data flit is sent in
the quiet time; NOPs of a
receive direction that is set up may be. An unflagged PROPOSE already issued
in the cycle of the restart may still leave, and the remote drops it and
counts SBERR. While in start-up the flagged PROPOSE is sent again every
TIMEOUT cycles, counted from when the PROPOSE was due, until a CONFIRM of one
of its copies arrives, and at once on a request. Only a flagged PROPOSE from
the remote confirms the receive direction in start-up, and acknowledges are
ignored until Active.

Only the CONFIRM of the last copy sent confirms the transmit direction. A
CONFIRM of an earlier copy is dropped and counted in SBERR, and it ends the
resends on the timer, because the remote is then known to be serving and the
last copy's CONFIRM follows in order. Sideband messages are served in order,
so the remote has served every copy before the proposer sends its first data
flit, and no copy can clear a receive direction that holds data of the new
session. For the same reason no flit of the new session arrives while a copy
is served. A flit that does arrive then was sent before the remote's clear and
is dropped by the receive epoch or discarded with the undelivered flits. With
the sideband round trip within 32 cycles (M1) and TIMEOUT at
least 16, the timer leaves no more than two copies unanswered when the first
CONFIRM returns, so the epoch of an earlier copy never equals that of the
last.

The receive direction counts as set up once the CONFIRM of a flagged PROPOSE
has been sent. It stops counting at reset and when the transmit map leaves
empty, and until it is set up again the receive map reads 0 to the slices and
in STATUS. Until then data and unflagged PROPOSE messages are dropped, an
unflagged PROPOSE without an answer and counted in SBERR. A flagged PROPOSE
carries the request flag (bit 26) while the proposer's own receive direction
is not set up. A running side that serves a flagged PROPOSE with the request
flag restarts its transmit direction. Until the remote has sent the flag once
since this side's reset, every flagged PROPOSE served while running counts as
a request, so a remote that never sets the flag is still restarted. A request
that arrives in the quiet time has no effect, and one that arrives in
start-up sends a new copy of the flagged PROPOSE at once.
A flagged PROPOSE that arrives in the cycle in which the link leaves Disabled
is served after the link has left Disabled, so it sets up the receive
direction, and the link's own flagged PROPOSE that follows carries no request.

Received ack and NAK fields are ignored from reset, and from every clear of
the transmit direction, until 32 cycles after the CONFIRM of the last copy,
and those that arrive in that time are discarded, not applied later. A flit
whose acknowledge was discarded is sent again at the slice timeout, and the
remote then carries the acknowledge again as a duplicate's answer (section
5.1), so the flit retires and the link falls quiet.

6.7 Empty map
-------------

With no live module the link state is Disabled. FDI stays open for
management flits and their responses, and data flits are dropped and counted.
The protocol layer sends no data while the state is not Active. A side whose
map empties sends no PROPOSE, and a PROPOSE with an empty map is accepted. A
Disabled side counts as running, so a flagged PROPOSE restarts it as in
section 6.6. A module that the remote reported as not live rejoins when a
later PROPOSE of the remote reports it as live.

7 Sideband
==========

Each link has a 32-bit message port in each direction with credits. The
adapter sends a message only with a credit and starts with none. Every cycle
with ``sb_L_pl_cfg_crd`` = 1 returns one, and the count never exceeds four.
The adapter has a four-message receive queue and returns a credit on
``sb_L_lp_cfg_crd`` as each entry is freed. How the credits are restored
after a reset of either die is given below.

The messages are as follows.

=========== ============================================================
Bits        Field
=========== ============================================================
31:28       opcode: 1 PROPOSE, 2 CONFIRM
27          clear flag
26          request flag (flagged PROPOSE, section 6.6)
25:24       epoch
23:20       spare, live modules outside the map, bit m for module m (PROPOSE)
19:16       map, bit m for module m (PROPOSE)
7:0         first unacknowledged number (PROPOSE) or n_e (CONFIRM)
=========== ============================================================

A CONFIRM whose epoch or clear flag is not the pending PROPOSE's, or that
arrives when none is pending, is dropped and counted in SBERR. An unknown
opcode is dropped and counted likewise. A PROPOSE that has no CONFIRM within
TIMEOUT cycles is sent again, a flagged one as a new copy (section 6.6).

Either die can be reset alone, and in any order with the other, so both
sides follow one rule to restore the credits. Credits are returned in sets,
one credit a cycle. A set is four credits less one for each message waiting
in the receive queue, and the credits of those messages follow as they are
served.

* A side returns its first set when its quiet time after reset ends
  (section 2.2).
* Until its count has reached four since its reset, a side returns another
  set 64 cycles after the start of the last one, at most three more times.
  This replaces a set that reached the far end while it was still in reset.
* A credit that would raise the count above four is an excess credit. The
  count stays at four, and the side returns a set unless it started one in
  the last 48 cycles. Excess credits on consecutive cycles therefore bring
  back one set, and the answer to a set brings back nothing.

A reset of the far end is seen as an excess credit in its first set. When
that set finds this side's count at zero it brings no excess, and the far
end's repeat does. The following table gives the timing of the rule.

=================================================  ======
Quantity                                           Cycles
=================================================  ======
Quiet time after reset, sideband input ignored     4
Spacing of repeated sets                           64
Excess credits ignored after the start of a set    48
=================================================  ======

The exchange stops because every answer reaches the side that provoked it
within 48 cycles of that side's set, which holds for sideband paths of up
to 16 cycles each way. After a set the count can exceed the free entries
of the far end's queue by the messages sent before the set arrived, until
they are served. A message that finds the queue full is dropped, and the
resend of the PROPOSE after TIMEOUT recovers it.

8 Management
============

A management flit on FDI transmit reads or writes one 32-bit link register.
The response is a management flit on FDI receive, inserted by the merge
between data flits. One request may be outstanding, and ``fdi_L_pl_trdy`` is
held low while a response waits. The registers and flit fields are listed in
the interface specification.

A write to MODULE_ENABLE during a replay takes effect as a new re-stripe once
the write has been answered.

9 Memories
==========

Each slice has four ``fakeram7_64x256`` macros (64 words of 256 bits, one
read-write port, 33.25 x 46.8 um), each behind ``d2d_sram_64x256``. Two hold
the retry buffer and two the landing buffer. A flit takes 8 rows, so a
16-flit buffer fills 128 rows, and its rows alternate between the two macros
by row parity. The buffer depth DEPTH is the sizing parameter, 16 as built.
A buffer keeps two macros up to a depth of 16 and takes four at 32.

The wrapper's read data is valid in the cycle after a read and is held until
the next read. A write leaves it undefined.

10 Latency
==========

A cycle is counted from the edge on which a beat is taken at one port to the
edge on which it is presented at the other. The following gives the
uncontended latency.

====================== ======================================== ====== =====
Path                   Stages                                   Cycles Limit
====================== ======================================== ====== =====
FDI to RDI             FDI register, stage, retry write,        5      6
                       retry read, RDI register
RDI to FDI             RDI register, verdict and stage, report, 4      8
                       grant, FDI register
====================== ======================================== ====== =====

The FDI to RDI limit also holds for a single flit on an otherwise idle link
while the PHY holds ``rdi_pl_trdy`` low (the first row is presented without
waiting for it), for the first flits after a clear of the transmit
direction, and on a slice whose retry buffer still holds unacknowledged
entries of a replay. A slice starts a NOP only when an acknowledge, a
receive epoch or a NAK has not yet been carried on its module, or a
duplicate at or before the acknowledge has arrived on it since.

11 Floorplan
============

The die is 1,360 x 257 um (5.3 to 1). The slices, 160 x 160 um each, stand in
one row at y = 2.16 um, slice k at x = 5.184 + 169.776k (393 steps of the
0.432 um placement grid), with channels of 9.776 um. The north
strip above them, 95 um high, holds the link logic, link A over slices 0 to 3
and link B over slices 4 to 7. Each link's FDI pins lie over the middle
300 um of its half (x 190 to 490 um for A, 870 to 1,170 um for B), spread
evenly in bit order, and each FDI register stands under its own pin. The
receive pins, with the seven control pins in their middle, take the part
between the merge pins of the link's two inner slices (x 334 to 446 um for A,
1,013 to 1,125 um for B), where the merge's two halves meet. The transmit
pins share the rest of the 300 um. The sideband pins lie on the south edge in the channel between
slices 1 and 2 (A) or 5 and 6 (B). The process and thermal monitor keep-out
covers x 650 to 680 um and y 217 to 247 um, with no cell and no M1 to M7
wire.

The strip is laid out in lanes. Every slot, merge and replay bit runs the
length of its link, so each vertical line across the strip over a link is
crossed by about 2,300 bus wires (1,024 slot, 1,024 merge and 257 replay)
before the link logic is counted, against some 4,000 horizontal tracks on M2,
M4 and M6 after derating. Each bit's path (its FDI or replay register, the
gates that feed only that register, the merge gates and the repeaters) is
placed at one height, and the 2,321 paths of a link are spread evenly over
the strip's height in name order, spaced by the golden ratio. A bit's
horizontal wire then runs at its own height, and only its drops to the slice
pins are vertical. The same applies to the FDI wires, which drop straight
from each pin to its register. Left to the placer, the paths crowded the
strip's south edge next to the slice pins, the pins of each link packed into
60 um at one end of their range, and the global route overflowed by over a
million while the strip's upper half stayed empty (run record "the top's
global route", sections 18 and 26).

The plan's slice of 140 x 143 um was sized for 22,000 cells. The trial
netlist holds about 42,000 cells and 6,300 um2 of them, mostly because every
enabled register of the two stages costs a flop and a multiplexer in ASAP7,
and filled that slice to 65% at placement. The slice was therefore grown to
160 x 160 um, which gives the specified 52% partition utilization, and the
die follows from the row of slices.

Inside a slice the retry macros stand in a column against the west edge,
flipped (MY) so that their pins face east, and the landing macros in a column
against the east edge (R0), pins facing west. Both columns stand on the
south edge of the core (y = 2.16 um, the first point of the 2.16 um grid on
which rows and the macros' M4 pin tracks meet). The transmit path occupies
the west half of the core between the columns and the receive path the east
half. The slot bus enters over the west half of the north edge and the merge
leaves over the east half. RDI pins lie on the south edge between the
columns, transmit (``rdi_lp_``) over x 37 to 79 um and receive (``rdi_pl_``)
over 81 to 123 um, spaced evenly in bit order on M3 and M5.

The plan put the columns at y = 20 um. Global routing then found the strip
north of the columns, where the slot, merge and replay wires reach their
pins, full on every layer, while the strip under the columns was a third
used, and setup fell from -21 ps after the tree to -316 ps at global route
through detours of up to three times a net's length. With the columns on the
south edge the northern strip is 60 um deep instead of 43 um, and global
routing has no overflow (runs/slice_route.rst).

The north edge of the slice holds, from west to east, the slot pins over
x 2 to 79.5 um, the clock pin at x = 80 um, the control pins (``ctl_``,
``rst_n``, ``scan_``) over 80.5 to 84.5 um, the status pins over 84.5 to
86.5 um, the replay pins over 86.5 to 101 um and the merge pins over 101 to
159 um. The slot, replay and merge pins are spaced evenly and alternate
between M3 and M5: about 13 slot pins to the um, 17 to 18 replay and merge
pins. The slot bus stands over the retry column too, since at 23 pins to the
um east of the column it left the detailed router's violations at its pins
and cost setup through detours (run record "the slice's tree and its routing", runs 8 and 9). Both
buses are laid out bit by bit across their four
256-bit rows (bits k, 256 + k, 512 + k and 768 + k side by side), because bit
k of every stage row is written from or read onto exactly those four pins. The
slot bus's 14 control pins stand at its middle. During global placement the cell
density is held to 30% above the retry column and to 40% at the inner top
corner of each column, where the wires from the pins turn into the core.

Slices route on M1 to M5 with power on M1, M2 and M5 and supply pins on M5.
The top routes signals on M1 to M7, and M8 and M9 carry power only. The
static drop budget of 2% per rail is split 1.4% to the top and 0.6% to the
slice. Until the package's bump map is given, VDD and VSS bumps are assumed
to alternate every 50 um along x, so each rail has a bump every 100 um, in
rows at y = 28.5, 128.5 and 228.5 um. Each bump feeds the M9 strap of its
rail under it (VDD straps at x = 75 + 100k um, VSS at x = 25 + 100k um), and
each macro draws 1.5 mW.

12 Clock tree
=============

A scripted H-tree on M6 and M7 reaches one tap per slice at the middle of its
north edge (x = 85.2 + 169.8k, y = 162). Its levels branch at x = 340 and 1,020,
then 170, 510, 850 and 1,190. The root stands east of the keep-out, and the
longer west arm is matched by delay on the east arm so that tap arrivals agree
within 15 ps. Insertion delay is at most 595 ps and skew at registers at most
100 ps over both levels. Beside each tap a second buffer on the same pair net
feeds the top's registers nearest that tap: the clock gates there and one root
for the ungated registers, each with a tree of its own and a delay chain that
brings its mean arrival to the slices' mean flop arrival at SS. The top's
registers thus start their tree where the slices start theirs, so that the two
keep step from corner to corner.

Inside the slice the tree is built by OpenROAD from the clk pin. Each SRAM
clock pin is driven by a buffer of its own, hung two levels above the leaf of
its nearest flops, so the macros are clocked one stage ahead of them. The
clock gates are ICGx2 in SLVT. Every slice port has a buffer, and the kit's
HB delay cells are used for hold repair only.

At the top, every port that meets logic, and every output port whose driver
stands more than 200 um from it, has a buffer beside the port. Each RDI port
has a cell of its own in the four rows between the core's south edge and the
slices, under its slice pin: a buffer (BUFx2 in LVT) for each output, control
input and upper data bit, and a delay cell (HB4xp67) for each of the lower 192
data bits. The RDI budgets count from the top's registers, which the tree
reaches before the slices' flops at FF, and the lower data bits, which go
straight to the slice's receive register, have over 300 ps of setup slack for
the delay. The upper data bits also feed the receive CRC, whose setup stands
within a few ps of its limit at SS, and take no delay.

13 Port budgets
===============

Every port budget counts from the mean clock arrival at the registers behind
the port. The following are the slice's first budgets.

======================================= ============ =============
Slice ports                             Input delay  Output delay
======================================= ============ =============
``rdi_``                                355 ps       355 ps
``slot_``, ``ctl_``                     450 ps
``merge_``, ``replay_``, ``sts_``                    500 ps
======================================= ============ =============

14 Derived sizes
================

14.1 Sequence space
-------------------

With DEPTH = 16 and four modules the window of section 4.2 holds at most
16 x 4 = 64 flits. On a module the oldest unacknowledged flit f and the
expected number are at most DEPTH x N = 64 apart, since the window ends before
f + DEPTH x N. An arriving data flit therefore lies at most 63 numbers after
the module's expected number, and a duplicate at most 64 before it. A
received acknowledge lies at most 64 numbers ahead of the current one. Each
distance stays within the 127 of section 3.2. At DEPTH = 32 a duplicate's
distance would reach 128, so DEPTH is at most 16 (M3).

14.2 Throughput
---------------

A module takes one row in 8 of 9 cycles, so a flit every 9 cycles. The stage
drains in 8 cycles, the stripe turn gives each slice one flit in N, and FDI
takes 2 beats a flit, so a link moves N flits every 9 cycles while the window
of section 4.2 stays open. At that rate the DEPTH x N flits of the window
leave in DEPTH x 9 = 144 cycles, so full rate holds while the acknowledge loop
stays within 144 cycles. The loop runs from the edge that takes beat 0 of a
flit at FDI to the edge that takes beat 0 of the flit that its acknowledge
lets in.

The loop is made up as follows, with the cycles counted as in section 10.

==================================================  ======
Part                                                Cycles
==================================================  ======
FDI to RDI, to row 0 of the flit presented          5
PHY and remote, to row 7 of the acknowledge taken   130
Acknowledge to the take of beat 0                   9
Loop                                                144
==================================================  ======

The middle part is the budget of the PHY and the remote. The last part is set
by retirement in the slice, whose retry buffer is full when the window opens
(section 4.2). Bench run ``window_full_loop`` keeps 4 flits every 9 cycles at
a loop of 144 cycles, with a PHY transit of 55 cycles each way and a remote
that answers as this adapter does. The same run keeps full rate up to a
transit of 56 cycles and drops to 3.76 flits every 9 cycles at 57, so the
interface specification (section 2.4) allows a transit of 64 cycles.

14.3 Slice area
---------------

The plan's estimate was 22,000 cells of about 0.19 um2 plus four macros of
1,556 um2 in 140 x 143 um. The trial netlist at DEPTH 16 has about 42,000
cells (6,896 flops), and at placement the slice holds 12,516 um2 including
the macros. At 52% that needs 24,070 um2 of core, so the slice is 160 x 160 um
(section 11).

15 Protocol model findings
==========================

The two Murphi models (model/README.rst) found the following cases. Each
gives a rule. The last column says whether the RTL and the testbench carry it
today.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Case
     - Rule
     - RTL and bench
   * - M1
     - A CONFIRM from before a reset must not match the new flagged PROPOSE. Each side serves a sideband message within 8 cycles, so the quiet time after reset (section 6.6) outlasts every answer.
     - in the RTL (``d2d_restripe_ctrl``: a flagged CONFIRM matches only in start-up, which begins when the quiet time after reset ends); bench run ``startup``
   * - M2
     - A side drops data and unflagged PROPOSE messages until a flagged PROPOSE has set up its receive direction. A flagged PROPOSE carries a request flag (bit 26) while the proposer's receive direction is not set up, and a side that serves one restarts its own transmit direction.
     - in the RTL (``d2d_restripe_ctrl``), section 6.6; bench run ``startup`` and every run with a reset
   * - M3
     - DEPTH x N must stay under 128, so DEPTH is 8 to 16. At 32 a duplicate's distance can reach half the sequence space.
     - in the RTL (``d2d_link`` stops elaboration when DEPTH x 4 is 128 or more); no bench case, since the bench cannot change DEPTH
   * - M4
     - The replay obeys the window rule with the new map.
     - in the RTL, bench run ``credits``
   * - M5
     - The quiet time after a reset covers flits in flight toward the reset side.
     - in the RTL (the quiet time of section 6.6, from the clear that follows the drain); bench runs ``freeze_queued_rows`` and ``quiet_transit_flit``
   * - M6
     - From reset until 32 cycles after the flagged exchange is confirmed, received ack and NAK fields are ignored.
     - in the RTL: the top ignores the fields, and drives ``ctl_timeout`` to 0 during the hold, which makes the slices drop received NAKs until 2 cycles after the top's hold ends; bench run ``startup``
   * - M7
     - A side sends no NOP before its receive direction is set up after a reset.
     - in the RTL: ``ctl_rx_stride`` is 0 until the receive direction is set up, and a slice sends NOPs only while its stride is not 0; checked in every bench run
   * - M8
     - The replay ends when no replay-owned entry remains, and a replay pointer at or before the acknowledge moves to the oldest unacknowledged flit.
     - in the RTL (``d2d_restripe_ctrl``), in steps: the pointer passes acknowledged flits one number a cycle without reading, and the replay ends at most 64 cycles after the last owned entry is acknowledged; bench run ``replay_faults``
   * - M9
     - Once beat 0 is taken, beat 1 is taken, also in a freeze.
     - in the RTL, bench run ``restripe``
   * - M10
     - An entry acknowledged while its slice sends it stays until the flit ends or is cut by a failure. It retires in the cycle in which its row 7 is read, or when the send ends early (module not Active, clear). Other entries acknowledged in that cycle retire at once. The flit is sent whole and is not started again, and the receiver drops it as a duplicate.
     - in the RTL (``d2d_retry_engine``); bench runs ``timeout`` and ``retry_acked_resend``
   * - M11
     - The freeze is complete only once the PHY has taken every row of every flit begun, NOPs included, and no NOP starts in a freeze, so the freeze ends whatever the acknowledge does. Outside a freeze a replay waits only for the data rows of its destination.
     - in the RTL (``d2d_tx_framer``: ``sts_tx_idle`` counts the rows after the macro, NOP rows while frozen); bench run ``freeze_queued_rows``
