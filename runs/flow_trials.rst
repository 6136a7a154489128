.. ----------------------------------------------------------------------
.. flow_trials.rst
.. Run r09, the meter change on the upright floorplan, and a sign-off
.. trial on the routing view of run r06
.. ----------------------------------------------------------------------

=====================================================
Run r09: meter change routed globally, sign-off trial
=====================================================

Run r09 took the RTL with the shortened meter loop (2cad036) through global
routing on the upright floorplan of run r07, and then tried the flow changes
that a sign-off trial called for. Stages up to the tree were run with
``make route_global THREADS=8`` in the main build; the tree-stage variants
were run with ``openroad -threads 4 flow/cts.tcl`` on a copy of the placed
database, so their figures differ slightly from a run at eight threads.

Sign-off trial
==============

``signoff run signoff/iasi_scr.toml -j 4`` was run on the final database and
GDS of run r06 (rotated keys, earlier RTL), which is no sign-off candidate,
to find the checks that the flow had not yet met. It took 24 minutes. The
findings that apply to the current flow:

.. code-block:: text

   fail slew/func/SS: 13146 pins over; worst u_install_queue/inst_data[146]$_DFF_P_/SE 1280 ns (at most 0.32)
   fail port_buffers: 42 ports meet logic with no buffer or pad between: hdr_data[156], ...
   fail slew/func/TT: 76.793 ps (at most 60), u_siphash/g_tuple[3].q[0]$_DFF_P_/CLK; 38 of 13055 pins over
   fail hold/shift/SS: -0.058374 ns (at least 0), scan_in[12] to u_regs/g_key_stage[0].stage[12]$_DFF_P_/SI
   fail hold/func/FF: -0.026638 ns (at least 0), ...; 934 of 27371 endpoints miss
   fail rules/Rect_Only/M4: 90 ...   fail rules/Rect_Only/M5: 117 ...
   fail pending/*: nothing fails under the pending row iasi_scr:antenna: remove the row

Diagnosis and fixes (commit 68e8d5f):

- ``scan_en`` and ``scan_mode`` are held by case analysis in the functional
  SDC, and ``buffer_ports`` and ``repair_design`` skip held nets, so the
  13,000 ``SE`` pins hung on the port and some ports met logic directly.
  The placement stage now frees both while it runs ``buffer_ports -inputs
  -outputs`` and ``repair_design``, and holds them again for timing repair:
  618 port buffers and 279 buffers in the ``scan_en`` tree.
- All 207 ``Rect Only`` violations lay on trunk nets with the double-width
  rule, where a wide wire meets a via or a narrow branch. The trunk rule now
  keeps the layers' width and doubles only the spacing.
- The clock leaves are clustered at 12 sinks within 30 um, against the
  tree builder's defaults, for the routed leaf slew at TT.
- The hold misses of the routed database and of the scan inputs in shift
  mode are repaired by a new ECO stage on the routed database (``flow/eco.tcl``).
  Its repair and legalization ran on the routed database of run r06 in
  under three minutes; its detailed routing stopped there on the rotated
  keys' pins (``DRT-0073``), so the stage had not run to its end.
- The pending rows must name only checks that fail.

Global route of the meter change
================================

=======================================  =============  =============
figure                                   r07            r09
=======================================  =============  =============
RTL                                      62dcb7d        2cad036
setup at placement, ideal clocks         +38.7 ps       -17.9 ps
setup after the tree, SS                 +13.2 ps       +10.3 ps
tap to tap skew, SS                      13.9 ps        5.8 ps
setup at global route, SS                -49.5 ps       -17.4 ps
TNS at global route                      -228.5 ps      -210.5 ps
hold at global route, FF                 -12.0 ps       -15.2 ps
=======================================  =============  =============

.. code-block:: text

   11_route_global_unrepaired setup WNS   -17.4 ps  TNS    -210.5 ps  hold WNS   -15.2 ps  TNS    -283.4 ps

At placement the worst path is now the window end ``s4_limit_end``, which
the meter change moved into cycle 3 after the rate SRAM's read: 787 ps of
logic and 10 ps of wire. The tree's early SRAM clock and repair recover it.
Setup fell by 28 ps and hold by 20 ps from the tree stage's estimate to
global route, so the tree stage now repairs setup to a margin of 25 ps.

Tree-stage variants
===================

Table 2. Variants of the tree stage on the placed database with port
buffers (four threads).

==========================================  =========  ==========  =============  ============
variant                                     tap skew   hold cells  worst ICG      mean arrival
                                            SS, ps     added       clock slew SS  SS, ps
==========================================  =========  ==========  =============  ============
hold margin 20 ps (eight threads)           5.8        11,435      130 ps         --
gate feeds split off the trunk level        21.5       2,210       --             404.8
gate feeds split one level below the trunk  5.8        3,648       67 ps          486.3
one gate feed a tap, leaf clusters of 12    5.8        1,825       148 ps         407.1
==========================================  =========  ==========  =============  ============

A hold margin of 20 ps made every scan hop want a buffer (9,608 of the
hold cells ended on ``SI`` pins), so the margin stays at 5 ps and the routed
hold goes to the ECO stage. Splitting each tap's clock-gate feed into
buffers of at most six gates cured the gates' clock slew, but loading the
trunk level with them put 21.5 ps between the taps, and one level lower it
delayed the gated branches, so that balancing raised the mean arrival by
80 ps and the hold cells by 1,800. The single feed was kept. The trial
above counted 13,055 clock pins, about the number of registers, which suggests that the gates' clock pins (up to
148 ps of slew at SS, and timed) are not judged by that limit; this is an
inference from the count, and the full run decides it.

Outline
=======

With the port buffers and the ``scan_en`` tree, the floorplan check of the
placed database failed:

.. code-block:: text

   Utilization 49.2% (cells 8878.8, taps 168.1, macros 8452.4 um2 over 35572.9 um2)
   FAIL utilization 49.2% is not the planned 48%

Taps, buffers and placement repair add about 5% to the synthesized cell
area, which the floorplan did not allow for. It now sizes the core with that
growth (commit 834de1f): 427.464 x 85.320 um, die 431.784 x 89.640 um, and
the IR feed points were generated again for it.

Open: the leaf slew at TT after routing, and whether the clustering above
meets 60 ps there, is judged only by the full sign-off run.
