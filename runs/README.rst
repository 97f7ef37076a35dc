Runs
====

Each row is a run that decided something. Timing is setup at the slow corner
with OCV derates and uncertainty. Runs before the clock tree use ideal clocks,
and hold is not judged there. Area is the standard-cell area without macros,
without taps at placement and with them (``report_design_area``) after it.

=================== ======== ============ ======== ======== ====== ======== ===== ========= ==========================
Run                 Commit   Stage        WNS (ps) TNS (ps) Hold   Overflow DRC   Area um2  Record
=================== ======== ============ ======== ======== ====== ======== ===== ========= ==========================
Stock synthesis     (none)   placement    -248     -1,628   n/a    n/a      n/a   about the Trial synthesis settings
                                                                                  same
Depth 8             (none)   placement    +138.5   0        n/a    n/a      n/a   6,863     Trial synthesis settings,
                                                                                            Scatter depth
Depth 12            d326a0c  placement    +136.4   0        n/a    n/a      n/a   8,391     Scatter depth
First clock tree    (none)   tree only    n/a      n/a      n/a    n/a      n/a   n/a       Clock trees
SRAM clock feed     0a5d84a  clock tree   +9.3     0        -44.5  n/a      n/a   n/a       Clock trees
Global route        0a5d84a  global route -5.4     -7.7     -73.1  0        n/a   10,102    Global route
Detailed route      0a5d84a  stopped      n/a      n/a      n/a    0        4,536 n/a       Global route
Stitch by gate      fd39828  clock tree   +12.8    0        +5.6   n/a      n/a   n/a       Scan stitch by clock gate
Stitch by gate      fd39828  global route +3.6     0        -6.8   0        n/a   9,472     Scan stitch by clock gate
First sign-off      fd39828  sign-off     +9.8     0        -15.1  0        0     9,255     First whole sign-off run
Leaf buffers, grt   68dc948  global route -3.3     -4.0     +3.6   0        n/a   9,672     Second whole sign-off run
  repair
Second sign-off     68dc948  sign-off     +40.5    0        -4.2   0        0     9,454     Second whole sign-off run
Next-run margins    1dc76cc  global route +1.3     0        +0.6   0        n/a   9,818     Second whole sign-off run
Scan links          129def5  clock tree   +5.8     0        -24.2  n/a      n/a   n/a       Scan links by location
Scan links          129def5  global route +5.9     0        +2.6   0        n/a   9,810     Scan links by location
Gates by tile       a121167  clock tree   +8.6     0        +8.3   n/a      n/a   n/a       Clock trees
Gates by tile       a121167  global route +0.8     0        +4.5   0        n/a   n/a       Clock trees
Third sign-off      da394c9  sign-off     +7.4     0        +7.2   0        0     9,929     Third whole sign-off run
ECO, third run      e9a5594  sign-off     +7.4     0        +7.2   0        0     9,929     Third whole sign-off run
Fourth sign-off     e9a5594  sign-off     +7.4     0        +7.2   0        0     9,929     Fourth whole sign-off run
ECO, nothing to     e9a5594  ECO only     +7.4     0        +7.2   n/a      n/a   9,929     ECO stage on the routed
  fix                                                                                       block
Release 1.0 again   8490572  sign-off     +7.4     0        +7.2   0        0     9,929     ECO 1 on the routed block
ECO 1, scratch      9e4ac9b  ECO 1        +6.3     0        +7.2   n/a      1     9,930     ECO 1 on the routed block
  route
ECO 1, whole run    e2940b9  ECO 1        +6.3     0        +7.2   n/a      0     9,930     ECO 1 on the routed block
Gates by spread     2767b91  clock tree   -0.1     -0.1     +9.3   n/a      n/a   n/a       Release 1.2
Registered ingress  3c8d91b  clock tree   +23.0    0        -2.2   n/a      n/a   n/a       Release 1.2
  enables
HB4xp67 hold repair 6995657  clock tree   +16.7    0        +0.2   n/a      n/a   n/a       Release 1.2
HB4xp67 hold repair 6995657  global route +13.8    0        +2.1   0        n/a   9,041     Release 1.2
Release 1.2 whole   40cf06f  sign-off     +36.5    0        +7.4   0        0     8,851     Release 1.2
  run
