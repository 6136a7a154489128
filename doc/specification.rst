.. ----------------------------------------------------------------------
.. specification.rst
.. Iasi-SCR block specification
.. ----------------------------------------------------------------------

============================
Iasi-SCR block specification
============================

1 Design
========

Iasi-SCR answers TCP SYNs to a virtual IP (VIP) with a SYN cookie and validates
the cookie in the returning ACK, so that a flow is installed in the switch's
flow table only after the client has completed the handshake. One instance
serves one 800G ingress pipe. It takes one parsed IPv4/TCP header vector every
cycle of ``clk`` (1.2 GHz, which covers minimum-size frames at 1.19 Gpps),
returns one result for every header exactly 18 cycles later, and queues an
install record for every newly validated flow.

The block is one flat ASAP7 macro, ``iasi_scr``, with 16 SRAM macros. The
hierarchy of units is kept through synthesis so that placement and reports can
find each unit by instance name.

Normal operation is as follows. A SYN to a VIP is metered per VIP. A
conforming SYN gets a ``SYN_COOKIE`` result that carries the cookie ISN, the
acknowledgment number and the checksum delta that the deparser needs to turn
the SYN into a SYN-ACK. An ACK that missed the flow table (a stateless ACK) is
decoded as a cookie. When the cookie is valid, the flow is looked up in the
pending-flow filter. A new flow takes a filter entry and its install record is
queued toward the flow table. Later ACKs of the same flow, until the flow
table confirms the install, are reported as duplicates. Every other header
gets a ``PASS`` result.

2 Ports
=======

Every data port is registered at the block boundary. Table 1 lists the ports.
The header and result ports carry no backpressure. The install port uses a
valid/ready handshake.

Table 1. Ports.

==================  ===  =====  ========  ======  =====  =================================
Port                Dir  Width  Clock     Budget  Edge   Function
==================  ===  =====  ========  ======  =====  =================================
``hdr_valid``       in   1      clk       330 ps  north  header vector valid
``hdr_data``        in   448    clk       330 ps  north  parsed header vector (section 3)
``res_valid``       out  1      clk       330 ps  south  result valid, one for each header
``res_data``        out  128    clk       330 ps  south  result (section 4)
``inst_valid``      out  1      clk       420 ps  south  install record valid
``inst_ready``      in   1      clk       420 ps  south  flow table accepts the record
``inst_data``       out  192    clk       420 ps  south  install record (section 5)
``cmpl_valid``      in   1      clk       420 ps  south  install completion valid
``cmpl_data``       in   8      clk       420 ps  south  completion status and filter tag
``ring_in_valid``   in   1      ring_clk  2.0 ns  east   register ring word valid
``ring_in_data``    in   16     ring_clk  2.0 ns  east   register ring word
``ring_out_valid``  out  1      ring_clk  2.0 ns  east   register ring word valid
``ring_out_data``   out  16     ring_clk  2.0 ns  east   register ring word
``clk``             in   1      --        --      north  core clock, at mid-length
``rst_n``           in   1      --        async   north  core reset, active low
``ring_clk``        in   1      --        --      east   ring clock
``ring_rst_n``      in   1      --        async   east   ring reset, active low
``scan_en``         in   1      --        4.0 ns  west   scan shift enable
``scan_mode``       in   1      --        4.0 ns  west   scan test mode
``scan_in``         in   17     --        4.0 ns  west   16 core chains and 1 ring chain
``scan_out``        out  17     --        4.0 ns  east   chain outputs
==================  ===  =====  ========  ======  =====  =================================

Budgets are the external delay at the pin, counted from the mean clock arrival
at the block's registers. The scan ports are timed in mode ``shift`` only. In
the RTL ``scan_out`` is driven low. The chains are stitched after placement.

3 Header vector
===============

The header vector is the parser's common IPv4/TCP header vector. Table 2 gives
the layout. Bit 0 is the least significant bit of ``hdr_data``. Multi-byte
protocol fields are given as numbers, most significant byte in the most
significant bits. The block reads the fields marked R. The others are
reserved fields of the common vector that the block does not read.

Table 2. Header vector layout.

=========  ======  =====================  ===  ============================================
Bits       Width   Field                  Use  Meaning
=========  ======  =====================  ===  ============================================
47:0       48      ``ts_ns``              R    ingress timestamp, ns, wraps at 2^48
48         1       ``vip_hit``            R    destination address and port are a VIP
57:49      9       ``vip_index``          R    VIP index, 0 to 511
58         1       ``flow_miss``          R    the flow lookup missed (stateless segment)
59         1       ``ipv4_tcp``           R    IPv4 without error, TCP header parsed
91:60      32      ``ip_src``             R    source address
123:92     32      ``ip_dst``             R    destination address
139:124    16      ``tcp_sport``          R    source port
155:140    16      ``tcp_dport``          R    destination port
187:156    32      ``tcp_seq``            R    sequence number
219:188    32      ``tcp_ack``            R    acknowledgment number
227:220    8       ``tcp_flags``          R    CWR ECE URG ACK PSH RST SYN FIN, bit 227 is CWR
243:228    16      ``tcp_window``              window
259:244    16      ``tcp_checksum``            TCP checksum
260        1       ``mss_present``        R    the MSS option is present
276:261    16      ``mss_value``          R    MSS option value
292:277    16      ``ip_total_length``         IPv4 total length
308:293    16      ``ip_id``                   IPv4 identification
324:309    16      ``ip_frag``                 IPv4 flags and fragment offset
332:325    8       ``ip_ttl``                  IPv4 time to live
340:333    8       ``ip_tos``                  IPv4 type of service
356:341    16      ``ip_checksum``             IPv4 header checksum
360:357    4       ``tcp_data_offset``         TCP data offset
376:361    16      ``tcp_urgent``              urgent pointer
377        1       ``wscale_present``          window scale option present
381:378    4       ``wscale_shift``            window scale shift
382        1       ``sack_permitted``          SACK-permitted option present
383        1       ``tsopt_present``           timestamp option present
415:384    32      ``tsopt_value``             timestamp option value
423:416    8       ``ingress_port``            ingress port number
431:424    8       ``parser_flags``            parser exception flags
447:432    16      ``reserved_447_432``        reserved
=========  ======  =====================  ===  ============================================

3.1 Classification
------------------

A header is classified in cycle 1 as follows. ``enable`` is bit 0 of the
``CONTROL`` register (section 11).

=============  ==============================================================================
Class          Condition
=============  ==============================================================================
SYN            ``enable & ipv4_tcp & vip_hit`` and flags SYN set, ACK, RST and FIN clear
ACK            ``enable & ipv4_tcp & vip_hit & flow_miss`` and flags ACK set, SYN and RST clear
other          every other valid header
=============  ==============================================================================

4 Result
========

Every valid header gives exactly one result. A header captured at the edge
that ends cycle 0 (``hdr_valid`` sampled high at edge n) gives ``res_valid``
high after edge n+18, in header order. The result is valid for one cycle.
All edges are rising edges. ``res_data`` is meaningful only while
``res_valid`` is high, and ``inst_data`` only while ``inst_valid`` is high.
Table 3 lists the result fields and Table 4 the verdicts.

Table 3. Result fields.

=========  =====  ================  ================================================================
Bits       Width  Field             Content
=========  =====  ================  ================================================================
2:0        3      ``verdict``       Table 4
11:3       9      ``vip``           VIP index of the header (zero for ``PASS``)
43:12      32     ``isn``           SYN: cookie ISN. ACK verdicts: the decoded cookie, ack - 1
75:44      32     ``ack``           SYN: seq + 1. ACK verdicts: client ISN, seq - 1
91:76      16     ``csum_delta``    SYN: checksum delta (section 6.4). Otherwise zero
107:92     16     ``mss``           SYN: reply MSS. ACK verdicts: MSS of the cookie's class
113:108    6      ``tag``           ``ACK_INSTALLED`` and ``ACK_DUPLICATE``: filter entry. Otherwise zero
127:114    14     ``refusals``      SYN verdicts: the VIP's refusal count after this SYN. Otherwise zero
=========  =====  ================  ================================================================

"SYN" in Table 3 means both SYN verdicts: a refused SYN carries the same
``isn``, ``ack``, ``csum_delta`` and ``mss`` as a conforming one would. For
``PASS`` every field but ``verdict`` is zero. For ``ACK_NOT_COOKIE`` the
``isn``, ``ack`` and ``mss`` fields are filled as for the other ACK verdicts.

Table 4. Verdicts.

=====  ===================  ==================================================================
Code   Name                 Meaning
=====  ===================  ==================================================================
0      ``PASS``             not a SYN or stateless ACK to a VIP, or the block is disabled
1      ``SYN_COOKIE``       SYN conforms to the meter; send a SYN-ACK with the cookie
2      ``SYN_REFUSED``      SYN refused by the meter, or displaced by a rate write (section 7.3)
3      ``ACK_INSTALLED``    valid cookie, new flow; an install record is queued
4      ``ACK_DUPLICATE``    valid cookie, flow already pending in the filter
5      ``ACK_PUNTED``       valid cookie, new flow, but not admitted (filter full, guard, B0 mark)
6      ``ACK_NOT_COOKIE``   stateless ACK whose cookie does not validate
7      --                   not used
=====  ===================  ==================================================================

5 Install record and completion
===============================

An ``ACK_INSTALLED`` result queues one install record. Records leave on
``inst_*`` in the order of their results. A record is transferred at every edge
where ``inst_valid`` and ``inst_ready`` are both high. ``inst_valid`` is
never withdrawn, and ``inst_data`` is stable, until the transfer. Records
may be transferred at consecutive edges. With ``inst_ready`` high, a backlog
leaves one record a cycle. With ``inst_ready`` high and the queue
empty, a record's ``inst_valid`` rises at most four cycles after its result's
``res_valid``.

Table 5. Install record.

=========  =====  ===============  =============================================
Bits       Width  Field            Content
=========  =====  ===============  =============================================
31:0       32     ``ip_src``       client address
63:32      32     ``ip_dst``       VIP address
79:64      16     ``tcp_sport``    client port
95:80      16     ``tcp_dport``    VIP port
104:96     9      ``vip``          VIP index
136:105    32     ``server_isn``   cookie ISN, ack - 1
168:137    32     ``client_isn``   seq - 1
184:169    16     ``mss``          MSS of the cookie's class
190:185    6      ``tag``          filter entry
191        1      --               zero
=========  =====  ===============  =============================================

Bits 95:0 form the flow tuple, which is also the filter's match key.

The flow table answers each record with a completion on ``cmpl_valid`` and
``cmpl_data``. ``cmpl_data[5:0]`` is the tag and ``cmpl_data[7:6]`` the
status (0 installed, 1 table full, 2 and 3 other failure). Every status frees
the entry. A completion is accepted only when its tag names an entry that is
valid, whose record has been sent, and that has no accepted completion yet.
Every other completion is ignored and counted (section 11). An accepted
completion frees its entry after the completion guard delay (section 8.4).
A completion sampled at least four cycles after its record's transfer sees the
record as sent. Completions are attributed to the entry's current flow, so the
flow table must send exactly one completion for each record.

The flow table's completion latency, from the record's transfer to its
completion, is at least 8 and at most 2,000 cycles. The upstream depth, from
the flow lookup of a packet to its header at ``hdr_*``, is at most 24 cycles.

6 Cookie and hash
=================

6.1 Time slot
-------------

The time slot is ``slot = ts_ns[47:34]``, 14 bits, so one slot lasts 2^34 ns
(17.18 s) and the slot count wraps with the timestamp every 2^48 ns (78.2
hours). The cookie carries the low 5 bits of the slot. An ACK's full slot is
rebuilt from its own timestamp: with ``age = (slot[4:0] - cookie_slot) mod 32``
the cookie's slot is ``slot - age`` (mod 2^14). A cookie is in its window when
``age`` is 0 or 1, that is, in the slot of the SYN and the one after. The keys
must be changed (section 6.5) at least once every 2^14 slots, so that a cookie
whose 14-bit slot has wrapped cannot validate.

6.2 MSS class
-------------

Table 6 gives the four MSS classes. A SYN's class is the largest class whose
MSS is at most the SYN's ``mss_value``, or class 0 when ``mss_present`` is
clear or ``mss_value`` is below 536. The reply and the install record carry the class's MSS.

Table 6. MSS classes.

=====  ====
Class  MSS
=====  ====
0      536
1      1300
2      1440
3      1460
=====  ====

6.3 Hash
--------

The hash is SipHash-1-3 (one compression round per word, three finalization
rounds) of a 14-byte message, keyed with the VIP's 128-bit key of the chosen
epoch. The key's bits 63:0 are k0 and bits 127:64 are k1. The message is two
64-bit words, given here as numbers:

=====  =================================================================================
Word   Value
=====  =================================================================================
m0     ``{ip_dst, ip_src}``
m1     ``{8'h0E, 8'h00, slot, mss_class, tcp_dport, tcp_sport}``
=====  =================================================================================

The top byte of m1 is the message length (14), as SipHash's padding requires.
``slot`` is the 14-bit slot (section 6.1) and ``mss_class`` the 2-bit class.
``hash`` below means bits 23:0 of the 64-bit SipHash output.

6.4 Cookie ISN, acknowledgment and checksum delta
--------------------------------------------------

A SYN is answered with the cookie ISN

``isn = {slot[4:0], epoch, mss_class, (hash + tcp_seq[23:0]) mod 2^24}``

with ``epoch`` the current key epoch (``CONTROL.epoch``), and the
acknowledgment ``tcp_seq + 1``.

The checksum delta lets the deparser update the SYN's TCP checksum for the
fields that the block changes, by RFC 1624, "Computation of the Internet
Checksum via Incremental Update", section 3 (``HC' = ~(~HC + delta)`` in
one's complement arithmetic). It is the one's complement sum of ``~old + new``
over five 16-bit words:

