Runs
====

Each row is a run that decided something. Timing is setup at the slow corner
with OCV derates and uncertainty. Runs before the clock tree use ideal clocks,
and hold is not judged there. Area is the placed standard-cell area without
taps or macros.

=================== ======== ============ ======== ======== ====== ======== ===== ========= ==========================
Run                 Commit   Stage        WNS (ps) TNS (ps) Hold   Overflow DRC   Area um2  Record
=================== ======== ============ ======== ======== ====== ======== ===== ========= ==========================
Stock synthesis     (none)   placement    -248     -1,628   n/a    n/a      n/a   about the Trial synthesis settings
                                                                                  same
Depth 8             (none)   placement    +138.5   0        n/a    n/a      n/a   6,863     Trial synthesis settings,
                                                                                            Scatter depth
Depth 12            d326a0c  placement    +136.4   0        n/a    n/a      n/a   8,391     Scatter depth
=================== ======== ============ ======== ======== ====== ======== ===== ========= ==========================

Runs with no commit were made while the flow was being written, and only the
figures above were kept.
