Release 1.3 layout
==================

Release 1.3 sets STATUS.APPLIED from a per-lane applied flag in place of
the 4-bit commit numbers of releases 1.0 to 1.2, and reads ID as
0x04200103. Its RTL and testbench changes are ``eco/rtl-1.3.patch`` and
``eco/tb-1.3.patch``, applied after the 1.1 and 1.2 patches to copies in
``build/r13``. The patched RTL is synthesized with the settings of 1.0 and
taken through the whole flow with the settings of the 1.2 base
(``flow/settings/compact`` and ``flow/settings/spares``): the same outline,
floorplan, power grid and island placement. Figures are from the flow's
own reports unless a sign-off run is named.

The fault in release 1.2
------------------------

In release 1.2 the register file set APPLIED[k] when the snapshot's copy of
lane *k*'s 4-bit number equalled the committed number. The committed number
counts commits modulo 16 and resets with the fabric reset; a lane's number
is copied at ``sof`` and resets with the core reset. So a lane 16 commits
behind read as applied, and after a core reset with the commit count at 0
modulo 16 every lane did (STATUS 0x41F where 0x410 was due). After both
resets every lane read applied before any ``sof`` (0x40F).

First layout and the flag's clear
---------------------------------

The first 1.3 RTL (commit 30e4ae1) cleared a lane's flag on the arrival of
a configuration, the core reset and the lane's restart. It was taken
through the flow as run r13-1 (synthesis -133.1 ps with ideal clocks;
routed +28.7 ps at SS, hold +38.6 / +13.9 ps, 0 DRC violations), and a
first sign-off of its layout checks was started.

Reading the lane's clocking then showed a hole. The flag sits in the input
unit, on the lane's gated clock. An arrival that disables a lane clears the
flag, but the lane still runs in the next cycle and can take a ``sof`` at
its end, which sets the flag again; the lane then flushes, its clock gate
closes, and no later arrival can clear the flag, so APPLIED would read 1 for
a disabled lane after later commits. The flag now also clears in every
cycle in which the lane does not run (reset, restart, flush and off):
``applied <= enable & ~cfg_load & (applied | start)`` (commit 96195c5). The
sign-off run of r13-1 was stopped after its first eight checks had passed,
and the layout was built again as r13-2.

Layout r13-2
------------

==============================  ============================================
stage                           figures
==============================  ============================================
synthesis                       70,943 cells, 19,196 registers (48 fewer
                                than the 1.2 logic: 60 flip-flops of commit
                                numbers out, 12 of flags in); -104.1 ps
                                with ideal clocks
floorplan, scan                 298.08 x 227.88 um, 64.9% after scan;
                                16 chains, 18,563 flops on ``clk`` and 771
                                on ``hclk``
placement                       81,120 cells
global route                    +39.6 ps, hold +10.3 ps; 4 tracks of
                                overflow on 4 gcell edges of M6, tightest
                                area (39.9, 33.1) to (42.2, 35.3) um at 95%
detailed route, ECO             0 violations; setup +47.3 ps, hold +7.8 ps
                                before the ECO stage and +14.1 ps after
final (slow / fast sessions)    setup +47.1 / +253.1 ps, hold +39.3 /
                                +14.0 ps; ``clk`` skew 38.8 / 25.9 ps,
                                insertion 272.0 / 180.2 ps; ``hclk`` skew
                                3.8 / 4.3 ps; hold buffers 5.5% of cell
                                area, SLVT 3.2% of 92,085 cells; 68%
                                utilization
==============================  ============================================

The base of 1.2 had 2 tracks of M6 overflow at global routing at the foot
of the lane 3 statistics channel; r13-2 has 4, in the south-west, again all
on edges with free tracks, and detailed routing cleared them. The layout
picture is ``doc/layout-1.3.png`` and the views are in ``views-1.3/``. The
final DEF's SHA-256 is ``d3bcb364...`` (``flow/release_defs-1.3.sha256``).