==========================  ======================  ========================
Word                        Old                     New
==========================  ======================  ========================
sequence, high and low      ``tcp_seq``             ``isn``
acknowledgment, high, low   ``tcp_ack``             ``tcp_seq + 1``
flags                       ``{8'h00, tcp_flags}``  ``{8'h00, 8'h12}``
==========================  ======================  ========================

The swap of addresses and ports leaves the checksum unchanged. The deparser
writes the MSS option and removes the other options, and accounts for them
itself. The delta is folded to 16 bits with end-around carry. A result of
16'hFFFF is returned as 16'h0000.

6.5 Validation
--------------

A stateless ACK is decoded with ``cookie = tcp_ack - 1``:
``cookie_slot = cookie[31:27]``, ``cookie_epoch = cookie[26]``,
``cookie_class = cookie[25:24]``. The hash is computed with the key of
``cookie_epoch``, the rebuilt 14-bit slot and ``cookie_class``. The ACK's
cookie is valid when all of the following hold:

- ``age`` is 0 or 1 (section 6.1);
- the key read was not displaced by a key write (section 11.3);
- ``(cookie[23:0] - (tcp_seq - 1)[23:0]) mod 2^24 == hash``.

The last rule means that, modulo 2^24 in the sequence space, only a segment
that starts at the client's first byte validates, so the install record
carries the client ISN that the SYN had.

Keys are held in two epochs for every VIP. SYNs use ``CONTROL.epoch``. Keys are
written only into the other (idle) epoch. After ``CONTROL.epoch`` changes, key
commits (``KEY_COMMIT``) return busy and are not performed until two slot
boundaries have passed, because cookies of the previous epoch stay valid
through the next slot. The block keeps the slot of the latest valid header
(zero after a core reset). A write to ``CONTROL`` that changes ``epoch``
records that slot, and the window ends when the latest header's slot minus the
recorded slot, modulo 2^14, is at least 2. Without traffic the window does not
end. A core reset ends the window. ``KEY_STAGE`` writes are never refused.

7 Meter
=======

7.1 Rule
--------

Each VIP has a token bucket in its theoretical-arrival-time (TAT) form. The
rate word of a VIP holds the emission interval ``I`` in bits 15:0 and the
burst tolerance ``T`` in bits 31:16, both in units of 64 ns. The state word
holds a valid flag, a 48-bit TAT in ns and a 14-bit refusal count.

For a SYN at ``t = ts_ns``, let ``d = (TAT - t) mod 2^48``, ``i = 64 I`` and
``tau = 64 T``.

==============================================  =========  ======================================
Condition                                       Decision   New state
==============================================  =========  ======================================
valid flag clear, or ``d > tau + i`` (stale)    conform    TAT = t + i, valid, refusals unchanged
``d <= tau``                                    conform    TAT = TAT + i, refusals unchanged
``tau < d <= tau + i``                          refuse     TAT unchanged, refusals + 1
==============================================  =========  ======================================

All additions are modulo 2^48, and the refusal count saturates at 16383. A TAT
behind ``t`` gives a large ``d`` and is treated as stale, which gives the same
new TAT as ``max(TAT, t) + i``. An interval and tolerance of zero never refuse.
A cleared or long-idle entry (more than 2^47 ns) therefore never refuses the
first SYN.

7.2 Order
---------

Every meter decision sees the effect of every earlier SYN to the same VIP,
however close together. The result of a SYN is exactly that of the rule above
applied to the SYNs in header order.

7.3 Rate writes
---------------

A ring write of a rate waits in a one-entry buffer until a cycle in which no
SYN reads the same rate macro, and takes the macro's port then, but at most
16 cycles after it entered the buffer. In the 16th cycle it takes the port in
any case, and the SYN whose rate read it displaces is refused
(``SYN_REFUSED``), counted in ``RATE_DISPLACED`` and leaves its state word
unchanged. A SYN that reads a VIP whose rate waits in the buffer uses the
buffered value. The ring write is acknowledged when the buffer accepts it.

7.4 Reset sweep
---------------

After a core reset the block writes zero into all 512 state words in 128
cycles (the four state macros in parallel), which clears the valid flags and
the refusal counts, before it accepts any header (section 12).

8 Pending-flow filter
=====================

8.1 Entries
-----------

The filter has ``FILTER_ENTRIES`` entries (48; 32 to 64 allowed). Each entry
holds a flow tuple, a valid flag, a sent flag (its install record has been
transferred on ``inst_*``) and a free-pending flag (a completion has been
accepted). An entry's tag is its index.

8.2 Match and admission
-----------------------

A validated ACK matches an entry when the entry is valid and its tuple equals
the ACK's tuple. A matching ACK gets ``ACK_DUPLICATE`` with the entry's tag.
Otherwise the ACK is admitted when a free entry exists and the admission guard
(section 8.5) is not running. It then takes the lowest-numbered free entry,
gets ``ACK_INSTALLED`` and queues an install record. Otherwise it gets
``ACK_PUNTED``.

Validated ACKs are processed in header order, each seeing the inserts of
every earlier ACK. In particular, an ACK directly behind an ACK of the same
flow that was just admitted is reported as a duplicate of that entry, and an
ACK directly behind an ACK of another flow that reused an entry is compared
with the new tuple only, not with the tuple that the entry held before.

8.3 Occupancy and high-water mark
---------------------------------

The occupancy is the number of valid entries. ``FILTER_STATUS.alarm`` is set
while the occupancy is at least ``HIGH_WATER.mark``. In A0 the mark does not
affect admission. The B0 stepping stops admission at the mark (section 18).

8.4 Completion guard delay
--------------------------

An accepted completion sets the entry's free-pending flag, and frees the entry
(valid, sent and free-pending cleared) at edge m+40, where m is the edge that
samples the completion at ``cmpl_*``. A header sampled at edge h makes its
filter decision with the valid flags as they are between edges h+15 and h+16,
so headers sampled up to edge m+24 still match the entry, and a header sampled
at edge m+25 or later can take it. 40 cycles is the upstream depth (24) plus the 16
cycles from ``hdr_*`` to the filter decision, so that segments of the flow that
were looked up before the install still match the entry. A completion for an
entry whose free-pending flag is set is ignored and counted.

8.5 Admission guard
-------------------

Writing ``CONTROL.enable`` from 0 to 1 starts the admission guard. The guard
runs for ``ADMIT_GUARD`` cycles from the edge at which the core executes the
write, and punts every validated new flow decided (cycle 16) while it runs.
Writing 1 while ``enable`` is already 1 does not restart the guard. The guard
runs on while the block is disabled. While the block is disabled the filter
still accepts completions and frees entries, and the queue still sends its
records. The reset value of ``ADMIT_GUARD``, 4,095 cycles, is
more than the flow table's longest completion latency, so a completion issued
before a core reset finds no entry that a new flow could have taken.

9 Install queue
===============

The queue holds 64 records in three 64x64 two-port macros. It cannot overflow,
because every queued record holds a filter entry and there are at most 64.
``inst_ready`` may stay low for any time. Records then wait in the queue, and
the filter fills and punts.

10 Register ring
================

10.1 Frames
-----------

The ring carries frames of four consecutive valid words. At least one idle
cycle (``ring_in_valid`` low) separates frames.

Table 7. Ring frame.

====  ======  ================================================================
Word  Bits    Content
====  ======  ================================================================
0     15:8    hop count
0     7:4     command: 1 read, 2 write; any other value is an error
0     3:0     status: 0 none, 1 done, 2 busy, 3 error
1     15:0    register address
2     15:0    data bits 31:16
3     15:0    data bits 15:0
====  ======  ================================================================

10.2 Node
---------

Every word leaves the node exactly 16 ``ring_clk`` cycles after it entered:
a word sampled at ``ring_in_*`` at edge r appears at ``ring_out_*`` after edge
r+16, with its valid bit. A frame is the first four valid words after an idle
cycle. A run of fewer than four valid words is dropped (not forwarded), and
valid words after the fourth of a run are dropped. After a ring reset the
node forwards nothing until it has seen an idle cycle.

A node decrements a nonzero hop count. The node in which the count reaches
zero executes the command and writes the status, and for a read that is done
the data, into the frame before it leaves. The status overwrites whatever
status the frame arrived with. The data words of a write, and of a read that
is busy or an error, leave unchanged. Frames whose hop count arrives as zero
pass unchanged.

10.3 Access to the core
-----------------------

Every register is in the core domain. The node passes the access to the core
over a four-phase request and acknowledge handshake with two-flop
synchronizers on both sides. Each side waits for the other to return to idle
before it starts a new request. An access that has not been acknowledged in
time to write its status returns ``busy``, and so does an access that arrives
while the previous handshake has not returned to idle, or whose word 0
arrives fewer than 16 ``ring_clk`` cycles after word 0 of the previous frame
that this node passed to the core. Frames for one node are
therefore sent at least 16 ``ring_clk`` cycles apart. A busy write may still
take effect later. Every register write is idempotent, so the host retries
each busy access. A read of a write-only register or of an unused address, and
a write to a read-only register or to an unused address, return ``error``.
While the core is in reset every read and write returns ``busy``, because the
core does not answer. A frame with an unknown command returns ``error``.
Unused register bits read 0 and ignore writes.

11 Registers
============

11.1 Map
--------

Table 8 lists the registers. Reset values apply after a core reset.

Table 8. Registers.

=============  =================  ======  ===========  =========================================================================
Address        Name               Access  Reset        Fields
=============  =================  ======  ===========  =========================================================================
0x0000         ``ID``             R       0x5C2A_0000  block identifier
0x0001         ``CONTROL``        RW      0            bit 0 ``enable``, bit 1 ``epoch``
0x0002         ``HIGH_WATER``     RW      48           bits 6:0 ``mark``
0x0003         ``FILTER_STATUS``  R       0            bits 6:0 occupancy, bit 8 ``alarm``, bit 9 reserved (B0 ``mark_punted``), bit 10 guard running
0x0004         ``ADMIT_GUARD``    RW      4095         bits 15:0 cycles
0x0010-0x0013  ``KEY_STAGE0..3``  W       --           key bits 31:0, 63:32, 95:64, 127:96
0x0020-0x002A  counters           R       0            Table 9
0x0100-0x02FF  ``KEY_COMMIT``     W       --           address - 0x0100 is the VIP; writes the staged key into the idle epoch
0x1000-0x11FF  ``RATE``           W       --           address - 0x1000 is the VIP; bits 15:0 interval, 31:16 tolerance
=============  =================  ======  ===========  =========================================================================

``HIGH_WATER.mark`` resets to ``FILTER_ENTRIES``. In B0, bit 9 of
``FILTER_STATUS`` is the flag ``mark_punted`` (RW1C, reset 0), and the
register's other bits stay read-only (section 18).

11.2 Counters
-------------

Counters are 32 bits, wrap, and clear at a core reset. Table 9 lists them.

Table 9. Counters.

=======  =======================  =============================================================
Address  Name                     Counts
=======  =======================  =============================================================
0x0020   ``SYN_COOKIE``           SYN_COOKIE results
0x0021   ``SYN_REFUSED``          SYN_REFUSED results
0x0022   ``RATE_DISPLACED``       SYNs refused because a rate write took the port
0x0023   ``ACK_INSTALLED``        ACK_INSTALLED results
0x0024   ``ACK_DUPLICATE``        ACK_DUPLICATE results
0x0025   ``ACK_PUNTED``           ACK_PUNTED results
0x0026   ``ACK_NOT_COOKIE``       ACK_NOT_COOKIE results
0x0027   ``KEY_DISPLACED``        ACKs whose key read was displaced by a key write
0x0028   ``INSTALLS_SENT``        records transferred on ``inst_*``
0x0029   ``CMPL_ACCEPTED``        completions accepted
0x002A   ``CMPL_IGNORED``         completions ignored
=======  =======================  =============================================================

11.3 Keys and rates
-------------------

A key is written by four writes to ``KEY_STAGE0..3`` and a write to
``KEY_COMMIT`` for the VIP. The commit writes the staged key into the VIP's
macro of the idle epoch in the first cycle it is ready, and takes that
macro's port from the pipeline. An ACK whose read it displaces gets
``ACK_NOT_COOKIE`` and is counted in ``KEY_DISPLACED``. Keys and rates are
not cleared by reset, and are write-only. A commit leaves the staging
registers unchanged, so keys that share words need only the changed words
staged again. The host writes the key and rate of
every VIP before it sets ``CONTROL.enable``.

12 Clocks, resets and modes
===========================

12.1 Clocks
-----------

``clk`` runs the whole datapath at 833.3 ps. ``ring_clk`` runs only the ring
node, at 5 ns, and is asynchronous to ``clk``. In mode ``shift`` both run at
10 ns from their own pins, with ``scan_en`` and ``scan_mode`` held at 1. In
mode ``func`` both are 0.

12.2 Resets
-----------

Each reset is asserted asynchronously into a two-flop reset synchronizer in
its own domain, followed by two plain flops, so that both the assertion and
the release of the internal reset are synchronous and timed. Logic below uses
synchronous reset. Only control state is reset.

The internal reset of a domain asserts at the second edge of its clock after
its reset pin falls, and releases at the fourth edge after the pin rises. A
reset pin must stay low for at least four cycles of its clock, with the clock
running. Headers, results and frames in flight when a reset asserts are lost.

A core reset alone (``rst_n`` low, ``ring_rst_n`` high) flushes the pipeline,
clears the filter, the install queue, the counters and the configuration,
and then runs the 128-cycle meter sweep. The internal core reset is held until
the sweep ends. While it is held, headers give no result, ``inst_valid`` is
low, completions are ignored, and ring reads and writes of core registers
return busy. The internal core reset releases at the 132nd ``clk`` edge after
``rst_n`` rises, and the first header processed is the one sampled at the
133rd. The ring node keeps running and forwarding. A rate write
waiting in the meter's buffer is lost, and the key staging registers keep
their contents. Completions during the reset are not counted. A ring write
that was started during the reset may take effect after it, because its
request is still held when the core's half of the handshake leaves reset.

A ring reset alone resets the ring node and its half of the handshake. Frames
inside the node are lost. The core keeps processing with its configuration.

12.3 Clock gating
-----------------

Clock gates are instances of the ASAP7 ICG cell behind a wrapper, with the
test enable driven by ``scan_en``. The SipHash stages are gated by their valid
bits, filter entries, registers and the output skid buffers by their write
enables. The internal reset is ORed into the enable of every gate that covers
a reset flop.

13 Pipeline
===========

The pipeline has a fixed latency of 18 cycles. A header is at the pins in
cycle 0 and is sampled into the ``hdr_*`` port register at edge n, which ends
cycle 0. Cycle k of the header ends at edge n+k, and the work listed for
cycle k is the logic whose result is loaded at that edge. The ``res_*`` port
register is loaded at edge n+18.

Table 10. Pipeline stages.

=====  ==================  ===================================================================
Cycle  Unit                Work
=====  ==================  ===================================================================
0      intake              ``hdr_*`` port register
1      intake              classify, slot, MSS class, cookie decode, key epoch, RAM addresses
2      key store, meter    key, rate and meter-state reads; context write
3      key store, meter    key select and SipHash initialization; meter read data registered
4      meter, siphash      meter decision (one-cycle loop); half-round 1
5      meter, siphash      meter state write-back; half-round 2
6-13   siphash             half-rounds 3 to 10
13     context ring        context read
14     siphash             fold v0^v1^v2^v3, context read data
15     reply, validator,   ISN, acknowledgment, checksum delta, window and 24-bit compare,
       filter              match lines against the registered entries and the previous tuple
16     filter              mask with the live valid bits, decide, insert, verdict
17     result              result assembly; install record to the queue
18     result              ``res_*`` port register
=====  ==================  ===================================================================

The meter's forwarding covers the three SYNs whose write-backs its read could
not see, including the read-during-write cycle of the two-port macro. The
macro is never relied on for read-during-write data.

14 Memories
===========

Table 11 lists the 16 macros. Their Liberty views are typical-only, so timing
figures that depend on them are estimates, and sign-off derates them by 10%.

Table 11. Memories.

=============  =====  ======================  ============================================
Role           Count  Macro                   Organization
=============  =====  ======================  ============================================
keys           4      ``fakeram_256x128``     macro {epoch, vip[8]}, address vip[7:0]
meter state    4      ``fakeregfile_128x64``  macro vip[8:7], address vip[6:0]
rates          2      ``fakeram7_256x32``     macro vip[8], address vip[7:0]
context        3      ``fakeregfile_32x46``   138-bit delay line, 32 deep
install queue  3      ``fakeregfile_64x64``   64 records of 192 bits
=============  =====  ======================  ============================================

The meter state word is ``{1'b0, valid, TAT[47:0], refusals[13:0]}``.

15 Floorplan
============

15.1 Outline
------------

The block fills the channel between the parser to the north and the
match-action stages to the south, so its outline is a rectangle about five
times as long as it is high. Data flows from west to east along the length.
The outline is fixed at RTL freeze, which is commit 2cad036. It was derived
once, from the final database of run r11, the first full run on that RTL.
One change to the RTL has been made since, with its reason from a sign-off
report: the reply MSS is decoded from the ISN's class bits in cycle 17
rather than carried from cycle 15 (commit 97b8a17), because its constant
bits were registers that synthesis tied low and the rtl check found no
matching start state for them. It removes 32 flip-flops, about 11 um2, and
leaves the outline as it is. Its cells, spare cells, taps and macros are
placed at 48% utilization, the specification's target, in a core about five
times as long as it is high. The height is rounded to whole row pairs
(0.54 um) and the length to whole 0.216 um steps (four sites). A margin of
2.16 um surrounds the core. The floorplan script takes the outline of
Table 12 as fixed and places macros, pins, the grid, the spare clusters and
the clock taps from it by query. It no longer sizes the core from the
synthesized netlist.

Table 12. Outline at RTL freeze.

==================================  ========================
Quantity                            Value
==================================  ========================
final cells and spares, run r11     9,422.8 um2
taps, run r11                       169.8 um2
macro area                          8,452.4 um2
core area needed at 48%             37,593.8 um2
core                                432.432 x 86.940 um
core area                           37,595.6 um2 (48.0%)
die                                 436.752 x 91.260 um
die area                            39,858.0 um2
core aspect ratio                   4.97
==================================  ========================

The floorplan check judges the utilization of the final database, cells,
spares and taps with the macros over the core, against 48% with a
tolerance of one point (47% to 49%). One point is 376 um2, about 4% of the
cell area. In run r11 the clock tree, its repair, hold repair and the ECO
added 542 um2 after placement (8,880.5 um2 placed, 9,422.8 um2 final), so
the tolerance allows for most of what those later stages add changing
from one run to the next, while an outline that misses a whole stage of
them is caught. A placed database must stay at or below 48%, because those
stages are still to come. In run r11 the placed database stood at 46.6% of
this outline.

The key macros (``fakeram_256x128``) are 84 um tall. They stand upright, and
the core is never made lower than they are. Rotated, their M4 pins lie under
the macro's M4 obstruction and the router finds no access point on any of
them.

15.2 Macro placement
--------------------

The floorplan script finds the macros by their masters and places each at a
position computed from the core edges. Positions along the length are given
for a 420 um core and scale with the core length. Every SRAM stands upright
and has its pins on one edge. The orientation turns that edge toward the
logic that the macro serves. Table 13 lists the regions from west to east,
in die coordinates of run r07's 421.4 um die; at the frozen outline every
position along the length is 2.5% larger.

Table 13. Regions from west to east.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - x (um)
     - Macros
     - Logic
   * - 2 to 217
     - Four key macros over the full core height in two facing pairs: key 0
       (MY) and key 1 (R0) around a 14 um channel at x = 19 to 33, key 2 (MY)
       and key 3 (R0) around one at x = 66 to 80, the pairs back to back at
       x = 49.6. Two rate macros and four meter-state macros (MY) from
       x = 97 to 217, pins facing east, 14 um apart.
     - Key write data and half of the key select in each key channel, so
       that only the 128 selected bits of the west pair cross the east pair.
       Intake, meter and SipHash initialization beside the rate and meter
       macros, with the header pins above on the north edge.
   * - 217 to 285
     - None.
     - SipHash stages over the full height, with the flow tuple beside the
       state.
   * - 287 to 421
     - Three context macros on the north edge from x = 287 to 333 (MY, pins
       facing east). Three install-queue macros on the south edge from
       x = 332 to 385 (R0, pins facing west).
     - Reply, validator and filter in the centre, growing west when
       ``FILTER_ENTRIES`` rises. Install queue logic, registers and the ring
       node at the east end.

Upright macros in a row stand 14 um apart. Nets that cross a large part of
the length (context write data, key and rate write data, configuration) have
pipeline registers in the RTL where one cycle of wire is not enough.

15.3 Pins
---------

Signal pins are placed by interface on the edge that faces the interface's
partner, each group within a range along its edge. Pins on the north and
south edges are on M5, pins on the east and west edges on M4, at least
0.192 um apart and at least 2 um from a corner. The flow places the pins
within their ranges at the floorplan and again after global placement, next
to their loads. Table 14 gives the ranges, in die coordinates of run r07's
417.1 um core; at the frozen outline every position along the length is
2.5% larger.

Table 14. Pin ranges.

=====  =====  ==========================================  ================
Edge   Pins   Ports                                       Range (um)
=====  =====  ==========================================  ================
north  449    ``hdr_valid``, ``hdr_data``                 x = 2.2 to 131.9
north  2      ``clk``, ``rst_n``                          x = 209.8 to 213.8
south  332    ``res_*``, ``inst_*``, ``cmpl_*``           x = 291.7 to 411.4
east   53     ``ring_*``, ``scan_out``                    whole edge
west   19     ``scan_in``, ``scan_en``, ``scan_mode``     whole edge
=====  =====  ==========================================  ================

15.4 Channels and keep-outs
---------------------------

Rows stop 1.08 um short of every macro. A gap between two macros, or between
a macro and the core edge, is either at least 14 um wide, so that its rows
get their own taps, or narrower and then has no rows and is under a hard
placement blockage. In run r02 the floorplan blocked 12 such gaps, between
the rate and meter-state macros and the key macros above and below them.

Every SRAM input needs about five hold buffers after the clock tree (section
16.2). A strip 2.16 um deep along the pin edge of every macro is therefore
kept free of logic by a soft blockage, which the global placer obeys and
repair may fill. The first 1.08 um of the strip lies in the row halo, so the
strip leaves a band of rows about 1.08 um deep along the whole pin edge.
Further buffers go into the rows of the channel behind it. Table 15 gives the room in the strip
alone, counted in ``BUFx2`` cells (0.073 um2).

Table 15. Hold-buffer room in front of the macro pins.

======================  ======  =========  ==========  ===================
Macro                   Inputs  Pin edge   Strip rows  Buffers per input
======================  ======  =========  ==========  ===================
``fakeram_256x128``     139     84.0 um    90.7 um2    9.0
``fakeram7_256x32``     43      42.0 um    45.4 um2    14.5
``fakeregfile_128x64``  146     33.6 um    36.3 um2    3.4
``fakeregfile_64x64``   144     28.0 um    30.2 um2    2.9
``fakeregfile_32x46``   106     16.8 um    18.1 um2    2.3
======================  ======  =========  ==========  ===================

15.5 Power grid
----------------

The grid has rails on M1 and M2, stripes on M5 and M6, and straps on M7 that
are the block's supply pins. Over each SRAM a macro grid takes the place of
the core M5 stripes with stripes of its own, which land on the macro's
horizontal M4 supply rails and join the core M6 stripes that run on across
the macro. Table 16 lists the layers. A pitch is that of one net, with VDD
and VSS side by side.

Table 16. Power grid.

=====  ==========  =========  =========  =========  ==================================
Layer  Direction   Width um   Space um   Pitch um   Role
=====  ==========  =========  =========  =========  ==================================
M1     horizontal  0.018      --         0.54       rails on the cell rows
M2     horizontal  0.018      --         0.54       rails on the cell rows
M5     vertical    0.12       0.072      5.4        core stripes, joined to M2
M5     vertical    0.12       0.072      0.72       over register files, joined to M4
M5     vertical    0.12       0.072      2.16       over key and rate macros, joined to M4
M6     horizontal  0.288      0.096      5.4        stripes, joined to M5
M7     vertical    0.544      0.544      5.4        straps and supply pins
=====  ==========  =========  =========  =========  ==================================

The V6 cuts between M6 and M7 are placed at a pitch of 0.34 by 0.08 um,
because the tool's default array spaces them closer than the DRC deck
allows. The register-file stripes cross each M4 rail of the narrowest file
(6.08 um) eight times a net. They are no wider than the core stripes,
because a wider stripe gets a V4 array whose 96 nm M4 pad breaks the DRC
deck's rule M4.W.3 where the macro has no layout of its own. Supply metal
covers 33% of M5 over a register file, 11% over a key or rate macro and 4%
elsewhere. M6 is left to the core grid at 11%, so that signals cross the
macros on it as before, and the straps cover 20% of M7.

The bench workload of run r11 draws 146.6 mW, or 209 mA a rail at 0.7 V. The
macros take 134.0 mW of it, since the sign-off power check adds the
specification's figure for each macro to its Liberty power. A register file
draws 8.6 mW (12.3 mA) on 6.08 by 16.8 um, about 21 times the block's mean
current density, so the block's drop is set there. Its current leaves
through 11 M4 rails a net to the macro stripes, reaches the M7 straps
through the three M6 stripes that cross the file, and runs on M7 to the
nearest crossing of a parent M8 strap. With straps at 21.6 um, M6 carried the
file's current up to 10.8 um to one strap of each net, and the macro stripes
alone left 32 to 36 mV at the 32x46 files. At 5.4 um every file has a
strap of each net within 2.7 um, and the current shares the straps over and
beside it and their feeds.

The sign-off ir check feeds each net at points on the M7 straps where the
parent's M8 straps cross them, one every 10.8 um along each strap. The
points are generated from the grid stage's supply pins (make power-sources),
counted from the south end of every VDD strap and from the north end of
every VSS strap, which leaves each net the longest unfed strap end that any
alignment on the parent grid can give. The check then solves each net with
the kit's layer resistances and the power of every instance from the sign-off
power check. Table 17 gives the worst drop that this analysis found on the
placement and power of run r11, with the grid of that run and with the grid
of Table 16 (run ir-1). Run ir-1 rebuilt the grid on the final database of
run r11 and ran the same analysis outside sign-off, so its figures are a
pre-check until a full run repeats them.

Table 17. Worst static drop for each net, in mV.

===========================  ============  ============  ============  ============
Where                        r11 VDD       r11 VSS       ir-1 VDD      ir-1 VSS
===========================  ============  ============  ============  ============
``fakeregfile_32x46``        52.5          52.9          12.8          13.1
``fakeregfile_64x64``        31.6          30.5          6.5           6.6
``fakeregfile_128x64``       21.0          21.4          4.1           5.3
``fakeram7_256x32``          8.8           9.4           2.7           3.3
``fakeram_256x128``          7.7           8.0           2.1           2.3
standard cells               27.4          29.1          7.3           8.4
===========================  ============  ============  ============  ============

The worst drop is 7.50% (VDD) and 7.56% (VSS) of the 0.7 V supply in run r11,
and 1.83% (VDD) and 1.87% (VSS) in run ir-1.

The specification's limit of 3% static drop (21 mV) covers the whole path from
the parent's supply to the cells, and the drops of the two levels add. The
block takes 2.0% (14 mV) from the M8 crossings to its cells. That is the
13.1 mV of run ir-1 and 0.9 mV for the change of outline and placement that
a full run brings, about the spread between the three 32x46 files (12.0 to
13.1 mV), which sit differently against the straps. The parent takes the
other 1.0% (7 mV) up to the crossings. The standard cells away from the
macros drop less than 1 mV, so the share follows the register files'
current. The figures rest on typical-only SRAM
views and are estimates.

15.6 Spare cells
----------------

Spare cells are placed as clusters on a grid of at most 28 um by 30 um
(27.03 by 28.98 um for the core of Table 12), so that every
point of the core rows, those beside the key macros included, is within 25 um
of a cluster's centre. A cluster goes to the free spot nearest its grid point
where all three of its rows are free. Where a macro has pushed clusters apart,
the script adds a cluster at the row point farthest from every cluster until
the rule holds, and fails if it cannot. Table 18 lists the contents of one
cluster. They are the kinds that a change of about 30 gates of comparator,
enable and sticky-flag logic synthesizes to.

Table 18. Contents of one spare cluster.

=========================  =====
Cell                       Count
=========================  =====
``INVx1``                  4
``NAND2x1``                4
``NOR2x1``                 4
``AND2x2``                 2
``OR2x2``                  2
``XNOR2x1``                3
``XOR2x1``                 1
``AOI21x1``                2
``OAI21x1``                2
``AOI22x1``                2
``OAI22x1``                1
``NAND3x1``                1
``NOR3x1``                 1
``BUFx2``                  1
``SDFHx1`` (scan flop)     2
``TIELOx1``                1
=========================  =====

Every cell is LVT. The gate inputs and the flops' data inputs are tied low by
the cluster's own tie cell. The gates and the tie cells are marked do not
touch. The two flops are clocked by the ungated ``clk`` net, so that the tree
builder puts them on existing leaves, have their scan enable on ``scan_en``
and are stitched into the core scan chains by location.

Table 19 gives the result of run r13 on the outline of Table 12.

Table 19. Spare cells placed.

========================================  ===============================
Figure                                    Value
========================================  ===============================
clusters                                  49 (16 by 3 on the grid, 1 more)
cells                                     1,617, of which 98 scan flops
area                                      195.8 um2, 2.06% of the cell area
farthest row point from a cluster         23.4 um, at (328.0, 89.0)
========================================  ===============================

16 Clock structure
==================

16.1 Core clock
---------------

``clk`` enters at mid-length on the north edge. A vertical segment takes it
to the middle of the core's height, where an equal-depth binary trunk on M6
runs along the length. The trunk splits three times, into two, four and then
eight branches, and every tap is reached through the same buffers and the
same length of wire. The taps are at the centres of eight equal sections of
the die length, 54.6 um apart. The tree builder makes the tree below each tap for
the registers of its section. The clock gates of a section hang on a gate
feed, a second buffer beside the tap that level 3 drives, and the gated
trees are built below the gates. Clock buffers are LVT. A register, gate
or macro belongs to the section that holds its clock pin. Table 20 gives
the tap positions and the macros of each section for the die of Table 12,
in die coordinates.

.. include:: trunk_taps.inc

The skew from tap to tap must not exceed 15 ps at either corner. The header
port registers lie under taps 0 to 2 and those of the result and install
ports under taps 5 to 7, the furthest apart along the trunk. Each port
register must arrive within 5% of the period (41.7 ps) of the mean arrival at
the block's registers, against which the port budgets are counted. The
trunk's 15 ps leaves at least 26 ps to the tree below each tap.

The router holds the trunk to its layers through its clock layer range,
which the flow sets to M5 to M7. The range applies to every clock net that
drives a clock buffer or a clock gate (the root segment, the trunk, the taps,
the gate feeds and the upper levels of each tree). It cannot be set for one
net, and the router accepts no range of a single layer. Leaf nets, which
drive the register clock pins, keep the signal range of M2 to M7. M6 is the
only horizontal layer from M5 to M7, so every horizontal segment of the
trunk runs on M6 and every vertical one on M5, and M7 is left almost wholly
to the supply straps.

Run r11 was routed with a clock range of M4 to M7. Its trunk took M4 and M6
in about equal parts, and the two halves differ. The east branch of level 2
(``clk_trunk_2_1``) runs on M4 over its whole length and the west branch
(``clk_trunk_2_0``) on M6. A global route of run r11's tree-stage database
with the range M5 to M7 (run trunk-gr-3) put 638.4 um of the 672.0 um of
trunk wire on M6 and the rest on M5, with no overflow. Table 20a compares
the two. The figures of run r11 are its detailed wires, less a few microns
of M2 and M3 at the pins. Those of run trunk-gr-3 are its global routes.

Table 20a. Clock trunk wire by layer (um).

==================  ======  ======  ======  ==========  ==========
Nets                r11 M4  r11 M5  r11 M6  trunk-gr-3  trunk-gr-3
                                            M5          M6
==================  ======  ======  ======  ==========  ==========
``clk``             0.6     44.6    0.0     45.0        1.1
``clk_trunk_1_0``   104.8   9.2     111.1   10.8        217.7
``clk_trunk_2_0``   0.7     0.7     93.6    3.4         95.8
``clk_trunk_2_1``   106.7   0.1     0.4     0.0         109.4
``clk_trunk_3_0``   11.6    1.1     40.0    12.0        53.0
``clk_trunk_3_1``   0.5     19.9    49.9    4.0         51.3
``clk_trunk_3_2``   52.8    0.1     0.0     2.3         55.9
``clk_trunk_3_3``   54.0    0.0     0.0     1.1         55.3
eight taps          121.3   253.8   78.0    270.2       216.0
six gate feeds      355.3   349.3   93.8    412.1       496.5
==================  ======  ======  ======  ==========  ==========

M4 is the more resistive layer (20.3 against 11.9 ohm/um in the kit's wire
estimates), so in run r11 the taps under the east branch arrive later. With
the final parasitics the tap-to-tap skew is 17.8 ps at SS, over the 15 ps
limit, and 14.8 ps at FF (Table 20b). On global-route parasitics the range
M5 to M7 lowers it from 14.9 to 8.3 ps at SS (run trunk-gr-1, the same route
with M4 to M7, against run trunk-gr-3). It also brings the clock of the
counter gates in ``u_regs`` 18 ps earlier, so the worst setup path at global
route, from the meter's ``sweep_busy`` to a counter gate's enable, falls from
-39.1 to -53.7 ps. The ECO stage repairs setup on the routed parasitics.
Run r13 was routed with the range M5 to M7. Its trunk runs 633.7 of its
730.1 um on M6 and 79.9 um on M5, and 9.3 um on M4 at the buffers' pins.
scripts/clock_trunk_report.tcl (``make budget-reports``) generated the figures
of run r11.

Table 20b. Tap-to-tap skew (ps).

=============================================  ======  ======
Run and parasitics                             SS      FF
=============================================  ======  ======
r11, tree stage, placement estimate            6.9     4.9
r11, final, extracted                          17.8    14.8
trunk-gr-1, range M4 to M7, global route       14.9    11.7
trunk-gr-3, range M5 to M7, global route       8.3     7.6
r13, tree stage, placement estimate            9.0     6.4
r13, final, extracted                          15.4    13.2
=============================================  ======  ======

The taps of run r13 arrive from 192.2 ps (tap 4) to 207.6 ps (tap 3) at SS.
At 15.4 ps the skew misses the 15 ps limit by 0.4 ps, and this stays open.
The margin that the limit leaves for the trees below the taps is what the
port registers need, and sign-off's port-register check of run r13 passes
with 18.3 ps against 41.7 ps.

The clock gates hang on their gate feeds ahead of the register trees, so
their clock pins are not among the register clock pins that sign-off's
clock slew limit (60 ps at TT) judges. In run r11 those 13,105 pins reached
45.5 ps at worst. Table 20c gives the slew at the clock gates with the final
parasitics. The two worst gates are those of filter entries 7 and 11, at
the far end of the feed of tap 6, at 118.7 ps against the 148 ps that run
r09 estimated (120.3 ps in run r13). Every gate stays inside the slew limit of 320 ps that holds
for every pin, and the gates' setup and hold are timed with this slew.

Table 20c. Clock slew of run r11 at SS, the larger of rise and fall (ps).

=========================================  ======  ======  ======
Pins                                       Count   Mean    Worst
=========================================  ======  ======  ======
clock gate ``CLK``                         90      24.7    118.7
register and SRAM clock pins               13,121  19.8    52.6
=========================================  ======  ======  ======

16.2 Macro clocks
-----------------

The clock pins of the 16 SRAMs are taken off the clock net before the tree is
built, so that the tree builder does not give them a macro tree of their own,
and are joined to the register tree afterward. Each macro's clock pin is
driven from a point of its section's tree that arrives earlier than the flops
that launch its inputs. The lead covers most of the macros' 50 ps hold
requirement, so that only a few hold buffers are needed in the strips of
section 15.4. The paths into the macros lose the same lead in setup, and
the read paths gain it. Both are timed with it.

16.3 Ring clock
---------------

``ring_clk`` enters on the east edge and drives a small tree of its own at
the east end, for the ring node and its reset synchronizer (385 scan flops in
run r02). It has no timed relation to ``clk``. Paths between the two clocks
end at the synchronizers of the handshake (section 10.3) and are bounded to
one core cycle.

16.4 Scan shift
---------------

In mode ``shift`` both clocks run at 10 ns from their own pins through the
same trees. ``scan_en`` opens every clock gate through its test enable. The
16 core chains run on ``clk`` and the ring chain on ``ring_clk``, so no chain
crosses between the clocks.

16.5 Repair margins
-------------------

Timing is repaired after the tree on placement parasitics, which miss some
of what routing adds. Every setup path is repaired with a margin of 25 ps
and every hold path with 5 ps. Three classes of path get more, derived from
runs r11 and r12.

A clock gate sits on the gate feed beside its tap, ahead of the tree below
it, so its enable is checked before the registers that launch it by the
gate's delay and the depth of its tree, 110 to 193 ps at SS in run r11. The
enables have the least setup to spare, and the reset's buffer tree into the
counters' gates lost 84 ps from the tree stage to global route. The enables
are therefore repaired against a limit of the period less 60 ps.

The core inputs have a minimum input delay of 0 against the mean arrival,
so their hold depends on where the port registers fall against the mean. In
run r11 the worst of them (``u_intake/s1_flags[7]``) moved 31 ps later
from the tree stage to sign-off, and hold on the header and completion
inputs fell by up to 27 ps. Their hold is therefore repaired with a minimum
input delay of -30 ps. ``inst_ready`` keeps the common margin, because a
hold buffer at that port delays the enables of the install queue's clock
gates.

A port buffer beside its pin that drives a long wire to its register breaks
the slew limit after routing. 139 um on a ``BUFx2`` reached 350 ps at SS in
run r11, and 100 um comes to about 245 ps, so placement cuts every signal
wire at 100 um. Short nets with a weak driver come near the limit as well.
On ``s15_tuple[58]``, which an ``INVx1`` drives, the tree stage's estimate
read 275.7 ps and global route 284.4 ps in run r12, so the tree stage
repairs slew with a margin of 20% (256 ps at SS).

17 Budgets
==========

17.1 Size and area
------------------

Table 21 compares the planned size with the measured one. The synthesized
counts come from run r01 (trial synthesis), the placed figures from run r02
(placed timing) and from the final database of run r11, all with 48 filter
entries. Placed cells include the spare cells and exclude taps, fill and the
macros.

Table 21. Size and area.

=================================  ===============  ===================  =====
Figure                             Estimate         Measured             Run
=================================  ===============  ===================  =====
flops                              12,550           12,961               r01
other cells                        24,800           32,172               r01
synthesized cells and macros       37,000           45,149               r01
cell area                          --               7,305.6 um2          r01
cell area, flops as scan flops     8,400 um2        8,250.2 um2          r01
macro area                         8,452 um2        8,452.4 um2          r01
placed cells                       about 45,000     48,101               r02
placed cell area                   --               8,578.3 um2          r02
placed cells, final                49,600 (r01)     54,560               r11
placed cell area, final            --               9,422.8 um2          r11
utilization with taps and macros   48%              48.9%                r02
utilization, final                 48%              49.5%                r11
SLVT share of the cells            at most 35%      12.0%                r02
SLVT share, final                  at most 35%      12.4%                r11
=================================  ===============  ===================  =====

The SipHash stages and the filter each map to about a third more cells than
planned, and the filter costs about 280 cells an entry. ``FILTER_ENTRIES``
was set to 48 at the trial synthesis, where run r01 predicted about 49,600
placed cells once the clock tree and hold buffers were added. It stays at 48,
because the entries set the ACK burst that the block holds.

The block is 54,560 placed cells (run r11), and this count replaces the
planned 50,000. Table 21a gives where they come from, by the names that the
flow's commands give to the cells they add. scripts/cell_origins.tcl
generated it from the final database and the synthesized netlist.

Table 21a. Placed cells of run r11 by origin.

==================================  ======  ======  ==================================================
Origin                              Cells   Share   Added by
==================================  ======  ======  ==================================================
synthesized cells                   45,117  82.7%   synthesis (46,836, less 1,719 buffers and ties)
tie cells                           613     1.1%    global placement, one for each constant input
global placement repair buffers     2,062   3.8%    timing-driven global placement
spare cells                         1,617   3.0%    spare stage
port buffers                        609     1.1%    detailed placement, one for each used port
scan enable buffers                 273     0.5%    detailed placement repair of ``scan_en``, ``scan_mode``
other repair buffers                92      0.2%    slew and wire repair, placement to ECO
trunk and SRAM clock buffers        37      0.1%    clock tree stage
clock tree buffers                  1,587   2.9%    tree builder and tree balance
hold buffers                        2,522   4.6%    hold repair, clock tree stage and ECO
setup repair buffers                31      0.1%    setup repair
total                               54,560  100.0%
==================================  ======  ======  ==================================================

The clock tree stage began with 50,385 placed cells, 2,284 more than run
r02 had, among them the port buffers and the scan enable buffers, which the
flow added after that run. The tree stage then added 3,365 cells and the ECO
stage 810, against the 1,500 that run r01 allowed for both. That allowance
was estimated from the hold slack alone, while the clock trees took 1,624
buffers and hold repair 2,522. Of the 1,737 hold buffers of the tree stage,
656 end on scan inputs. Scan itself adds no cells beyond the enable trees,
because each of the 12,999 synthesized flops is swapped in place for its
scan flop and the chains are wired.

17.2 Cycle budget
-----------------

A cycle of ``clk`` is 833.3 ps. Table 22 gives what the flops, the
uncertainty and the clock tree take from it at the slow corner (SS, 0.63 V,
100 C), for an LVT scan flop (``SDFHx1``). The clock-to-output and setup
figures are those of the worst path of run r02.

Table 22. Cycle budget at the slow corner.

===================================================  ===========
Item                                                 ps
===================================================  ===========
period                                               833.3
setup uncertainty                                    -25.0
clock to output, ``SDFHx1`` LVT                      -83.4
setup, ``SDFHx1`` LVT                                -28.6
left for logic and wire with ideal clocks            696.3
skew and clock derate after the tree (planned)       -61 to -96
left for logic and wire with the tree                600 to 635
===================================================  ===========

Data delays carry the 5% derate in every figure below. SLVT is kept for the
meter loop and the filter decision. Table 23 gives the measured figures of
the deepest paths in run r02, at placement with ideal clocks. Cell and wire
delays are counted after the clock to output.

Table 23. Deepest paths at placement.

=====================================  ==============  ============  ==========
Path                                   Plan estimate   Cell, wire    Slack ps
=====================================  ==============  ============  ==========
meter loop (``s5_state`` TAT)          400 to 550 ps   646, 39 ps    +11.1
SipHash half-round                     about 300 ps    --            +54.2
reply, checksum delta                  --              --            +56.7
filter decision, tag register          about 300 ps    --            +154.6
filter decision, entry gate enables    about 300 ps    --            +224.9
macro read                             218 ps, 240     --            --
                                       derated
=====================================  ==============  ============  ==========

The meter loop uses about 685 ps after the clock to output, which is more
than the 600 to 635 ps left with a tree. Its 64 registers lie between
x = 65 and 125 um in run r02, under taps 1 and 2. The skew between those
taps and their local trees, and the clock derate below their common point,
must therefore stay within the loop's 11.1 ps, or the loop needs further
repair after the tree.
Every figure in Table 23 rests on typical-only SRAM views and ideal clocks,
so it is an estimate.

17.3 Power
----------

The plan put the block at about 110 mW at the typical corner, 48 mW of it in
the macros. The sign-off power check of run r11 measured 146.6 mW. It takes
the final netlist of that run with its extracted typical parasitics, the
typical Liberty views (TT, 0.7 V, 25 C) and the loads and drivers of the
port budgets, and the activity of every pin from the testbench's sustained
workload in mode ``func`` (one header a cycle, ``clk`` at 833.3 ps,
``ring_clk`` at 5 ns, 100% of the pins annotated). To the Liberty power of
each SRAM it adds that macro's figure from the limits, 6 mW for each
``fakeram_256x128`` and 2 mW for every other macro.

Table 24 breaks the 146.6 mW down. Every row but those of leakage is
dynamic power, internal plus switching, and the switching power of a net is
counted with the cell that drives it, so the clock nets stand with the clock
buffers and the gated clock nets with the clock gates. Clock cells are those met from the
``clk`` and ``ring_clk`` ports through buffers, inverters and clock gates.
Logic is grouped by the unit instance that contains it. Leakage is given
by threshold voltage. scripts/power_breakdown.tcl generated the table from
the power check's table of instance power and the final database.

Table 24. Power of run r11 on the bench workload, typical corner.

========================================  ========  =======
Group                                     mW        Share
========================================  ========  =======
SRAM macros, Liberty views                83.909    57.2%
SRAM macros, figures of the limits        48.000    32.7%
SRAM macros, leakage                      2.062     1.4%
clock buffers and inverters, clock nets   5.119     3.5%
clock gates, gated clock nets             0.051     0.0%
registers, with their output nets         5.157     3.5%
SipHash logic (``u_siphash``)             0.886     0.6%
filter logic (``u_filter``)               0.402     0.3%
meter logic (``u_meter``)                 0.193     0.1%
other unit logic                          0.398     0.3%
repair, hold and port buffers             0.293     0.2%
spare cells                               0.000     0.0%
leakage, SLVT cells                       0.088     0.1%
leakage, LVT cells                        0.053     0.0%
leakage, RVT cells                        0.004     0.0%
total                                     146.614   100.0%
========================================  ========  =======

The other unit logic is, in mW, intake 0.124, key store 0.086, context
ring 0.062, reply 0.060, top level 0.043, install queue 0.012, ring node
0.005, registers 0.004 and validator 0.002. The macros take 134.0 mW, 91.4%
of the total. Their Liberty views are the kit's placeholder models, which
give every clock pin an energy of 1.345 pJ on each edge, 3.2 mW a pin at
1.2 GHz. The two-port register files have two clock pins each. The macro
rows are therefore estimates, and the check counts the macros both by their
views and by the limits' figures. The standard cells take 12.6 mW, where
the plan expected about 62 mW.

Clock gating keeps most registers idle on this workload. Of the 13,105
registers on a clock, 10,703 (81.7%) are clocked through one of the 90
clock gates, directly or through the buffers of a gated tree (final netlist
of run r11). Table 25 gives the gates' enables from the activity that the
power check used, which holds a toggle rate and a static probability for
every pin. The enable figure is the static probability of the gate's
``ENA`` pin, averaged over the registers that the gate covers. The gated
clock pins toggle in the same share of cycles.

Table 25. Clock gate enables on the bench workload, run r11.

========================================================  =====  =========  ===========
Gates                                                     Count  Registers  Enable high
========================================================  =====  =========  ===========
SipHash stages (``u_siphash``)                            13     4,072      12.9%
carry registers (``u_carry16_gate``, ``u_carry17_gate``)  2      340        12.9%
context ring output (``u_context_ring``)                  1      130        12.9%
reply (``u_reply``)                                       1      85         12.9%
filter entries and match (``u_filter``)                   49     4,753      0.3%
install queue (``u_install_queue``)                       3      576        1.2%
key store (``u_key_store``)                               1      137        0.6%
registers and counters (``u_regs``)                       20     610        1.3%
all                                                       90     10,703     5.8%
========================================================  =====  =========  ===========

The supply current follows from the total. At 0.7 V, 146.6 mW is 209.4 mA
on each of VDD and VSS, 31% more than the 160 mA a rail that the plan gave
the grid (section 15.5). The sign-off ir check of run r11 drew this current
and measured a static drop of 7.5% on VDD and 7.6% on VSS, against the
limit of 3%. That miss is open.

18 B0 stepping
==============

B0 reuses A0's base layers. It changes two things. A validated new flow is
punted when the occupancy is at least ``HIGH_WATER.mark``, and
``FILTER_STATUS`` bit 9 becomes a sticky flag, set by such a punt and cleared
by writing 1 to it (``FILTER_STATUS`` becomes RW1C in bit 9). Nothing else
changes, ``ID`` included.

The admission rule of section 8.2 gains one term. A validated ACK that
matches no entry is admitted only when a free entry exists, the admission
guard is not running and ``FILTER_STATUS.alarm`` is clear. The alarm is
formed in cycle 16 from the occupancy and mark registers, so it sees the same
filter state as the valid flags. The flag ``mark_punted`` is set at the end of
cycle 16 by every punt decided while the alarm is set, whatever else refused
the ACK as well. Table 24 gives its next value.

Table 24. Next value of ``mark_punted``.

===========  ======================  ======================  ==========
Core reset   Punt while alarm set    Write of bit 9          Next value
===========  ======================  ======================  ==========
asserted     any                     any                     0
released     yes                     any                     1
released     no                      1                       0
released     no                      none, or 0              unchanged
===========  ======================  ======================  ==========

The flag is a scan flop on the ungated core clock, and like the other control
state it is cleared by the internal core reset, synchronously. A ring reset
alone leaves it unchanged. A punt in the cycle of a clearing write leaves the
flag set, so that a clear never hides a punt that the host has not read. A
write to ``FILTER_STATUS`` returns done and acts only on bit 9.

The clear is the one register write that is not idempotent (section 10.3). A
busy clear that takes effect late and its retry both clear the flag, so a punt
between the two is seen only in the ``ACK_PUNTED`` counter.

The outcome at the ports of every request that meets the new logic is given
in the Iasi-SCR interface, section 7.

The change is made on A0's routed database from its spare clusters. The
admission term takes 30 spare cells: a carry-lookahead comparison of the
occupancy with the mark in four gate levels, built in the two clusters
beside the registers from the flops' QN outputs, six inverters that turn
the mark's low bits true again, and two AND2s. ``admit_open`` reaches the
filter at one gate that passes it as a factor of an AND, and every use of
it in the filter follows that gate's output and the buffer after it. The
AND2s join the comparison there, one beside each of the output's two groups
of loads, which gives exactly ``admit_open & ~alarm`` to the whole filter
and leaves the comparison the 207 ps that A0's path takes to reach that
point. The flag takes 21 gates and one spare scan flop beside the punt's
register. Runs b0-10, b0-23 and b0-27 close setup and hold at every corner
with this change. Joining ahead of A0's repair buffers had missed setup by 195.5 ps
(run b0-5), and taking A0's own comparator, which stands 110 um from the
filter, by 379.9 ps (runs b0-2 and b0-3).

19 D1 derivative
================

D1 is Iasi-SCR hardened a second time, for a second slot in the parent
floorplan. The slot is a rectangle about twice as long as it is high, with
the parser to the west, the match-action stages to the east and the register
ring along its south side. D1 is a full-layer implementation with its own
floorplan, pins, grid, clock trunk and spare cells. A0 and B0 stay as
released, and make rebuilds them unchanged.

D1 is built from B0's sources, which are A0's RTL with the two changes of
section 18 applied from the patches in eco/. It therefore carries the
high-water punt and the sticky flag as ordinary logic rather than as spare
cells. No change to the RTL is planned. A change that a D1 report calls for
is made as a further patch in eco/ with its reason, and B0 is then shown to
be unchanged.

The top module stays ``iasi_scr``. The modes, clocks, port names, port
budgets, uncertainties, corners and IR limit are A0's. D1 is built in
build/d1 and signed off as the level ``iasi_scr_d1`` with its own locked
limits. Every hand-off view names the cell ``iasi_scr_d1``, and the module
of the netlist view is renamed to match, so that no name clashes with A0's
or B0's views when a parent holds both blocks. The final netlist is flat and
holds that one module.

19.1 Outline
------------

The outline follows from 48% utilization including spares, with the core
twice as long as it is high. D1's netlist is A0's with the two changes of
section 18, and its macros are A0's, so A0's final cell area is its base
(section 19.9). Table 26 gives the derivation. The cell and tap areas are
those of run r11, from which A0's own outline was derived (Table 12).

Table 26. Outline of D1.

===================================  ==========================
Quantity                             Value
===================================  ==========================
final cells and spares, A0 run r11   9,422.8 um2
taps, A0 run r11                     169.8 um2
macro area                           8,452.4 um2
sum                                  18,045.0 um2
core area needed at 48%              37,593.8 um2
core, twice as long as high          274.2 x 137.1 um
core                                 276.048 x 136.080 um
core area                            37,564.6 um2 (48.0%)
core aspect ratio                    2.03
die, with a 2.16 um margin           280.368 x 140.400 um
die area                             39,363.7 um2
===================================  ==========================

The length is a whole number of 0.216 um steps (1,278, four sites each) and
the height a whole number of row pairs (252 of 0.54 um), as for A0. The
height stays above the 84 um of the upright key macros. The die lies inside
the locked goal of 38,600 to 40,200 um2.

One point of utilization is 375.6 um2 of this core. A0's final database of
run r18 (9,486.6 um2 of cells and spares, 172.0 um2 of taps) would stand at
48.2% of it. The floorplan check judges utilization as in section 15.1,
against 47% to 49% on the final database, and holds the core aspect ratio to
1.9 to 2.1. D1's final database of run d1-3 stands at 48.3% (9,528.8 um2 of cells and
spares and 180.0 um2 of taps with the macros), with an aspect ratio of 2.03.

19.2 Pins
---------

Signal pins are placed by interface on the edge that faces the interface's
partner, each group within a range along its edge. Pins on the west and east
edges are on M4 and pins on the south edge on M5, at least 0.192 um apart
and at least 2 um from a corner. The north edge has no signal pins. The flow
places the pins within their ranges at the floorplan and again after global
placement, next to their loads, as for A0.

Table 27 gives the ranges in die coordinates, along y on the west and east
edges and along x on the south edge. The core spans y = 2.16 to 138.24 um,
so mid-height is at y = 70.20 um. Of the 19 scan inputs and controls, the
first ten in port order go to the south end of the west edge and the other
nine to its north end. The 17 scan outputs are split nine and eight in the
same way on the east edge.

Table 27. D1 pin ranges.

=====  =====  ====  =============================================================  ====================
Edge   Layer  Pins  Ports                                                          Range (um)
=====  =====  ====  =============================================================  ====================
west   M4     10    first ten scan inputs and controls                             y = 2.16 to 5.66
west   M4     225   ``hdr_valid``, even bits of ``hdr_data``                       y = 6.16 to 68.20
west   M4     2     ``clk``, ``rst_n``                                             y = 68.70 to 71.70
west   M4     224   odd bits of ``hdr_data``                                       y = 72.20 to 134.24
west   M4     9     other nine scan inputs and controls                            y = 134.74 to 138.24
east   M4     9     first nine bits of ``scan_out``                                y = 2.16 to 5.66
east   M4     332   ``res_*``, ``inst_*``, ``cmpl_*``                              y = 6.16 to 134.24
east   M4     8     other eight bits of ``scan_out``                               y = 134.74 to 138.24
south  M5     36    ``ring_in_*``, ``ring_out_*``, ``ring_clk``, ``ring_rst_n``    x = 252.21 to 276.21
=====  =====  ====  =============================================================  ====================

The 449 header pins share 124.08 um in two ranges of 62.04 um, at a mean
pitch of 0.276 um, 1.44 times the minimum distance. Each of the two ranges
has room for 323 pins at 0.192 um and holds 225 or 224. The 332 result,
install and completion pins have 128.08 um, a mean pitch of 0.386 um, and
the 36 ring pins have 24 um, a mean pitch of 0.667 um. Ten scan pins in
3.5 um come to 0.35 um. Neighbouring ranges on one edge are 0.5 um apart.
The ring range ends 2 um short of the core's east edge, below the ring node
and the registers in the south-east corner.

19.3 Macro placement
--------------------

The floorplan script finds the macros by their masters and places them from
the core edges in data-flow order, from west to east. Every SRAM has its
pins on the west edge of its LEF. R0 keeps them west and MY turns them east,
and both keep the macro upright. Facing pin edges stand 14 um apart, and
macros whose pin edges face away from each other abut. Macros of one master
are numbered in the order of their instance names. Each macro then moves by
less than one M4 track pitch (0.048 um) toward the core, so that its pin
centres lie on M4 tracks, as for A0. Table 28 gives each macro's extent in
die coordinates before that move.

Table 28. D1 macros from west to east.

=============  ======================  =====  ================  ================  ======  ====
Macro          Master                  Edge   x (um)            y (um)            Orient  Pins
=============  ======================  =====  ================  ================  ======  ====
key 0          ``fakeram_256x128``     north  22.16 to 38.88    54.24 to 138.24   MY      east
key 1          ``fakeram_256x128``     north  52.88 to 69.60    54.24 to 138.24   R0      west
key 2          ``fakeram_256x128``     north  69.60 to 86.32    54.24 to 138.24   MY      east
key 3          ``fakeram_256x128``     north  100.32 to 117.04  54.24 to 138.24   R0      west
rate 0         ``fakeram7_256x32``     south  119.04 to 127.40  2.16 to 44.16     MY      east
rate 1         ``fakeram7_256x32``     south  141.40 to 149.76  2.16 to 44.16     R0      west
meter 0        ``fakeregfile_128x64``  south  149.76 to 158.12  2.16 to 35.76     MY      east
meter 1        ``fakeregfile_128x64``  south  172.12 to 180.48  2.16 to 35.76     R0      west
meter 2        ``fakeregfile_128x64``  south  180.48 to 188.84  2.16 to 35.76     MY      east
meter 3        ``fakeregfile_128x64``  south  202.84 to 211.20  2.16 to 35.76     R0      west
install 0      ``fakeregfile_64x64``   south  211.20 to 219.56  2.16 to 30.16     MY      east
context 0      ``fakeregfile_32x46``   north  217.20 to 223.28  121.44 to 138.24  MY      east
install 1      ``fakeregfile_64x64``   south  233.56 to 241.92  2.16 to 30.16     R0      west
context 1      ``fakeregfile_32x46``   north  237.28 to 243.36  121.44 to 138.24  MY      east
install 2      ``fakeregfile_64x64``   south  241.92 to 250.28  2.16 to 30.16     MY      east
context 2      ``fakeregfile_32x46``   north  257.36 to 263.44  121.44 to 138.24  MY      east
=============  ======================  =====  ================  ================  ======  ====

The key macros start 20 um in from the west core edge, which leaves the
header register and the intake a strip of that width beside the header pins.
They stand in two facing pairs against the north edge, keys 0 and 1 around
the channel at x = 38.88 to 52.88 um and keys 2 and 3 around the one at
x = 86.32 to 100.32 um, with the pairs back to back at x = 69.60 um. Each
channel holds the key write data and half of the key select. The keys take
84 of the 136.08 um of height and leave 52.08 um below them for the key
select and the SipHash initialization.

The two rate macros and the four meter-state macros stand against the south
edge in three facing pairs. The row starts 2.0 um east of key 3, so that no
rate macro stands under a key macro, where the 10.08 um between them would
be a gap narrower than a channel. The meter logic and its forwarding lie
above the channels, and the first SipHash stages in the north half.

The install-queue macros follow on the south edge, a facing pair and a third
macro whose pins face the south-east corner, where the install assembly, the
registers and the ring node sit. The context macros stand against the north
edge one channel apart, with their pins facing east toward the reply and the
validator. The last SipHash stages, the fold, the reply, the validator and
the filter lie in the 91.28 um between the context and install rows, and the
filter grows west over the meter macros where it needs room. The result and
install assembly lies along the east edge.

The floorplan check holds the macros to the rows of Table 28, each within
0.5 um of its edge, with the keys west of the meter row and the context and
install macros east of it. It holds each macro to its orientation and pin
side, each pin edge to 14 um of core free of other macros in front of it,
and the two macros of each facing pair of keys, rates and meter state to a
channel of 14 to 20 um.

19.4 Channels and keep-outs
---------------------------

The rules of section 15.4 apply unchanged. Rows stop 1.08 um short of every
macro. A gap narrower than a 14 um channel has no rows and is under a hard
placement blockage. A soft blockage 2.16 um deep lies in front of every pin
edge and keeps room for the hold buffers. Every gap of Table 28, between two
macros or between a macro and the core edge, is either an abutment or at
least 14 um wide. The gap rule therefore blocks only the slivers narrower
than 0.048 um that the move onto the M4 tracks can open at the north and
south core edges, and those lie inside the row cuts. Context 2 leaves
14.77 um to the east core edge and install 2 leaves 27.93 um. The
hold-buffer room of Table 15 holds for each macro, because the macros and
the strip are A0's.

19.5 Power grid
---------------

The grid is that of Table 16, with the same layers, widths and pitches.
Rails run on M1 and M2 and stripes on M5 and M6, macro grids lie over the
SRAMs, and the M7 straps are the supply pins, 51 of each net across the
276.048 um core. The sign-off ir check feeds each strap where the parent's
M8 straps cross it, one point every 10.8 um, counted from the south end of
each VDD strap and from the north end of each VSS strap. The points are
generated from D1's grid stage in the same way as A0's (section 15.5).

The block's share of the 3% static drop is 2.0% (14 mV), and the parent
takes the other 1.0% (7 mV) down to the M8 crossings. D1's locked limit is
2.0%, as are A0's and B0's. The macros and their currents are A0's, so the
register files set the drop again. A0 measured 1.69% on VDD and 1.67% on VSS
in run r18. D1's sign-off of run d1-3 measured 10.3 mV (1.48%) on VDD and
12.5 mV (1.78%) on VSS, both worst at a macro clock buffer in front of
context macro 0. The figures rest on
typical-only SRAM views and are estimates.

19.6 Clock structure
--------------------

``clk`` enters at mid-height on the west edge. An entry buffer on the
nearest free site beside the pin drives the trunk on M6 to the first split,
on the nearest free site to the core centre. The first split feeds a north
and a south node a quarter of the core height away. That level is vertical,
and the router takes it on a vertical layer of the clock range (M5 to M7,
section 16.1) between the supply straps, because M6 is horizontal. Each of
those nodes feeds a west and an east node a quarter of the core length away,
and each of those feeds two taps an eighth of the length away. The eight
taps stand in two rows of four, one at the centre of each eighth of the
core. The trunk buffers are LVT ``BUFx12`` cells, and all taps are reached
through the same number of buffers. Table 29 gives the nominal centres for
the core of Table 26.

Table 29. Nominal trunk nodes.

================  =======  ==================  ===============================================
Level             Buffers  Offset from parent  Centres (um)
================  =======  ==================  ===============================================
entry buffer      1        --                  (3.9, 70.2)
first split       1        --                  (140.2, 70.2)
north and south   2        34.02 um in y       (140.2, 36.2), (140.2, 104.2)
west and east     4        69.01 um in x       (71.2, 36.2), (209.2, 36.2), (71.2, 104.2), (209.2, 104.2)
taps              8        34.51 um in x       x = 36.7, 105.7, 174.7 and 243.7, at y = 36.2 and 104.2
================  =======  ==================  ===============================================

Every node is placed from its parent on the nearest free row site, where the
whole buffer lies in one row, outside the macros, their row cuts and the
blocked gaps. A node that would fall inside a macro moves to the nearest
legal site, and the other nodes of its level move with it, so that the
branches of one level stay matched in length. The offset of a level is
therefore scaled, within 0.5 to 1.2 times its nominal value, by the factor
nearest to one at which no node of the level moves more than 0.6 um to reach
a legal site, and the branches of the level then differ by 1.2 um at most.
Where no factor meets that, the one with the smallest move is kept. Every
tap stands at a legal site, and none lies inside a macro. The floorplan
check holds each tap clear of the macros and their 1.08 um row cuts, and
exactly one tap in each quarter of the length in each half of the height.

In this arrangement six of the nominal points are not legal. The north row
crosses the key macros, so the north-west node of the third level
(71.2, 104.2) lies in key 2 and the two taps below it, (36.7, 104.2) and
(105.7, 104.2), lie in key 0 and key 3. The south row at y = 36.2 um is
0.42 um above the meter-state macros, which end at y = 35.76 um. The
south-east node of the third level (209.2, 36.2) and the tap at
(174.7, 36.2) therefore fall in the row cuts above meter 3 and meter 1, and
the south node of the second level (140.2, 36.2) falls in the cut beside
rate 1. The clock tree stage's log gives each level's offset, its largest
move and its shortest and longest branch. In run d1-3 the vertical level keeps
its nominal 34.02 um, the west-east level shrinks to 76.5% (52.79 um) to
clear the keys, and the tap level grows to 118.5% (40.89 um), with every
node within 1.1 um of its computed point. Table 29a gives the eight taps.

Table 29a. Clock taps of D1, run d1-3.

=====  ===============  =====  ===============
Tap    Centre (um)      Tap    Centre (um)
=====  ===============  =====  ===============
0      (46.17, 36.05)   4      (46.98, 104.08)
1      (128.95, 36.05)  5      (128.74, 104.08)
2      (151.79, 37.12)  6      (152.12, 104.08)
3      (233.55, 36.05)  7      (233.87, 104.08)
=====  ===============  =====  ===============

No tap lies in a macro or its halo, and the two north-west taps stand in
the first key channel and east of the keys.

Registers are assigned to the nearest tap. The clock gates of a tap hang on
a gate feed, a second buffer beside the tap that the tap's parent drives, as
in A0. The macro clock pins join the register tree as described in section
16.2.

The tap-to-tap skew must not exceed 15 ps at SS and at FF, and every port
register must arrive within 5% of the period (41.7 ps) of the mean arrival,
as for A0. The header registers lie under the westmost taps and the result
and install registers under the eastmost taps, whose paths part at the first
split or at the node below it. The wire up to the first split is common to
all taps and adds no skew between them. Below the first split each tap is
reached through 137.5 um of wire (34.02, 69.01 and 34.51 um). A0 reaches its
taps through seven sixteenths of its die length below the first split,
183.75 um for the 420 um of its plan and 191.1 um for its 436.752 um die.
D1's path is a quarter shorter than the first and 28% shorter than the
second. If the skew scales with this wire, A0's 15.4 ps at SS (run r13)
becomes about 11 ps, and the 3.5 to 4 ps left under the limit is D1's
margin. D1's tap-to-tap skew at SS and FF and its port-register spread are
9.8 ps at SS and 5.4 ps at FF on the final parasitics of run d1-3,
against 15 ps, and sign-off's port registers lie within 21.4 ps of the mean
arrival against 41.7 ps.

``ring_clk`` enters on the south edge among the ring pins and drives a small
tree of its own in the south-east corner, for the ring node and its reset
synchronizer. It has no timed relation to ``clk`` (section 16.3).

19.7 Spare cells
----------------

Spare clusters follow section 15.6. They take about 2% of the cell area
(1.5% to 2.5% in the floorplan check), all points of the core rows lie
within 25 um of a cluster's centre, and each cluster holds the cells of
Table 18, with its two scan flops on the ungated ``clk`` and stitched into
the core chains by location. D1 carries B0's changes as logic, so all
clusters are free for a later metal-only change of D1.

On D1's core the grid has 10 columns and 5 levels, 27.60 by 27.22 um apart,
and holds 50 clusters. The farthest point of an open grid cell lies half its
diagonal, 19.4 um, from the four clusters at its corners. Where a macro
pushes clusters apart, the spare stage adds clusters at the row points
farthest from any cluster, as for A0. A cluster takes 4.0 um2 (195.8 um2
over 49 clusters in run r13), so 50 clusters take 199.8 um2, 2.1% of the
cell area. Run d1-3 places 50 clusters of 33 cells, 199.7 um2 or 2.10% of the cell
area, and no row point lies more than 22.1 um from a cluster.

19.8 Tie cells
--------------

A0's final database of run r18 has 621 tie cells, one for each constant
input, and 607 of them drive SRAM inputs. D1 shares a tie cell among the
constant pins of one macro and one polarity. Logic cells keep their own tie,
as in A0.

The kit's Liberty views give ``TIEHIx1`` and ``TIELOx1`` no capacitance,
transition or fanout limit, since their output is a constant with no timing
arc, and the block's constraints set none. The limit is therefore the
specification's. A tie cell drives at most 64 pins, which is the width of
one macro's write-mask word and the most constant pins of one polarity on
one macro. Every pin lies within 12 um of its tie, measured from pin centre
to tie centre along x and y (Manhattan), so that the shared net stays a
short local wire along the pin edge. In A0 the tied pins of one macro span
at most 9.1 um along its edge.

The global placement stage first gives each constant input its own tie. It
then groups the constant pins of each macro and polarity along the pin edge,
in groups of at most 64 pins that span at most 22 um, and keeps one tie for
each group, in front of the pin edge at the middle of the group. Its report
gives the pins, span and reach of each shared tie. The floorplan check holds
each tie cell on macro pins of the final database to the pins of one macro,
to 64 pins and to 12 um. Table 30 gives the constant macro pins of A0 and
the tie cells that D1 is expected to have on them.

Table 30. Constant macro pins.

======================  =====  =========================  ========  =======  =======================
Macros                  Count  Constant pins a macro      Polarity  A0 ties  D1 ties
======================  =====  =========================  ========  =======  =======================
``fakeregfile_128x64``  4      64 (``wmask_in``)          high      256      4
``fakeregfile_64x64``   3      64 (``wmask_in``)          high      192      3
``fakeregfile_32x46``   3      46 (``wmask_in``)          high      138      3
several macros          --     a few (``wdata_in``)       low       21       about 6, one a macro
total                   --     --                         --        607      about 16
======================  =====  =========================  ========  =======  =======================

The shared ties remove about 590 cells of 0.0437 um2, 25.8 um2 in all. On
D1's final database of run d1-3, 16 tie cells drive the 607 constant macro
pins, at most 64 each, and the farthest pin lies 10.1 um from its tie. The
logic keeps 64 ties of its own, one in each of the 50 spare clusters and
14 on constant logic inputs.

19.9 Size
---------

D1 is estimated at about 55,000 placed cells, counted without taps, fill and
decap. Table 31 gives the derivation from A0's measured count.

Table 31. Placed-cell estimate.

===========================================  ===============
Item                                         Cells
===========================================  ===============
A0, final database of run r18                55,328
shared macro ties (607 become about 16)      about -590
the two changes of section 18                at most +60
D1                                           about 54,800
===========================================  ===============

A0's cells average 0.17 um2 (9,486.6 um2 over 55,328 cells in run r18), so
54,800 cells come to about 9,400 um2, the cell area that the outline of
Table 26 assumes. The planned ratio of section 17.1 (8,400 um2 for about
45,000 placed cells, 0.187 um2 a cell) does not apply, and it would read
that area as only about 50,400 cells. The floorplan check reads about 55,000
as 49,500 to 60,500, within 10%, as it reads A0's about 50,000 as 45,000 to
55,000. D1's final database of run d1-3 holds 55,764 placed cells.

19.10 Repair of long nets
-------------------------

A0's worst setup path at SS (+12.6 ps, run r13) starts at the context ring's
read register ``u_context_ring/s15_word[87]``, where a minimum-size RVT
inverter (``INVx1``) drives 14.4 fF into the reply unit at a slew of 224 ps.
D1's repair must size the driver of each long net rather than leave a
minimum-size cell on it. D1's run records give the worst setup path at SS
and the worst hold path at FF of the final database. In
run d1-3 the placement stage upsized 20 of the 552 minimum-size drivers of
nets longer than 25 um, those on paths within 100 ps of failing. The worst
setup path at SS (+7.2 ps) runs from ``inst_ready`` through two hold
buffers of the input to the enable of the install queue's skid gate, whose
clock leaves the trunk on another branch. The worst hold path at FF
(+0.8 ps) is a scan hop in the SipHash unit into a register behind one of
the three clock-slew buffers of the ECO round. Both are given in full in
the run records.

19.11 Checks
------------

D1's function is B0's, so its testbench, coverage and mutants are B0's
patched testbench run on D1's netlists. The sign-off command checks D1 as
the level ``iasi_scr_d1`` against its locked limits.

The project's own checks are A0's with D1's targets, and the floorplan check
also covers D1's tie cells and clock taps. Signal routing stays on M2 to M7
and clock routing on M5 to M7, no wire lies above M7, and the supply pins
are on M7. The hand-off name check is added for D1. It reads D1's views together with A0's, and again with B0's (LEF, Liberty,
netlist and GDS), and fails on a cell, module or layout structure name that
occurs in both. A0 and B0 are two revisions of one cell and share its name,
and no parent holds both, so they are not read together. Table 32 lists the
checks, with the failing case that each must catch where it has one.

