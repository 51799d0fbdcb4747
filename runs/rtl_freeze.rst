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

   * - ``gmme_ingress``: a tag mismatch between two block starts with the same ``blk``
       discards both beats (``start_clash`` pops both skid-buffer heads)
     - the top bench's ``tag_starts`` run, whose pass 0 of block 1 is one beat on A
       (``first`` and ``last`` set) against three on B: both streams stopped for good at
       ``tag_mismatch`` and the watchdog ended the run (60,000 cycles, 512 results)
     - made; the top is laid out again (runs/top_signoff_11)
   * - ``gmme_collector``, ``gmme_egress``, ``gmme_recon``, ``gmme_tile``: ``scan_en``
       clears ``reset_seen`` and disarms the assertion until a reset after the shift
     - the same run with ``+scan_shift``: the collector's assertion failed about 20 shift
       cycles in, since in RTL ``scan_en`` opens every clock gate while the chains exist
       only in the netlist
     - made; the flag drives nothing, but the tile's synthesis maps differently with it
       (25,082 cells against 25,024), so the tile is laid out again (runs/top_signoff_11)

Each change leaves a different synthesis of the tile, because ABC maps the same logic
differently once the RTL around an unused flag changes. Both the reset_seen change and
the scan change did so, and the tile of release 1.4 is built from the current RTL.
