top_cts_1: the top's first clock trees
======================================

Three ways of building the top's ``core_clk`` tree were tried on the placed top of
top_place_5 before the one that flow/top/cts.tcl keeps. The tiles were fed in every try
by the same hand-built H-tree (centre in the channel between tile rows 1 and 2, a half
buffer per pair of rows, a row buffer in the channel above each row, two half-row
buffers per row), and the tiles' own registers were counted at the arrival at their
clock pin plus the tile's mean of 204.3 ps at SS (``gmme_tile_clock_SS.txt`` of the
views).

.. list-table::
   :header-rows: 1

   * - try
     - top registers' tree
     - tile registers, SS mean (ps)
     - top registers, SS (ps)
     - outcome
   * - 1
     - one tree from the H-tree's centre, clock gates left without trees
     - 591
     - mean 1,191
     - stopped: behind an ICGx1 the gated registers had no tree at all
   * - 2
     - one tree over all registers, each gate's output listed
     - 591
     - mean 683, eight levels from the centre
     - stopped: over the 595 ps limit before balance
   * - 3
     - a tree for each region's free registers and one for its clock gates, balanced apart
     - 547
     - 486 to 889, mean 566
     - hold repair ran out of buffers (RSZ-0060, 8,436 inserted, -129 ps left)
   * - 4
     - the tree builder from the port through every gate, H-tree balanced to it
     - 678
     - mean 674
     - stopped: -401 ps of setup at a tile's reset pin before repair

The spread of try 3 came from the ingress join gate, which clocks 390 registers in the
west and the north strips from one place (628 to 889 ps)::

    u_ingress.u_join_gate.u_icg          390 registers   628 to 889 ps
    u_ingress.u_a_skid.u_head_gate.u_icg 136 registers   641 to 656 ps
    core_clk_north_free                   55 registers   496 to 612 ps

The kept tree (top_cts_2) is try 3 with two changes. A clock gate whose registers lie in
more than one region gets a copy in each further region, on the same enable, and the
gate itself moves to the registers it keeps (the join gate: 134 registers in the west,
256 in the north). The hold repair may add up to 40% new buffers in place of the
resizer's 20%.

Try 4 also showed that the stock tree from the port is slower than the regions' trees
by about 130 ps, which leaves every register over the 595 ps limit once balanced.
