top_hold_census_1: which endpoints the top's hold repairs work on, and why
=========================================================================

Read on the databases of runs/top_signoff_6 (make C, commit cea4a9e): its tree stage
(``cts.odb``), its routed ECO rounds and its final database with the extraction of the
last round. Sign-off had read hold at FF of +10.4 ps in the functional mode and +6.8 ps in
the shift mode, where the ECO's own extraction had read +10.4 and +11.3 ps.

Tree stage: what the 7,866 endpoints are
----------------------------------------

``make top-hold-census`` (flow/top/hold_census.tcl, scripts/hold_census.py) takes the
stage's 11,488 hold buffers out of ``cts.odb`` in a session of its own, times the
functional mode on the placement estimates that the stage's repair used, and lists every
endpoint under the stage's 20 ps margin. Its output, shortened::

    ## SS: 2073 endpoints under 20 ps, before the tree stage's hold repair
    under 0 ps: 870; worst -68.2 ps
    launch and endpoint pin: register to SI 1217, port to D 792, register to D 41, register to other pin 23
    register to register: 1281, 0 of them on one leaf net
      median data delay 57.0 ps, median lateness 30.1 ps, median library hold 6.0 ps

    ## FF: 7877 endpoints under 20 ps, before the tree stage's hold repair
    under 0 ps: 1760; worst -56.2 ps
    launch and endpoint pin: register to SI 4915, register to D 1850, port to D 839, register to other pin 273
    endpoint groups: u_recon 3020, u_skew 1772, u_ingress 1555, top join_b_data 373, top b_lane_data 356, ...
    register to register: 7038, 1723 of them on one leaf net
      data delay from the launch clock pin (ps): 20..30: 1999, 30..40: 2796, 40..50: 1871, 50..60: 86, ...
      capture clock later than launch, after the reconvergence credit (ps): -10..0: 238, 0..10: 2420,
          10..20: 2917, 20..30: 990, 30..40: 306, 40..50: 142, 50..60: 1, 60..70: 16, 70..80: 8
      median data delay 31.0 ps, median lateness 13.5 ps, median library hold 4.8 ps

The endpoints are the paths with no logic: 62% are scan links (a register's QN straight to
the next SI), 23% register-to-D transfers of the skew lines, skid buffers and pipelines,
most of the rest input ports into the ingress registers. Their data delay is one
clock-to-output, 20 to 50 ps at FF. Against it stand the 8 ps hold uncertainty, about 5 ps
of library hold, the stage's 20 ps margin and the capture clock's lateness, which is
10 to 30 ps for most: the late derate on the capture branch against the early one on the
launch branch, over the 50 to 150 ps of tree that the two do not share, plus the skew
that is left. A register and its neighbour on one leaf (1,723 endpoints) are still under
the margin by the clock-to-output alone. The number is set by the margin and by this
structure, not by a fault of the trees: a balanced tree leaves it about as it is. The
1,760 endpoints under 0 ps are those with more than about 20 ps of lateness. The stage
took 558 s in all; its log gives no separate time for the repair.

Clock estimates against extraction
----------------------------------

The same census sets each register's clock arrival on the tree stage's placement
estimates against the extraction of the final top::

    SS: extraction minus estimate, mean -53.8 ps, -94.2 to -37.7 ps
    FF: extraction minus estimate, mean -37.6 ps, -67.6 to -24.4 ps

    group                    registers  estimate extracted   error  at SS, ps
    u_recon                       2955     527.4     483.3   -44.1
    u_skew                         930     557.5     498.6   -58.9
    u_ingress                      800     551.3     478.1   -73.2
    top b_lane_data                256     567.8     505.0   -62.8
    top join_b_data                192     558.6     487.7   -70.9
    u_collector                    124     523.4     480.9   -42.5
    top join_a_data                 96     529.7     455.7   -74.0
    u_sequencer                     10     518.9     434.8   -84.1

