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

Changes waiting for a reason to be made:

.. list-table::
   :header-rows: 1

   * - change
     - reason
     - state
   * - ``gmme_tile``: the shadow-bank assertion waits for a ``reset_seen`` flag
     - the assertion fires from 12 of 32 random starts before reset reaches the tile
       (doc/verification.rst, section Random starts)
     - held back until the tile's next build, because a tile RTL edit reruns its flow
