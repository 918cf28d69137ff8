Flat timing tables
==================

``before/`` holds the per-port tables of the first flat timing run (run 013),
written by ``scripts/flat_timing.tcl``, with the bit tables that
``scripts/flat_budget.py`` reads (``make flat-rebudget``) and the budget
table that the run used. ``rebudget.csv`` is that script's output, from which
the slice budget was revised once. ``after/`` holds the tables of the flat
run on the layouts closed against the revised budget (``make flat-timing``),
and ``compare.csv`` the per-port slack before and after
(``make flat-compare``, ``scripts/flat_compare.py``).
