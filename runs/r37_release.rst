r37: the release bars on release 2.0
====================================

``signoff run signoff/cinclodes_tsdf.toml --release -j 8`` in r36's clone of
commit c02c89b, on the layout that r36 built, took 50 minutes and passed::

    PASS  drc          3 of 3 items passed, 2832 s
    PASS  mutants      2 of 2 items passed, 2930 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       9 of 9 items passed, 53 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS cinclodes_tsdf: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Nothing stands in ``signoff/pending``, so the release bars had no open item to
refuse. The project scripts were not run again here; r36 ran them on the same
layout.