Table 32. Project checks of D1.

==============================  ==================================  ==================================================  =====
Check                           Run by                              Failing case                                        Rule
==============================  ==================================  ==================================================  =====
scan shift through every chain  scan shift on the final database    one chain cut                                       16.4
four-state reset run            four-state run on B0's sources      a control register without reset                    12.2
utilization, aspect ratio       ``make check-floorplan-d1-final``   --                                                  19.1
SLVT share, at most 35%         ``make check-floorplan-d1-final``   --                                                  17.1
spare cells                     ``make check-floorplan-d1-final``   --                                                  19.7
placed cells                    ``make check-floorplan-d1-final``   --                                                  19.9
pin edges and ranges            ``make check-floorplan-d1-final``   ring pins on the north edge                         19.2
macro rows and orientation      ``make check-floorplan-d1-final``   a key macro mirrored (MX)                           19.3
tie cells                       ``make check-floorplan-d1-final``   two macros on one tie, a tie 30 um from its pins    19.8
clock taps                      ``make check-floorplan-d1-final``   --                                                  19.6
routing layers                  ``make check-floorplan-d1-final``   --                                                  19.11
trunk skew, SS and FF           ``make d1-trunk-skew``              a tap buffer swapped to a weaker master             19.6
port registers                  sign-off clocks check               --                                                  19.6
hand-off names                  ``make handoff-names``              A0's views beside a copy of themselves              19.11
==============================  ==================================  ==================================================  =====

