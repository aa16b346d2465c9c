First routing pass
==================

The first routing pass took the tree of ``cts-1`` (no timing repair) through
global and detailed routing at commit 06a93bc, at 8 threads, to find the
faults of the routing, GDS and sign-off steps. It was stopped during the
second detailed-routing iteration, because at its rate it would not have
ended within the working session.

Global routing passed with no overflow in 2 minutes:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              896568        325001           36.25%             0 /  0 /  0
    M3             1290638        602074           46.65%             0 /  0 /  0
    M4              989451        246975           24.96%             0 /  0 /  0
    M5             1029207        210717           20.47%             0 /  0 /  0
    M6              724045        106127           14.66%             0 /  0 /  0
    M7              730985         30694            4.20%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1071487 um
    global_route: func setup -390 ps, TNS -1403924 ps
    global_route: hold -277 ps

Detailed routing spent 8 minutes on pin access and 92 minutes on its first
iteration, with a peak of 37 GB, and left 45,017 violations, most of them on
M2 and M3:

::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    EOL                  0   2401      0    522      0    271      0     27
    Metal Spacing       36   1004      0   3780      0    840      0    516
    Recheck             15   5990      0   4265      0   1244      0    202
    Short                0   3502    151   1565     43    477     52    270
    eolKeepOut           0  13407      0   1825      0   1275      0    144
    [INFO DRT-0267] cpu time = 09:12:18, elapsed time = 01:32:00, memory = 35752.88 (MB), peak = 37157.93 (MB)

The machine carried other jobs at the same time (a load of 15 to 25 on 15
cores), so the router had about six cores. The second iteration had reached
10% after 10 minutes.

No final database, GDS or sign-off run came of this pass. What it showed:
the tree of ``cts-1`` was replaced by the balanced tree of ``cts-2``, the
detailed route needs the machine to itself (or about 12 threads) to end
within a session, and the number of first-iteration violations on M2 is the
thing to bring down next, at global route, where the M2 and M3 adjustment
(0.25 on every layer now) can be judged in minutes.
