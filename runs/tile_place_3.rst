tile_place_3: inclusive regions are ignored by the placers
==========================================================

We gave each of the 32 MACs an inclusive region at its grid position, with the
product and accumulator registers as members and every cell that feeds only them,
found by walking back from their D inputs. The output registers got inclusive
strips along the east and south edges, and the reducer and drain registers a band
at the south edge.

Timing came out as in tile_place_2 (WNS -2.0 ps, TNS -15.5 ps) and so did the
picture. Counting the members that ended inside their region showed why: global
placement and legalization both treat inclusive regions as absent::

    mac_0_0 INCLUSIVE in=0 out=552
    mac_0_1 INCLUSIVE in=155 out=399
    mac_2_3 INCLUSIVE in=0 out=553
    east_outputs INCLUSIVE in=29 out=10
    south_band INCLUSIVE in=26 out=84

A trial on the same floorplan with exclusive regions, each with a group holding the
members and shrunk to 85% of its grid cell, placed 97 to 99% of the members inside
their fences in global placement. Exclusive fences keep every other cell out, so
the MAC fences are now sized to 65% of their own members' area and centred in their
grid cells, and the channels between them take the shadow bank, the shared operand
logic and the repair buffers. The strips and the band are dropped, because the
output registers already sat at their edges (74 of 74 in the south, 29 of 39 in the
east) and the MAC grid leaves the east strip and south band free for them anyway.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - HPWL (mm)
     - MAC members in place
   * - tile_place_2, no regions
     - -1.4
     - -12.3
     - 91.1
     - 
   * - tile_place_3, inclusive regions
     - -2.0
     - -15.5
     - 90.3
     - 0 to 28%

.. image:: tile_place_3.png