Release 1.2         5b218ec  sign-off     +36.5    0        +7.4   0        0     8,851     Release 1.2, confirmation
  confirmed
Grade trial 1       c1d17fc  placement    -48.4    -391.0   n/a    n/a      n/a   n/a       Release 1.3, Release 1.2's
                                                                                            RTL and flow at 0.909 ns
Grade trial 2       (none)   placement    -20.9    -235.9   n/a    n/a      n/a   n/a       Release 1.3, Fixes at
                                                                                            placement
Grade trial 3       (none)   placement    -26.6    -93.5    n/a    n/a      n/a   n/a       Release 1.3, Fixes at
                                                                                            placement
Grade trial 4       (none)   placement    -13.3    -161.0   n/a    n/a      n/a   n/a       Release 1.3, Fixes at
                                                                                            placement
Grade trial 5       a3079b7  placement    +5.6     0        n/a    n/a      n/a   8,525     Release 1.3, Fixes at
                                                                                            placement
Grade trial 6       (none)   placement    -23.4    -85.7    n/a    n/a      n/a   n/a       Release 1.3, Fixes at
  (ICGx8DC)                                                                                 placement
Tree T1             a3079b7  clock tree   +18.3    0        +4.0   n/a      n/a   8,835     Release 1.3, Clock tree
Tree T2             (none)   clock tree   +11.1    0        -9.3   n/a      n/a   8,842     Release 1.3, Clock tree
Tree T3             (none)   clock tree   +28.5    0        +5.3   n/a      n/a   8,844     Release 1.3, Clock tree
Tree T4             (none)   clock tree   +16.3    0        +5.3   n/a      n/a   8,809     Release 1.3, Clock tree
Tree T5             aaa0674  clock tree   +28.7    0        +5.3   n/a      n/a   8,833     Release 1.3, Clock tree
Grade global route  42d714f  global route -4.4     -4.4     +5.0   0        n/a   8,977     Release 1.3, Global route
Release 1.3 whole   42d714f  stopped at   n/a      n/a      n/a    0        n/a   n/a       Release 1.3, First whole
  run                        ECO route                                                      run
Release 1.3 whole   d2cb538  sign-off     +14.5    0        +2.4   0        0     8,978     Release 1.3, First whole
  run, continued                                                                            run (goal clock_power_mw
                                                                                            missed)
Tree T6 (BUFx4      3b7206f  clock tree   +27.5    0        +8.8   n/a      n/a   8,793     Release 1.3, Second
  leaves)                                                                                   attempt
T6 global route,    (none)   global route -2.1     n/a      +9.9   0        n/a   8,928     Release 1.3, Second
  hold margin 15 ps                                                                         attempt
T6 global route,    3b7206f  global route +3.6     0        +1.8   0        n/a   8,839     Release 1.3, Second
  hold margin 10 ps                                                                         attempt
Release 1.3 second  3b7206f  sign-off     +11.9    0        +5.0   0        0     8,841     Release 1.3, Second
  whole run                                                                                 whole run (SIGNOFF PASS)
T6 to sign-off,     (none)   sign-off     -22.2    -24.3    +3.2   0        0     8,931     Release 1.3, Global
  hold margin 15 ps                                                                         route at 15 ps, to
                                                                                            sign-off (SIGNOFF FAIL)
Spares T1 (8 um     (none)   clock tree   +18.1    0        n/a    n/a      n/a   n/a       Release 1.4, Trials at
  search)                                                                                   the tree and global route
Spares T2 (SRAM     (none)   clock tree   +4.9     0        +9.2   n/a      n/a   n/a       Release 1.4, Trials at
  feeds)                                                                                    the tree and global route
Spares T3 (ready's  3b1c709  clock tree   +32.2    0        +8.7   n/a      n/a   8,838     Release 1.4, Trials at
  nets held)                                                                                the tree and global route
T3 global route     bba031f  global route +21.7    0        +3.9   0        n/a   8,879     Release 1.4, Trials at
  with leaf split                                                                           the tree and global route
