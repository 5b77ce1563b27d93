Runs
====

Each row is one run of the layout flow (``make final gds`` unless the stage
says otherwise) on the RTL and scripts of the commit given. Slacks are the
flow's own reports at the slow corner (setup) and both corners (hold), on
extracted wires for routed stages; the sign-off figures are in the records.
Area is the standard-cell and macro area of the stage. Overflow is that of
global routing, DRC the detailed router's count. Records of the runs that
decided something are listed below the table.

==========  ==========  =========  =========  =======  ===================  ========  =====  ===========  ==============================
run         commit      positions  stage      WNS      hold (slow / fast)   TNS       DRC    area (um2)   record
==========  ==========  =========  =========  =======  ===================  ========  =====  ===========  ==============================
synth-1     b47f8c1     32/48/64   synthesis  -102 ps  \-                   -46.7 ns  \-     40,471 (32)  synth-first.rst
flow-1      (48 pos.)   48         routed     +51.5    +38.7 / +14.0        0         0      44,878       flow-first.rst
flow-2      19c97ca     32         routed     +48.3    +35.4 / +14.1        0         0      44,541       \-
flow-3      f182950     32         routed     +59.9    +38.0 / +14.0        0         0      44,503       signoff-first.rst
flow-4      c5f34c8     32         routed     +60.2    +34.6 / +14.1        0         0      44,594       signoff-first.rst
flow-5      f39e97b     32         routed     +95.4    +37.7 / +15.0        0         0      44,601       signoff-first.rst
sram-1      f39e97b     32         routed     +331.8   +96.2 / +17.7        0         \-     \-           sram-paths.rst
ct-a        (trial)     32         routed     +27.1    +36.5 / +14.5        0         0      44,449       clock-tree.rst
ct-b        (trial)     32         routed     +64.7    +41.5 / +14.6        0         0      44,492       clock-tree.rst
ct-c        (trial)     32         routed     +44.7    +41.0 / +14.7        0         0      44,683       clock-tree.rst
ct-d        (trial)     32         routed     +44.3    +41.0 / +14.4        0         0      44,410       clock-tree.rst
flow-6      ec55f38     32         routed     +64.7    +41.5 / +14.6        0         0      44,492       clock-tree.rst
flow-7      686d5dd     32         routed     +64.7    +41.5 / +14.6        0         0      44,492       signoff-closure.rst
sram-2      686d5dd     32         routed     +351.2   +96.4 / +19.2        0         \-     \-           sram-paths.rst
flow-8      70ef1bd     32         routed     +64.7    +41.5 / +14.6        0         0      44,492       signoff-closure.rst
eco-1       b6fdb36     32         eco        +64.7    +41.5 / +14.6        0         0      \-           eco-1.1.rst
eco-2       b6fdb36     32         eco        +64.7    +41.5 / +14.6        0         0      \-           eco-1.1.rst
flow-9      33085c3     32         routed     +64.7    +41.5 / +14.6        0         0      44,492       eco-1.1.rst
eco-3       33085c3     32         eco        +64.7    +41.5 / +14.6        0         0      \-           eco-1.1.rst
sram-3      33085c3     32         routed     +351.2   +96.4 / +19.2        0         \-     \-           eco-1.1.rst
flow-10     3d53799     32         routed     +64.7    +41.5 / +14.6        0         0      44,492       eco-1.1.rst
eco-4       (trial)     32         eco        +36.4    +41.5 / +14.6        0         0      \-           eco-1.1.rst
eco-5       (trial)     32         eco        +58.4    +41.5 / +14.6        0         0      \-           eco-1.1.rst
eco-6       9ba027a     32         eco        +64.7    +41.0 / +11.6        0         0      \-           eco-1.1.rst
flow-11     2aa6c07     32         routed     +64.7    +41.5 / +14.6        0         0      44,492       eco-1.1.rst
eco-7       2aa6c07     32         eco        +64.7    +41.0 / +11.6        0         0      \-           eco-1.1.rst
sram-4      2aa6c07     32         routed     +351.2   +96.4 / +19.2        0         \-     \-           eco-1.1.rst
fp-a        74eb4a4     32         grt        +89.2    \- / +10.2           0         \-     44,016       compact-1.1c.rst
fp-b        (trial)     32         grt        +33.7    \- / +10.3           0         \-     43,999       compact-1.1c.rst
fp-c        (trial)     32         grt        +51.6    \- / +10.5           0         \-     44,009       compact-1.1c.rst
compact-1   74eb4a4     32         routed     +84.0    \- / +13.2           0         0      44,133       compact-1.1c.rst
compact-2   efa6da3     32         routed     +39.4    +38.8 / +13.8        0         0      44,103       compact-1.1c.rst
flow-12     2531fe3     32         routed     +64.7    +41.5 / +14.6        0         0      44,492       compact-1.1c.rst
eco-8       2531fe3     32         eco        +64.7    +41.0 / +11.6        0         0      \-           compact-1.1c.rst
compact-3   2531fe3     32         routed     +39.4    +38.8 / +13.8        0         0      44,103       compact-1.1c.rst
sram-5      2531fe3     32         routed     +351.2   +96.4 / +19.2        0         \-     \-           compact-1.1c.rst
sram-6      2531fe3     32         eco        +351.2   +96.4 / +19.2        0         \-     \-           compact-1.1c.rst
sram-7      2531fe3     32         routed     +311.3   +98.1 / +19.4        0         \-     \-           compact-1.1c.rst
spares-1    (trial)     32         placed     +57.2    \- / \-               0         \-     43,521       spares-1.2.rst
spares-2    a8317e2     32         routed     +32.5    +39.6 / +14.1        0         0      44,309       spares-1.2.rst
sram-8      a8317e2     32         routed     +313.1   +98.7 / +17.3        0         \-     \-           spares-1.2.rst
eco2-1      8780480     32         eco        +32.5    +39.6 / +14.1        0         0      44,309       eco-1.2.rst
flow-13     8ed4496     32         routed     +64.7    +41.5 / +14.6        0         0      44,492       eco-1.2.rst
eco-9       8ed4496     32         eco        +64.7    +41.0 / +11.6        0         0      \-           eco-1.2.rst
compact-4   8ed4496     32         routed     +39.4    +38.8 / +13.8        0         0      44,103       eco-1.2.rst
spares-3    8ed4496     32         routed     +32.5    +39.6 / +14.1        0         0      44,309       eco-1.2.rst
eco2-2      8ed4496     32         eco        +32.5    +39.6 / +14.1        0         0      44,309       eco-1.2.rst
sram-9      8ed4496     32         routed     +351.2   +96.4 / +19.2        0         \-     \-           eco-1.2.rst
sram-10     8ed4496     32         eco        +351.2   +96.4 / +19.2        0         \-     \-           eco-1.2.rst
sram-11     8ed4496     32         routed     +311.3   +98.1 / +19.4        0         \-     \-           eco-1.2.rst
sram-12     8ed4496     32         routed     +313.1   +98.7 / +17.3        0         \-     \-           eco-1.2.rst
sram-13     8ed4496     32         eco        +313.1   +98.7 / +17.3        0         \-     \-           eco-1.2.rst
r13-1       30e4ae1     32         routed     +28.7    +38.6 / +13.9        0         0      44,615       r13-1.3.rst
r13-2       96195c5     32         routed     +47.1    +39.3 / +14.0        0         0      44,579       r13-1.3.rst
sram-14     96195c5     32         routed     +340.0   +100.6 / +18.7       0         \-     \-           r13-1.3.rst
r13-3       fb2fcc5     32         routed     +47.1    +39.3 / +14.0        0         0      44,579       r13-1.3.rst
sram-15     fb2fcc5     32         routed     +340.0   +100.6 / +18.7       0         \-     \-           r13-1.3.rst
==========  ==========  =========  =========  =======  ===================  ========  =====  ===========  ==============================

