Release 1.1's functional ECO
============================

These files are release 1.1's change to release 1.0's routed top: the RTL
patch of the round-trip delay's valid bit (``rtl.patch``), the ECO's layout
scripts (``flow/iqf_top/eco_*.tcl``), its make rules (``mk/eco.mk``, and
``tools/release_1_1/eco.mk`` for the programs' own commands), the generator of
the patched design description (``scripts/eco_design.py``) and its sign-off
configurations (``signoff/iqf_top_eco*.toml``). Each file is as it stood at
commit 99fa3d1, at its path there without the ``eco/release_1_1/`` prefix.

The RTL has carried the change since release 1.2, and the current layout is
built from that RTL, so nothing here is part of the build or of CI. The ECO runs
in a checkout of 99fa3d1, where ``make signoff`` rebuilds release 1.0, applies
the ECO to its top and signs off both tops. The bench patch of the same
release, ``eco/bench.patch``, is still applied to the bench copy in every
build.