Scratch sign-off    (none)   clock tree   n/a      n/a      n/a    n/a      n/a   n/a       Release 1.4, Sign-off
  on T2's tree                                                                              before detailed route
                                                                                            (equiv open)
Release 1.4 whole   68d7792  sign-off     +14.3    0        +5.1   0        0     8,880     Release 1.4, Whole run
  run                                                                                       (SIGNOFF OPEN)
Spare trial         (none)   placement    n/a      n/a      n/a    n/a      n/a   n/a       Release 1.5, Spare
  (equiv, 5                                                                                 flip-flops
  variants)
Spares T1 (gate     d03e837  clock tree   +7.1     0        n/a    n/a      n/a   8,841     Release 1.5, Spare
  pins, direct)                                                                             flip-flops
Spares T2 (builder  (none)   clock tree   +41.2    0        +7.8   n/a      n/a   8,829     Release 1.5, Spare
  nets, sized)                                                                              flip-flops
Spares T3 (within   (none)   clock tree   +7.0     0        n/a    n/a      n/a   8,846     Release 1.5, Spare
  10 um direct)                                                                             flip-flops
Spares T4 (own      95bf61d  clock tree   +0.4     0        +2.9   n/a      n/a   8,849     Release 1.5, Spare
  buffers)                                                                                  flip-flops
Release 1.5 global  95bf61d  global route -32.3    -435.3   -3.5   0        n/a   8,894     Release 1.5, Whole run
  route
Release 1.5 whole   95bf61d  ECO          -31.2    -561.2   +4.4   0        0     n/a       Release 1.5, Whole run
  run                        (stopped)                                                      (exit status 2)
Scratch sign-off    95bf61d  detailed     -30.3    n/a      -3.6   0        0     n/a       Release 1.5, Sign-off of
  of 1.5's routed            route                                                          the routed block
  block
ECO stage, scratch  06a0842  ECO          +12.3    0        +3.2   n/a      n/a   n/a       Release 1.5, ECO setup
  on 1.5's first                                                                            repair
  routed block
Release 1.5 second  63268da  clock tree   +9.1     0        +8.6   n/a      n/a   8,833     Release 1.5, Second whole
  run, tree                                                                                 run
Release 1.5 second  63268da  global route -1.1     n/a      +2.9   0        n/a   8,887     Release 1.5, Second whole
  run, global route                                                                         run
Release 1.5 second  63268da  sign-off     +9.3     0        +1.6   0        0     8,891     Release 1.5, Sign-off
  run                                                                                       (SIGNOFF PASS)
=================== ======== ============ ======== ======== ====== ======== ===== ========= ==========================

Hold is the worst hold slack in ps over the slow and fast corners. Runs with no
commit were made while the flow was being written, and only the figures above
were kept. The clock-tree and global-route rows were made with the stage
scripts of the commit named, before it was made. The grade's rows (release
1.3) are timed at 0.909 ns: their placement rows with the clock tree's leads
modelled (``make placed-timing``), and their tree rows from the stage figures,
whose hold is at FF.

``signoff.csv`` holds the main figures of release 1.5's second whole run at
``63268da`` for ``mts`` (the rows of ``mts_eco1`` are release 1.1's), as
written by the sign-off command's ``--record``; the command's check
``record`` compares later runs with it. Release 1.3's figures are in the same
file at ``75c894e`` and release 1.2's at ``1947d61``. Release 1.3's first
whole run, made with ``RECORD=1`` too, wrote its figures to its clone's copy,
which was not committed, since it did not sign the release off. The stage
figures of the T6 global route at 15 ps give no TNS. Release 1.4's whole run, made with ``RECORD=1``,
wrote its figures to its clone's copy too, which was not committed, since
sign-off left ``equiv`` open (``runs/release-1.4.rst``). Its trials T1 and T2
give the tree stage's own report, with both corners in one session. Release
1.5's tree trials give the stage figures; its whole run's ECO row gives the
SS session's timing as routed (hold at SS only), and the scratch sign-off
row the sign-off command's slack (hold at FF). The scratch ECO row gives
the ECO stage's report after its route, one corner a session; the second
run's global-route row gives the stage figures, which have no TNS.
