.. ----------------------------------------------------------------------
.. runs.rst
.. Table of implementation runs
.. ----------------------------------------------------------------------

=============
Iasi-SCR runs
=============

Table 1 lists every implementation run that decided something. Setup is the
worst slack at the SS corner (0.63 V, 100 C) in mode ``func``, hold the worst
slack at the FF corner, both with 5% derate and the clock uncertainty of the
specification. Before the clock tree the clocks are ideal. Every figure rests
on the typical-only SRAM views, so it is an estimate until sign-off derates
the macros. Cell area excludes the macros (8,452.4 um2) and the taps. The DRC column
counts the router's own violations. Run r06 used a routing view of the key
macros that sign-off does not accept, so it only measures the later stages.
Run r09 (``*``) ran commit 22a7f79 with the spacing-only trunk rule of
commit 68e8d5f; its overflow and cell count were not kept. For runs r10 and
r11, setup and hold are sign-off's at SS and FF (r10: the flow's own final
report for setup and TNS), overflow is global route's and DRC the router's
count after the ECO; sign-off's DRC and LVS passed on both.
Runs trunk-gr-1 to trunk-gr-3 globally routed run r11's tree-stage database
again with three clock layer ranges, and their slacks are on global-route
parasitics. Run ir-1 rebuilt
only the power grid on the final database of run r11 and repeated the
sign-off IR analysis outside sign-off (1.83% VDD, 1.87% VSS), so it has no
figures of its own in the other columns.

Run r13 (``*``) started from a fresh clone of commit 53a9767, which was
brought to commit c140f5b before its ECO stage ran; setup and hold are
sign-off's. Rounds eco-1 to eco-3 ran the ECO stage on run r11's routed
database and eco-4 in the working build; b0-1 is B0's change on the final
database of eco-4, with the setup of B0's own final timing report, and
b0-2 is B0 on the final database of run r13, with sign-off's figures. Run
r14 (``*``) is a fresh clone of da3b742 brought to 6e0f22e before B0's
sign-off, with no change to a flow input between the two. Its A0 part
passed; its B0 part was cut off when the machine stopped, so it has no B0
figures. Run r15 (``*``) is the release run, ``make signoff THREADS=8`` on a
fresh clone of 6e0f22e, and repeated r13 and r14 to the figure. b0-3 is
its B0 part, with the change of runs b0-1 and b0-2, and repeated b0-2 to
the figure. b0-4 (``*``) and b0-5 ran the change of commit e147966 on the
final database of run r15 at four threads: b0-4 with V1 blockages over
the horizontal parts of the connected pins (a trial of the script before
that commit, stopped at 57 router violations), b0-5 without them. Runs
b0-6a to b0-10 ran B0's change on the same database at eight threads, each
in a build folder of its own: b0-6a to b0-9 (``*``) were trials of the
script before commit 9999cd3 (b0-6a and b0-9 were stopped before
sign-off), and b0-10 ran that commit's script.

Run r16 (``*``) is ``make signoff THREADS=8`` on a fresh clone of commit
e40a8fc. Its A0 part repeated run r15 to the figure. Runs b0-11 to b0-23
ran B0's change on its final database (b0-12 on its routed database
ahead of the ECO round), b0-20, b0-21 and b0-23 in r16's build and the
others each in a build folder of its own, at eight threads but b0-11 and
b0-12 (four) and b0-22 (six). b0-11 ran the script of 9999cd3, and
b0-12 to b0-19 (``*``) were trials of the held-wire routing of commits
5e0d876 and e50384c before each commit. The DRC column of b0-12 and b0-15
is the routing session's own count, and that of b0-19 its last round's. b0-21 is r16's B0 part with the
script of e50384c, run in r16's build after the clone was brought to that
commit, and b0-23 the same with commit 27b1fe0, which the release
carries. The trials of b0-13, b0-14, b0-16, b0-18, b0-20 and b0-22 were
stopped or not taken to sign-off (runs/b0_eco.rst, section 9).

