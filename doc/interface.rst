.. ----------------------------------------------------------------------
.. interface.rst
.. Iasi-SCR ports, ring and registers seen from outside
.. ----------------------------------------------------------------------

==================
Iasi-SCR interface
==================

1 Design
========

Iasi-SCR is reached through four port groups on ``clk`` (header, result,
install and completion) and a register ring on ``ring_clk``, which is
asynchronous to ``clk``. A scan group serves test only. Every data port is
registered at the block boundary, so no output follows an input within the
same cycle. The field layouts, the meter rule, the cookie and the register
fields are those of the Iasi-SCR block specification, cited below by section.

Edges are counted on the clock of the port concerned. A value is sampled at an
edge, and an output register loaded at edge n drives its port from edge n until
its next load.

2 Core ports
============

2.1 Timing
----------

Table 1 gives the transfer rule and the budget of each port group. A budget is
the external delay at the pin, counted from the mean clock arrival at the
block's registers (specification, section 2).

Table 1. Port timing.

==========  ==========================================  ==========  ========================================  ==============
Group       Ports                                       Clock       Transfer                                  Budget
==========  ==========================================  ==========  ========================================  ==============
header      ``hdr_valid``, ``hdr_data``                 clk         every edge with ``hdr_valid`` high        330 ps in
result      ``res_valid``, ``res_data``                 clk         one cycle with ``res_valid`` high         330 ps out
install     ``inst_valid``, ``inst_data``               clk         every edge with ``inst_valid`` and        420 ps out
            ``inst_ready``                                          ``inst_ready`` high                       420 ps in
completion  ``cmpl_valid``, ``cmpl_data``               clk         every edge with ``cmpl_valid`` high       420 ps in
ring in     ``ring_in_valid``, ``ring_in_data``         ring_clk    every edge with ``ring_in_valid`` high    2.0 ns in
ring out    ``ring_out_valid``, ``ring_out_data``       ring_clk    one word a cycle with valid high          2.0 ns out
scan        ``scan_en``, ``scan_mode``, ``scan_in``,    both, in    shift only                                4.0 ns
            ``scan_out``                                ``shift``
==========  ==========================================  ==========  ========================================  ==============

The header, result and completion ports carry no backpressure. ``rst_n`` and
``ring_rst_n`` are asynchronous (section 5). In mode ``func`` ``scan_en`` and
``scan_mode`` are held low, and ``scan_out`` is driven low in the RTL because
the chains are stitched after placement.

2.2 Header and result
---------------------

A header is sampled at edge n when ``hdr_valid`` is high at that edge.
``hdr_data`` is not read at an edge where ``hdr_valid`` is low. The header
gives exactly one result, with ``res_valid`` high from edge n+18 to edge n+19.
Every header takes exactly 18 cycles, so results leave in header order and
``res_valid`` repeats the pattern of ``hdr_valid`` 18 edges later. A core reset
is the only exception (section 5.1).

The classes, result fields and verdicts are given in sections 3.1 and 4 of the
specification. While ``CONTROL.enable`` is clear every header gives ``PASS``,
with every field but ``verdict`` zero.

2.3 Install port
----------------

Every ``ACK_INSTALLED`` result queues exactly one install record. A record is
transferred at every edge where ``inst_valid`` and ``inst_ready`` are both
high. Once raised, ``inst_valid`` stays high and ``inst_data`` stays stable
until the transfer, except that a core reset clears the queue. Records leave in
the order of their results.

A record carries the same values as its result: ``vip``, ``server_isn`` equal
to the result's ``isn``, ``client_isn`` equal to the result's ``ack``, ``mss``
and ``tag`` (specification, Tables 3 and 5). Bits 95:0 hold the flow tuple.

``inst_ready`` may stay low for any time and may change at any edge.
``inst_ready`` high while ``inst_valid`` is low has no effect. The queue holds
64 records and cannot overflow, because each queued record holds a filter
entry. The transfer sets the sent flag of the record's filter entry.

2.4 Completion port
-------------------