Global routing ended with no overflow in every run but fp-b, fp-c and
spares-2 (2 tracks on M6, cleared by detailed routing, as its record says)
and r13-1 to r13-3 (4 tracks on M6, cleared the same way).
Placed worst setup slack at the slow corner was +11.6 ps (flow-1), +72.9 ps (flow-2) and +54.8 ps
(flow-3), against the plan's bound of -47 ps.

Runs ct-a to ct-d are trials of the clock tree from the placement of the
commit after it (ddfafc3), each with the settings that its record gives.

Runs sram-1 and sram-2 time only the paths into and out of the SRAMs of the
flow-5 and flow-7 layouts, on sign-off's extraction of each. Run flow-7
rebuilt the flow-6 layout from synthesis, with the same stage figures, for
the hand-off views and sign-off run 6. Run flow-8 is the release build, from
a fresh clone of release 1.0, with the same DEF as flow-7; sign-off run 7
judged it.

Runs flow-9, eco-3 and sram-3 are the release run of 1.1, from a fresh clone
of commit 33085c3: flow-9 rebuilt the flow-8 DEF byte for byte, eco-3 the
eco-2 DEF byte for byte, and sram-3 gave the figures of sram-2. The two
sign-off runs of that release and the ``--record`` run of eco-2 are in
``eco-1.1.rst``.

