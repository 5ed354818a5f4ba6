=========================================
r14: the slice ECO with a slew margin
=========================================

Commit bf53b82 with one change in the slice's ECO stage, eight threads, from r13's routed and
extracted database. r13 left 30 pins over the 0.2 ns slew limit at SS after its ECO, because the
new buffers' wires were estimated before they were routed. This run gave the ECO's
``repair_design`` a 20% slew margin.

The repair found 544 slew misses instead of 124, inserted 508 buffers in 383 nets and routed 922
nets again, with 0 violations after the detailed route (29 minutes). Before routing the estimate
was +5.1 ps, as in r13. The finish stage's extraction then showed::

    worst slack max -83.7
    tns max -1004.5
    worst slack min 29.4

The run was stopped there, before its views were complete, and the flow keeps r13's ECO. The
cause was not diagnosed. The likely one is where the new buffers landed: cells placed before the
repair stay locked, and legalization moved a new buffer up to 13.1 um. A repair of slew alone,
with setup held, or a second round on r13's extraction, is the next trial.