A completion is sampled at every edge where ``cmpl_valid`` is high.
``cmpl_data[5:0]`` is the tag and ``cmpl_data[7:6]`` the status (0 installed,
1 table full, 2 and 3 other failure). Every status frees the entry in the same
way, and the status is not recorded.

A completion is accepted only when its tag names an entry that is valid, whose
record has been transferred, and that has no accepted completion yet. An
accepted completion is counted in ``CMPL_ACCEPTED`` and sets the entry's
free-pending flag. The entry is freed exactly 40 cycles after the edge at which
the completion was sampled, and the occupancy falls by one then. Every other
completion is ignored and counted in ``CMPL_IGNORED``, and changes nothing
else.

Table 2 lists what the environment of the block must guarantee.

Table 2. Conditions on the environment.

=====================================================  ===============================================
Condition                                              Value
=====================================================  ===============================================
completion latency, from the record's transfer         8 to 2,000 cycles
completions for each transferred record                one
upstream depth, from the flow lookup to ``hdr_*``      at most 24 cycles
``ADMIT_GUARD``                                        above the longest completion latency (4,095 at reset)
keys and rates                                         written for every VIP before ``CONTROL.enable``
key change                                             at least once every 2^14 slots (78.2 hours)
``ts_ns`` of each valid header                         not below that of the previous valid header, modulo 2^48
=====================================================  ===============================================

3 Register ring
===============

3.1 Frames and pass-through
---------------------------

A frame is four consecutive valid words, laid out as in Table 7 of the
specification (hop count, command and status, then address, then data bits
31:16 and 15:0). At least one idle cycle (``ring_in_valid`` low) separates two
frames. The node takes as a frame the first four valid words after an idle
cycle. A run of fewer than four valid words is not forwarded, and valid words
after the fourth of a run are not forwarded either.

Every forwarded word leaves on ``ring_out_*`` exactly 16 ``ring_clk`` cycles
after it was sampled on ``ring_in_*``, with its valid bit. The latency is the
same whether or not the node executes the frame.

3.2 Hop count
-------------

A node decrements a nonzero hop count. A frame sent with hop count h (1 or
more) is executed by the h-th node that it enters and leaves that node with a
count of zero. A frame whose count arrives as zero passes unchanged. A frame
that no node executes returns with the status that it was sent with.

The executing node writes the status into word 0 and, for a read, the register
data into words 2 and 3. A command other than 1 (read) or 2 (write) returns
``error``, also while the core is in reset.

3.3 Status, busy and retry
--------------------------

Table 3 gives the status that this node writes.

Table 3. Ring status.

======  =======  ==================================================================================
Code    Status   Returned when
======  =======  ==================================================================================
0       none     never written by the node (the frame was not executed)
1       done     the write has taken effect, or the read data are in words 2 and 3
2       busy     the core did not acknowledge in time to write the status, the previous
                 handshake had not returned to idle, a frame whose word 0 arrives fewer than
                 16 ``ring_clk`` cycles after word 0 of the previous frame that this node
                 passed to the core, a read or write while the core is in reset, or a key
                 commit falls inside the epoch window (section 4)
3       error    unknown command, read of a write-only register, read or write of an unused
                 address, write to a read-only register
======  =======  ==================================================================================

The host retries every busy access with the same frame. Every register write
is idempotent, and a busy write may still take effect later. Because the node
starts no new core access until the previous handshake has returned to idle, a
write that takes effect late does so before any later access. No register
changes when it is read, so a busy read has no effect.

4 Registers
===========

The register map, reset values and fields are given in Tables 8 and 9 of the
specification. Every register is 32 bits wide and lives in the core domain.
Table 4 gives what a ring access to each group returns and what a write does.

Table 4. Register access.

==============================  =============  ===========  ===========  =============================================================
Group                           Address        Read         Write        Effect of a write
==============================  =============  ===========  ===========  =============================================================
``ID``                          0x0000         done         error        none
``CONTROL``                     0x0001         done         done         ``enable`` 0 to 1 starts the admission guard, a change of
                                                                         ``epoch`` starts the epoch window