The failing cases of the floorplan check run with
``make check-floorplan-d1-bad`` (pins and orientation) and
``make check-floorplan-d1-ties-bad``, that of the trunk skew with
``make d1-trunk-skew-bad``, and that of the hand-off names with
``make handoff-names-bad``, which also stops the check on views without a
netlist.

20 C0 stepping
==============

C0 is a full-layer stepping of the block in A0's slot that brings its power
within the budget. Every SRAM clock pin gets a clock gate of its own, enabled
by the enable that already drives its port, so that a macro is clocked only
in the cycles in which it reads or writes. C0 is built from B0's sources,
which are A0's RTL with the two changes of section 18, with new SRAM
wrappers and a test enable brought into the meter unit. A0's RTL is not
edited, and A0, B0 and D1 stay as released, so make rebuilds them
unchanged.

The top module stays ``iasi_scr``. The outline, pins, grid, supply pins,
port budgets, modes, clocks, corners, IR limit and floorplan are A0's. C0 is
built in build/c0 and signed off as the level ``iasi_scr_c0`` with its own
locked limits, which hold its die to A0's and its power on the bench
workload at the typical corner to at most 110 mW. Its hand-off views name
the cell ``iasi_scr``, because C0 takes the place of A0 or B0 in the same
slot and its abstract is theirs. C0 passes B0's testbench unchanged.

