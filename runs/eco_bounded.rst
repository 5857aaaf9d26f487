.. ============================================================================
.. eco_bounded.rst : the causes of the ECO trial's buffers, and the bounded stage
.. ============================================================================

==========================
Bounded ECO Stage (1.1)
==========================

1 Why
=====

The ECO stage's only run on release 1.0 (``eco_trial.rst``) added 2,576
hold buffers for 123 endpoints under its 15 ps margin, for a hold target
that the layout already met. Two causes stood open: the margin itself and
the hold repair's own padding of endpoints that meet the margin narrowly.
This record separates them and gives the runs of the bounded stage
(``flow/tomcod_csi/eco.tcl``, integration notes, section "ECO Stage").

All runs read the sign-off parasitics of SS and FF of the database's own
sign-off run. The probes (``make eco-probe``) run the stage's hold repair
alone and route nothing; each took under a minute.

2 The two causes
================

Each probe repaired hold with one setting on the routed database. Margin
is the hold slack that the repair aims for; padding on is the repair's
default, padding off keeps nothing in hand at endpoints that already meet
the margin. Endpoints are those that the repair found under its margin.

========================  ========  =======  ==========  ============  =======  ============
Database                  Margin    Padding  Endpoints   Buffers       Resized  Per endpoint
========================  ========  =======  ==========  ============  =======  ============
Release 1.0 (951261f)     15 ps     on       118         2,575         58       21.8
Release 1.0 (951261f)     15 ps     off      118         120           2        1.0
Release 1.1 (run grt40)   15 ps     on       183         2,655         345      14.5
Release 1.1 (run grt40)   15 ps     off      183         177           19       1.0
Release 1.1 (run grt40)   0 ps      on       0           18            7        n/a
========================  ========  =======  ==========  ============  =======  ============

So at a 15 ps margin the margin alone costs about one delay cell per
endpoint under it (177 buffers for 183 endpoints), and the padding the
rest: 2,478 of 2,655 buffers (93%) on release 1.1, 2,455 of 2,575 on
release 1.0. At a 0 ps margin the padding still adds 18 buffers. The
release 1.0 probes used commit 76ffd77's stage on a copy of the release
1.0 build; those of release 1.1 the stage of commit c468579 on run grt40's
database, whose DEF is the release 1.1 layout's (``release_1_1.rst``).

3 The bounded stage
===================

The stage now takes its endpoints from a sign-off report: ``make eco`` runs
``flow/eco_endpoints.py`` on the sign-off run's per-endpoint slack tables
and the stage repairs only when that list holds an endpoint. Hold repair
takes on only the endpoints under the target and aims them the reserve
(3 ps) past it, with padding off; setup repair, with nothing listed in any
run here, would take on every endpoint under the target plus its 7 ps
reserve. The stage stops on a listed endpoint of mode shift, since it
times the func SDC alone.

3.1 No change on a passing database
-----------------------------------

With the default targets (0 ps, sign-off's own bar) the list of run
grt40's sign-off was empty, and the stage changed nothing::

    eco_endpoints: 6 tables, 0 setup and 0 hold endpoints under the targets (0 / 0 ps)
    eco: sign-off lists no endpoint under the targets; nothing is changed

``6_1_eco.def``, ``.gds`` and ``.v`` are byte-identical to ``6_final``'s
(DEF md5 5ea01be5). The same run on the release 1.0 database gave a DEF
and GDS byte-identical to its ``6_final`` (DEF md5 472d3a3c).

3.2 Trial target
----------------

A trial target, not a requirement: hold 13 ps in mode func (``make eco
ECO_HOLD_TARGET=13 ECO_MODES=func``), which 15 endpoints of run grt40's
sign-off miss (its worst, +8.3 ps, at FF). The first version of the stage
aimed every endpoint at target plus reserve (16 ps): it found 441
endpoints under that and added 426 buffers, 15 of them in front of a
listed endpoint and 411 elsewhere, which is the reserve spent on endpoints
that met the target. The reserve is now aimed past the target only at the
endpoints under it (commits 44f5040 and 9b243d7). That run gave::

    eco: targets setup 0 ps and hold 13 ps, margins 7 and 16 ps, padding off
    eco: build/tomcod_csi/eco_endpoints.tsv lists 0 setup and 15 hold endpoints
    [INFO RSZ-0046] Found 16 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 17 hold buffers.
    eco: 17 cells added, 1 resized, 0 removed
    eco: 15 of 17 added cells stand in front of a listed endpoint; 2 elsewhere
    [INFO DRT-0199]   Number of violations = 0.

Each listed endpoint took one cell (HB1xp67_ASAP7_75t_R), 1.0 a repaired
endpoint, and rose from 8.3 to 13.0 ps to 20.5 to 29.7 ps in the stage's
timing; the stage's slack before the repair was within 0.06 ps of
sign-off's. The two other cells went to the one endpoint that the stage
saw under 13 ps and sign-off did not list. The change list and the
endpoint table are the stage's ``reports/6_1_eco_changes.tsv`` and
``reports/6_1_eco_endpoints.tsv``.

``signoff run signoff/tomcod_csi.toml -j 4 -D layout=6_1_eco --only
placement,routing,slack,electrical,clocks --out build/signoff_eco11`` on
the trial's layout gave::

    PASS  placement    4 of 4 items passed, 39 s
    PASS  electrical   13 of 13 items passed, 480 s
    PASS  slack        36 of 36 items passed, 481 s
    PASS  routing      6 of 6 items passed, 621 s
    PASS  clocks       13 of 13 items passed, 973 s
    SIGNOFF PARTIAL tomcod_csi (not signed off): 5 passed; not run: ...

Its figures against those of the release 1.1 layout:

===============================  ===============  ===============
Figure                           Release 1.1      ECO trial
===============================  ===============  ===============
Setup slack, func SS             +41.3 ps         +41.3 ps
Hold slack, func FF              +8.3 ps          +13.3 ps
Hold slack, worst (shift FF)     +1.8 ps          +3.0 ps
Placed cells                     105,800          105,817
Cell area                        14,470.6 um2     14,471.6 um2
Router violations                0                0
Clock skew, sign-off             63.2 ps          63.2 ps
===============================  ===============  ===============

The trial target was met in func: the worst func hold at FF rose from
+8.3 ps to +13.3 ps. The worst hold of the layout, +1.8 ps on an input
path in shift, was not listed, since the trial read func alone, and it
moved to +3.0 ps with the new cells' load. Release 1.1 keeps the layout
without the ECO, which it does not need.