``HIGH_WATER``                  0x0002         done         done         sets the ``alarm`` level, and in B0 the admission limit
``FILTER_STATUS``               0x0003         done         error, B0    none in A0, bit 9 written 1 clears ``mark_punted`` in B0
                                                            done
``ADMIT_GUARD``                 0x0004         done         done         length of the next admission guard, in cycles
``KEY_STAGE0..3``               0x0010-0x0013  error        done         stages 32 bits of a key
counters                        0x0020-0x002A  done         error        none (32 bits, wrap, clear only at a core reset)
``KEY_COMMIT``                  0x0100-0x02FF  error        done, busy   writes the staged key into the idle epoch of the VIP
                                                            in window
``RATE``                        0x1000-0x11FF  error        done         enters the rate buffer (section 6, rate write)
other                           --             error        error        none
==============================  =============  ===========  ===========  =============================================================

Every access in Table 4 also returns busy under the conditions of Table 3.
Writing ``CONTROL.enable`` from 0 to 1 starts the admission guard, which runs
for ``ADMIT_GUARD`` cycles from the edge at which the core executes the write
and punts every validated new flow decided (cycle 16) while it runs. The guard
runs on while the block is disabled. After ``CONTROL.epoch`` changes, the epoch
window lasts until the slot of the latest header is at least the slot at the
switch plus 2, which is between one and two slots (17.2 to 34.4 s). SYNs use
``CONTROL.epoch``, while ACKs use the epoch written in their cookie. Keys and
rates are write-only and survive a core reset.

5 Resets
========

Each reset is asserted asynchronously into a reset synchronizer in its own
domain, followed by two plain flops, so the ports follow it a few edges later
in both directions. No port accepts a transfer while the logic behind it is in
reset.

5.1 Core reset alone
--------------------

A core reset alone (``rst_n`` low, ``ring_rst_n`` high) flushes the pipeline,
clears the filter, the install queue, the counters and the configuration, and
then runs the 128-cycle meter sweep. The internal core reset is held until the
sweep ends. Table 5 gives what the ports show.

Table 5. Ports during and after a core reset.

==============  ===============================================  ==========================================================
Port            While the internal core reset is held            After it ends
==============  ===============================================  ==========================================================
``hdr_*``       headers give no result                           the first header processed is the one sampled at the
                                                                 133rd ``clk`` edge after ``rst_n`` rises
``res_*``       ``res_valid`` low, headers in flight are lost    results 18 cycles after each header
``inst_*``      ``inst_valid`` low, queued records are lost      records of new flows only
``cmpl_*``      completions ignored                              completions for records sent before the reset find
                                                                 invalid entries and are ignored and counted
ring            reads and writes at this node return busy, an    accesses served, configuration at its reset values
                unknown command returns error, other frames
                pass with their 16-cycle latency
==============  ===============================================  ==========================================================

The end of the sweep can be seen on the ring, where a read of ``ID`` returns
done instead of busy. After the reset ``CONTROL`` is 0, so every header gives
``PASS`` until ``enable`` is written. ``HIGH_WATER.mark`` is
``FILTER_ENTRIES``, ``ADMIT_GUARD`` is 4,095, every counter is 0, the filter is
empty and every meter entry is invalid, so the first SYN to each VIP conforms.
Keys and rates keep their values.

5.2 Ring reset alone
--------------------

A ring reset alone (``ring_rst_n`` low, ``rst_n`` high) resets the ring node
and its half of the handshake. The core keeps processing headers, installs and
completions with its configuration. Table 6 gives what the ring ports show.

Table 6. Ring ports during and after a ring reset.

===================  ==================================  ====================================================================
Port                 While the ring reset is held        After it ends
===================  ==================================  ====================================================================
``ring_in_*``        ignored                             a frame is taken only after the node has seen an idle cycle, so a
                                                         frame that begins before that cycle is not forwarded at all
