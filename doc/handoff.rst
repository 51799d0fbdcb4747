Gallarate-MME hand-off views
============================

``gmme_top`` goes to the accelerator's owner as a hard block of 399.978 x
449.820 um, which the owner places 64 times on the die. Inside it are 16
copies of the hardened tile ``gmme_tile`` (82.944 x 77.760 um) and two
``fakeram_256x128`` SRAMs. The owner gets the views of both levels. The top's
views serve to place, route and time the block, and the tile's serve flat
timing and any check that must look inside the top. ``make views`` copies or writes them
from the final databases into one folder per level, ``build/views/gmme_top``
and ``build/views/gmme_tile``, each with a manifest.

Top views
---------

.. list-table::
   :header-rows: 1

   * - file
     - content
     - how it is made
     - corner
   * - ``gmme_top.gds``
     - layout, with the tiles' GDS merged and the SRAM cells empty
     - copy of ``build/gmme_top/final.gds``
     - 
   * - ``gmme_top.lef``
     - abstract with the outline, signal pins on M4 and M5, VDD and VSS on M9,
       and M1 to M9 obstructed over the whole block
     - ``write_abstract_lef`` on the final database (``flow/top/views.tcl``)
     - 
   * - ``gmme_top_SS.lib``, ``gmme_top_TT.lib``, ``gmme_top_FF.lib``
     - timing model of the whole block
     - ``write_timing_model`` on the final database, one corner a session
       (``flow/top/views.tcl``)
     - SS, TT, FF
   * - ``gmme_top.v``
     - final netlist, filler cells included
     - copy of ``build/gmme_top/final.v``
     - 
   * - ``gmme_top.spef``
     - extracted parasitics of the top's own nets
     - copy of the SPEF of the routed top after its last ECO round (``build/gmme_top/eco_shift.spef``)
     - every corner
   * - ``gmme_top_func.sdc``, ``gmme_top_shift.sdc``
     - constraints of the functional and the scan shift mode, clocks
       propagated and port budgets tied to a named register (see Constraints)
     - ``flow/common/handoff_sdc.tcl`` from ``constraints`` on the final
       database and SPEF
     - SS, TT, FF
   * - ``MANIFEST.txt``
     - every file above with its size, checksum and origin, the database and
       the commit
     - ``scripts/views_manifest.py``
     - 

The SPEF is extracted from the routed database. The final stage adds only
fillers and redraws supply vias, so the signal nets and their parasitics are
the same in the final database. The kit has one set of extraction rules, so
one SPEF serves every corner. The GDS and the netlist both contain the
fillers.

The abstract obstructs every layer that the top draws on over its whole
outline. M1 to M7 carry its signals, and M8 and M9 its supply grid. The die
owner therefore routes nothing over the block and joins its supply on the M9
straps that the abstract gives as VDD and VSS pins.

Constraints
-----------

The SDCs in ``constraints`` serve the flow and sign-off. They source the
sign-off command's helper on the build machine, which propagates the clocks
only in a flow session and ties each port budget to the register whose clock
arrival is nearest the mean of all registers (``at_mean_arrival``). A die
owner's session has neither, so the views carry copies that need nothing else.
``flow/common/handoff_sdc.tcl`` writes them on the final database and SPEF in
one OpenROAD session with SS, TT and FF loaded. It drops the ``source`` line,
adds ``set_propagated_clock [all_clocks]`` after the clocks, and replaces
each helper call with the register that the helper picks in that session,
the one nearest the mean at all three corners together:

.. code-block:: tcl

   # SS 490.9 (+1.6), TT 395.5 (+0.5), FF 344.5 (-0.8)
   set core_outside [list -clock core_clk -reference_pin [get_pins {g_tile_reset[6].copy$_DFF_P_/CLK}]]

