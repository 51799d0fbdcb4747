RTL freeze
==========

The RTL is frozen as of commit 62c1396, the last commit that changes ``rtl/``. From
here on an RTL change needs a reason from a report, a review or a failing test, and is
recorded here with that reason.

At freeze both benches pass bit-exact (11 top runs, 12 tile runs), coverage is 100% of
lines and branches in the tile and 95.6% of lines and 98.9% of branches in the top
(``signoff --only coverage``, which CI now runs at both levels), and the mutant scores
are 30/30 and 20/20 in the tile and 29/30 and 19/20 in the top.

The tile's modules and the package have not changed since the routed tile was
synthesized (commit 120fe86 holds the same tile RTL), and a fresh synthesis of the frozen
tile gives the same netlist, instance for instance. Equivalence between the tile's final
netlist and the frozen RTL passed in tile_signoff_1.

Changes made after freeze:

.. list-table::
   :header-rows: 1

   * - change
     - reason
     - state
   * - ``gmme_tile``: the shadow-bank assertion waits for a ``reset_seen`` flag, set by
       the first reset; the flag serves the assertion alone
     - the assertion fired from 12 of 32 random starts in the tile's bench before reset
       reached the tile (doc/verification.rst, section Random starts), and in every one of
       the top's 22 gate-level runs from random starts and all ones (runs/top_signoff_1,
       gatesim)
     - made; the routed tile is kept, since the flag drives nothing. ``signoff run
       signoff/gmme_tile.toml`` on the same tile with the new RTL passes again, its
       rtl check (final netlist against the RTL, by proof) included (runs/tile_signoff_2)

A fresh synthesis of the changed tile RTL gives a different but equivalent netlist (ABC
maps it differently), so a rebuild of the tile from this commit gives a new tile; the
signed-off tile was built from commit 62c1396's RTL.