``ring_out_*``       ``ring_out_valid`` low, frames      frames leave 16 cycles after they entered
                     inside the node are lost
core access          an access in progress may still     an access arriving before the core side has returned to idle
                     take effect in the core             returns busy
===================  ==================================  ====================================================================

6 Requests that meet on one resource
====================================

Table 7 gives the outcome wherever two requests can meet on one address or
resource. Where the outcome depends on the order of two events, the table says
whether that order is fixed or free.

Table 7. Requests that meet on one resource.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - SYNs to one VIP in consecutive cycles, or 2, 3 or 4 cycles apart
     - Each decision sees the new state of every earlier SYN to the VIP. The
       verdicts, TATs and refusal counts are exactly those of the meter rule
       applied in header order (specification, sections 7.1 and 7.2), whatever
       the spacing.
   * - A key commit and pipeline key reads of one macro, under a sustained
       flood
     - The commit takes the port of the macro ``{~epoch, vip[8]}`` in the first
       cycle it is ready, so it never waits for the pipeline. SYNs never read
       that macro. An ACK whose key read it displaces gets ``ACK_NOT_COOKIE``
       and is counted in ``KEY_DISPLACED`` and ``ACK_NOT_COOKIE``. Such an ACK
       carries a cookie of the idle epoch, which is outside its window once the
       epoch window has closed.
   * - A rate write and pipeline rate reads of one macro, under a sustained SYN
       flood
     - The write waits in the one-entry buffer for a cycle in which no SYN reads
       that rate macro, and at most 16 cycles. In the 16th cycle it takes the
       port, and the one SYN whose rate read it displaces gets ``SYN_REFUSED``,
       is counted in ``RATE_DISPLACED`` and ``SYN_REFUSED``, and leaves its
       state word unchanged (its result carries the unchanged refusal count).
       A SYN that reads the VIP while its rate waits uses the buffered rate.
       The ring write returns done when the buffer accepts it.
   * - A second rate write while the buffer is full
     - It is accepted when the first has taken the port, at most 16 cycles
       later, and returns busy if that is too late for its frame.
   * - Validated ACKs of one new flow in consecutive cycles
     - The first gets ``ACK_INSTALLED`` with tag t and queues one record. The
       second, and every later ACK of the flow until the entry is freed, gets
       ``ACK_DUPLICATE`` with tag t.
   * - ACKs of flows Y and then X in consecutive cycles, where Y takes a freed
       entry whose old tuple is X's
     - Y gets ``ACK_INSTALLED`` with that entry's tag. X is compared with Y's
       new tuple, not with the old one, so it is never a duplicate. It takes
       the lowest free entry left, or gets ``ACK_PUNTED`` when none is left or
       the admission guard runs.
   * - An insert and a completion on one entry in one cycle
     - Cannot happen. An insert takes only an entry that is not valid, while a
       completion is accepted only for an entry that is valid and whose record
       has been sent. A completion for the entry being inserted is ignored and
       counted. A freed entry becomes free at the edge that ends its guard
       delay, and only a later decision can take it.
   * - An insert and the free of another entry at one edge
     - Both take effect, and the occupancy is unchanged.
   * - A validated new flow while the filter is full
     - ``ACK_PUNTED``, with no record. Entries in their guard delay count as
       full. An ACK directly behind the one that took the last free entry is
       punted. A matching ACK still gets ``ACK_DUPLICATE``. In A0
       ``HIGH_WATER`` does not affect admission (B0 in section 7).
   * - A completion whose tag names an invalid entry, or an entry whose record
       has not been sent
     - Ignored and counted in ``CMPL_IGNORED``.
   * - A duplicated completion within the 40-cycle guard delay
     - Ignored and counted, because the entry's free-pending flag is set. The
       entry is freed once, 40 cycles after the first completion.
   * - A duplicated completion after the guard delay
     - Ignored and counted while the entry is invalid or its new record has not
       been sent. Once a new flow holds the entry and its record has been sent,
       the completion is accepted as that flow's own.
   * - A completion with an out-of-range tag (``FILTER_ENTRIES`` to 63)
     - Ignored and counted.
   * - A completion, after a core reset, for a record sent before it
     - Ignored and counted, because the reset left every entry invalid. No new
       flow can take an entry before the admission guard that follows the
       enable has run, and its reset length (4,095 cycles) exceeds the longest
       completion latency. A shorter ``ADMIT_GUARD`` removes this margin.
   * - A completion of a flow while later segments of the flow are in flight
     - A stateless segment that was looked up before the install reaches the
       filter before the free and gets ``ACK_DUPLICATE``, because the free
       follows the completion by the upstream depth (24) plus 16 cycles.
   * - A ring access during a core reset
     - While the core is in reset every read and write returns busy. A frame
       with an unknown command returns error. Frames for other nodes pass
       unchanged. As for any busy write, a write may still take effect after
       the reset has ended.
   * - A key commit right after an epoch switch
     - Returns busy until the slot of the latest header is at least the slot at
       the switch plus 2, so the keys of cookies issued before the switch stay
       in place while those cookies are in their window.
   * - A ring write to ``CONTROL`` and headers in flight
     - Order free. The headers sampled before the write takes effect use the old
       ``enable`` and ``epoch``, the later ones the new values. Each header
       takes them once, in cycle 1.
   * - ``CONTROL.enable`` written from 0 to 1 while ACKs are in flight
     - The admission guard runs for ``ADMIT_GUARD`` cycles from the edge at
       which the core executes the write, and every validated new flow
       decided (cycle 16) while it runs gets ``ACK_PUNTED``.
   * - ``inst_ready`` held low for a long time
     - Records wait in the queue, and ``inst_valid`` stays high with the oldest
       record. Entries stay valid until their completions, so the filter fills
       and new flows are punted, while duplicates are still found. Headers and
       results continue without change. Records leave in order once
       ``inst_ready`` rises.
   * - A write to ``FILTER_STATUS``
     - Returns error and changes nothing in A0, where the register is
       read-only (B0 in section 7).