The trees are balanced on these estimates, and the error differs from group to group by
up to 40 ps, so the groups come out of extraction up to 40 ps apart where the estimates
had them within a few ps. That part of the lateness is the estimates', and is not fixed
here: the ECO's clock round corrects only the port registers that extraction puts over
40 ps ahead of the mean.

Why sign-off read less hold than the ECO
----------------------------------------

Two causes, both in the flow's timing sessions. Each was shown on the databases of
runs/top_signoff_6.

Clock gates held open. The kit's ICG cells give GCLK a ``combinational_fall`` arc under
the condition ``(ENA) + (!ENA * SE)`` beside the default arc that carries the rise.
OpenSTA lets a conditional arc whose condition holds under case analysis stand in for the
default arc, so under the shift SDC, where ``scan_en`` holds SE at 1, a gate passes falls
only. Under the shift SDC the SDC helper's mean clock arrival found 385 registers with a
rising clock; the others were left out of every check. The shift ECO round therefore
never saw the gated registers, and sign-off, which times them, read +6.8 ps at FF on
``scan_in[139]`` into ``u_recon.u_convert.fine_ones[3]``. The flow's unpacked Liberty now
takes that condition off (flow/common/liberty.py, commit 6648472); then all 5,708 have
their clock. ``check_clocked_registers`` (flow/top/corners.tcl) now stops a top session in
which a register sees no active clock edge. On the final database under the shift SDC with
the kit's Liberty it stops::

    Error: hold_list.tcl, 25 5323 of 5788 registers see no active clock edge, such as
    {a_lane_data[128]$_SDFF_PN0_/CLK} ...

and with the fixed Liberty it passes (``clocks: all 5788 registers see their active
clock edge``). Its first version, in commit 6648472, took either edge as a clock and passed
on both; commit c7d9c2e asks for the active edge. ``make lib-gate-case`` (in ``make
test``) runs the Liberty fix on two written cases.

Corners loaded together. The SDC's port budgets take the register nearest the mean clock
arrival at every corner loaded (``at_mean_arrival``). The ECO loaded SS and FF in one
session and so took another reference register than sign-off, which loads one corner a
session. On the final database and sign-off's extraction:

=============== ================= ================= ================= ==========
mode, corner    kit's Liberty,    kit's Liberty,    fixed Liberty,    sign-off
                SS and FF loaded  FF alone          FF alone
=============== ================= ================= ================= ==========
func, FF        +3.0 ps           +10.4 ps          +10.4 ps          +10.4 ps
shift, FF       +11.8 ps          +11.8 ps          +4.5 ps (1)       +6.8 ps
=============== ================= ================= ================= ==========

(1) The session took ``join_b_data[104]`` as the reference register where sign-off took
``u_recon.g_bank[0].u_sram.write_data[43]``; both lie within 0.01 ps of the mean midway
between early and late, and their early arrivals differ by 2.2 ps, which is the
difference. Which of two such registers the helper takes is not under the flow's control,
so the ECO's 10 ps margin can read about 2 ps less at sign-off.

The ECO now lists its hold endpoints from one session a corner (flow/top/hold_list.tcl),
the two corners side by side, and buffers the union. Rerun on the databases of
runs/top_signoff_6 with the fixed Liberty (scratch folders, not part of any build):

=========== ======================================= =======================================
round       endpoints listed (SS, FF)               after the round, FF
=========== ======================================= =======================================
func        5, 17; 17 in all, 28 buffers            +10.4 ps (as in runs/top_signoff_6)
shift       2, 4; 4 in all, 6 buffers               +10.4 ps
=========== ======================================= =======================================

The shift round's FF list held sign-off's two worst endpoints at sign-off's slacks
(``fine_ones[3]/SI`` +6.766 ps, ``result[20]/SI`` +8.887 ps) and the two reset removal
checks at -2.3 ps.

The extraction was checked as well: the flow's commands, with the cut layers' resistances
set to those of the kit's RC file, give sign-off's SPEF of the final top byte for byte
but for the date, and the timing on the flow's own ``eco_shift.spef`` equals the timing
on it to 0.1 ps in both modes at both corners. Extraction is no source of the differences
above.