A sign-off run of the layout checks alone on r13-2 (``--only`` without the
bench's checks, -j 7, 22 min) passed every check it ran but ``ir`` and
``goals``, which need the workload's activity and figures: the bench then
still expected ID 0x04200102.

Own checks, bench and review
----------------------------

On the r13-2 layout and sign-off's extraction of it (run 1 below), every
own check passed::

  check-scan: PASS 16 chains, 19334 cells, 1366 shift cycles
  check-xprop-rtl: PASS control outputs known at 4713 core and 2364 fabric samples after reset, 3373 pairs taken, 2 labels
  check-xprop-netlist: PASS control outputs known at 4713 core and 2364 fabric samples after reset, 3373 pairs taken, 2 labels
  check-targets: PASS worst of both corners: clk skew 41.6 ps, clk insertion delay 277.0 ps, hclk skew 4.0 ps, hclk insertion delay 101.3 ps, SLVT share 3.2 %, hold buffer area 5.5 %
  check-floorplan fails with the keep-out of release 1.0, as it must
  spares-reach: pass   (worst 18.36 um, BUFx2 and HB1xp67 at (234.63, 2.43))
  long: PASS           (the four full-height runs on the 1.3 RTL, 113 s)

The SRAM path table (sram-14, ``make r13-sram-paths``) reads setup at least
+340.0 ps at SS and hold into the macros at least +18.7 ps at FF (the
survivor data pin of lane 2), against +313.1 and +17.3 ps on the 1.2 base.

The 1.3 bench and its failing runs on the 1.2 RTL are in the verification
document (Release 1.3), and the review of the 1.3 plan with its findings
Q1 to Q11 in the design review.

Sign-off
--------

Run 1, the first full sign-off of the r13-2 layout (``--record``, -j 7,
5,089 s, beside CI trials and other work; sources of 5329e2d)::

  PASS  slack        36 of 36 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  mutants      2 of 2 items passed
        note: survivor 8 (all): scu_core_link.sv:61: u_lane0.u_input.cfg[4] stuck at 0 (Yosys's $dff, pin Q, bit 1 of 3)
        note: survivor 102 (control): scu_background.sv:615: u_lane0.u_background.step_active[14] inverted ...
  PASS  gatesim      24 of 24 items passed
  figures: ... power_mw=161.88 ... setup_slack_ns=0.053369 hold_slack_ns=0.013937 ...
  SIGNOFF PASS scu-r13: 29 passed; not applicable: frozen, antenna, levels, faults, record

================  ==========================  ==========================
figure            1.2 base (its run 1)        1.3 (run 1)
================  ==========================  ==========================
setup, func       +38.6 / +213.1 / +279.5 ps  +53.4 / +185.7 / +252.7 ps
setup, shift      +709.7 / +790.3 / +831.9    +695.6 / +782.5 / +827.9
hold, both        +39.2 / +22.9 / +13.4 ps    +39.0 / +24.0 / +13.9 ps
static IR         1.36% / 1.41%               1.28% / 1.33%
power             162.2 mW                    161.9 mW
coverage          \-                          100% lines, 99.6% branches
mutants           \-                          29 of 30 over all modules (2
                                              equivalent), 19 of 20 control
DRC, LVS          0, clean                    0, clean
================  ==========================  ==========================

Survivor 102 is the one read in ``mutants-reading.rst``. Survivor 8 is bit 1
of the motion clear count in the core's applied configuration stuck at 0,
so a clear count of 3 acts as 1 and 2 as 0: no run lets a moving flag live
through a still frame with a clear count that has that bit set. The draws
of 1.0 to 1.2 did not contain this mutant; the 1.3 change to the
configuration word and the core link moved the draw.

A better test for survivor 8
----------------------------

The registers run now goes on after its frame 0 with three 36-row frames on
lane 0 under one drawn configuration (clear count 2, set count 0, motion
penalty 124, label hysteresis 1): sub-cells 5, 6, 7 and 15 are set moving
in the first and are still in the second, so with a clear count of 2 they
stay moving into the third, and by the model a clear count acting as 1
changes 20 of its 36 labels (``eco/tb-1.3b.patch``, commit fb2fcc5). On a
copy of the 1.3 RTL with bit 1 of the applied clear count held at 0 the
bench fails in registers alone::

  fail run/test=registers,seed=9,cases=cases: BENCH FAIL lane 0 label 125: expected frame 3 row 16 seam 20 sof 0 eof 0, seen seam 19 sof 0 eof 0

and a mutant check on the real sources marks that mutant caught by
registers, leaving survivor 102 alone. The registers run went from 0.6 s to
1.3 s of wall time.

Rebuild and CI
--------------

A rebuild of the layout from a fresh clone of 6bf352d (``make r13-build``,
249 s) gave the same final DEF (``d3bcb364...``), the same six views and
the same picture. CI (``make -j3 ci``) passed on clean clones with an empty
HOME: of 89cae23 in 370 s beside sign-off run 1, and of fb2fcc5 in 528 s
beside the release run (mutants: survivor 102 only). Both clones stood
outside the project's usual folder, so ``lock`` read not applicable there.

Release run
-----------

From a fresh clone of fb2fcc5 beside the project, with an empty build
folder and HOME, ``/usr/bin/time -v make signoff SIGNOFF_ARGS=--release``
ran for 1 h 57 min 29 s (exit 0). It rebuilt the layout (run r13-3) and
found its final DEF equal to the release build, and the comparison's
negative run failed as it must::

  build/r13/flow/final.def: OK
  check-release-defs: pass, every final DEF equals its release build
  check-release-defs fails on a DEF with its die area changed, as it must
  PASS  mutants      2 of 2 items passed
        note: survivor 102 (control): scu_background.sv:615: u_lane0.u_background.step_active[14] inverted ...
  PASS  gatesim      24 of 24 items passed
  PASS  record       17 of 17 items passed
  SIGNOFF PASS scu-r13: 30 passed; not applicable: frozen, antenna, levels, faults
  check-scan: PASS 16 chains, 19334 cells, 1366 shift cycles
  check-targets: PASS worst of both corners: clk skew 41.6 ps, clk insertion delay 277.0 ps, hclk skew 4.0 ps, hclk insertion delay 101.3 ps, SLVT share 3.2 %, hold buffer area 5.5 %
  spares-reach: pass
  long: PASS
  make signoff: PASS

Mutants: 30 of 30 over all modules (2 equivalent) and 19 of 20 in control
logic. The bench's runs took 43 s in all. The SRAM path table (sram-15)
equalled sram-14. ``git status`` in the clone was clean afterwards. Memory
in use on the machine peaked at 19,114 MiB (``free -m`` every 20 s, a CI
trial beside it for its first ten minutes), and the largest process at
10,248,508 KiB.