Every input and output delay of the group then counts from the clock edge at
that register's clock pin. The comment above each budget gives the mean
arrival of the clock's registers at each corner in ps and the reference's
offset from it: in release 1.4 ``core_clk`` is referred to the tile reset copy
above, ``cfg_clk`` to ``status_clear[0]`` (58.9 ps at SS), and the tile's
budgets to ``g_row[1].g_column[1].u_mac.shift_in[6]`` (240.4 ps at SS, +0.2).
A session on the top needs the SRAM's and the tile's Liberty, as for the
netlist. The lines are otherwise those of ``constraints``.

``make views-sdc-check`` reads each copy with ``sta`` alone, on the delivered
netlist and SPEF with the SS Liberty (``scripts/handoff_sdc_check.tcl``). A
copy must source nothing and call no helper, read without an error, give
every clock propagated, and give the worst setup and hold slack of the
project's SDC on the same layout within 1 ps. ``make views-sdc-check-case``
shows that it refuses the project's own SDCs, and runs in CI.

Tile views
----------

The tile's folder holds copies of the tile's own views in
``build/gmme_tile/views``, which ``make tile-views`` writes from the final
tile, as the Gallarate-MME integration notes describe under Tile views.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - how it is made
     - corner
   * - ``gmme_tile.gds``
     - layout
     - copy of ``build/gmme_tile/final.gds``
     - 
   * - ``gmme_tile.lef``
     - abstract, M1 to M5 obstructed and M6 open in the free bands
     - ``flow/tile/views.tcl``
     - 
   * - ``gmme_tile_SS.lib``, ``gmme_tile_TT.lib``, ``gmme_tile_FF.lib``
     - timing model
     - ``flow/tile/views.tcl``, one corner a session
     - SS, TT, FF
   * - ``gmme_tile.pins``
     - pins by edge, in order, with layer and offset
     - ``flow/tile/pin_order.py`` from the abstract
     - 
   * - ``gmme_tile.v``
     - final netlist, filler cells included
     - copy of ``build/gmme_tile/final.v``
     - 
   * - ``gmme_tile.spef``
     - extracted parasitics
     - ``flow/tile/views.tcl``
     - every corner
   * - ``gmme_tile_func.sdc``, ``gmme_tile_shift.sdc``
     - constraints of the two modes, written as the top's are
     - ``flow/common/handoff_sdc.tcl`` from ``constraints`` on the final
       database and SPEF
     - SS, TT, FF
   * - ``MANIFEST.txt``
     - as for the top
     - ``scripts/views_manifest.py``
     - 

For flat timing of the top, the top's netlist is linked with the tile's, and
the tile's SPEF is read once for each of the 16 instances with ``-path``.

The top's timing model
----------------------

Each corner is written in an OpenROAD session of its own, with only that
corner's kit Liberty, the tile's model at the same corner and the SRAM's one
typical view loaded. With several corners loaded, ``write_timing_model``
gives the fast model the slow corner's clock-to-output, which would hide hold
misses at the die. The session reads the final database, the top's SPEF and
the functional SDC without its ``set_driving_cell`` line, because the model
would otherwise count the driving cell of each clock port into every arc.
Both clocks are propagated through the built trees, so every arc counts from
the block's clock pins and includes the block's own insertion delay. At SS
release 1.4's model gives ``core_clk`` 447 to 560 ps from the pin to the registers
(rising edge, ``min_clock_tree_path`` and ``max_clock_tree_path``), of which
the tile's own tree is about 220 ps. That delay is why the setup values of the
``core_clk`` inputs are negative and their hold values are large (341 ps on
``a_first`` at SS for a rising input). The die's tree must deliver ``core_clk`` to the
block early by about that much, or the die must hold the data for it.

The edges at the pins are chosen as in the tile's model:

.. list-table::
   :header-rows: 1

   * - pins
     - transition for setup
     - transition for hold
   * - data inputs
     - 40 ps, stated as each pin's ``max_transition``
     - 0 ps
   * - ``core_clk``, ``cfg_clk``
     - 55 ps
     - 55 ps

