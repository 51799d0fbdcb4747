#!/usr/bin/env python3
"""Cases of the clock-gate fix in flow/common/liberty.py.

tests/cases/icg_open_arc.lib must come out with its one open arc unconditional and the
gate's other arcs as they were; tests/cases/icg_no_open_arc.lib, whose gate has no such
arc, must stop the unpacking. Prints PASS or FAIL and exits 1 on a FAIL.
"""

import importlib.util
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
spec = importlib.util.spec_from_file_location("liberty", ROOT / "flow/common/liberty.py")
liberty = importlib.util.module_from_spec(spec)
spec.loader.exec_module(liberty)

failures = []
good = (ROOT / "tests/cases/icg_open_arc.lib").read_text()
fixed, count = liberty.open_clock_gates(good, "icg_open_arc.lib")
if count != 1:
    failures.append(f"icg_open_arc.lib: {count} arcs made unconditional, not 1")
if 'when : "(ENA) + (!ENA * SE)";' in fixed:
    failures.append("icg_open_arc.lib: the open arc keeps its condition")
if 'when : "(!ENA * !SE)";' not in fixed or fixed.count("timing_type : combinational_fall;") != 2:
    failures.append("icg_open_arc.lib: the gate's other arcs changed")
if len(good) - len(fixed) != len('        when : "(ENA) + (!ENA * SE)";\n'):
    failures.append("icg_open_arc.lib: more than the condition's line changed")

bad = (ROOT / "tests/cases/icg_no_open_arc.lib").read_text()
try:
    liberty.open_clock_gates(bad, "icg_no_open_arc.lib")
    failures.append("icg_no_open_arc.lib: unpacked without its open arc")
except SystemExit as stop:
    print(f"refused icg_no_open_arc.lib: {stop}")

for failure in failures:
    print(f"FAIL {failure}")
if failures:
    sys.exit(1)
print("PASS liberty gate cases")
