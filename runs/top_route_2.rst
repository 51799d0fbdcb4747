top_route_2: detailed route of top_route_1, stopped in its second pass
======================================================================

``make top-route`` took the globally routed top of top_route_1 (LVT H-tree, tile views
with underated checks) into detailed routing on 4 threads. Its first pass took 63
minutes and 15 GB and left 8,981 violations, two thirds of them on M2::

    [INFO DRT-0199]   Number of violations = 8981.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0     91      0     51      0      0      1      0
    EOL                  0      0    401      0     95      0     42      0      3      0      0      0
    Metal Spacing       50      0    227      0    458      0     85      0     48      5      0      2
    Recheck             16      0   1988      0   1112      0    186      0     14      0      0      0
    Short                0      1    869     32    313     11     63      8     10      5      0      0
    eolKeepOut           0      0   2295      0    307      0    180      0     12      0      0      0
    Total wire length = 302060 um.
    Total wire length on LAYER M2 = 109895 um.

The second pass reached 30% in 21 minutes, which put the whole route at three hours or
more, and the run was stopped: by then the database it worked on was already replaced
(top_route_3 has a faster H-tree and corrected tile views). The next route runs on 8
threads and gives M2 and M3 less of the global route (adjustments 0.6 and 0.45 in place
of the flat 0.25), so that the strips' pin access is not also their main routing layer.
