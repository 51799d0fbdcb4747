tile_signoff_3: the assertion flag under ```ifndef SYNTHESIS`` (failed, not kept)
==================================================================================

Why: the tile's shadow-bank assertion waits for a ``reset_seen`` flag (runs/rtl_freeze.rst).
Synthesis ignores the assertion and sweeps the flag, yet the flag alone changes ABC's
input: a fresh synthesis of the committed RTL gives a different, equivalent netlist
(cell mix moved by up to 200 cells a type), so ``make`` from this commit would rebuild
the tile and then the top. The trial put the flag and its use under
```ifndef SYNTHESIS`` and read the RTL in ``flow/tile/synth.tcl`` with ``SYNTHESIS``
defined.

What it gave: a fresh synthesis reproduced the netlist that the signed-off tile was built
from, byte for byte (SHA-256 ``8cbc1594...`` for both), and ``make tile-views`` on a copy of
the build then reran nothing. Variants without a switch were also synthesized, and each
changed the netlist: a module variable, a variable local to the check's block, a function
with a static variable (all ``8cafde89...``). A stateless concurrent assertion
(``!core_rst_n ##1 core_rst_n [*1:$] |-> ...``) kept the netlist, but Verilator 5.046
rejects ``[*1:$]`` and ``##[1:$]`` as unsupported, and signoff builds the benches with
Verilator.

``signoff run signoff/gmme_tile.toml --record`` on the signed-off tile with that RTL::

    FAIL  design       13 of 14 items passed, 51 s
            fail rtl/tool_switches: 2 places where one tool reads other code than another,
            assertions aside: rtl/gmme_tile.sv:255 `ifndef SYNTHESIS, rtl/gmme_tile.sv:265 `ifndef SYNTHESIS
    SIGNOFF FAIL gmme_tile (not signed off): 25 passed; failed: design; not applicable:
    frozen, macros, antenna, rebuilt, levels, goals, faults, record

Every other check passed as in tile_signoff_2 (setup +2.5 ps at SS, hold +7.0 ps at FF;
the 12 recorded figures are unchanged in ``runs/signoff.csv``).

Decision: the switch is taken out again, and the RTL is that of commit e058c76 (plain
flag register). The signed-off tile stays; it was built from the RTL of commit 62c1396,
whose netlist differs from the committed RTL's only by the flag, and the rtl check proves
the tile's final netlist equal to the committed RTL. A rebuild from the committed files
gives a new, equivalent tile; that stays open in ``signoff/pending``. Runs of the top on
this tile use ``make -o build/gmme_tile/synth.v``, which keeps make from remaking the
tile on account of its netlist.
