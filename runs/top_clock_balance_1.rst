top_clock_balance_1: clock estimates against extraction, and the register groups balanced on the extraction
==========================================================================================================

Read on the databases of runs/top_signoff_7 (make 3, commit 8035fd6): the routed top
(``route.odb`` with ``route.spef``) and the final top (``final.odb`` with
``eco_shift.spef``, the flow's last extraction). The ECO rounds below ran at commit a73c696
on copies of those databases, in a scratch folder; they are not the run of the release.
No layout was written here that differs from runs/top_signoff_7.png by more than the few
cells named.

Clock estimates against extraction
----------------------------------

``make top-clock-estimates`` (flow/top/clock_estimates.tcl, scripts/clock_estimates.py)
times every register's and tile clock pin's clock arrival at SS on the final top, on the
extraction and on placement estimates, and sets each register group (the tree from one
root ``core_clk_GROUP`` of flow/top/cts.tcl) against the tile registers. Its sessions were
started by hand with the target's commands, since the target would have rebuilt the ECO in
that build folder. Output, shortened::

    tile registers on extraction: pins 237.3 to 279.2 ps, mean 252.4 ps, plus 222.8 ps inside the tile
    group          registers  extracted   (group mean less tile registers' mean, ps)
    south_gated         2909       +9.0
    north_gated         1552      +23.7
    west_gated           862       -4.4
    south_free           268       +0.8
    north_free            49      -13.0
    west_free             38      -38.6
    east_free             16      +17.2

    ## layer (M5, the flow's): extracted minus estimate
    tile pins: mean -52.2 ps, -65.8 to -24.5
    registers: mean -54.5 ps, -95.3 to -38.0
    spread of the groups' error: 45.2 ps

    ## rc_0.012_0.145: tile pins -3.8 (-20.3 to +27.8), registers +6.4 (-18.0 to +18.8), spread 30.7 ps
    ## rc_0.012_0.170: tile pins -15.9, registers -10.9 (-34.8 to +3.2), spread 29.1 ps
    ## rc_0.020_0.120: tile pins -18.5, registers -5.3 (-29.5 to +8.2), spread 30.6 ps

Sessions of the same kind on sign-off's own parasitics of that run gave the same figures to 0.1 ps.

A clock wire resistance of 12 ohm/um, against M5's 19.3, brings the mean error from
-54 ps to within 11 ps, but no pair tried took the spread of the groups' error below 29 ps,
and the south band's groups stay 13 to 22 ps later on extraction than on any estimate. The
error is not one of the wire's resistance and capacitance alone.

Where the H-tree differs. On extraction the tile clock pins of the first two rows arrive at
237 to 244 ps, those of the third row at 266 to 279 ps and of the fourth at 254 to 255 ps;
the estimates have all sixteen within 4 ps. The centre sits in the channel of the third
row, so the lower half of the H-tree runs from the centre down to the channel above the
last row (``clk_htree``) and its row buffer's input runs back up beside it to the centre
(``clk_half_1``). The extraction gives ``clk_half_1`` 14.6 fF, 9.8 fF of it to
``clk_htree``; its mirror in the upper half, ``clk_half_0``, has 7.3 fF. Each of the two
spans takes 19.4 to 19.9 ps on extraction in the lower half and 9.1 to 9.9 ps in the upper.

The tree stage's balance chains (``BUFx12`` SLVT links at one place) step by 19.5 to
19.8 ps at SS and 13.0 ps at FF on the extraction.

The ECO's clock round on the extraction
---------------------------------------

Commit a73c696 balances each group again in the ECO's clock round (flow/top/eco.tcl,
settings in flow/top/settings/eco.tcl): a group more than half a link ahead of the tiles
gets links ahead of its root, one more than half a link behind loses links of its chain,
at most three either way, within its registers' setup slack at SS and so far that the hold
rounds can mend the hold it takes. From the routed top of runs/top_signoff_7:

=============== ========= ======= ============== ===================
group           registers chain   before, ps     after, ps
=============== ========= ======= ============== ===================
south_gated     2909      1       +9.0           +9.0
north_gated     1552      0       +23.7          +23.7 (no link)
west_gated      862       1       -4.4           -4.4
south_free      268       6       +0.8           +0.8
north_free      49        0       -17.6          +2.8 (one added)
west_free       38        1       -41.5          -2.8 (two added)
east_free       16        15      +17.2          -2.2 (one taken out)
grid1_free      5         10      -3.4           -3.4
grid2_free      4         14      +13.2          -6.6 (one taken out)
grid3_free      5         10      +0.6           +0.6
=============== ========= ======= ============== ===================

Group means less the tile registers' mean (475.2 ps) at SS, before on ``route.spef`` and
after on the round's own extraction (``after_GROUP_ps`` in ``eco_clock.rpt``). With the
west strip's free group moved as a whole, the round's port-register step found none over
40 ps ahead of the mean; in runs/top_signoff_7 it had delayed five.

============================== ========= =========== ==============
figure                         eco_clock eco_func    eco_shift
============================== ========= =========== ==============
new cells                      3         15          1
nets routed again              9         28          2
hold at FF after, ps           -4.3      +10.1       +10.1
hold at SS after, ps           +4.3      +24.5       +24.5
setup at SS after, ps          +31.9     +31.9       +773.5 (shift)
router violations              0         0           0
wall time                      221 s     258 s       175 s
============================== ========= =========== ==============

Not done here
-------------

- ``north_gated`` stays 23.7 ps behind the tiles. The tree stage already left it 35 ps
  behind on its own estimates (``cts.log``: no balance link, the deepest of the trees), and
  the round cannot take out what the chain does not have.
- The H-tree's lower half is unchanged: its tile pins stay 15 to 40 ps behind the upper
  half's on extraction.
- The tree stage still balances on placement estimates with M5's wire values. A calibrated
  wire would move the estimate's mean but not the spread above, so it was not adopted.
- The sign-off of a top built with this round is runs/top_signoff_8.
