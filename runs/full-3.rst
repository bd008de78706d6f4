full-3: detailed routing of the current RTL, and the gate-level bench closed
============================================================================

This run took full-2's clock tree database (RTL 00cb651) on through global and detailed routing, with the flow of commit f64a66c. The tree's database was not rebuilt. Its repair buffers were joined to the supply nets by ``global_connect``, which is what the clock tree stage of commit 8fc7983 adds at its end (35,746 supply pins were on no net before, 0 after). Timing figures are those of full-2 (-143.7 ps setup and -75.9 ps hold after the tree, placement parasitics), since global routing now skips its incremental repair.

Detailed routing memory
-----------------------

The detailed router splits a pass into four checkerboard groups of worker tiles and keeps each tile's data until its group ends. With the C library's allocator the memory freed at a group's end was not reused, and full-1's first pass grew without a break (17.3 GB at 10%, 38.8 GB at 30%). A first try with jemalloc preloaded (exp-drt1, full-1's database, 8 threads) showed the memory falling back at each group's end::

    Completing 10% with 0 violations.      memory = 16717.72 (MB)
    Completing 20% with 0 violations.      memory = 32850.93 (MB)
    Completing 30% with 21662 violations.  memory = 9977.61 (MB)
    Completing 40% with 21662 violations.  memory = 27793.01 (MB)

That try was stopped at about 45% when a simulator build beside it took the free memory under 5 GB. The flow now runs the detailed router with jemalloc (commit 48e9f5a), and the machine was given 24 GB of swap for the peaks.

Global route
------------

Global routing of the current database, without incremental repair, took 26 minutes on 8 threads. No layer overflows, at 36.5% usage and 2.12 m of wire (M2 50.6%, M3 46.5%, M4 51.6%), as in full-2.

Detailed route
--------------

On 12 threads the first pass took 74 minutes and ended with 96,713 violations, most of them on M2. Its peak was 47.7 GB, 2 GB of it in swap, with a synthesis and a placement running beside it::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
    EOL                  0      0   4995      0   1388      0   1066      0     70
    Metal Spacing      900      0   2472      0   3817      0   2186      0    451
    Recheck             49      0  12690      0   9433      0   3087      0    783
    Short                0      1   9963    505   2624     56   2370    101    383
    eolKeepOut           0      0  24237      0   4825      0   4904      0    315
    [INFO DRT-0267] cpu time = 13:34:09, elapsed time = 01:13:51, memory = 3005.23 (MB), peak = 47677.57 (MB)

The second pass reached 10% in about 11 minutes, so it would have taken over an hour and a half, and the whole route several hours. That route was stopped, since it could not end within the session.

A second try was meant to stop after the first pass, so that fill, the final report, GDS and the sign-off checks could run on a database routed in one pass. It set ``DETAILED_ROUTE_END_ITERATION=1``, but the router runs every pass up to and including that number, so after the same first pass (96,713 violations, 82 minutes on 11 threads, 47.1 GB peak with 6 GB in swap) it went on into the second and was stopped too. One pass alone needs the value 0. No routed database was written, so there is no GDS and no sign-off check of a routed layout in this run.

Gate-level bench
----------------

With the bench models' lookups of associative arrays fixed (commit d3d0b19), the RTL bench passes all 12 runs from zeros, from ones and from random starts (36 of 36). ``signoff run signoff/ccb.toml -D stage=5_1_grt --only gatesim`` then passed every bench run on the synthesized netlist and on the globally routed one, from three random starts and from ones (24 of 24, 597 s). Its only failed item asked for the ``ccb:gatesim`` row to be removed, which was done (commit f64a66c).

The cause was in the bench, not the design. The simulator evaluates both arms of ``?:``, and its read of a missing key of an associative array adds the key with the variable's reset-time value. Under ``+verilator+rand+reset`` that value is random or all ones, so a lookup such as ``far_cache.exists(line) ? far_cache[line].valid : 0`` created entries whose valid bits were set::

    DBG far_installed 00000a0440 mask 0001 valid 1111
    ERROR cycle 1098: far die holds line 00000a0440 sector 1 with another value than its home