Both levels write their models from an SDC without derates, so that the
timing arcs are nominal and take the derates of whoever places the block, once.
Setup and hold values without derates would be optimistic, so
``flow/top/views.tcl`` (like ``flow/tile/views.tcl``) puts the derates back and
takes every value again from the derated timing of the block alone. It launches each
input at its clock's edge at the pin, with no output delay and no
uncertainty, and counts only paths that end at that clock. Setup is then the
period less the slack, and hold the negated slack. At SS this moved the
values by +6.6 to +52.9 ps (2,364 of 2,366 checks). The two resets keep the
model's own, underated setup value, because their only check is a bound
(``set_max_delay -ignore_clock_latency``), which has no period to count
from. The session log lists them. The figures above were taken before the
derates left the arcs, on the top of runs/top_route_5.

Building the views
------------------

``make views`` builds both folders. It first brings the tile's views up to
date (the ``make tile-views`` targets), then builds the folders in a make of
its own, because ``flow/top.mk`` picks the tile's views when make starts. Any
database older than its inputs is rebuilt first, the top's layout included.
Each Liberty corner of the top takes 2 to 6 minutes on 4 threads, and the
abstract under a minute. The settings are:

.. list-table::
   :header-rows: 1

   * - variable
     - default
     - meaning
   * - ``VIEWS_DIR``
     - ``build/views``
     - output folder, which holds ``gmme_tile`` and ``gmme_top``, and the
       logs and intermediate files in ``logs`` and ``work``
   * - ``VIEWS_TILE_BUILD``
     - ``build/gmme_tile``
     - the tile's final database, GDS and netlist, and its views in
       ``views``
   * - ``VIEWS_TOP_BUILD``
     - ``build/gmme_top``
     - the top's final database, GDS and netlist
   * - ``VIEWS_TOP_SPEF``
     - the routed top's SPEF in ``VIEWS_TOP_BUILD``
     - the top's parasitics

A flow that is still running can replace the databases under ``build``. To
hand off a fixed state, we copy them first and point the variables at the
copies. The tile's copy needs ``final.odb``, ``final.gds``, ``final.v`` and
the ``views`` folder, the top's ``final.odb``, ``final.gds``, ``final.v`` and
``eco_shift.spef``. For example::

    make views VIEWS_DIR=/tmp/handoff \
        VIEWS_TILE_BUILD=/tmp/frozen/gmme_tile VIEWS_TOP_BUILD=/tmp/frozen/gmme_top

Content stamps in ``VIEWS_DIR/work`` hold the scripts, the constraints, the
settings and the source paths, so the views are rebuilt when any of those
change, and not when only their dates do.

Views of release 1.4
--------------------

The views of release 1.4 were built by ``make signoff`` at commit 1b1339c
(runs/top_signoff_11), which ends with ``make views`` and ``make views-sdc-check``. The
top's folder comes from ``build/gmme_top/final.odb`` (SHA-256 ``8f05fbf5...``), the
tile's from ``build/gmme_tile/final.odb`` (``79e0f8eb...``). Each ``MANIFEST.txt`` gives
the full checksums, and names the commit as ``1b1339c...-dirty``, because sign-off's
``--record`` had written ``runs/signoff.csv`` in the checkout by then.

Both levels are new layouts, so every view but the top's LEF differs from release 1.3's. The tile's
synthesis maps the scan-disarm RTL differently (25,082 cells against 25,024), and its
setup ECO swapped the threshold of 33 cells (``flow/tile/eco.tcl``, runs/tile_eco_1 and
runs/top_signoff_11). Its pins keep their edges, layers and order. 46 pins of the north
edge and their 46 partners on the south edge lie one 0.048 um step east or west of their
release 1.3 places, which ``make top-check`` (516 pin pairs in line across the channels)
and ``make tile-final-check`` (114 pairs) accept. The top's outline and pins are release
1.3's.