Runs b0-24 to b0-26 (``*``) ran the script of commit 49aaeed, and trials of
it before that commit, on run r16's final database at eight threads, each
in a build folder of its own (runs/b0_eco.rst, section 10); the DRC column
of b0-25 and b0-26 counts the faults of changed nets that the router's check
found after the patches, and the figures of b0-25 and b0-26 are those of
B0's own final timing report, with sign-off's routing, DRC and frozen checks run
alone. Run r17 (``*``) is ``make signoff THREADS=8`` on a fresh clone of
commit 49aaeed in an empty build folder, with the locked limits beside it;
its A0 database is the same file as run r16's, and b0-27 is its B0 part.
Run b0-28 is ``make b0`` with the script of commit 1bf2938, which adds the
record of V0 and M1 and the frozen check's exception list, in the
session's own build on run r16's final database, and ``signoff run
--record`` of B0 at five threads; its ECO database is the same file as
b0-27's. Run r18 (``*``) is ``make signoff THREADS=8`` on a fresh clone of
commit 1bf2938 in an empty build folder, with the locked limits beside it
(runs/release_1.2.rst); its A0 database is the same file as run r17's, and
b0-29 is its B0 part, whose ECO database is the same file as b0-27's.

runs/signoff.csv is generated: ``signoff run signoff/iasi_scr.toml --record``
wrote it from the final database of run r13 (configuration of commit
bccaa12, ``SIGNOFF PASS``), and ``signoff run signoff/iasi_scr_b0.toml
--record`` wrote B0's rows from the database of run b0-28 (``SIGNOFF
PASS``, with the exception list of commit 1bf2938). The record check
compares later runs with it.

Runs d1-1 to d1-3 build D1 in build/d1 of the working checkout at D1's
pinned six threads (runs/d1_closure.rst). d1-1 (``*``) ran the flow of
commit 27342ea to placement and stopped at the clock tree stage; its hold
column is empty because the clocks are ideal there. d1-2 ran the flow of
commit 2acb9cc from placement to sign-off, and d1-3 repeated the ECO round
of commit 5796d31 on d1-2's routed database. The setup and hold of d1-2
and d1-3 are sign-off's, the hold of d1-2 in mode ``shift`` at TT. Run r19
(``*``) is ``make signoff THREADS=8`` on a fresh clone of commit 5796d31,
brought to 453d19e before D1's sign-off step; b0-30 and d1-4 are its B0
and D1 parts (runs/release_1.3.rst).

Runs c0-1 to c0-6 build C0 at its pinned six threads (runs/c0_closure.rst).
c0-1 and c0-2 (``*``) ran the working tree's scripts before commit 6402c3d
and stopped after the clock tree stage, whose figures they give; c0-1's
slacks are those after the tree, before repair. c0-3 ran commit 6402c3d
from global placement to sign-off in the working build. c0-4 to c0-6 ran
in a clone from c0-3's placed database: c0-4 the tree stage of commit
52dc125 and the stages after it, with the flow's own final report; c0-5
(``*``) the ECO of commit 31e58c8 on c0-4's routed database, stopped; c0-6
(``*``) the two ECO rounds of commit 239c632 on the same database, ended
by the kernel's out-of-memory handler in its second round. Runs rep-1 to
rep-11 (``*``) ran the tree stage of commit 453d19e, instrumented to dump
every step, from copies of D1's and A0's placed databases, rep-5 to rep-10
with the mirroring pass that commit 52dc125 adopted. rep-12 ran the tree
stage of commit b8a4f67 on A0's placed database. Run r20 (``*``) is ``make
signoff THREADS=8`` on a fresh clone of commit 239c632, with
runs/signoff.csv taken from commit d90db90 before C0's sign-off step;
b0-31, d1-5 and c0-7 are its B0, D1 and C0 parts, and d1-5's stages from
the ECO round on were run again in the same clone after the out-of-memory
handler ended its ECO round (runs/run_r20.rst). Run r21 (``*``) is ``make
signoff THREADS=8`` on a fresh clone of commit 5d63e4e; b0-32, d1-6 and
c0-8 are its parts, and c0-8's sign-off failed on the netlist's names
(runs/c0_closure.rst, section 4). Run r22 (``*``) is the same on a fresh
clone of commit b2d1195, started again in the same clone after a full disk
and the out-of-memory handler had ended steps of it; b0-33, d1-7 and c0-9
are its parts, and b0-33's sign-off failed on a GDS that the full disk had
cut short (runs/run_r22.rst). Run r23 (``*``) is ``make signoff`` on a
fresh clone of commit 7376a97, the run of release 1.4; b0-34, d1-8 and
c0-10 are its parts, and d1-8's stages from the ECO round on were run
again in the same clone after the out-of-memory handler ended its ECO
round (runs/release_1.4.rst). The records of runs r14 and r15 are the
versions of runs/release.rst in commit 2f34742 (``release@2f34742``).
Runs rep-13 (A0) and rep-14 (C0) ran the tree stage of commit ba70c4f,
whose cell report counts hold buffers inside modules, on run r23's placed
databases; both gave r23's tree-stage databases bit for bit
(runs/c0_closure.rst, section 8). Runs rep-15 to rep-20 ran the placement
stage twice a level (A0, D1, C0) from run r23's scan-chain databases, and
each gave r23's placed database bit for bit.

