top-08-route: detailed routing of the first top, stopped
========================================================

The tree of top-05-cts (nested gates, stock tree) was routed as the first full pass of the top.
Global routing was run again without the repair steps (``SKIP_INCREMENTAL_REPAIR = 1``), because the
repair of top-06-route had not ended, and ended with no overflow in 28 minutes.

Detailed routing at 8 threads was stopped twice.
The first run was ended by the kernel's out-of-memory killer at 60% of the first iteration, while the
tile's own detailed routing ran beside it, each at about 19 GB::

  Completing 60% with 14535 violations.
  Command terminated by signal 9

The second run, alone at first, finished the first iteration in 55 minutes and stood at 30% of the
second when it was stopped, at 21.5 GB, to leave the memory to the tile's ECO and the next top::

  [INFO DRT-0199]   Number of violations = 29638.
  Completing 30% with 21756 violations.

No top GDS was written from this tree.
Two detailed routes of this size do not fit in the machine's 47 GB at once, so they run one at a
time from here on.