Run flow-10 rebuilt the 1.0 layout at commit 3d53799 with the flow-8 DEF,
byte for byte, as the start of the second patch. Runs eco-4 to eco-6 are
the three builds of the second patch of release 1.1 (eco-4 and eco-5 from
scripts between commits d8064c4 and 9ba027a, each described in its record);
eco-6 is the release 1.1 layout.

Runs flow-11, eco-7 and sram-4 are the release run of 1.1, from a fresh
clone of commit 2aa6c07: flow-11 rebuilt the flow-8 DEF byte for byte, eco-7
the eco-6 DEF byte for byte, and sram-4 gave the figures of sram-2. Both
sign-off runs of that release passed; they are in ``eco-1.1.rst``.

Runs fp-a to fp-c are the floorplan study of release 1.1c, the compact
derivative, through global routing (overflow is that of the last global
route; fp-b and fp-c differ from fp-a only in their channel widths, given in
the record). Run compact-1 is fp-a through the whole flow, and compact-2 the
same floorplan with the scan enable tree grouped again after placement.

Runs flow-12, eco-8, compact-3 and sram-5 to sram-7 are the release run of
1.1c, from a fresh clone of commit 2531fe3 with an empty build folder and
HOME (``make signoff SIGNOFF_ARGS=--release``): flow-12 rebuilt the flow-8
DEF byte for byte, eco-8 the eco-6 DEF, and compact-3 the compact-2 DEF
(SHA-256 10b0b559...); sram-5 and sram-6 are the SRAM path tables of the 1.0
and 1.1 layouts and gave the figures of sram-2, and sram-7 that of the
derivative. The three sign-off runs of that release are in
``compact-1.1c.rst``.

Run spares-1 is the first base, with lines and grid islands only, taken to
placement; spares-2 is the base with the fill islands, whose sign-off run is
in its record, and sram-8 its SRAM path table on sign-off's extraction. Run
eco2-1 is the metal-only change of release 1.2 on the spares-2 layout, timed
on the flow's own extraction.

Runs flow-13, eco-9, compact-4, spares-3, eco2-2 and sram-9 to sram-13 are
the release run of 1.2, from a fresh clone of commit 8ed4496 with an empty
build folder and HOME (``make signoff SIGNOFF_ARGS=--release``): flow-13
rebuilt the flow-8 DEF byte for byte, eco-9 the eco-6 DEF, compact-4 the
compact-2 DEF, spares-3 the spares-2 DEF (SHA-256 61683aaa...) and eco2-2
the eco2-1 DEF (SHA-256 dd438d91...); sram-9 to sram-13 are the SRAM path
tables of the five layouts, each with the figures of the table before it on
the same layout. The five sign-off runs of that release are in
``eco-1.2.rst``.

Runs r13-1 and r13-2 are the layouts of release 1.3 on the outline and
islands of the 1.2 base (``make r13-build``): r13-1 with the first form of
the lane's applied flag, r13-2 with the flag cleared whenever the lane does
not run, the layout signed off; sram-14 is its SRAM path table on sign-off's
extraction. Runs r13-3 and sram-15 are the release run of 1.3, from a fresh
clone of fb2fcc5 with an empty build folder and HOME (``make signoff
SIGNOFF_ARGS=--release``): r13-3 rebuilt the r13-2 DEF (SHA-256
d3bcb364...), and sram-15 gave the figures of sram-14.

Records:

* ``synth-first.rst``: the first synthesis at 32, 48 and 64 positions and the
  choice of 32.
* ``flow-first.rst``: the first layouts, clock gates by region, the
  constraints that the layout reads, port buffers.
* ``mutants-reading.rst``: the mutant check's reading of the RTL and the
  survivors.
* ``signoff-first.rst``: the first full sign-off runs.
* ``clock-tree.rst``: the clock tree's insertion delay, its trials and the
  tree built since flow-6.
* ``sram-paths.rst``: the worst setup and hold paths into and out of each
  SRAM role at SS and FF.
* ``signoff-closure.rst``: the sign-off runs of the SLVT clock tree and the
  release run.
* ``eco-1.1.rst``: the engineering change of release 1.1: its two patches,
  their goals, layout builds and sign-off runs, and the release run.
* ``compact-1.1c.rst``: release 1.1c on the compact outline: the floorplan
  study, its layouts, closure by class, its sign-off runs and the release
  run.
* ``spares-1.2.rst``: the spare-cell base of release 1.2: reach of the
  first islands and the fill step, its layout and its sign-off run.
* ``eco-1.2.rst``: the metal-only change of release 1.2: the patch on
  spares, its proof, the layout in M1 to M4, its sign-off run and the
  release run of 1.2.
* ``r13-1.3.rst``: release 1.3: the fault in 1.2's APPLIED, the first
  layout and the flag's clear, the layout, its bench and sign-off run.