Runs e0-0 to e0-6 belong to E0 (runs/e0_closure.rst). Run e0-0 (``*``) timed
C0's placed, tree-stage and global-route databases of run c0-10 (commit
7376a97) at 769.2 ps with E0's functional constraints, from the working tree
after commit c73bcce, in which E0's constraints and level file were not yet
committed (runs/e0_first_record.rst). It changed no database, so its row
gives only the setup and TNS at global route. Runs e0-1 to e0-3 ran in
build/e0 of the working checkout at E0's pinned six threads. e0-1 ran the
first E0 flow, which commit 90413be holds, without an RTL patch, and was
stopped after global route. e0-2 ran commit a9d63c3, with the patch, to
global route. The setup and TNS of both are global route's and their hold
the tree stage's. e0-3 (``*``) took e0-2's databases on through detailed
routing, which ended with no violation, and was stopped in its first ECO
round when the machine shut down, so no figure after global route was read.
The logs of e0-1 to e0-3 were lost with that machine. Run r24 (``*``) is
``make signoff`` on a fresh clone of commit 9765766 in an empty build
folder, with an empty home folder. b0-35, d1-9, c0-11 and e0-4 are its parts
(runs/run_r24.rst). A0, B0, D1 and C0 passed. e0-4's sign-off failed on the
clock-pin slew at TT (60.5 ps against 60 ps, on 3 of 13,063 clock pins) and
on the missing E0 row of runs/signoff.csv, so r24 makes no release. No copy
of the locked limits stood beside the clone, so the lock check did not apply
in the make's sign-off runs, and the ``--release`` runs judged it. Run e0-5 built E0 with commit 2603bc0 in the working
build from e0-4's routed database, with a clock buffer beside the slow
clock pins, and passed sign-off. Run r25 (``*``) is ``make signoff`` on a fresh clone of
commit 4b9d735 in an empty build folder, with an empty home folder, the run
of release 1.5 (runs/release.rst). b0-36, d1-10, c0-12 and e0-6 are its
parts. Every level passed sign-off in the make and under ``--release``,
each make sign-off run judging the lock, and e0-6 gave e0-5's figures.
Run fp-1 is ``make floorplan`` on commit 5ebf2fa in an empty build folder
and then ``make trunk-taps RUN=fp-1`` on commit f7061cf, which adds the
table's script and changes no input of the floorplan (make found the
floorplan database up to date). It wrote Table 20 of the specification (the
trunk's taps and the macros of each section) and has no figures in the
other columns.

Table 1. Runs.

==========  ========  ==================  =========  =========  ========  ========  =====  =========  ======  ===================
run         commit    stage reached       setup ps   TNS ps     hold ps   overflow  DRC    cell um2   cells   record
==========  ========  ==================  =========  =========  ========  ========  =====  =========  ======  ===================
r01         8a83ea3   synthesis           --         --         --        --        --     7,305.6    45,149  trial_synthesis
r02         8a83ea3   detailed placement  +11.1      0.0        -13.2     --        --     8,578.3    48,101  placed_timing
r03         535aa16   clock tree          +12.2      0.0        -0.4      --        --     9,488      57,052  clock_tree
r04         c83d6c2   clock tree          +11.9      0.0        +0.7      --        --     9,115.5    51,944  clock_tree
r05         6c90095   global route        -94.7      -3,074.6   -16.7     0         --     9,120.2    52,045  routing
r06         4202f24   GDS, routing view   +9.3       0.0        -26.6     0         341    --         --      routing
r07         62dcb7d   global route        -49.5      -228.5     -12.0     0         --     9,101.8    52,113  upright_keys
r08         2bdd718   global route        -68.6      -2,510     -22.7     0         --     --         53,983  meter_loop
r09         22a7f79*  global route        -17.4      -210.5     -15.2     --        --     --         --      flow_trials
r10         c1c4fad   sign-off            -0.0       -0.0       -12.0     0         0      9,376.3    --      first_full_run
r11         f1f6112   sign-off            -2.6       -2.6       -9.7      0         0      9,422.8    54,560  first_full_run
trunk-gr-1  f1f6112   global route        -39.1      -302.7     -9.2      0         --     --         --      trunk_layers
trunk-gr-2  f1f6112   global route        --         --         --        0         --     --         --      trunk_layers
trunk-gr-3  f1f6112   global route        -53.7      -437.4     -6.9      0         --     --         --      trunk_layers
ir-1        1488ebe   power grid on r11   --         --         --        --        --     --         --      ir_grid
r12         14a2b58   global route        -28.3      -86.5      -5.5      0         --     9,448.2    54,588  timing_upstream
eco-1       a922e59   ECO on r11          --         --         --        --        --     --         --      eco_round
eco-2       a922e59   ECO on r11          --         --         --        --        --     --         --      eco_round
eco-3       fc12d39   ECO on r11          +12.2      0.0        +1.4      --        53     --         --      eco_round
eco-4       fc12d39   final               -1.7       -2.4       -10.0     0         0      --         --      eco_round
r13         53a9767*  sign-off            +12.6      0.0        +0.45     0         0      9,486.6    55,328  closure_run
b0-1        92f9303   B0 sign-off         -433.7     -54,743    --        --        0      --         --      b0_eco
b0-2        da3b742   B0 sign-off         -379.9     -49,350    +0.56     --        0      --         --      b0_eco
r14         da3b742*  sign-off            +12.6      0.0        +0.45     0         0      9,486.6    55,328  release@2f34742
r15         6e0f22e*  sign-off            +12.6      0.0        +0.45     0         0      9,486.6    55,328  release@2f34742
b0-3        6e0f22e   B0 sign-off         -379.9     -49,350    +0.56     --        0      --         --      b0_eco
b0-4        e147966*  B0 routing          --         --         --        --        57     --         --      b0_eco
b0-5        e147966   B0 sign-off         -195.5     -18,633    +0.45     --        0      --         --      b0_eco
b0-6a       9999cd3*  B0 routing          --         --         --        --        --     --         --      b0_eco
b0-6        9999cd3*  B0 sign-off         -65.0      -1,308     +0.43     --        0      --         --      b0_eco
b0-7        9999cd3*  B0 sign-off         -54.2      -56        +0.51     --        0      --         --      b0_eco
b0-8        9999cd3*  B0 sign-off         +12.5      0.0        +0.70     --        0      --         --      b0_eco
b0-9        9999cd3*  B0 routing          --         --         --        --        0      --         --      b0_eco
b0-10       9999cd3   B0 sign-off         +12.5      0.0        +0.70     --        0      --         --      b0_eco
r16         e40a8fc*  sign-off            +12.6      0.0        +0.45     0         0      9,486.6    55,328  release_1.2
b0-11       9999cd3*  B0 final timing     +12.5      0.0        +0.70     --        --     --         --      b0_eco
b0-12       5e0d876*  B0 routing          --         --         --        --        1      --         --      b0_eco
b0-15       5e0d876*  B0 final timing     +12.6      0.0        +0.6      --        1      --         --      b0_eco
b0-17       5e0d876*  B0 sign-off checks  +12.6      0.0        +0.5      --        --     --         --      b0_eco
b0-19       5e0d876*  B0 sign-off checks  +12.7      0.0        +0.7      --        0      --         --      b0_eco
b0-21       e50384c   B0 sign-off         +12.5      0.0        +0.50     --        0      --         --      b0_eco
b0-22       e50384c*  B0 routing          --         --         --        --        --     --         --      b0_eco
b0-23       27b1fe0   B0 sign-off         +12.5      0.0        +0.70     --        0      --         --      release_1.2
b0-24       49aaeed*  B0 ECO              --         --         --        --        --     --         --      b0_eco
b0-25       49aaeed*  B0 final timing     +12.6      0.0        +0.6      --        2      --         --      b0_eco
b0-26       49aaeed*  B0 sign-off checks  +12.6      0.0        +0.6      --        0      --         --      b0_eco
r17         49aaeed*  sign-off            +12.6      0.0        +0.45     0         0      9,486.6    55,328  release_1.2
b0-27       49aaeed   B0 sign-off         +12.6      0.0        +0.63     --        0      --         --      release_1.2
b0-28       1bf2938   B0 sign-off         +12.6      0.0        +0.63     --        0      --         --      b0_eco
r18         1bf2938*  sign-off            +12.6      0.0        +0.45     0         0      9,486.6    55,328  release_1.2
b0-29       1bf2938   B0 sign-off         +12.6      0.0        +0.63     --        0      --         --      release_1.2
d1-1        27342ea*  D1 placement        +5.6       0.0        --        --        --     --         49,420  d1_closure
d1-2        2acb9cc   D1 sign-off         +9.4       0.0        -3.2      0         0      9,526.4    55,733  d1_closure
d1-3        5796d31   D1 sign-off         +7.2       0.0        +0.84     0         0      9,528.8    55,764  d1_closure
r19         453d19e*  sign-off            +12.6      0.0        +0.45     0         0      9,486.6    55,328  release_1.3
b0-30       453d19e   B0 sign-off         +12.6      0.0        +0.63     --        0      --         --      release_1.3
d1-4        453d19e   D1 sign-off         +9.6       0.0        +0.87     0         0      9,528.8    55,765  release_1.3
c0-1        6402c3d*  C0 clock tree       -317.0     --         -432.0    --        --     --         --      c0_closure
c0-2        6402c3d*  C0 clock tree       +25.2      0.0        -0.6      --        --     --         --      c0_closure
c0-3        6402c3d   C0 sign-off         +9.9       0.0        +0.05     0         0      9,450.7    54,593  c0_closure
c0-4        52dc125   C0 final timing     +11.3      0.0        -0.5      0         0      --         --      c0_closure
c0-5        31e58c8*  C0 ECO              --         --         --        --        --     --         --      c0_closure
c0-6        239c632*  C0 second ECO       --         --         --        --        --     --         --      c0_closure
rep-1       453d19e*  D1 clock tree       --         --         --        --        --     --         --      c0_closure
rep-2       453d19e*  D1 clock tree       --         --         --        --        --     --         --      c0_closure
rep-3       453d19e*  D1 clock tree       --         --         --        --        --     --         --      c0_closure
rep-4       453d19e*  D1 clock tree       --         --         --        --        --     --         --      c0_closure
rep-5       453d19e*  D1 clock tree       --         --         --        --        --     --         --      c0_closure
rep-6       453d19e*  D1 clock tree       --         --         --        --        --     --         --      c0_closure
rep-7       453d19e*  D1 clock tree       --         --         --        --        --     --         --      c0_closure
rep-8       453d19e*  D1 clock tree       --         --         --        --        --     --         --      c0_closure
rep-9       453d19e*  A0 clock tree       --         --         --        --        --     --         --      c0_closure
rep-10      453d19e*  A0 clock tree       --         --         --        --        --     --         --      c0_closure
rep-11      453d19e*  A0 clock tree       --         --         --        --        --     --         --      c0_closure
rep-12      b8a4f67   A0 clock tree       --         --         --        --        --     --         --      c0_closure
r20         239c632*  sign-off            +12.6      0.0        +0.45     0         0      9,486.6    55,328  run_r20
b0-31       239c632   B0 sign-off         +12.6      0.0        +0.63     --        0      --         --      run_r20
d1-5        239c632   D1 sign-off         +7.2       0.0        +0.84     0         0      --         55,764  run_r20
c0-7        239c632   C0 sign-off         +11.3      0.0        -0.75     0         0      9,451.2    54,603  run_r20
r21         5d63e4e*  sign-off            +12.6      0.0        +0.45     0         0      9,486.6    55,328  run_r22
b0-32       5d63e4e   B0 sign-off         +12.6      0.0        +0.63     --        0      --         --      run_r22
d1-6        5d63e4e   D1 sign-off         +7.2       0.0        +0.84     0         0      --         55,764  run_r22
c0-8        5d63e4e   C0 sign-off         +11.3      0.0        +7.3      0         0      9,451.2    54,604  c0_closure
r22         b2d1195*  sign-off            +12.6      0.0        +0.45     0         0      9,486.6    55,328  run_r22
b0-33       b2d1195*  B0 sign-off         +12.6      0.0        +0.63     --        --     --         --      run_r22
d1-7        b2d1195   D1 sign-off         +7.2       0.0        +0.84     0         0      --         55,764  run_r22
c0-9        b2d1195*  C0 sign-off         +11.3      0.0        +7.3      0         0      9,451.2    54,604  run_r22
r23         7376a97*  sign-off            +12.6      0.0        +0.45     0         0      9,486.6    55,328  release_1.4
b0-34       7376a97   B0 sign-off         +12.6      0.0        +0.63     --        0      --         --      release_1.4
d1-8        7376a97*  D1 sign-off         +7.2       0.0        +0.84     0         0      --         55,764  release_1.4
c0-10       7376a97   C0 sign-off         +11.3      0.0        +7.3      0         0      9,451.2    54,604  release_1.4
rep-13      ba70c4f   A0 clock tree       --         --         --        --        --     --         --      c0_closure
rep-14      ba70c4f   C0 clock tree       --         --         --        --        --     --         --      c0_closure
rep-15      2603e99   A0 placement        --         --         --        --        --     --         --      c0_closure
rep-16      2603e99   A0 placement        --         --         --        --        --     --         --      c0_closure
rep-17      2603e99   D1 placement        --         --         --        --        --     --         --      c0_closure
rep-18      2603e99   D1 placement        --         --         --        --        --     --         --      c0_closure
rep-19      2603e99   C0 placement        --         --         --        --        --     --         --      c0_closure
rep-20      2603e99   C0 placement        --         --         --        --        --     --         --      c0_closure
e0-0        c73bcce*  timing on c0-10     -110.2     -10,223.9  --        --        --     --         --      e0_first_record
e0-1        90413be   E0 global route     -24.9      -115.7     +1.8      --        --     --         --      e0_closure
e0-2        a9d63c3   E0 global route     -46.5      -356.4     +4.0      0         --     --         --      e0_closure
e0-3        a9d63c3*  E0 ECO              --         --         --        --        0      --         --      e0_closure
r24         9765766*  sign-off            +12.6      0.0        +0.45     --        --     --         55,328  run_r24
b0-35       9765766   B0 sign-off         +12.6      0.0        +0.63     --        --     --         --      run_r24
d1-9        9765766   D1 sign-off         +7.2       0.0        +0.84     --        --     --         55,764  run_r24
c0-11       9765766   C0 sign-off         +11.3      0.0        +7.3      --        --     --         54,604  run_r24
e0-4        9765766   E0 sign-off         +7.9       0.0        +8.0      --        0      9,500.8    54,707  e0_closure
e0-5        2603bc0   E0 sign-off         +8.1       0.0        +8.0      --        0      9,501.3    54,712  e0_closure
r25         4b9d735*  sign-off            +12.6      0.0        +0.45     --        0      9,486.6    55,328  release
b0-36       4b9d735   B0 sign-off         +12.6      0.0        +0.63     --        0      --         --      release
d1-10       4b9d735   D1 sign-off         +7.2       0.0        +0.84     --        0      --         55,764  release
c0-12       4b9d735   C0 sign-off         +11.3      0.0        +7.3      --        0      9,451.2    54,604  release
e0-6        4b9d735   E0 sign-off         +8.1       0.0        +8.0      --        0      9,501.3    54,712  release
fp-1        f7061cf   floorplan           --         --         --        --        --     --         --      --
==========  ========  ==================  =========  =========  ========  ========  =====  =========  ======  ===================