20.1 Power budget
-----------------

The plan gives the block about 110 mW at the typical corner, and the parent's
supply plan gives it 160 mA a rail on that figure. The sign-off power check of
run r11 measured 146.6 mW on the bench workload, or 209.4 mA a rail at 0.7 V,
31% over that supply (section 17.3). The macros take 134.0 mW of it. 48.0 mW
is the fixed figure that the limits add for each macro, and 83.9 mW comes from
the macros' Liberty views, which charge 1.345 pJ on each edge of every macro
clock pin, 3.2 mW a pin at 1.2 GHz, whether or not the port is enabled.
Table 33 lists the 26 pins. A0, B0 and D1 clock every one of them in every
cycle.

Table 33. SRAM clock pins and their power in A0.

=============  ======================  ======  ==================  ====  ======
Role           Macro                   Macros  Clock pins          Pins  mW
=============  ======================  ======  ==================  ====  ======
keys           ``fakeram_256x128``     4       ``clk``             4     12.9
rates          ``fakeram7_256x32``     2       ``clk``             2     6.5
meter state    ``fakeregfile_128x64``  4       ``rclk``, ``wclk``  8     25.8
context        ``fakeregfile_32x46``   3       ``rclk``, ``wclk``  6     19.4
install queue  ``fakeregfile_64x64``   3       ``rclk``, ``wclk``  6     19.4
total          --                      16      --                  26    83.9
=============  ======================  ======  ==================  ====  ======

The Liberty views are the kit's placeholder models, so these figures, and
every power figure of this section, are estimates.

20.2 SRAM clock gates
---------------------

Each SRAM wrapper puts a gate in front of each macro clock pin: ``u_gate``
in the key and rate wrappers, and ``u_read_gate`` and ``u_write_gate`` in
the register-file wrappers. The gate is the macro gate wrapper
``scr_macro_gate``, which holds one instance ``u_icg`` of
``ICGx8DC_ASAP7_75t_L``, and the cell's simulation model stands beside that
of the register gates' cell. A key or rate gate is enabled by the macro's
``ce``, a read gate by ``ren`` and a write gate by ``wen``. The macro's own
enable pins stay driven as in B0, so a port whose clock runs behaves exactly
as in B0. The test enable is ``scan_en``, as for the register gates (section
12.3). The meter unit had no ``scan_en`` port, because it has no register
gate, and now takes one for its ten macro gates. No macro holds a reset
flop, so the internal reset is not ORed into these enables.

A macro clock pin loads its driver with 25 fF. Sign-off holds every register
and SRAM clock pin to 60 ps of slew at TT (section 16.1), and A0's
``BUFx12`` took about 45 ps from its tap to the pin at SS. Table 34 gives
the kit's Liberty figures for the three sizes of the clock gate cell into
25 fF at 40 ps of input slew. The register gates' ``ICGx1`` gives three
times the slew limit, and at SS it would arrive about 100 ps later than
A0's buffer, which is most of the macro clock's lead over the registers
(section 20.3). ``ICGx5`` meets the slew limit but arrives 10 ps later than
the buffer at SS. ``ICGx8DC`` leaves 33 ps of the slew limit unused at TT
and arrives about 9 ps earlier than the buffer at SS, so it keeps the lead.
Its clock pin loads the tap with 6.2 fF. The flow keeps every clock gate
cell out of repair's choice of cells (dont-use), so repair cannot resize a
gate, and the wrapper therefore fixes the cell.

Table 34. Clock gate cells into 25 fF at 40 ps input slew.

=================  ========  =======  ========  =======  ========  ========
Cell               TT delay  TT slew  SS delay  SS slew  CLK pin   Area
                   ps        ps       ps        ps       fF        um2
=================  ========  =======  ========  =======  ========  ========
``ICGx1``          94        187      144       291      2.3       0.262
``ICGx5``          40        43       55        65       2.3       0.321
``ICGx8DC``        26        27       36        41       6.2       0.700
``BUFx12``, A0     --        --       about 45  --       1.25      0.233
=================  ========  =======  ========  =======  ========  ========

Table 35 lists the 26 gates by their instance names in C0's netlist, with
the tap that clocks each (section 20.3), its enable and the cycle of the
header in which the enable is computed.

Table 35. SRAM clock gates.

.. list-table::
   :header-rows: 1
   :widths: 30 6 40 5 13 6 10

   * - Macro
     - Pin
     - Gate
     - Tap
     - Enable
     - Cycle
     - Slack at SS
   * - ``u_key_store/u_ram_key0/u_macro``
     - ``clk``
     - ``u_key_store/u_ram_key0/u_gate/u_icg``
     - 0
     - ``macro_enable[0]``
     - 2
     - +108.0 ps
   * - ``u_key_store/u_ram_key1/u_macro``
     - ``clk``
     - ``u_key_store/u_ram_key1/u_gate/u_icg``
     - 0
     - ``macro_enable[1]``
     - 2
     - +100.1 ps
   * - ``u_key_store/u_ram_key2/u_macro``
     - ``clk``
     - ``u_key_store/u_ram_key2/u_gate/u_icg``
     - 1
     - ``macro_enable[2]``
     - 2
     - +142.3 ps
   * - ``u_key_store/u_ram_key3/u_macro``
     - ``clk``
     - ``u_key_store/u_ram_key3/u_gate/u_icg``
     - 1
     - ``macro_enable[3]``
     - 2
     - +157.7 ps
   * - ``u_meter/u_ram_rate0/u_macro``
     - ``clk``
     - ``u_meter/u_ram_rate0/u_gate/u_icg``
     - 1
     - ``rate_ce[0]``
     - 2
     - +129.4 ps
   * - ``u_meter/u_ram_rate1/u_macro``
     - ``clk``
     - ``u_meter/u_ram_rate1/u_gate/u_icg``
     - 2
     - ``rate_ce[1]``
     - 2
     - +124.5 ps
   * - ``u_meter/u_ram_state0/u_macro``
     - ``rclk``
     - ``u_meter/u_ram_state0/u_read_gate/u_icg``
     - 2
     - ``state_read[0]``
     - 2
     - +150.3 ps
   * - ``u_meter/u_ram_state0/u_macro``
     - ``wclk``
     - ``u_meter/u_ram_state0/u_write_gate/u_icg``
     - 2
     - ``state_write[0]``
     - 5
     - +227.1 ps
   * - ``u_meter/u_ram_state1/u_macro``
     - ``rclk``
     - ``u_meter/u_ram_state1/u_read_gate/u_icg``
     - 3
     - ``state_read[1]``
     - 2
     - +163.1 ps
   * - ``u_meter/u_ram_state1/u_macro``
     - ``wclk``
     - ``u_meter/u_ram_state1/u_write_gate/u_icg``
     - 3
     - ``state_write[1]``
     - 5
     - +241.3 ps
   * - ``u_meter/u_ram_state2/u_macro``
     - ``rclk``
     - ``u_meter/u_ram_state2/u_read_gate/u_icg``
     - 3
     - ``state_read[2]``
     - 2
     - +140.9 ps
   * - ``u_meter/u_ram_state2/u_macro``
     - ``wclk``
     - ``u_meter/u_ram_state2/u_write_gate/u_icg``
     - 3
     - ``state_write[2]``
     - 5
     - +230.9 ps
   * - ``u_meter/u_ram_state3/u_macro``
     - ``rclk``
     - ``u_meter/u_ram_state3/u_read_gate/u_icg``
     - 3
     - ``state_read[3]``
     - 2
     - +156.3 ps
   * - ``u_meter/u_ram_state3/u_macro``
     - ``wclk``
     - ``u_meter/u_ram_state3/u_write_gate/u_icg``
     - 3
     - ``state_write[3]``
     - 5
     - +234.0 ps
   * - ``u_context_ring/u_ram_context0/u_macro``
     - ``rclk``
     - ``u_context_ring/u_ram_context0/u_read_gate/u_icg``
     - 5
     - ``s13_read``
     - 13
     - +361.4 ps
   * - ``u_context_ring/u_ram_context0/u_macro``
     - ``wclk``
     - ``u_context_ring/u_ram_context0/u_write_gate/u_icg``
     - 5
     - ``s2_write``
     - 2
     - +261.8 ps
   * - ``u_context_ring/u_ram_context1/u_macro``
     - ``rclk``
     - ``u_context_ring/u_ram_context1/u_read_gate/u_icg``
     - 5
     - ``s13_read``
     - 13
     - +273.4 ps
   * - ``u_context_ring/u_ram_context1/u_macro``
     - ``wclk``
     - ``u_context_ring/u_ram_context1/u_write_gate/u_icg``
     - 5
     - ``s2_write``
     - 2
     - +248.6 ps
   * - ``u_context_ring/u_ram_context2/u_macro``
     - ``rclk``
     - ``u_context_ring/u_ram_context2/u_read_gate/u_icg``
     - 6
     - ``s13_read``
     - 13
     - +264.2 ps
   * - ``u_context_ring/u_ram_context2/u_macro``
     - ``wclk``
     - ``u_context_ring/u_ram_context2/u_write_gate/u_icg``
     - 6
     - ``s2_write``
     - 2
     - +245.1 ps
   * - ``u_install_queue/g_slice[0].u_ram_queue/u_macro``
     - ``rclk``
     - ``u_install_queue/g_slice[0].u_ram_queue/u_read_gate/u_icg``
     - 6
     - ``read_issue``
     - any
     - +117.1 ps
   * - ``u_install_queue/g_slice[0].u_ram_queue/u_macro``
     - ``wclk``
     - ``u_install_queue/g_slice[0].u_ram_queue/u_write_gate/u_icg``
     - 6
     - ``s17_push``
     - 17
     - +329.0 ps
   * - ``u_install_queue/g_slice[1].u_ram_queue/u_macro``
     - ``rclk``
     - ``u_install_queue/g_slice[1].u_ram_queue/u_read_gate/u_icg``
     - 6
     - ``read_issue``
     - any
     - +121.0 ps
   * - ``u_install_queue/g_slice[1].u_ram_queue/u_macro``
     - ``wclk``
     - ``u_install_queue/g_slice[1].u_ram_queue/u_write_gate/u_icg``
     - 6
     - ``s17_push``
     - 17
     - +332.0 ps
   * - ``u_install_queue/g_slice[2].u_ram_queue/u_macro``
     - ``rclk``
     - ``u_install_queue/g_slice[2].u_ram_queue/u_read_gate/u_icg``
     - 7
     - ``read_issue``
     - any
     - +174.7 ps
   * - ``u_install_queue/g_slice[2].u_ram_queue/u_macro``
     - ``wclk``
     - ``u_install_queue/g_slice[2].u_ram_queue/u_write_gate/u_icg``
     - 7
     - ``s17_push``
     - 17
     - +321.4 ps