7 B0 stepping
=============

B0 changes two things at the ports and registers (specification, section 18).
Admission stops at ``HIGH_WATER.mark``, and ``FILTER_STATUS`` bit 9 becomes the
sticky flag ``mark_punted``, set by a punt at the mark and cleared by writing 1
to it. Everything else is as in A0. ``ID`` reads 0x5C2A_0000 in both steppings,
since the specification leaves it unchanged.

7.1 Admission at the high-water mark
------------------------------------

A validated ACK that matches no pending entry is admitted only when a free
entry exists, the admission guard is not running and the occupancy is below
``HIGH_WATER.mark``. Otherwise it gets ``ACK_PUNTED``. An ACK that matches a
pending entry gets ``ACK_DUPLICATE`` whatever the mark.

A header sampled at edge h is decided on the occupancy and the mark as they
stand between edges h+15 and h+16, which is the cycle in which it reads the
valid flags (specification, section 8.4). That occupancy counts the insert of
every earlier ACK, the one directly ahead included, and every free up to edge
h+15. With a mark of 2 and an empty filter, three new flows in consecutive
cycles therefore give ``ACK_INSTALLED``, ``ACK_INSTALLED`` and ``ACK_PUNTED``.
A mark below the occupancy frees no entry. New flows are punted until
completions bring the occupancy below the mark.

Table 8 gives what a punt at the mark does. It is the same as any other punt,
apart from the flag.

Table 8. Punt at the high-water mark.

==================================  ===============================================================
Item                                Value
==================================  ===============================================================
verdict                             ``ACK_PUNTED`` (5)
``vip``, ``isn``, ``ack``, ``mss``  as for every ACK verdict (specification, Table 3)
``tag``, ``csum_delta``             0
``refusals``                        0
install record                      none, and the filter and the occupancy are unchanged
counters                            ``ACK_PUNTED`` (0x0025) rises by one, no other counter changes
``FILTER_STATUS.mark_punted``       set at edge h+16, two edges before the result leaves
==================================  ===============================================================

