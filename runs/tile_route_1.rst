tile_route_1: clock tree on stronger clock gates
================================================

The first tree was built from the placed tile as synthesis left it, with every one of
the 18 clock gates an ICGx1 in RVT. The tree builder puts the gates on one tree and
the 66 ungated registers on another, builds a subtree under each gate, and then pads
the shorter branches with delay buffers. Measured on placement parasitics before any
repair, the ungated registers sat nine buffers deep and came out latest::

    [INFO CTS-0011]  Clock net "core_clk" for macros has 18 sinks.
    [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 66 sinks.
    root                       n=  66 SS 264.4..290.0 FF 152.9..174.5 depth 9..9
    g_row\[1\].u_shadow_gate   n= 256 SS 251.1..255.3 FF 141.8..144.7 depth 3..3

Most output valid and drain registers are among those 66, and the output ports have
no margin against the mean arrival, so a late branch there costs setup directly. The
weak gates also lengthened every gated branch, which the padding then copied onto the
rest. Setup ended at -1.3 ps and hold at -7.9 ps at FF, with 173 more buffers than the
final run below, most of them for hold.

We swap every gate for ICGx4 in LVT before the tree is built. The gated branches lost
about 20 ps and the padding with them. A larger root buffer (BUFx24) with ICGx2 and the
builder's ``-balance_levels`` were tried on the same placement and gave no better tree.
The output repeaters that global placement had left (37 of them) are removed in the same
stage. After repair the post-tree legalization took 7 ps back from setup, so the setup
repair now runs with a 10 ps margin.

.. list-table:: Clock tree at SS, placement parasitics, before repair
   :header-rows: 1

   * - variant
     - insertion (ps)
     - earliest (ps)
     - skew (ps)
   * - ICGx1 RVT (stock)
     - 290.0
     - 248.7
     - 41.3
   * - ICGx4 LVT
     - 269.5
     - 231.8
     - 37.7
   * - ICGx2 LVT, BUFx24 root
     - 276.7
     - 237.4
     - 39.3

.. list-table:: Clock tree stage after repair
   :header-rows: 1

   * - run
     - setup SS (ps)
     - hold FF (ps)
     - buffers
     - utilization
   * - ICGx1, no setup margin
     - -1.3
     - -7.9
     - 3,508
     - 60.66%
   * - ICGx4, no setup margin
     - -0.8
     - 7.9
     - 3,321
     - 60.43%
   * - ICGx4, 10 ps setup margin
     - 6.2
     - 7.9
     - 3,335
     - 60.45%

The last run has 377 clock buffers, 3 dummy loads and 1,360 hold buffers. Its clock
figures, from the midway arrival at each register::

    clock_insertion_SS_ps    267.3 (mean 246.0, earliest 213.2, 2918 registers)
    clock_skew_SS_ps         54.1
    port_out_offset_SS_ps    -15.4 to 21.3 (114 registers)
    clock_insertion_FF_ps    159.0 (mean 142.4, earliest 123.8, 2918 registers)
    clock_skew_FF_ps         35.2

Insertion and skew are inside the specification's 350 ps and 80 ps, but above the
plan's 250 ps and 40 ps. Two leaf buffers drive 17 registers, one over the flow's own
fanout bound of 16, which the SDC does not carry. The output registers still reach
21 ps after the mean at SS. They meet timing only because the repeaters are gone and
the resizer sized their inverters and port buffers. The first run's log was lost to a
later restart, so its buffer count and slack come from its stage report.
