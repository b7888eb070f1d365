T19: the top's routed base on the mended RTL, and its first ECO round
====================================================================

T19 takes T18's global route (the RTL of run P13, placed and routed on P13's routed base views) through detailed routing again, now with the flow's antenna repair after detailed routing skipped (``SKIP_ANTENNA_REPAIR_POST_DRT`` in ``make top-route``) and at 12 threads (``TOP_ROUTE_CORES``). In T18 that repair had put in 323 diodes, the legaliser had moved cells for them, and the full detailed route that followed stood at 32 violations after 20 iterations of 8 to 15 minutes. Diodes now come from the slow ECO round, placed with every other cell held (``edit_antennas``), so that only their nets are routed again.

Detailed route
--------------

The route reached zero violations in 1 h 48 min at 12 threads (T18: 2 h 29 min at seven threads beside other runs). It gave the same result as T18's first route: 57,948 violations after the first iteration, 3,663,341 um of wire and 322,645 vias. ``check_antennas`` then found 176 nets over the ratio, as in T18.

The flow's final report on the routed base (``6_finish.rpt``, the flow's constraints, slow corner, its own parasitics) read:

- setup -0.12 ns, TNS -0.69 ns;
- 19 pins over their slew limit and 33 over their capacitance limit.

``signoff run --only parasitics`` on the base, with P13's final partition views, extracted every net: ``flow/scripts/extraction_gaps.py`` listed no net to route again. With those parasitics, the slow round's session read setup -0.588 ns (TNS -28.30 ns) and hold +0.008 ns under the functional constraints at the slow corner.

First ECO round (``eco_slow``)
------------------------------

The round swapped in the partition's final abstract (4 instances) and held the 321 port nets as routed. Its edits then:

- put 42 lockup latches where the spine's four chains change between the control clock's branch and clk's own tree;
- held 1,601 nets over 100 fF with their 5,331 cells as routed.

``repair_timing -setup`` found 248 endpoints and stopped at once with ``EST-0104`` (inconsistent parasitics state). Two trial rounds on the same input, at six threads each, found the cause: the lockup-latch edit. That edit creates its latches, ties and nets directly in the database, after the round has estimated and read its parasitics.

- With the held nets alone (``ECO_EDITS=keep``), the round passed into setup repair. Repair sized 112 cells and swapped pins on 38. TNS went from -28.30 to -5.74 ns, but the worst endpoint stayed at -0.588 ns: the output merge's ``return_data[4]`` register (``RSZ-0062``).
- Hold repair then put in 2 buffers: hold +0.073 ns at the slow corner.
- Legalisation moved 10 of the 88 resized cells over 10 um, the farthest 69.5 um.
- That trial was still in detailed routing when it was stopped to land. A second trial with no edits also passed into repair, and it was stopped there.

A third trial estimated the parasitics after the edits instead of before them. It stopped with ``EST-0005``: the latches' new nets have no global route while the incremental route is open.

The mend is not written. The lockup latches need a global route for their nets before the estimates, or must go in a round that repairs nothing.

The picture of the routed base (Metal4 to TopMetal2, ``make top-image TOP_VIEWS_VARIANT=base``) is ``t19_top_route.png``.

No top round has finished. So the current RTL's top still has none of these: a database after its rounds, a GDS, a ``signoff run``, hand-off views or port-clock figures.
