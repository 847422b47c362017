.. ======================================================================
.. interface.rst
.. Ports, transfers and registers of both levels
.. ======================================================================

=========================================
Jackfish-D2D interface specification
=========================================

1 Top ports
===========

The top ``d2d_adapter`` has the following ports. L is ``a`` or ``b`` and Lm
names module m of link L (``rdi_a0_`` to ``rdi_b3_``). Directions are seen
from the adapter.

============================ ===== ===== ==================================
Port                         Dir   Width Edge
============================ ===== ===== ==================================
``clk``                      in    1     north, centre
``rst_n``                    in    1     north, centre
``fdi_L_lp_data``            in    1024  north, middle 300 um of the half
``fdi_L_lp_valid``           in    1     north
``fdi_L_pl_trdy``            out   1     north
``fdi_L_pl_data``            out   1024  north, middle 300 um of the half
``fdi_L_pl_valid``           out   1     north
``fdi_L_pl_state_sts``       out   4     north
``rdi_Lm_lp_data``           out   256   south, under the slice
``rdi_Lm_lp_valid``          out   1     south
``rdi_Lm_pl_trdy``           in    1     south
``rdi_Lm_pl_data``           in    256   south, under the slice
``rdi_Lm_pl_valid``          in    1     south
``rdi_Lm_pl_state_sts``      in    4     south
``sb_L_lp_cfg``              out   32    south, channel of the link
``sb_L_lp_cfg_vld``          out   1     south
``sb_L_pl_cfg_crd``          in    1     south
``sb_L_pl_cfg``              in    32    south
``sb_L_pl_cfg_vld``          in    1     south
``sb_L_lp_cfg_crd``          out   1     south
``scan_en``                  in    1     west
``scan_mode``                in    1     west
``scan_in``                  in    36    west
``scan_out``                 out   36    west
============================ ===== ===== ==================================

Sideband pins lie in the channel between slices 1 and 2 (A) or 5 and 6 (B).
Scan chain k of slice s is ``scan_in[4s + k]``; chains 32 to 35 are the top's.
``scan_out`` is 0 while ``scan_mode`` is 0, and ``scan_in`` is then ignored.

2 Transfers
===========

2.1 FDI transmit
----------------

A beat is taken on a rising edge of ``clk`` at which ``fdi_L_lp_valid`` and
``fdi_L_pl_trdy`` are both 1. Beats alternate: the first beat after reset, and
every beat after a beat 1, is beat 0 of a new flit. Beat 0 carries flit bits
1023:0, with the type in bits 1:0. Once beat 0 is taken, ``pl_trdy`` stays 1
until beat 1 is taken, so FDI closes only at a flit boundary. The state on
``fdi_L_pl_state_sts`` also changes only at a flit boundary.

2.2 FDI receive
---------------

``fdi_L_pl_valid`` = 1 presents one beat on ``fdi_L_pl_data``. There is no
back-pressure. Beats come in pairs, beat 0 then beat 1, on consecutive cycles.
Data flits come in sequence order, each exactly once. A data flit is
presented as received on RDI, header and CRC included. Management responses
come between flits.

2.3 FDI status
--------------

``fdi_L_pl_state_sts`` gives the link state.

===== ========= ===========================================================
Code  State     Meaning
===== ========= ===========================================================
0000  Reset     in reset or start-up; FDI closed
0001  Active    data and management accepted
1011  Retrain   re-stripe in progress; FDI closed
1100  Disabled  empty map; management only
===== ========= ===========================================================

2.4 RDI
-------

A row is taken by the PHY on an edge at which ``rdi_Lm_lp_valid`` and
``rdi_Lm_pl_trdy`` are both 1. Rows of a flit go in order 0 to 7, and a flit
may be cut short only when the module fails. The PHY delivers whole flits. After a reset of
either side it withholds received rows until the next row 0, and it pads a
flit that a reset cut short to 8 rows, which the receiver then drops by its
CRC. ``rdi_Lm_pl_valid`` = 1 presents
a received row, with no back-pressure. The adapter sends nothing and ignores
received rows on a module whose ``rdi_Lm_pl_state_sts`` is not Active (0001).

A state that leaves Active, for one cycle or more, is a failure of the module
and ends the flit in progress at both ends. The adapter samples the state at
each edge. From the first edge at which it is not Active, ``rdi_Lm_lp_valid``
is 0 and the rest of the flit is dropped, and once the state is back the next
row presented is row 0 of a flit. The PHY takes no row on an edge at which the
state is not Active and drops every row it holds. The adapter's receiver
restarts its framing on every such edge, so the next row it takes is row 0,
and the remote's receiver must do the same.

