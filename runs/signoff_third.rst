Third whole sign-off run
========================

Run: ``signoff run signoff/wve.toml --out build/signoff/full3`` on commit
dcd0df3, 65 minutes: the layout of commit 3d922fd, the RTL frozen at commit
45848c2, the testbench of commit c7d01cf and an empty pending list. It
compared its figures with ``runs/signoff.csv`` from the second run. Excerpts
of the report are in ``signoff_third_excerpt.txt``.

Verdict: SIGNOFF PASS, 30 checks passed, 4 not applicable (frozen, rebuilt,
levels, faults). This is the signed-off base revision.

The layout figures are those of the second run (``signoff_second.rst``):
setup +0.279 ns at the slow corner, hold +0.159 ns at the fast corner, shift
setup +6.647 ns, no slew or antenna violation, 0 router violations, 0 DRC
markers, LVS pass, static drop 2.45%. With the testbench of commit c7d01cf
every mutant is caught (30 of 30, and 20 of 20 in control logic), against
29 and 18 in the second run, and coverage stays at 98.9% of lines and
98.2% of branches. The gate-level runs pass on that testbench too.

Not run by the sign-off command: the designed clock trunk (the layout has
the tree builder's own tree, ``clock_tree_trial.rst``), the respin and its
frozen-layout checks. Figures that rest on the SRAMs' typical-only views are
estimates.