The key and rate macros are numbered by the macro index of Table 11
(``{epoch, vip[8]}`` for a key, ``vip[8]`` for a rate) and the meter-state
macros by ``vip[8:7]``. In the netlist ``g_slice[k].u_ram_queue`` is one
escaped name. A write to a key or rate macro enables its one clock as well.
Table 36 traces each enable to the registers that launch it.

Table 36. Gate enables and the registers that launch them.

.. list-table::
   :header-rows: 1
   :widths: 16 16 34 34

   * - Enable
     - Module
     - Asserted for
     - Registers
   * - ``macro_enable[k]``
     - ``scr_key_store``
     - a hashed header (``s2_read``) whose ``{s2_epoch, s2_vip[8]}`` is k,
       or a key commit (``commit_write``) to macro k
     - ``u_intake``: ``s2_syn``, ``s2_ack``, ``s2_key_epoch``,
       ``s2_vip[8]``. ``u_key_store``: ``commit_req``, ``commit_served``,
       ``commit_epoch``, ``commit_vip[8]``
   * - ``rate_ce[k]``
     - ``scr_meter``
     - a SYN (``s2_syn``) whose ``s2_vip[8]`` is k, or a buffered rate
       write that takes port k (``rate_we[k]``)
     - ``u_intake``: ``s2_syn``, ``s2_vip[8]``. ``u_meter``:
       ``buffer_valid``, ``buffer_vip[8]``, ``buffer_age``
   * - ``state_read[k]``
     - ``scr_meter``
     - a SYN whose ``s2_vip[8:7]`` is k
     - ``u_intake``: ``s2_syn``, ``s2_vip[8:7]``
   * - ``state_write[k]``
     - ``scr_meter``
     - a SYN in cycle 5 whose ``s5_vip[8:7]`` is k, or every cycle of the
       reset sweep (``sweep_write``)
     - ``u_meter``: ``s5_syn``, ``s5_vip[8:7]``, ``sweep_busy``.
       ``u_core_reset_sync``: ``retime_n[1]`` (``rst_sync``)
   * - ``s2_write``
     - ``scr_context_ring``
     - a hashed header in cycle 2 (``s2_hashed`` of ``iasi_scr``)
     - ``u_intake``: ``s2_syn``, ``s2_ack``
   * - ``s13_read``
     - ``scr_context_ring``
     - a hashed header in cycle 13 (``s13_hashed`` of ``iasi_scr``)
     - ``iasi_scr``: ``stage_syn[13]``, ``stage_ack[13]``
   * - ``s17_push``
     - ``scr_install_queue``
     - an admitted ACK in cycle 17 (``s17_installed``)
     - ``u_filter``: ``s17_installed``
   * - ``read_issue``
     - ``scr_install_queue``
     - a stored record and room for it in the output register, the skid
       entries and the read in flight
     - ``u_install_queue``: ``write_pointer``, ``read_pointer``,
       ``inst_valid``, ``skid_count``, ``read_pending``

Every enable is decoded through a few gates from pipeline registers or
registers of its own unit, and none depends on an input port. ``read_issue``
does not look at ``inst_ready``. Each enable is an OR of products, and every
product holds a register that the internal core reset clears (``s2_syn``,
``s2_ack``, ``commit_req``, ``buffer_valid``, ``s5_syn``, the stage bits,
``s17_installed``, the queue's pointers and counts) or, in the sweep term, the
synchronized reset itself. No gate enable is therefore unknown once the
internal reset is asserted.

A gate latches its enable while its clock is low, so the enable must settle
before the gate's clock rises, less the cell's setup time. The gate hangs on
its tap, while the registers that launch its enable are clocked from the
register tree below a tap, one tree level later (section 20.3). The enable
therefore has the period less the depth of that tree and the clock to output
of its register. For the register gates, which hang on gate feeds, section
16.5 gives that lead with the gate's delay as 110 to 193 ps at SS in run r11.
The hold check at the gate gains the same lead. The enables are repaired
against the period less 60 ps, as for the register gates. An enable that
missed this check at SS would be computed one cycle earlier and registered
beside its gate, and this section would then show that the registered enable
equals the one of Table 36. Every enable meets the check without that in run
c0-3, with the slacks at SS of Table 35, and its hold at FF with at least
144.4 ps.

20.3 Clock tree
---------------

In A0 each SRAM has one clock buffer beside its clock pins, fed from the tap
of its eighth of the length, one level ahead of the register trees (section
16.2). The early edge covers most of the 50 ps hold requirement of the SRAM
inputs. In C0 the gates take the place of that buffer. The tree stage
connects each gate's clock to the tap that fed A0's buffer, which it finds
by the same rule from the position of the pin along the length, places the
gate at its pin and holds it there. Each gate drives its one pin. The gate
and its net are left out of the register trees and out of their balance,
and are not touched by repair, so the macro clock pins stay one level ahead
of the register trees. Table 35 gives each gate's tap. A gate feed that is
left without a register gate is removed.

A0's clock scripts would not build this by themselves. The trunk script
hangs every clock gate on a gate feed, and the tree stage gives every gated
net a root buffer and delay buffers until its sinks reach the late register
arrival. A macro gate treated so would clock its SRAM with the registers
that launch its inputs, and the hold of about 1,370 SRAM inputs that logic
drives (the inputs of Table 15 less the 607 constant pins of Table 30)
would be left to hold buffers at FF.

Each gate's clock pin loads its tap with 6.2 fF, where A0's buffer loaded
it with 1.25 fF. Taps 3 and 6 hold six gates each in place of three
buffers, about 33 fF more, and tap 4 holds none. With every tap on
``BUFx12``, taps 3 and 6 arrived 10.6 and 15.0 ps after tap 4 at SS already
at the tree stage (run c0-2), as A0's SRAM buffers had made the same two
taps A0's latest. The tree stage therefore sizes the tap buffers once the
gates hang on their taps and before the register trees are balanced. A tap
more than 3 ps behind the earliest takes the next stronger buffer
(``BUFx16f``, then ``BUFx24``) for as long as that brings it closer. In run
c0-3 taps 2, 3, 5, 6 and 7 took ``BUFx16f``, and the tree-stage skew fell
from 14.9 to 8.4 ps at SS.

C0's run records compare the clock arrival and slew at each SRAM clock pin
with A0's, pin by pin, at SS and FF on the final parasitics (``make
c0-macro-clocks``). In run c0-3 every pin arrives 4.6 to 23.0 ps earlier
than in A0 at SS (14.0 ps on average), against the 9 ps that the gate's
36 ps and the buffer's 45 ps would give, and 0.1 to 14.1 ps earlier at FF,
and every gate hangs on the tap that fed A0's buffer for its pin. C0's tree
stage adds 2,892 hold buffers, against 2,566 in A0's run r13, and none of
them ends on an SRAM input in either.

20.4 Read data
--------------

A closed gate gives its macro no clock edge, so the macro's read data keep
the last word read. The enable pins are driven as in B0, and a gate is open
in every cycle in which its port reads or writes, so C0 can differ from B0
only where a macro's read data are taken in a cycle that does not follow an
enabled read. Table 37 lists every user of each macro's read data in C0's
RTL. Each register loads on the edge that ends the cycle given, in which the
read data of the edge before are at the macro's output.

Table 37. Users of the SRAM read data.

.. list-table::
   :header-rows: 1
   :widths: 14 12 34 14 26

   * - Macros
     - Read in cycle
     - User
     - Loads in cycle
     - Value used only with
   * - key
     - 2
     - ``scr_siphash``: stage-4 state ``g_state[4].q`` (v0 to v3), from
       ``s3_key`` through the key initialization
     - 3, on ``stage_clk[4]``
     - ``stage_valid[3]``, a hashed header, whose ``s2_read`` enabled the
       key read
   * - rate
     - 2
     - ``scr_meter``: ``s4_interval``, ``s4_tolerance_end`` and
       ``s4_limit_end``, from ``rate``
     - 3, every cycle
     - ``s4_syn``, a SYN, whose ``s2_syn`` enabled the rate read, unless the
       buffered rate replaces the read (``s3_buffer_hit``)
   * - meter state
     - 2
     - ``scr_meter``: ``s4_older``, from ``read_state``
     - 3, every cycle
     - ``s4_syn``, unless an older SYN to the same VIP forwards its state
   * - context
     - 13
     - ``scr_context_ring``: ``s15_word``
     - 14, on ``output_clk``
     - ``s14_read``, which is ``s13_read`` one cycle later
   * - install queue
     - any
     - ``scr_install_queue``: ``inst_data`` (through ``output_next`` while
       the skid is empty), ``skid_data_0`` and ``skid_data_1``
     - the next, on ``output_clk`` and ``skid_clk``
     - ``read_pending``, which is ``read_issue`` one cycle later

The key, context and install-queue users load only in the cycle after an
enabled read. The meter's cycle-3 registers load in every cycle, so in a
cycle without a SYN they take whatever the macros show, but such a value
never leaves the meter's own pipeline. It reaches the state write-back only
with ``s5_syn``, and the forwarding only through matches that require a SYN
in the older stage (``s3_match_s4``, ``s3_match_s5``, ``s3_match_s6``). It
reaches the result and the counters through ``s5_conform`` and
``s5_refusals``, which the SipHash side band carries for every hashed
header, ACKs included, and which the verdict, the ``refusals`` field and the
SYN counters take only while ``s17_syn`` is set. A closed gate therefore
cannot change any output.

A key commit or a rate write enables its port with ``we`` set, so that
macro is clocked in C0 as in B0, and the read that it displaces is reported
as in sections 7.3 and 11.3.

Note that the kit's model of the key and rate macros, which sign-off's
simulations use, sets the read data unknown on a clock edge without ``ce``.
In B0, whose macro clocks run in every cycle, the rate data are therefore
unknown after every cycle without a rate read, and so are the meter's
cycle-3 registers, ``s5_state`` and ``s6_state`` in cycles without a SYN
and, for ACKs, the meter side band up to ``s17_conform`` and
``s17_refusals``. C0 holds the last word read in the same places. The key
data are unknown in B0 after a cycle without a key read as well, but no
register loads them then. The register-file models hold their read data
while ``ren`` is low, so B0 and C0 agree on them. B0 and C0 therefore
differ inside the block after idle cycles and never at the ports, and the
lockstep run of section 20.8 shows it.

The reset sweep writes through the write gates. While ``rst_sync`` is
asserted, ``sweep_write`` is low and the write gates stay closed. From the
first cycle after its release, ``sweep_write`` is high for 128 cycles with
``sweep_address`` counting from 0 to 127, and every ``state_write[k]``
contains it, so each of the four write gates is open in each of those
cycles and every bank writes all 128 entries. ``sweep_busy`` falls after
entry 127. The internal core reset is held until then (section 12.2), so no
SYN meets the sweep at the write port.

20.5 Power estimate
-------------------

