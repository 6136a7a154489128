.. ----------------------------------------------------------------------
.. e0_first_record.rst
.. Run e0-0, C0's databases by path family at 769.2 ps
.. ----------------------------------------------------------------------

=====================================================
Run e0-0: C0's databases by path family at 769.2 ps
=====================================================

Run e0-0 times C0's placed, tree-stage and global-route databases of release
run r23 (commit 7376a97, C0's run c0-10) against E0's functional
constraints, constraints/iasi_scr_e0_func.sdc, with ``clk`` at 769.2 ps. No
database is changed, so every figure is C0's layout, repaired at 833.3 ps,
seen at E0's clock. The target ``e0-families`` of e0/e0_record.mk runs
scripts/e0_families.tcl on the three stages side by side, 4 threads each,
and writes build/e0/record/families_STAGE.rpt. Setup is checked at SS, and
the enable of every ICG is an endpoint with its clock-gating check. The
placed database has no tree and is timed with ideal clocks and the placement
estimate. The tree-stage database is timed with propagated clocks and the
placement estimate, with clock wire on M5 as the tree stage has it. The
global-route database is timed with propagated clocks and global-route
parasitics, which ``estimate_parasitics -global_routing`` takes from the
guides that the stage wrote for 53,779 nets. Each endpoint counts once, by
its worst path, and in every run the slacks of the failing endpoints add up
to the timer's TNS.

The run used the working tree of main after commit c73bcce, whose
flow/level.tcl (the level's constraints) and E0 constraints were not yet
committed. As a check of the method, the script was run on the same three
databases with C0's own constraints at 833.3 ps. It gave the figures of C0's
stage reports: +6.9 ps placed, +27.5 ps after the tree, and -46.1 ps WNS,
-699.8 ps TNS and +27.4 ps worst gate enable at global route. Global routing
run again in a session with the stage's layer adjustments and 50 congestion
iterations gave the same -46.1 and -699.8 ps as the stored guides.

1 Families
==========

A path goes to the first family whose rule it meets, in the order of
Table 1. The report prints each rule as the regular expression it applies.
Synthesis names the meter's ``s4_older`` and ``s5_state`` after the
``candidate`` of the ``g_decide`` generate block (``g_decide[0]`` and
``g_decide[1]``), and the refusal bits of ``s5_state`` after the port
``s5_refusals``. The loop's rule takes those names as well, because every
one of the 63 loop endpoints that fail at global route starts at
``g_decide[0].candidate`` or ``g_decide[1].candidate``, and a rule on
``s4_*`` alone would count none of them.

Table 1. Path families.

==  =========================================  ===============================================================================================================
#   family                                     rule
==  =========================================  ===============================================================================================================
1   meter decision loop                        from ``u_meter/s4_*``, ``s5_*`` or ``g_decide[0,1].candidate`` to ``u_meter/s5_*`` or ``g_decide[1].candidate``
2   filter entry gate enables                  to the enable of ``u_filter/g_entry[*].u_tuple_gate`` (48 gates)
3   counter gates behind the reset tree        to the enable of a gate in ``u_regs`` (20 gates)
4   ``inst_ready`` to the install-queue gates  from the port ``inst_ready``
5   SRAM clock gate enables                    to the enable of an ``ICGx8DC`` in a ``u_ram_*`` wrapper (26 gates)
6   other clock-gate enables                   to any other ICG enable
7   window-end adds after the rate read        from a rate or meter state macro (``u_meter/u_ram_rate*``, ``u_ram_state*``)
8   reply and checksum delta                   to ``u_reply`` or a ``res_`` port
9   SipHash half-round                         to ``u_siphash``
10  ports                                      from or to any other port
11  other                                      any other path
==  =========================================  ===============================================================================================================

2 Endpoints below zero
======================

Table 2 gives, for each family, the endpoints below zero and the worst
slack among all its endpoints, in ps. A family with no endpoint of its own
at a stage shows a dash.

Table 2. Setup at SS by family, ``clk`` at 769.2 ps.

=====================================  =======  ========  =======  ========  =======  =========
family                                 placed, ideal      tree stage         global route
-------------------------------------  -----------------  -----------------  ------------------
\                                      below 0  worst     below 0  worst     below 0  worst
=====================================  =======  ========  =======  ========  =======  =========
1 meter decision loop                  15       -27.3     39       -36.6     63       -97.9
2 filter entry gate enables            0        +65.1     0        +20.5     4        -9.2
3 counter gates behind the reset tree  0        +78.4     0        +25.0     12       -30.4
4 ``inst_ready`` to the install queue  0        +116.2    0        +3.7      1        -4.7
5 SRAM clock gate enables              0        +138.3    0        +25.5     1        -3.7
6 other clock-gate enables             0        +360.1    0        +224.4    0        +203.8
7 window-end adds after the rate read  36       -57.2     0        +350.3    0        --
8 reply and checksum delta             0        +38.0     10       -30.2     17       -74.2
9 SipHash half-round                   0        +38.8     28       -27.7     147      -77.2
10 ports                               0        +146.8    0        +60.2     0        +54.9
11 other                               8        -18.4     21       -36.4     73       -110.2
all endpoints                          59       -57.2     98       -36.6     318      -110.2
TNS                                    --       -1,599.2  --       -1,254.7  --       -10,223.9
=====================================  =======  ========  =======  ========  =======  =========

The global-route stage makes no repair, so its figures are the tree stage's
layout on better parasitics. C0 itself lost the same ground there (+27.5 ps
after the tree, -46.1 ps at global route, at 833.3 ps), and its ECO rounds
closed it. runs/e0_paths_e0-0.rst holds the three family tables as the
script prints them.

3 Meter decision loop
=====================

The loop's worst path after the tree and at global route runs from
``u_meter/g_decide[1].candidate[24]`` (a bit of ``s5_state``) to
``u_meter/s5_refusals[5]``. The launching register hangs on tap 2 behind
two balance delay buffers, and the capturing register on tap 3 behind two
more. The two clock paths share the trunk down to ``clk_trunk_3_1_buffer``.
Table 3 gives the clock arrivals at the two registers, the capture arrival
less the period.

Table 3. Meter loop clock arrivals at SS, ps.

============  ======  =======  ==========  =================  =============  =====
stage         launch  capture  difference  pessimism removal  after removal  slack
============  ======  =======  ==========  =================  =============  =====
tree stage    426.6   370.0    56.6        23.7               32.9           -36.6
global route  434.6   377.3    57.3        23.7               33.6           -97.9
============  ======  =======  ==========  =================  =============  =====

On the same path at global route the launch flop is an LVT scan flop (123.1
ps from its clock pin), five RVT cells take 322.3 ps (``XNOR2x2``,
``OA211x2``, ``AND4x1``, ``NAND3x1``, ``AND4x1``), two LVT buffers take 74.6
ps and seven SLVT cells 264.5 ps. The two SLVT ``OR3x1`` cells rose from
88.4 ps after the tree to 133.2 ps at global route, where the first drives
11.1 fF. At placement the worst loop path runs from
``g_decide[0].candidate[38]`` (``s4_older``) to
``g_decide[1].candidate[20]``, with six RVT cells (361.3 ps).

4 Clock gate enables
====================

No gate enable fails at placement or after the tree. At global route 18 of
the 116 enables fail. Table 4 gives the worst path of the three gate-enable
families at global route, and the lead of the gate's clock over the
launching clock, after pessimism removal.

Table 4. Worst gate enable paths at global route.

=====================================  ========================================================  =====  =====
family                                 worst path                                                lead   slack
=====================================  ========================================================  =====  =====
2 filter entry gate enables            ``u_regs/high_water[4]`` to ``g_entry[13].u_tuple_gate``  116.8  -9.2
3 counter gates behind the reset tree  ``u_meter/sweep_busy`` to ``u_regs/g_counter[0].u_gate``  102.3  -30.4
4 ``inst_ready`` to the install queue  ``inst_ready`` to ``u_install_queue/u_skid_gate_0``       --     -4.7
=====================================  ========================================================  =====  =====

The filter gate's clock leaves the trunk at ``clk_gate_tap_5_buffer`` and
passes three delay buffers, while the launching register sits on tap 3. Its
enable ends in an SLVT ``AND3x1`` that takes 129.3 ps at 145 ps of slew, and
the gate's setup is 56.7 ps. Of the four failing filter enables, three have
their worst path from the configuration register ``high_water`` and one from
``u_filter/occupancy``, none from ``s16_match``.

The counter gates' enables start at ``sweep_busy`` and pass three cells at
the top level, then a ``BUFx5`` in ``u_regs`` with 57 loads (123 ps of slew)
and an SLVT ``NAND2x1`` of 150.1 ps, against 55.5 ps of gate setup. All
eleven counter gates fail from ``sweep_busy``, and ``u_admit_guard_gate``
fails from ``u_regs/access_address`` (-23.0 ps).

The ``inst_ready`` path has five SLVT cells, 138.4 ps from the external
delay to the enable. Its external delay counts from the clock of
``u_install_queue/inst_data[16]`` (457.4 ps), and the skid gate's clock
arrives at 280.0 ps. With C0's constraints the same path gives +27.4 ps, so
it loses 32.1 ps, since the requirement falls by 64.1 ps and the external
delay by 32 ps. The one SRAM gate below zero is ``u_key_store/u_ram_key1``,
from ``u_intake/s2_isn_base[26]`` (-3.7 ps, +25.5 ps after the tree).

5 SLVT share
============

Table 5 gives the share of SLVT cells among the standard cells, counted as
the floorplan check counts them (macros, fill, decap and well taps left
out).

Table 5. SLVT share.

============  ==========  ======  ======
stage         SLVT cells  cells   share
============  ==========  ======  ======
placed        6,260       49,276  12.70%
tree stage    6,339       53,807  11.78%
global route  6,339       53,807  11.78%
============  ==========  ======  ======

6 Paths outside the families
============================

The worst endpoint at global route belongs to none of families 1 to 10. It
is ``u_meter/s3_vip[8]`` to ``u_meter/g_decide[0].candidate[8]``
(``s4_older``) at -110.2 ps. ``s3_vip[8]`` selects both the meter state read
(``state_rdata[s3_vip[8:7]]``) and the rate read (``rate_rdata[s3_vip[8]]``)
of cycle 3, and it reaches them through four placement buffers in series
(33, 14, 69 and 44 loads, up to 209 ps of slew) that take 423 ps. The
``other`` family at global route holds 73 endpoints: 40 from ``s3_vip`` to
``s4_older``, 23 from ``s3_vip`` to ``s4_limit_end`` (-29.2 ps), 2 from
``s3_buffer_hit`` to ``s4_tolerance_end``, 4 from ``u_siphash/s15_tuple`` to
``u_filter/s16_match`` (-20.9 ps) and 4 others, none below -3.8 ps. The
window-end adds do fail, but from the read select rather than from the
macros. Rule 7, from a macro clock pin, catches them only at placement,
where ideal clocks leave out the lead of the macro clocks over the registers
(36 endpoints, -57.2 ps).

Two more families fail widely at global route. SipHash has 147 endpoints
below zero, 85 of them from ``g_state[9]`` to ``g_state[10]`` (-77.2 ps),
and the checksum delta 17 (-74.2 ps from ``u_context_ring/s15_word``). Apart
from the one key gate, the SRAM gate enables, the other gate enables and the
ports keep positive slack at every stage.

7 Not checked
=============

Hold, the fast corner, the routed and final databases and the shift mode
were not timed. Each endpoint is counted in the family of its worst path
only, so a second failing path to the same endpoint from another family is
not counted. The figures are C0's layout, not E0's, whose own flow repairs
against 769.2 ps from placement on.
