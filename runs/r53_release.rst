r53: the release bars on release 2.2
====================================

``signoff run signoff/cinclodes_tsdf.toml --release -j 8`` in r52's clone of
commit c3330dc, on the layout that r52 built, took 32 minutes and passed::

    PASS  mutants      2 of 2 items passed, 1831 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       12 of 12 items passed, 60 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS cinclodes_tsdf: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Nothing stands in ``signoff/pending``, so the release bars had no open item to
refuse. The goals include power (93.0 mW) and release 2.2's cell area (13,969.3
um², release 2.1's goal grown by the spares' 133.9 um²). The project scripts
were not run again here; r52 ran them on the same layout. The trials are not
part of the release and were signed off on their own (runs r50 and r51).
