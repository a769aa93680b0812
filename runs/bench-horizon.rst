Testbench on the whole RTL: the search start behind the current time
=====================================================================

The first sign-off bench run with every run passing in simulation save one
failed in ``+test=horizon``, where ``mpcp_time`` advances 32 TQ a cycle::

  fail run/test=horizon: BENCH FAIL, after: [7512000] ERROR model: grant for
  llid 14 (50G-either, arrival ffff8839, length 57) lies before the report
  time ffff8040 plus the lead

The grant started at the end of the previous grant of its channel, 7 TQ before
the report time plus LEAD. The start candidates are built from pointers and a
base that are a few cycles old; the specification allows stale pointers as
lower bounds, but never a start below the current time plus LEAD. The unit
bench then showed 772 of 960 grants below that bound at 32 and 64 TQ a cycle
(worst 256 TQ).

Fix: a base registered at the search's first read masks every quantum below it
at the rotation stage. The unit bench then had none below the bound and the
exact earliest fit in 960 of 960 comparisons, and the sign-off bench passed all
nine runs::

  PASS  bench        14 of 14 items passed, 24 s
  figures: bench_grant_interval_cycles=4 bench_grant_latency_cycles=13 bench_sweep_cycles=147

(7 lanes; 8 lanes give 128 windows per sweep.) Synthesis of the timeline at 7
lanes grew from 53,027 to 55,106 cells.