.. list-table::
   :header-rows: 1

   * - file
     - release 1.3
     - release 1.4
   * - ``gmme_tile.lef``
     - ``bc9a981e...``
     - ``155bc24a...``
   * - ``gmme_tile.v``
     - ``70cfaf4c...``
     - ``ae092c88...``
   * - ``gmme_tile.pins``
     - ``e1384b6e...``
     - ``808c0697...``
   * - ``gmme_tile_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``21949de6...``, ``0fb49e79...``, ``4fd10652...``
     - ``fba8eade...``, ``ccb13406...``, ``1c5cf644...``
   * - ``gmme_tile.gds``
     - ``ad1b3ad8...``
     - ``5f0e2585...``
   * - ``gmme_tile.spef``
     - ``f58035b9...``
     - ``32604e90...``
   * - ``gmme_tile_func.sdc``, ``gmme_tile_shift.sdc``
     - copies of ``constraints``
     - ``fb5ba59f...``, ``dc910599...``
   * - ``gmme_top.gds``
     - ``673580fa...``
     - ``1c73f23b...``
   * - ``gmme_top.lef``
     - ``644fd82b...``
     - ``644fd82b...``, the same
   * - ``gmme_top_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``dfa54d04...``, ``e7e9e3fe...``, ``8c1ff728...``
     - ``b37e282c...``, ``f3e80533...``, ``cc217ce2...``
   * - ``gmme_top_func.sdc``, ``gmme_top_shift.sdc``
     - copies of ``constraints``
     - ``9714fbe1...``, ``9966ec19...``

Release 1.3's folders (``8916842a...`` for its top's ``final.odb``) are rebuilt by
``make signoff`` at 2b78d02.

Manifest and checks
-------------------

Each folder's ``MANIFEST.txt`` gives the commit of the checkout when the
manifest is written (``git rev-parse HEAD``, marked ``-dirty`` when the
checkout has changes or new files), the final database with its SHA-256 and
date, and for every file its size in bytes, its SHA-256 and what it was made
from. A database built at an earlier commit therefore shows in its date, not
in the commit. ``scripts/views_manifest.py`` writes it only after these checks of
the folder pass:

.. list-table::
   :header-rows: 1

   * - check
     - passes when
   * - ``present``
     - every expected file is in the folder
   * - ``nonempty``
     - no file is empty
   * - ``unlisted``
     - the folder holds no other file
   * - ``copies``
     - every copied file still equals its source, which fails when a flow has
       replaced a database while the views were made
   * - ``liberty_corner``
     - each Liberty file names exactly its own corner (library
       ``NAME_CORNER``, one cell ``NAME``) at the kit's conditions for it:
       SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C
   * - ``liberty_pins``
     - each Liberty cell has the abstract's pins, with the same directions
   * - ``liberty_order``
     - every clock-to-output arc is faster at TT than at SS, and at FF than
       at TT

The last check catches a model written with several corners loaded.
``make views-check-case`` shows that the check refuses a bad tile folder
(``tests/cases/views_bad_tile.toml``, applied in memory): one file missing,
one empty, the TT model named for FF, a pin left out of the SS model, and the
FF model with the clock-to-output of SS.

Caveats
-------

The kit's ``fakeram_256x128`` has one typical Liberty view and no layout.
The top reads the typical view at every corner, with 10% derates in place of
5%, and its GDS holds an empty SRAM cell. Every figure that rests on the
SRAMs is therefore an estimate. These include the top's internal paths into
and out of the SRAMs at SS and FF, the power of the block, and DRC and LVS of
the die inside the SRAM outlines. No path between a port and an SRAM passes
through the model, so its arcs do not depend on the SRAM.

The top's timing model is valid for the functional mode only. Shift is timed
with ``gmme_top_shift.sdc`` on the netlist and SPEF.
