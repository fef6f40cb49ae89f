Sign-off run 3: layout run 12 at the frozen limits
==================================================

The frozen limits of commit 8e12c9c name the response latency by the figure
that the bench prints (``bench_response_latency``, at most 6), add the goal
``die_area_um2`` (at most 15,842) and set ``cells = 64000``. The flow of
layout run 12 was rebuilt from an empty build folder on a new machine and
judged by ``signoff run signoff/orpine_sf.toml -j 6``. It took 30 minutes,
beside other runs, and ended in SIGNOFF PASS: 29 checks passed, and frozen,
antenna, rebuilt, levels and faults were not applicable.

The goals check judged all four goals, as report.json shows::

    bench_snoops_per_cycle    pass   4 (at least 4)
    bench_forwards_per_cycle  pass   1 (at least 1)
    bench_response_latency    pass   5 (at most 6)
    die_area_um2              pass   15842 (at most 15842)

The size check read 29,865 of the 64,000 cells planned. Every other figure
equals signoff-2's (setup +41.5 ps at SS, hold +11.1 ps at FF, 31.7 mW,
1.45% and 1.50% static drop), so the rebuilt layout is the same. The record
check compared 18 figures with ``runs/signoff.csv`` and passed.