After gating, a pin costs 3.2 mW times the share of cycles in which its port
is enabled. The key and context ports are enabled only for hashed headers
(SYNs and stateless ACKs), the rate and meter ports only for SYNs, and the
install-queue ports only for records. On the bench workload 12.9% of the
headers are hashed (the SipHash gates' enable, Table 25), and the install
queue's register gates are enabled in 1.2% of the cycles. Table 38 gives the
estimate, which counts every hashed header as a SYN for the rate and meter
ports.

Table 38. SRAM clock power of C0 on the bench workload, estimate.

=============  ====  ================================================  ======
Macros         Pins  Enabled                                           mW
=============  ====  ================================================  ======
keys           4     one pin for each hashed header, 12.9%             0.42
rates          2     one pin for each SYN, at most 12.9%               0.42
meter state    8     a read and a write pin for each SYN, at most      0.83
                     12.9%
context        6     every pin for each hashed header, 12.9%           2.50
install queue  6     about 1.2% each                                   0.23
total          26    --                                                4.4
=============  ====  ================================================  ======

The 26 pins then cost about 4.4 mW in place of 83.9 mW, and the gates and
their enables add well under 1 mW. C0 is therefore expected at about 67 mW
on the bench workload, 96 mA a rail at 0.7 V, against A0's 146.6 mW. C0's
run records give each gate's enable share from the activity of the power
check, beside the power of its pin, so that a figure far from this estimate
is explained. The sign-off power check of run c0-3 measured 66.6 mW on the
bench workload, of which 54.4 mW is the macros' (48.0 mW fixed), and the
26 pins cost 4.30 mW at an average share of 5.1% of the cycles.

The saving follows the traffic, so the bench figure no longer bounds the
supply current. With a SYN in every cycle each header reads a key and a
rate, reads and writes a meter bank, and writes and reads the three context
files, which keeps ten pins' worth of SRAM clock running, about 32 mW. The
SipHash logic rises from 0.9 mW to about 7 mW, and the 4,627 registers
behind the SipHash, carry, context and reply gates (Table 25) clock in
every cycle. The block then draws about 110 mW, the whole of its 160 mA a
rail. C0 therefore also runs sign-off's power and ir checks on a window of
the locked bench in which a SYN arrives in every cycle (the SYN flood to
rate macro 0 of the ring run), with only the power window changed in its
configuration (signoff/iasi_scr_c0_flood.toml, from 7,600 to 12,900 ns).
In run c0-3 the flood draws 121.4 mW, 173 mA a rail, with a static drop of
1.70% against the 2.0% limit. Its SRAM clock pins cost 32.3 mW as
estimated, but the logic outside the macros draws 39 mW, not the 7 mW of
the SipHash increment alone, so the flood exceeds the 160 mA a rail of the
parent's supply plan. The integration notes give both supply currents, and
the parent budgets the flood figure.

20.6 Size
---------

C0 is estimated at about 55,000 placed cells, counted without taps, fill
and decap. Table 39 gives the derivation from A0's measured count.

Table 39. Placed-cell estimate of C0.

===========================================  ===============
Item                                         Cells
===========================================  ===============
A0, final database of run r18                55,328
shared macro ties (607 become about 16)      about -590
the two changes of section 18                at most +60
SRAM clock gates                             +26
SRAM clock buffers of A0                     -16
C0                                           about 54,800
===========================================  ===============

The 26 gates take 18.2 um2 where A0's 16 buffers took 3.7 um2, and the
difference of 14.5 um2 is about 4% of one point of utilization (376 um2 of
A0's core). A0's final database of run r18 stands at 48.2% of its core
(9,486.6 um2 of cells and spares, 172.0 um2 of taps and the macros), and the
shared ties (25.8 um2) and the gates together change that by less than 0.1
point, so C0 is expected at about 48.2%, inside the floorplan check's 47% to
49%. The check reads about 55,000 cells as 49,500 to 60,500, as for D1. C0's
final database of run c0-3 holds 54,593 placed cells at 48.1% utilization.

20.7 What C0 corrects from A0
-----------------------------

A0's run records leave items open that a new layout can fix at their cause,
and C0 does so as D1 did:

- Tie cells are shared among the constant pins of one macro and one
  polarity, at most 64 pins a tie cell, every pin within 12 um of it
  (section 19.8). C0 is expected to have about 16 tie cells on the 607
  constant macro pins. Run c0-3 has 16, with at most 64 pins each and
  every pin within 9.9 um.
- Drivers of long nets are sized at placement (section 19.10), and C0's run
  records give the worst setup path at SS and the worst hold path at FF of
  the final database.
- The tap-to-tap skew is held to 15 ps at SS and at FF on the final
  parasitics, against A0's 15.4 ps at SS (run r13, section 16.1). A0's
  late taps were 3 and 6, whose SRAM clock buffers loaded them most, and
  its trunk's second level took a 44 um detour on its west branch. C0
  keeps A0's trunk and sizes the tap buffers to their loads (section
  20.3). Run c0-3 measures 11.8 ps at SS and 8.8 ps at FF, with the second
  level routed without the detour.
- The clock tree stage must give the same database from the same placed
  database. C0's stages run at a pinned six threads, whatever thread count
  the rest of the build takes. In release 1.3 D1's tree stage gave two hold
  buffers the other orientation from the same placed database. The cause is
  ``optimize_mirroring``, which takes nets of equal length in the order of
  their addresses in memory, and these differ between runs of a long
  threaded session. The tree stage of every level makes the same greedy
  pass with the nets ordered by length and then by id. Four tree stages of
  D1 at six threads and two of A0 at eight gave identical databases (runs
  rep-5 to rep-10), and A0's are release 1.2's. The placement stage also
  ends with ``optimize_mirroring``, and it has not been run twice to show
  whether it repeats.

20.8 Checks
-----------

C0's function is B0's, so its testbench, coverage and mutants are B0's
patched testbench, unchanged, run on C0's RTL and netlists. The sign-off
command checks C0 as the level ``iasi_scr_c0`` against its locked limits.
A lockstep run of B0's and C0's RTL drives both with the bench's stimulus
and compares every output port in every cycle. Both designs define
``iasi_scr`` and the SRAM wrappers, so C0's modules are renamed for that run,
as D1's netlist modules are for its views, and a module defined twice stops
the build. The drop-in check reads C0's LEF abstract beside A0's and fails
unless the size, pin names, layers and shapes are the same.

The project's own checks are A0's with C0's targets. Table 40 lists the
checks, with the failing case that each must catch where it has one.

Table 40. Project checks of C0.

.. list-table::
   :header-rows: 1
   :widths: 24 30 34 12

   * - Check
     - Run by
     - Failing case
     - Rule
   * - sign-off
     - ``signoff run signoff/iasi_scr_c0.toml``
     - --
     - 20
   * - B0 and C0 in lockstep
     - ``make c0-lockstep``
     - a context-file wrapper whose read gate takes the write enable
     - 20.4
   * - drop-in abstract
     - ``make c0-dropin``
     - one pin of the abstract moved
     - 20
   * - scan shift through every chain
     - scan shift on the final database
     - one chain cut
     - 16.4
   * - four-state reset run
     - four-state run on C0's sources
     - a control register without reset
     - 12.2
   * - floorplan targets, utilization, SLVT share, spares, placed cells,
       tie cells
     - ``make check-floorplan-c0-final``
     - a key macro turned away from its channel, another rotated, a header
       pin on the south edge; two macros on one tie cell and a tie cell
       30 um from its pins
     - 15, 17.1, 20.6, 20.7
   * - trunk skew, SS and FF
     - ``make c0-trunk-skew``
     - a tap buffer swapped to a weaker master
     - 20.7
   * - port registers
     - sign-off clocks check
     - --
     - 16.1
   * - enable share and power of each SRAM clock pin
     - ``make c0-gate-power``
     - a sign-off folder with one SRAM's power row removed
     - 20.5
   * - SRAM clock arrivals at SS and FF against A0's
     - ``make c0-macro-clocks``
     - an SRAM clock pin taken off its net
     - 20.3
   * - power and static drop in a SYN flood
     - sign-off power and ir checks on the flood window
     - --
     - 20.5

The failing cases run with ``make c0-lockstep-bad``, ``make
c0-dropin-bad``, ``make check-floorplan-c0-bad``, ``make
check-floorplan-c0-ties-bad``, ``make c0-trunk-skew-bad``, ``make
c0-gate-power-bad`` and ``make c0-macro-clocks-bad``. The scan shift and the
four-state reset run are A0's scripts, whose failing cases run on A0
(``make scan-shift-bad``, ``make reset-xcheck-bad``). make signoff builds and
signs off C0 beside A0, B0 and D1, and C0 has its hand-off views and its
section of the integration notes, with both supply currents. Continuous
integration builds C0 to detailed placement beside A0 and D1 and runs its
feed-point check, sign-off's early checks, the floorplan check and the
placed drop-in check with their failing cases, and the lockstep run on the
workload and core-reset runs with its failing case.

21 E0 speed grade
=================

E0 is the block closed again at 1.3 GHz (769.2 ps), for the switches of the
family that run their pipes 8% above line rate so that recirculated and
mirrored packets share a pipe with minimum-size frames at 1.19 Gpps. It has
C0's function and SRAM clock gates, and it takes A0's slot with A0's
outline, pins, grid, supply pins and macro positions. E0 is built from C0's
sources with one RTL patch (section 21.8) in build/e0, and sign-off checks
it as the level ``iasi_scr_e0`` against its own locked limits. Its hand-off
views name the cell ``iasi_scr``, because E0 takes the same slot as A0, B0
and C0 with the same abstract. A0, B0, D1 and C0 stay as released. E0
passes the locked testbench unchanged, run at E0's period, which the bench
takes as a plusarg.

E0's flow is C0's with E0's constraints in every stage. Its tree stage adds
two steps to C0's trunk script, a clock root of its own for the meter loop
(section 21.4) and the register gates hung again after the tree builder
(section 21.7).

21.1 Clocks and port budgets
----------------------------

The parent keeps the same share of each cycle at the faster clock, so the
external port budgets scale with the period. The header and result ports
keep 39.6% of the cycle (330 of 833.3 ps) and the install and completion
ports 50.4% (420 ps). At 769.2 ps these shares are 304.6 and 387.7 ps,
which are rounded to 305 and 388 ps. Table 41 gives what changes from C0.
The corners, OCV, derates and IR limit are C0's.

Table 41. Clocks and port budgets of E0 against C0.

=====================================================  ==================  ==================
Item                                                   C0                  E0
=====================================================  ==================  ==================
``clk`` period                                         833.3 ps (1.2 GHz)  769.2 ps (1.3 GHz)
``hdr_*``, ``res_*`` external delay                    330 ps              305 ps
``inst_*``, ``cmpl_*`` external delay                  420 ps              388 ps
``ring_in_*``, ``ring_out_*`` external delay           2.0 ns              2.0 ns
``ring_clk`` period                                    5 ns (200 MHz)      5 ns (200 MHz)
scan shift period, both clocks                         10 ns (100 MHz)     10 ns (100 MHz)
setup and hold uncertainty                             25 ps, 10 ps        25 ps, 10 ps
port registers from the mean arrival (5%)              41.7 ps             38.5 ps
bound on reset and crossing paths (one core cycle)     833 ps              769 ps
=====================================================  ==================  ==================

The constraints keep C0's arrangement, one file for each mode
(constraints/iasi_scr_e0_func.sdc and constraints/iasi_scr_e0_shift.sdc).
In mode ``shift`` only the one-cycle bounds on the resets and the ring
crossings change.

21.2 Cycle budget
-----------------

Table 42 gives what the flops and the uncertainty take from a cycle at the
slow corner (SS, 0.63 V, 100 C), for the LVT scan flop of section 17.2
(``SDFHx1``).

Table 42. Cycle budget at the slow corner.

=========================================  ========  ========
Item                                       C0, ps    E0, ps
=========================================  ========  ========
period                                     833.3     769.2
setup uncertainty                          -25.0     -25.0
clock to output, ``SDFHx1`` LVT            -83.4     -83.4
setup, ``SDFHx1`` LVT                      -28.6     -28.6
left for logic and wire with ideal clocks  696.3     632.2
=========================================  ========  ========

Every path between registers therefore loses 64.1 ps. With the allowance of
61 to 96 ps for skew and clock derate after the tree that section 17.2
plans, 536 to 571 ps remain. A path from an input port loses less, because
its external delay falls with the period. The header ports keep 464.2 ps
inside the block (C0: 503.3 ps) and the install and completion ports
381.2 ps (C0: 413.3 ps), 39.1 and 32.1 ps less.

A clock gate's enable is checked at the gate's clock, which leads the
registers that launch the enable by the gate's delay and the depth of its
tree (110 to 193 ps at SS in run r11, section 16.5). The enables are
repaired against the period less the 60 ps enable margin, 709.2 ps.

21.3 Path families
------------------

The families that must gain were found by timing C0's release-run
databases (run c0-10 of release run r23) at 769.2 ps with E0's functional
constraints, in run e0-0. Setup is checked at SS, and every clock gate
enable is an endpoint of its clock-gating check. The placed database is
timed with ideal clocks and the placement estimate, the tree-stage database
with propagated clocks and the placement estimate, and the global-route
database with propagated clocks and global-route parasitics. A path belongs
to the first family of Table 43 whose rule it meets, and each endpoint is
counted once, by its worst path. The figures are C0's layout, repaired at
833.3 ps, seen at E0's clock.

The answers come in this order: clock structure, threshold voltage, sizing,
and the RTL last. In ASAP7 the three threshold flavours of a cell share one
footprint, so a swap costs no area, and SLVT cells are about 40% faster
than RVT at SS. A family that still misses after the physical answers is
retimed by a patch on C0's sources, with the reason from the report. A
retiming moves logic between stages or computes an enable a cycle earlier,
so that every port keeps C0's cycle behaviour and the latency stays 18
cycles.

Table 43 gives, for each family, the endpoints below zero and the worst
slack in ps at each stage of run e0-0, with its answer.

Table 43. Path families at 769.2 ps, run e0-0.

.. list-table::
   :header-rows: 1
   :widths: 28 11 11 11 39

   * - Family
     - Placed, ideal
     - Tree stage
     - Global route
     - Answer
   * - 1 meter decision loop (``u_meter/s4_*``, ``s5_*`` and the
       ``g_decide`` candidates)
     - 15, -27.3
     - 39, -36.6
     - 63, -97.9
     - one clock root for the loop's registers, SLVT flops, and SLVT on
       the loop's RVT cells (21.4)
   * - 2 filter entry gate enables (48 gates)
     - 0, +65.1
     - 0, +20.5
     - 4, -9.2
     - SLVT and repair against the enable margin. If that is not enough,
       the enable is computed a cycle earlier and registered beside its
       gate, with its proof in this section
   * - 3 counter gates behind the reset tree (20 gates)
     - 0, +78.4
     - 0, +25.0
     - 12, -30.4
     - as family 2
   * - 4 ``inst_ready`` to the install-queue gates
     - 0, +116.2
     - 0, +3.7
     - 1, -4.7
     - the RTL patch (21.8)
   * - 5 SRAM clock gate enables (26 gates)
     - 0, +138.3
     - 0, +25.5
     - 1, -3.7
     - repair against the enable margin, as family 2
   * - 6 other clock-gate enables
     - 0, +360.1
     - 0, +224.4
     - 0, +203.8
     - none needed
   * - 7 window-end adds after the rate read
     - 36, -57.2
     - 0, +350.3
     - 0, --
     - the SRAM clock lead (21.5), and SLVT on the adds
   * - 8 reply and checksum delta
     - 0, +38.0
     - 10, -30.2
     - 17, -74.2
     - SLVT and sizing
   * - 9 SipHash half-round
     - 0, +38.8
     - 28, -27.7
     - 147, -77.2
     - SLVT and sizing
   * - 10 ports
     - 0, +146.8
     - 0, +60.2
     - 0, +54.9
     - none needed
   * - 11 other
     - 8, -18.4
     - 21, -36.4
     - 73, -110.2
     - sizing, buffering and SLVT on the fan-out of the meter's cycle-3
       read select
   * - all endpoints
     - 59, -57.2
     - 98, -36.6
     - 318, -110.2
     - --
   * - TNS
     - -1,599.2
     - -1,254.7
     - -10,223.9
     - --

The global-route stage makes no repair, so its figures are the tree stage's
layout on better parasitics. C0 lost the same ground there at 833.3 ps
(+27.5 ps after the tree, -46.1 ps at global route), and its ECO rounds
closed it.

The worst endpoint at global route belongs to no planned family. It is the
meter's cycle-3 read select, from ``s3_vip[8]`` to ``s4_older`` at
-110.2 ps. ``s3_vip[8]`` selects both the meter-state read
(``state_rdata[s3_vip[8:7]]``) and the rate read (``rate_rdata[s3_vip[8]]``)
of cycle 3, and reaches them through four placement buffers in series (33,
14, 69 and 44 loads, up to 209 ps of slew), which take 423 ps. Of the 73
endpoints of family 11 below zero at global route, 63 start at ``s3_vip``
and 2 at ``s3_buffer_hit``. The others are 4 paths from SipHash's
``s15_tuple`` to the filter's ``s16_match`` (-20.9 ps) and 4 paths no worse
than -3.8 ps. C0 met the same fan-out at global route (-46.1 ps in run
c0-3) and closed it in its ECO rounds. E0 repairs it against 769.2 ps from
placement on.

Of the gate enables, the four filter gates below zero at global route start
at the configuration register ``high_water`` (three) and at ``occupancy``
(one), and none at ``s16_match``. The counter gates fail from
``sweep_busy``, which reaches them through a ``BUFx5`` with 57 loads.

Run e0-1 took E0's own flow, with the clock structure of sections 21.4 and
21.7 and without the RTL patch, through global route. After the tree
stage's repair against 769.2 ps two endpoints stay below zero at SS, both
from ``inst_ready`` (-5.5 ps to ``u_skid_gate_0`` and -3.7 ps to
``u_skid_gate_1``), and hold at FF reads +1.8 ps. At global route 17
endpoints fail, the worst at -24.9 ps. Run e0-2 added the RTL patch and the
rest of the loop's registers. After its tree stage every endpoint meets
setup (+12.7 ps), and at global route 23 fail, the worst at -46.5 ps from
``u_context_ring/s15_word[88]`` to ``u_reply/s16_csum_delta[9]``. C0's ECO
rounds closed misses of this kind at 833.3 ps. Section 21.11 follows the
runs to sign-off and gives every family on E0's final database beside
C0's.

21.4 Meter loop clock
---------------------

In C0 the meter loop's registers are clocked from taps 2 and 3. Its worst
path launches from tap 2 behind two balance delay buffers and captures on
tap 3 behind two more, and the two clock paths share the trunk only down to
``clk_trunk_3_1_buffer``. A loop of one cycle cannot borrow from skew, so
the whole difference between the two clocks is lost from its cycle. Table
44 gives the arrivals at SS, with the capture arrival less the period.

Table 44. Meter loop clock arrivals at SS (ps).

====================  ======  ======  =======  ==========  ===========  =============  ======
Run and stage         Period  Launch  Capture  Difference  Pessimism    After removal  Slack
                                                           removal
====================  ======  ======  =======  ==========  ===========  =============  ======
c0-3, final           833.3   384.5   328.3    56.2        20.0         36.2           +9.8
e0-0, tree stage      769.2   426.6   370.0    56.6        23.7         32.9           -36.6
e0-0, global route    769.2   434.6   377.3    57.3        23.7         33.6           -97.9
====================  ======  ======  =======  ==========  ===========  =============  ======

E0 clocks the loop's registers from one root of their own. They are the
registers of ``u_meter`` named ``s4_*`` and ``s5_*``, together with
``s4_older`` and ``s5_state``, which synthesis names after the candidate of
the ``g_decide`` block (``g_decide[0].candidate`` and
``g_decide[1].candidate``). The root, ``clk_meter_loop``, is a tap of its
own on the spine, driven from the trunk level above tap 2
(``clk_trunk_3_1``) and placed beside tap 2 at the registers' mean x. It is
not hung on tap 2's net, which would make it a sink of that tap's tree and
add a second insertion delay. The balance puts the root's delay buffers
ahead of its tree, so launch and capture share every cell down to the root
of the loop's tree and no delay buffer lies between them. Pessimism removal
then covers the whole shared part, and only the spread of the loop's own
leaves is left. The loop's registers also take the SLVT scan flop, which
has the same footprint.

The root gains the difference that is left after pessimism removal, 32.9
to 36.2 ps in Table 44, and not the whole 56 ps, because pessimism removal
already returns 20.0 to 23.7 ps of it. At 769.2 ps the path of run c0-3
would read 9.8 - 64.1 = -54.3 ps, and the root brings it to about -18 ps.
SLVT on the path's five RVT cells (311 ps in run c0-3), which is about 40%
faster at SS, and the SLVT launch flop gain much more than the remaining
18 ps.

The tree stage of run e0-1 found the loop's registers by the names
``s4_*`` and ``s5_*`` alone. It moved 188 registers onto
``clk_meter_loop``, beside tap 2 at x = 144.3 um, and left the 112
registers named after ``g_decide`` on tap 2's tree as LVT flops. Every loop
endpoint below zero at global route in run e0-0 starts at one of those, so
run e0-1 does not show the gain of this section. From run e0-2 on, the rule
also takes the ``g_decide`` names, and all 300 of the loop's registers are
clocked from ``clk_meter_loop``. On the final database of run e0-4 the
loop reads +23.8 ps at SS, against +11.3 ps for C0's final database at
833.3 ps and -52.8 ps for the same database at 769.2 ps (run c0-11).

21.5 SRAM clock lead
--------------------

The SRAM gates hang on the taps, outside the register trees and their
balance (section 20.3). Each SRAM clock pin therefore leads the registers of
its section by the depth of the register tree below the tap, less the delay
of its gate. This figure is the SRAM clock lead, the mean arrival at the
block's registers less the arrival at the SRAM clock pin, both at SS and
each the mean of the early and late arrivals. A macro's read data leave it
earlier by the lead. The paths into the macro lose the lead in setup and
gain it in hold.

In run c0-3 the rate and meter-state clock pins arrive at 235.7 to 250.6 ps
at SS on the final parasitics, and the mean register arrival of the same
run's port-register check is 366.2 ps. Their SRAM clock lead in C0 is
therefore 115.6 to 130.5 ps.

The window-end adds of cycle 3 rely on the lead. They start at the read of
a rate or meter-state macro (240 ps derated) and end at ``s4_interval``,
``s4_tolerance_end`` and ``s4_limit_end``. With ideal clocks they have no
lead, and in run e0-0 36 of them fail at placement, the worst at -57.2 ps.
After the tree none of them fails from a macro. The adds that fail at
global route in run e0-0 fail from the read select of family 11. In run
e0-1 the worst of them, from rate macro 0 to ``s4_limit_end[38]``, reads
-62.0 ps at placement and +16.4 ps after the tree, where the macro's clock
arrives at 303.3 ps (late) and the register's at 353.8 ps (early), with
18.1 ps of pessimism removal. The adds are therefore judged with propagated
clocks only, and their failure at placement with ideal clocks is expected.
Their end registers belong to the meter loop of section 21.4, so in E0
their lead counts against the loop root's arrival rather than the mean.

E0 keeps C0's SRAM gates, their taps and the sizing of the tap buffers, so
the lead is a designed figure of the clock structure. ``make
e0-macro-clocks`` gives the arrival at every SRAM clock pin of E0 beside
C0's, at SS and FF on the final parasitics, and E0's closure record gives
the SRAM clock lead of the rate and meter-state pins from it. For run
e0-4 the arrivals at E0's SRAM clock pins were not measured.

The window-end adds hold the worst setup path of E0's final database in run
e0-4, +7.9 ps at SS from rate macro 0 (``u_meter/u_ram_rate0/u_macro``,
``rd_out[20]``) to ``u_meter/s4_limit_end[28]``. The macro's clock arrives
at 258 ps through its ``ICGx8DC`` on tap 1, and the capture register's at
325 ps on ``clk_meter_loop`` behind two balance delay buffers, a lead of
67 ps. The read takes 240 ps and the logic, all SLVT, 558 ps.

21.6 SLVT share
---------------

SLVT is limited to 35% of the standard cells, counted as the floorplan
check counts them, without macros, fill, decap and well taps. Table 45
gives C0's final share, the share of C0's layout in run e0-0 and E0's
final share.

Table 45. SLVT share.

===============================  ==========  ======  ======
Database                         SLVT cells  Cells   Share
===============================  ==========  ======  ======
C0, final, run c0-10             6,357       54,604  11.6%
run e0-0, placed                 6,260       49,276  12.70%
run e0-0, tree stage             6,339       53,807  11.78%
run e0-0, global route           6,339       53,807  11.78%
E0, final, run e0-4              7,690       54,707  14.06%
===============================  ==========  ======  ======

At the tree stage of run e0-0 the limit is 18,832 of 53,807 cells, so
about 12,500 more cells could take SLVT. SLVT is spent in the order of
section 21.3: the meter loop's registers and cells, the gate enables, and
then the families that sizing cannot close. Its leakage is counted in
section 21.9. In run e0-2, which run e0-4 repeated through global route,
SLVT cells are 14.27% of the cells after placement and 14.19% after the
tree, and the ECO rounds leave E0's final share at 14.06%, well inside the
limit.

21.7 Register gates hung again
------------------------------

A register clock gate is hung on the gate feed of the tap under its
registers when the trunk is built, and the tree builder then moves the gate
to the middle of its tree. In C0 one of the 137 registers of the key-commit
gate ``u_key_store/u_commit_gate`` (``commit_vip[8]``) was placed about
96 um east of the others, so the trunk hung the gate on tap 3's feed, and
the tree builder moved it 79 um west of that feed. The long branch slowed
the feed that the SipHash stage-4 gate shares, and the commit registers
arrived 42 ps later than A0's at SS (450.8 against 409.0 ps at the tree
stage). Five of the sixteen core chains begin on stage-4 flops, so C0's
shift-mode port-register skew reads 34.8 ps against A0's 18.3 ps, 16.5 ps
more. The late commit registers also cost about 330 hold buffers at the
tree stage (2,892 against A0's 2,566), most of them on paths from
``u_regs`` into the commit registers (448 against 110).

E0 hangs each register gate again once the tree builder has moved it. A
gate that is on another tap's feed, or more than 20 um from the root buffer
of its gated tree, is moved beside that buffer and hung on the feed of the
tap under it. A tap without a feed gets one. In run e0-1 14 of the 90
register gates moved, the key-commit gate among them (from tap 2's feed to
tap 1's, 38.6 um from its root before). Table 46 compares the hold buffers
of the tree stage, split by the pin that each chain ends on. A0's and C0's
splits come from the tree stage run again on release run r23's placed
databases (runs rep-13 and rep-14), which gave the same databases.

Table 46. Hold buffers of the tree stage.

===============  ======  ======  ======  ======
Level            SI      D       other   total
===============  ======  ======  ======  ======
A0               642     692     1,232   2,566
C0               682     752     1,458   2,892
E0, run e0-1     514     623     1,069   2,206
===============  ======  ======  ======  ======

Run e0-1's tree stage also differs from C0's in its period, the meter
loop's root and its SLVT flops, so not all of the 686 fewer hold buffers
come from the gates. In run e0-2, with the RTL patch and the whole loop on
its root, 19 register gates moved, and the tree stage ended with 2,170 hold
buffers. Run e0-4's sign-off reads 26.5 ps of port-register skew at SS in
mode ``shift``, against A0's 18.3 ps and C0's 35.0 ps (run c0-11), so E0
recovers about half of C0's excess but does not reach A0's figure. In mode
``func`` the skew is 26.5 ps against the 38.5 ps limit (C0: 18.4 ps).

21.8 RTL patch
--------------

In C0's install queue ``inst_ready`` reaches the enables of three clock
gates, ``u_skid_gate_0``, ``u_skid_gate_1`` and ``u_output_gate``, through
``output_load`` with no register between. A gate's clock leads the
registers by the depth of their tree, so this path has less time than any
other from a port. In run e0-1, after the tree stage's repair, the path to
``u_skid_gate_0`` reads -5.5 ps. Its external delay counts from the mean
register arrival (420.2 ps), the gate's clock arrives 176.4 ps earlier
(243.8 ps) and the gate's setup is 55.0 ps. That leaves
769.2 - 388 - 25 - 176.4 - 55.0 = 124.8 ps for the input and its five logic
cells, which take 130.4 ps.
Against C0 the path loses 32.1 ps, since its requirement falls by 64.1 ps
and its external delay by 32 ps. The five cells are already SLVT and every
clock gate cell is dont-use, so no physical answer is left. The patch
(e0/e0_rtl.patch on C0's sources) takes ``inst_ready`` off every gate
enable. No enable is computed a cycle earlier.

Table 47 gives what changes. The rest of the queue is C0's:
``output_load`` (``inst_ready | ~inst_valid``), ``skid_read``,
``skid_write``, ``output_next`` and the registers ``read_pending``,
``inst_valid``, ``skid_count``, ``skid_write_index`` and
``skid_read_index``.

Table 47. Install queue signals changed by the patch.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Signal
     - C0
     - E0
   * - ``u_output_gate`` enable
     - ``output_write`` = ``output_load & (read_pending | ~skid_empty)``
     - ``output_ready`` = ``read_pending | ~skid_empty``
   * - ``inst_data``
     - loads ``output_next`` at every edge of ``output_clk``
     - loads ``output_next`` at the edges of ``output_clk`` with
       ``output_load``
   * - ``u_skid_gate_k`` enable
     - ``skid_write`` and ``skid_write_index == k``
     - ``read_pending`` and ``skid_write_index == k``

Every gate enable of the queue now comes from registers alone, as
``read_issue`` does (Table 36). ``inst_ready`` reaches only data pins:
the data enable of ``inst_data`` and, as in C0, the next values of
``inst_valid``, ``skid_count`` and the indexes. These registers are clocked
near the mean arrival, which gives the path 769.2 - 388 - 25 - 28.6 =
327.6 ps to a register at the mean arrival.

The patched queue gives C0's values at its outputs in every cycle. The
argument takes its registers in turn.

The control registers (``read_pending``, the pointers, ``inst_valid``,
``skid_count``, ``skid_write_index``, ``skid_read_index`` and
``sent_valid``) have unchanged next-state logic with unchanged inputs, so
from reset they hold C0's values in every cycle.

The read credit keeps at most three records in the output register, the
skid and the read in flight, because ``read_issue`` requires their sum
(``committed``) to be below 3 (Table 36). Take an edge at which a read
returns (``read_pending`` is 1). The skid entry at the write index is then
either free or, when the skid holds two records, its oldest entry. A full
skid with a read returning holds all three records, so the output register
is empty, ``output_load`` is 1 and ``skid_read`` is 1, and that oldest
record leaves for the output register at the same edge. Writing the
returning read into the entry at the write index therefore never destroys
a record. Two cases remain:

- The skid holds a record or the output register is held
  (``output_load`` is 0). ``skid_write`` is 1, and both designs write the
  read into the entry at the write index.
- The skid is empty and ``output_load`` is 1. The read goes straight to the
  output register in both designs, and E0 also writes it into the entry at
  the write index. ``skid_write`` is 0, so the write index and
  ``skid_count`` stay as they are. The entry is free, and it becomes live
  only at a later edge with ``skid_write``, at which both designs write it
  again. The copy is never read.

Without a returning read neither design writes a skid entry. A skid entry
can therefore differ from C0's only while it is free, and ``output_next``,
which takes the entry at the read index only while the skid holds a
record, equals C0's whenever it is loaded.

E0 loads ``inst_data`` when its gate is open and ``output_load`` is 1, that
is on ``output_ready & output_load``, which equals C0's gate enable
``output_write``. ``inst_data`` therefore changes at exactly the same edges
to the same values as in C0, and so does ``sent_tag``, which loads from it.
Every port keeps C0's cycle behaviour, and the header path is not touched,
so the latency stays 18 cycles. The skid entries still load only in the
cycle after an enabled read, as section 20.4 requires.

``make e0-lockstep`` runs C0's and E0's RTL in lockstep on every bench run
and compares every output in every cycle, as C0's run against B0 does. In
run r24 it passes on all 12 bench runs at 769.2 ps, and its failing
case fails.

21.9 Power, supply current, IR drop and size
--------------------------------------------

E0's power is estimated from C0's measured figures. The fixed figure that
the limits add for the macros (48.0 mW) does not depend on the clock, and
the rest of C0's power scales with the clock, by 833.3 / 769.2 = 1.083.
SLVT cells add about 1 mW of leakage. Table 48 gives the estimates at the
typical corner, with the current on each rail at 0.7 V, beside the figures
of run e0-4's sign-off. The SRAM views are the kit's placeholder models, so
every figure here, measured or not, is an estimate.

Table 48. Power, supply current and static drop of E0.

==============================  ==========  ============================  ============  ============
Figure                          C0, c0-3    E0 derivation                 E0, planned   E0, e0-4
==============================  ==========  ============================  ============  ============
power, bench workload           66.6 mW     48.0 + 18.6 x 1.083 + 1       about 69 mW   67.35 mW
supply current, bench workload  95 mA       69.1 mW / 0.7 V               about 99 mA   96 mA
power, SYN flood                121.4 mW    48.0 + 73.4 x 1.083 + 1       about 128 mW  127.5 mW
supply current, SYN flood       173 mA      128.5 mW / 0.7 V              about 184 mA  182 mA
static drop, SYN flood          1.70%       1.70% x 1.083                 about 1.84%   1.81%
==============================  ==========  ============================  ============  ============

The bench estimate stays well inside the 110 mW goal. The flood current
exceeds the parent's 160 mA a rail, as C0's does, and the integration notes
give both currents. The static drop is bounded by scaling the whole of
C0's flood drop with the clock, which gives 1.84% against the 2.0% limit, a
margin of 1.1 mV. Because that margin is thin, E0 also runs sign-off's
power and ir checks on a SYN-flood window of the locked bench (``make
e0-flood``). The locked bench's flood window was found in ns at 833.3 ps,
so it is found again at E0's period from the bench's own log (``make
e0-flood-window``). At 769.2 ps it runs from 7,500 to 12,800 ns of the ring
run, cycles 9,740 to 16,622 (6,883 cycles).

Run e0-4 measured close to the estimates. On the bench workload E0 draws
67.35 mW, of which 54.47 mW is in the macros, 5.10 mW in the clock and
2.23 mW is leakage, and its static drop is 0.65%. In the flood it draws
127.5 mW with a static drop of 1.81% (12.7 mV against 14 mV), and sign-off's
power and ir checks pass on both windows. The 26 SRAM clock pins cost
4.37 mW on the bench workload at a mean enable share of 4.8% (C0: 4.30 mW at
5.1%) and 34.9 mW in the flood at 38.5% (C0: 32.3 mW), and their gates 0.06
and 0.25 mW.

E0 is estimated at about 55,000 placed cells, counted without taps, fill
and decap. C0 has 54,604 (run c0-10), the commit-gate fix of section 21.7
removes about 330 hold buffers, and the rest of the estimate, about 700
cells, is left for the repair buffers of the faster clock. The floorplan
check reads about 55,000 as 49,500 to 60,500, as for D1 and C0. Run
e0-4's final database holds 54,707 placed cells.

Utilization must stay within 47% to 49% in A0's fixed outline. C0 stands at
48.08%, and a point of utilization is 376 um2 of the core, so 0.92 point,
about 346 um2 or 3.7% of C0's 9,451.2 um2 of cells, is left for upsizing
and buffers. A threshold swap costs no area. The tree stage reports 47.9%
in run e0-1 and 48.1% in run e0-2, and run e0-4's final database stands
at 48.2%, with 9,500.8 um2 of cells, 49.6 um2 more than C0's.

21.10 Checks
------------

E0 passes the locked testbench, coverage and mutants at its period, with
the testbench unchanged. The sign-off command checks E0 as the level
``iasi_scr_e0`` against its locked limits. Every clock-gate enable, the 26
SRAM gates included, must meet its clock-gating check at 769.2 ps. The
project's own checks are C0's with E0's targets. Table 49 lists the checks,
with the failing case that each must catch where it has one.

Table 49. Project checks of E0.

.. list-table::
   :header-rows: 1
   :widths: 26 30 32 12

   * - Check
     - Run by
     - Failing case
     - Section
   * - sign-off, writing its row of figures
     - ``signoff run signoff/iasi_scr_e0.toml --record``
     - --
     - 21
   * - release bars
     - ``signoff run signoff/iasi_scr_e0.toml --release``
     - --
     - 21
   * - C0 and E0 in lockstep
     - ``make e0-lockstep``
     - E0's context-file read gate on the write enable
     - 21.8
   * - scan shift through every chain
     - ``make e0-scan-shift``
     - one chain cut
     - 16.4
   * - four-state reset run
     - ``make e0-reset-xcheck``
     - a control register without reset
     - 12.2
   * - floorplan targets, utilization, SLVT share, spares, placed cells,
       tie cells
     - ``make check-floorplan-e0-final``
     - a key macro turned away from its channel, another rotated and a
       header pin on the south edge, and two macros on one tie cell with
       a tie cell 30 um from its pins
     - 15, 21.6, 21.9
   * - trunk skew, 15 ps at SS and FF
     - ``make e0-trunk-skew``
     - the trunk node above taps 0 and 1 swapped to a weaker master
     - 16.1
   * - drop-in abstract against A0's
     - ``make e0-dropin``
     - E0's ``clk`` pin moved in its abstract
     - 21
   * - SRAM clock arrivals against C0's
     - ``make e0-macro-clocks``
     - an SRAM clock pin taken off its net
     - 21.5
   * - enable share and power of each SRAM clock pin
     - ``make e0-gate-power``
     - a sign-off folder with one SRAM's power row removed
     - 21.9
   * - power and static drop in a SYN flood
     - ``make e0-flood``
     - --
     - 21.9
   * - port registers, modes ``func`` and ``shift``
     - sign-off clocks check
     - --
     - 21.1, 21.7
   * - hand-off views and names
     - ``make views-e0``, and the names read beside D1's views
     - two views of one name
     - 21

The failing cases run with ``make e0-lockstep-bad``, ``make
check-floorplan-e0-bad``, ``make check-floorplan-e0-ties-bad``, ``make
e0-trunk-skew-bad``, ``make e0-dropin-bad``, ``make e0-macro-clocks-bad``
and ``make e0-gate-power-bad``. The scan shift, the four-state reset run
and the hand-off names are A0's scripts, whose failing cases run on A0.
``make signoff-e0-all`` builds E0 to its final database and views, runs
sign-off on the bench workload and on the SYN flood, and runs the own
checks with their failing cases. The drop-in abstract and the SRAM clock
arrivals read A0's and C0's views and databases, and run once those levels
are built. make signoff builds and signs off A0, B0, D1, C0 and E0, and E0
has its hand-off views and a section of the integration notes with both
supply currents. Section 21.11 gives E0's figures from its runs.

21.11 Closure
-------------

Runs e0-1 to e0-4 took E0's flow from synthesis to sign-off. Run e0-1
(commit 90413be) had the clock structure of sections 21.4 and 21.7 without
the RTL patch. Run e0-2 (commit a9d63c3) added the patch and the loop's
``g_decide`` registers. Run e0-3 continued run e0-2's databases, and run
e0-4 is E0's part of run r24, ``make signoff`` on a fresh clone of
commit 9765766. Table 50 gives
the worst setup slack at SS, the total negative slack, the endpoints below
zero and the worst hold slack at each stage that the runs reached, where
the run's reports give them.

Table 50. E0 by run and stage.

======================================  =========  ========  ==========  ========
Run and stage                           Setup, ps  TNS, ps   Below zero  Hold, ps
======================================  =========  ========  ==========  ========
e0-1, tree stage                        -5.5       -9.2      2           +1.8
e0-1, global route                      -24.9      -115.7    17          --
e0-2, tree stage                        +12.7      0.0       0           +4.0
e0-2, global route                      -46.5      -356.4    23          --
e0-4, detailed route                    -21.0      -66.4     --          -9.6
e0-4, first ECO round, extracted        +9.4       --        --          +5.1
e0-4, sign-off                          +7.9       0.0       0           +8.0
======================================  =========  ========  ==========  ========

The tree stage ends with 2,206 hold buffers in run e0-1 and 2,170 in run
e0-2. Run e0-3's detailed routing ended with no violation, but the machine
stopped in its first ECO round, and its logs were lost. Run e0-4 repeated
run e0-2 exactly through global route (the same slacks and hold buffers)
and went on to detailed routing and the two ECO rounds.

The first ECO round of run e0-4 swapped the threshold voltage of six cells,
which brought setup to +12.0 ps by the round's own estimate, and added 493
and then 29 hold buffers. Its detailed routing stopped twice with DRT-1231,
because a pin had no access point (the D pin of
``u_filter/g_entry[47].tuple[94]`` and then the SI pin of
``u_filter/g_entry[12].tuple[34]``). The round's script started it a
third time, and that attempt ended with 250 violations (104 Recheck, 56
Short, 46 EolKeepOut, 23 Metal Spacing, 15 CutSpacingTable and 6
EndOfLine), which the router's later iterations left as they were. The
extracted database of the round reads +9.4 ps setup and +5.1 ps hold. The
second ECO round changed 31 cells, 30 and then one hold buffer, and its
router rerouted 64 nets and ended with no violation.

Run e0-4's sign-off fails, and E0 is not signed off. Setup, hold, routing,
DRC and LVS pass, and two checks fail:

- The clocks check finds a clock-pin slew of 60.5 ps at TT against the
  60 ps limit on 3 of 13,063 clock pins, the worst at
  ``u_intake/s1_ts[17]``, in both modes. The pins are loads of the leaf net
  ``clknet_4_7__leaf_clk_tap_1``, whose ``BUFx12`` driver stands about
  30 um to the side of and 30 to 42 um below its 16 ``u_intake`` register
  loads. Fifteen of those pins are above 60 ps at SS, the worst at 64.9 ps.
- The record check finds no row for E0 in the table of sign-off figures
  (runs/signoff.csv), because no E0 database had passed before.

The fix for the slew is flow/e0_eco_clock.tcl, which both ECO rounds
source. It gives the register pins of a clock net that are above 60 ps at
SS one shared ``BUFx12`` at their centre. Run e0-5, which builds E0 with
the fix from run e0-4's routed database in the working build, buffered the
15 pins in its first ECO round and passes sign-off with ``--record``:
setup +8.1 ps, hold +8.0 ps and a clock-pin slew of 47.4 ps at TT, and
runs/signoff.csv now holds E0's row. Run e0-6, E0's part of release run
r25 on a fresh clone of commit 4b9d735, gave run e0-5's figures to the
digits given, with 245 violations after its first ECO round and none after
its second. Its sign-off passes with the record check judged against E0's
row, and ``signoff run --release`` passes on its final database, so E0 is
signed off in release 1.5.

Table 51 gives the worst setup slack at SS of each family of Table 43 on
the final databases with extracted parasitics, E0's at 769.2 ps and C0's at
its own period and at E0's, with the endpoints below zero in parentheses. A
dash marks a figure that the family record does not give.

Table 51. Path families on the final databases (ps).

==========================================  ===============  ===============  ===============
Family                                      C0, c0-11,       C0, c0-11,       E0, e0-4,
                                            833.3 ps         769.2 ps         769.2 ps
==========================================  ===============  ===============  ===============
1 meter decision loop                       +11.3            -52.8 (45)       +23.8
2 filter entry gate enables                 +64.4            +0.3             +62.4
3 counter gates behind the reset tree       +83.0            +18.9            +106.4
4 ``inst_ready`` to the install queue       +50.6            +18.5            +34.7
5 SRAM clock gate enables                   +104.8           +40.7            +99.5
6 other clock-gate enables                  +322.3           --               +218.1
7 window-end adds after the rate read       --               --               +7.9
8 reply and checksum delta                  +17.5            -46.6 (16)       +19.9
9 SipHash half-round                        +12.1            -52.0 (52)       +13.8
10 ports                                    +103.3           --               +74.6
11 other                                    +29.4            -34.7 (38)       +38.2
all endpoints                               +11.3            -52.8 (151)      +7.9
==========================================  ===============  ===============  ===============

Every family of E0 meets setup. In E0 family 4 ends at the install
queue's data input, because the patch of section 21.8 takes ``inst_ready``
off the gate enables. The worst path, a window-end add at +7.9 ps, is
described in section 21.5.

Table 52 gives E0's figures from run e0-4 against its targets.

Table 52. E0 against its targets, run e0-4.

==================================================  ==================  ==================
Item                                                Target              E0, run e0-4
==================================================  ==================  ==================
setup at SS, mode ``func``                          at least 0          +7.9 ps
setup at SS, mode ``shift``                         at least 0          +224.3 ps
hold at FF, both modes                              at least 0          +8.0 ps
clock-pin slew at TT                                at most 60 ps       60.5 ps, fails
port registers from the mean arrival, ``func``      at most 38.5 ps     26.5 ps
port registers from the mean arrival, ``shift``     at most 500 ps      26.5 ps
trunk skew, tap to tap, SS and FF                   at most 15 ps       14.3 ps, 9.8 ps
SLVT share                                          at most 35%         14.06%
utilization                                         47% to 49%          48.2%
placed cells                                        49,500 to 60,500    54,707
spare cells, share of the cell area                 about 2%            2.06%
farthest row point from a spare set                 at most 25 um       23.5 um
power, bench workload, TT                           at most 110 mW      67.35 mW
static drop, bench workload                         at most 2.0%        0.65%
static drop, SYN flood                              at most 2.0%        1.81%
header rate on the bench                            100%                100%
install interval on the bench                       at most 4 cycles    2.385 cycles
latency                                             at most 25 cycles   18 cycles
==================================================  ==================  ==================

The locked bench at 769.2 ps reaches 99.4% line and 98.8% branch coverage,
and both mutant scores are 100%. In run r24 these checks of
Table 49 pass on E0: the lockstep run, scan shift through all 17 chains
(13,055 flops), the four-state reset run (20 control outputs known after
reset), the floorplan check with its spare and tie targets, the trunk skew,
and the power and drop in the SYN flood. The failing cases of the lockstep
run and the trunk skew fail as they must. The drop-in abstract against A0's,
the SRAM clock arrivals against C0's and the hand-off views and names were
not measured for run e0-4. The make's sign-off runs of r24 could not apply
the lock check, because the clone held no lock copy, and E0's ``--release``
run, which judges it, had not finished when these figures were taken.