7.2 FILTER_STATUS in B0
-----------------------

Table 9 gives the fields of ``FILTER_STATUS`` in B0. A write returns done and
acts only on bit 9. Bits that Table 9 marks R ignore writes.

Table 9. ``FILTER_STATUS`` in B0.

=====  ================  ======  =====  =====================================================
Bits   Field             Access  Reset  Meaning
=====  ================  ======  =====  =====================================================
6:0    occupancy         R       0      number of valid entries
8      ``alarm``         R       0      occupancy at least ``HIGH_WATER.mark``
9      ``mark_punted``   RW1C    0      a validated new flow was punted while ``alarm`` was set
10     guard running     R       0      the admission guard is running
=====  ================  ======  =====  =====================================================

``mark_punted`` is set by every punt decided while ``alarm`` is set, whatever
else refused the ACK as well (a full filter or the admission guard). A write
with bit 9 at 1 clears it at the edge at which the core executes the write. A
write with bit 9 at 0 leaves it unchanged. A core reset clears it along with
the other control state, so it reads 0 once the reset has ended. A ring reset
alone leaves it unchanged. A read does not change it.

7.3 Requests that meet in B0
----------------------------

Table 10 gives the outcome wherever the B0 logic meets another request. The
rows of Table 7 hold in B0 except where Table 10 replaces them.

Table 10. Requests that meet in B0.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - A punt at the mark and a write that clears ``mark_punted``, in one
       cycle
     - The flag ends set. A set takes priority over the clear, so that a punt
       that the host has not yet read is never lost. When the core executes
       the write at edge w, the punt of a header sampled at edge w-16 is the
       first that leaves the flag set. A read after the write therefore shows
       the flag set only if a punt at the mark was decided in the cycle of the
       write or later.
   * - A read of ``FILTER_STATUS`` and a punt at the mark, in one cycle
     - The read returns the flag as it was before the punt. The next read
       shows it set.
   * - A clearing write that returns busy and takes effect late, and its
       retry
     - Both clear the flag. A punt at the mark between the two clears is seen
       only in ``ACK_PUNTED``, because the clear is the one register write
       that is not idempotent.
   * - ``HIGH_WATER.mark`` written while validated ACKs are in flight
     - Order free. When the core executes the write at edge w, a header sampled
       at edge w-16 or earlier is decided on the old mark, and a header sampled
       at edge w-15 or later on the new mark. Each ACK uses exactly one of the
       two. A duplicate is found under either mark.
   * - ``HIGH_WATER.mark`` of 0
     - ``alarm`` is always set, so every validated new flow gets
       ``ACK_PUNTED`` and the first such punt sets ``mark_punted``. ACKs that
       match an entry admitted earlier still get ``ACK_DUPLICATE``, and
       completions still free entries.
   * - ``HIGH_WATER.mark`` of ``FILTER_ENTRIES``, the reset value
     - ``alarm`` is set only while the filter is full, when A0 punts too, so
       verdicts, records and counters are those of A0. Every punt of a full
       filter sets ``mark_punted``. A punt by the admission guard alone, with a
       free entry, does not.
   * - ``HIGH_WATER.mark`` above ``FILTER_ENTRIES`` (up to 127)
     - ``alarm`` is never set. Admission is that of A0, and ``mark_punted``
       is never set.
   * - A validated new flow at the mark while the admission guard runs
     - ``ACK_PUNTED``, and ``mark_punted`` is set.
   * - A completion's free and a decision at the mark
     - A free at edge h+15 or earlier lowers the occupancy that the header
       sampled at edge h sees. A free at edge h+16 does not, and the ACK is
       punted if the occupancy before it was at the mark.
   * - A write to ``FILTER_STATUS``
     - Returns done. Bit 9 at 1 clears ``mark_punted``, and no other bit
       changes.
   * - A ring access to ``FILTER_STATUS`` during a core reset
     - Returns busy. The flag is 0 when the reset ends, and a clearing write
       that takes effect after the reset finds it already clear.
