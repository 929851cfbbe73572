r43: the release bars on release 2.1
====================================

``signoff run signoff/cinclodes_tsdf.toml --release -j 8`` in r42's clone of
commit 3455ce1, on the layout that r42 built, took 46 minutes and passed::

    PASS  mutants      2 of 2 items passed, 2656 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       9 of 9 items passed, 96 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS cinclodes_tsdf: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Nothing stands in ``signoff/pending``, so the release bars had no open item to
refuse. The goals include release 2.1's power (93.0 mW) and cell area (below
13,835.5 um²). The project scripts were not run again here; r42 ran them on the
same layout.