While a module is Active the PHY must present a row that it takes on an
edge at the remote's RDI no more than 64 cycles later. The sequence,
acknowledge and epoch checks of both sides rely on this bound (the adapter's
specification, sections 6.1, 6.5 and 6.6). The 64 cycles include the 56
cycles each way at which the acknowledge loop reaches the 144 cycles of full
rate (the adapter's specification, section 14.2). ``rdi_Lm_pl_trdy`` may stay
0 for any number of cycles while a row is presented.

2.5 Sideband
------------

A message goes on each edge at which ``sb_L_lp_cfg_vld`` is 1, and uses one
credit. Each edge with ``sb_L_pl_cfg_crd`` = 1 returns a credit. Received
messages come with ``sb_L_pl_cfg_vld`` = 1, and the sender must hold a credit
from ``sb_L_lp_cfg_crd`` for each.

3 Management
============

3.1 Flit fields
---------------

A management request on FDI transmit has type 2. Its other fields are in
beat 0, and the rest of the flit is ignored.

====== =======  =============================================================
Bits   Field    Meaning
====== =======  =============================================================
1:0    type     2
8      write    1 write, 0 read
15:9   zero
23:16  addr     register address
63:32  wdata    write data
====== =======  =============================================================

The response has type 2, bit 9 set, the same address in bits 23:16, the read
data (or for a write, the register's new value) in bits 63:32, and bit 10 set
and 0 in bits 63:32 for an unknown address. All other bits of both beats are
zero.

3.2 Registers
-------------

Each link has the following registers. Counters saturate at all ones and
clear on a read.

====== ============== ===== ===========================================
Addr   Name           Reset Bits
====== ============== ===== ===========================================
0x00   ID             RO    31:0 = 0x4A440001
0x04   MODULE_ENABLE  0xF   3:0, bit m enables module m
0x08   TIMEOUT        512   15:0, retry timeout in cycles (minimum 16; a
                            write below 16 sets 16)
0x0C   STATUS         RO    3:0 transmit map, 7:4 receive map, 9:8
                            transmit epoch, 11:10 receive epoch, 15:12
                            state, 23:16 next transmit sequence
0x10   CRCERR         0     15:0, flits dropped for a CRC error
0x14   SEQERR         0     15:0, flits dropped for a sequence gap
0x18   RESTRIPES      0     15:0, transmit re-stripes begun, for a
                            map change (to the empty map included)
                            or a new report of live modules; start-up
                            exchanges and replay restarts are not
                            counted
0x1C   TIMEOUTS       0     15:0, slice and link timer expiries
0x20   DROPPED        0     15:0, FDI data flits dropped
0x24   SBERR          0     15:0, sideband messages dropped
====== ============== ===== ===========================================

A write to a read-only register or a counter has no effect and is answered
with the register's value.

4 Slice ports
=============

The slice ``d2d_slice`` has the following ports. All are synchronous to
``clk``. All but ``rdi_`` lie on the north edge, the ``slot_`` inputs over the
west half and the ``merge_`` outputs over the east half.

====================== ===== ===== ==========================================
Port                   Dir   Width Meaning
====================== ===== ===== ==========================================
``clk``                in    1     clock
``rst_n``              in    1     synchronous reset, active low
``slot_select``        in    1     the slot bus carries a beat or row for here
``slot_beat``          in    1     data beat index (0 rows 0-3, 1 rows 4-7)
``slot_replay``        in    1     a replay row on all four quarters of ``slot_data``
``slot_row``           in    3     replay row index
``slot_seq``           in    8     sequence number of the flit
``slot_data``          in    1024  beat data
``ctl_merge_grant``    in    1     the top takes ``merge_data`` this cycle
``ctl_merge_beat``     in    1     the beat taken is beat 1
``ctl_merge_shift``    in    1     beat 0 is taken (grant with beat 0)
``ctl_ack_seq``        in    8     link acknowledge to stamp in flits
``ctl_tx_epoch``       in    2     transmit epoch
``ctl_rx_epoch``       in    2     receive epoch
``ctl_tx_live``        in    1     module is in the transmit map
``ctl_rx_live``        in    1     module is in the receive map
``ctl_rx_stride``      in    3     live modules in the receive map, or 0
``ctl_rx_load``        in    1     discard undelivered flits, load expected
``ctl_rx_exp_seq``     in    8     expected number to load
``ctl_retire_seq``     in    8     remote's acknowledge
``ctl_retire_valid``   in    1     the acknowledge advanced: retire entries at or before it
``ctl_freeze``         in    1     end the current flit, start no entry or NOP
``ctl_own_replay``     in    1     make every valid entry replay-owned
``ctl_clear``          in    1     empty the retry buffer, stop the sender
``ctl_replay_seq``     in    8     flit to read onto the replay bus
``ctl_replay_read``    in    1     read it if held here
``ctl_timeout``        in    16    retry timeout in cycles, or 0 (hold)
``merge_data``         out   1024  next beat of the stage flit
``replay_data``        out   256   replay row
``replay_valid``       out   1     a replay row, rows 0 to 7 in order
``sts_rx_valid``       out   1     stage flit ready for the merge
``sts_rx_seq``         out   8     its sequence number
``sts_tx_ready``       out   1     a flit may be sent here
``sts_tx_idle``        out   1     stage empty, flits begun taken by the PHY
``sts_ack_seq``        out   8     last usable ack received on the module
``sts_ack_valid``      out   1     pulse with a new ack
``sts_nak_valid``      out   1     pulse: NAK received
``sts_nak_seq``        out   8     its sequence number
``sts_nak_local``      out   1     the NAK named a local entry
``sts_replay_hit``     out   1     the flit asked for is held here
``sts_fail``           out   1     RDI state is not Active
``sts_crc_error``      out   1     pulse per CRC drop
``sts_seq_error``      out   1     pulse per sequence-gap drop
``sts_timeout``        out   1     pulse per slice timer expiry
``sts_ack_hold``       out   1     a flit's acknowledge has changed 56 times and its row 7 is not taken
``rdi_lp_data``        out   256   RDI transmit row
``rdi_lp_valid``       out   1
``rdi_pl_trdy``        in    1
``rdi_pl_data``        in    256   RDI receive row
``rdi_pl_valid``       in    1
``rdi_pl_state_sts``   in    4
``scan_en``            in    1
``scan_mode``          in    1
``scan_in``            in    4
``scan_out``           out   4
====================== ===== ===== ==========================================

``sts_tx_idle`` is 1 when the stage is empty and the PHY has taken the last
row of every data flit that the slice began. While ``ctl_freeze`` is
registered, NOPs count as well. Outside a freeze NOPs are left out, because
they follow each other for as long as the acknowledge moves, and a replay flit
that reaches the stage waits for the NOP in progress to end.

Every output is driven from a register. ``merge_data`` is meaningful only in
a cycle in which the slice is granted, and is undefined after reset until a
flit has reached the stage.

``ctl_rx_stride`` is 0 while the receive direction is not set up or the
receive map is empty (section 6.6 of the specification), and the slice starts
a NOP only while its registered stride is not 0. ``ctl_timeout`` is 0 while
received ack and NAK fields are ignored. The slice then takes no NAK into its
go-back-N and keeps the last timeout that was not 0 for its timer.

4.1 Slice transfers
-------------------

A data flit is two cycles with ``slot_select`` = 1 and ``slot_replay`` = 0,
beat 0 then beat 1, with ``slot_seq`` valid in both. Because
``fdi_L_pl_trdy`` is a register, the top samples ``sts_tx_ready`` two cycles
before beat 0 reaches the slot bus. The slice therefore raises it when the
stage will be free two cycles later, and the top sends at most one flit every
9 cycles to a slice. The top reads a slice's ``sts_tx_ready`` no earlier
than 7 cycles after that slice's beat 0 was on the slot bus. The rule counts
on the stage writer not being held by a replay read, so the top issues
``ctl_replay_read`` only while FDI is closed to data flits.

A replay flit is eight cycles with ``slot_select`` = 1 and ``slot_replay`` = 1,
rows 0 to 7 in order, each row repeated on the four 256-bit quarters of
``slot_data``. The top sends one only to a slice that reports
``sts_tx_idle``. The slice sends it once, not storing it.

``ctl_replay_read`` with ``ctl_replay_seq`` = s makes the slice that holds s
answer ``sts_replay_hit`` two cycles later and then drive the flit's 8 rows on
``replay_data`` with ``replay_valid`` on 8 consecutive cycles. A slice that
does not hold s answers nothing.

``merge_data`` is a register that holds the beat the slice presents next.
While the stage flit waits it holds beat 0, and from the cycle after beat 0
is granted it holds beat 1. ``ctl_merge_grant`` marks a cycle in which the top
takes ``merge_data``, and ``ctl_merge_beat`` gives the beat taken.
``ctl_merge_shift`` is 1 exactly when ``ctl_merge_grant`` is 1 and
``ctl_merge_beat`` is 0. It comes from a register of its own, because it
moves the slice's upper rows into the 1,024-bit merge register and a gate of
the other two ports ahead of that load would cost the path its margin. The top
grants a slice only when ``sts_rx_valid`` is 1 with the expected sequence
number, grants beat 0 and then beat 1 in the next cycle, and gates each
slice's ``merge_data`` with its own grant register before the OR into the FDI
receive register. ``sts_rx_valid`` falls in the cycle after the grant of beat
1 at the latest.

5 Ordering where requests meet
==============================

The following cases meet on one resource, and each has a defined outcome.

============================================ ==================================
Case                                         Outcome
============================================ ==================================
NAK and a module failure on one module       the failure wins; the NAKed flit
                                             is replayed by the re-stripe
NAK naming a replayed flit                   the replay restarts from the
                                             oldest unacknowledged flit
MODULE_ENABLE write during a replay          answered at once; the re-stripe
                                             it causes starts after the
                                             replay's freeze rules (section
                                             6.4 of the specification)
PROPOSE messages that cross                  both served; each side takes
                                             the other's live modules, not
                                             its map, so the maps settle
module returns during a replay               a new re-stripe starts from step 1
management response and data on the merge    the data flit in progress ends
                                             first; the response follows
                                             before the next grant
two writes to one register                   the later request wins
read of a counter during an increment        the increment is kept after the
                                             clear
============================================ ==================================
