Full sign-off run on a newly started machine
============================================

``make signoff SIGNOFF_JOBS=8`` ran on a fresh clone of commit 898be81, whose
design, constraints and flow are those of commit 9ad9ffd, on a newly started
machine with an empty build folder. It was not a recording run
(``SIGNOFF_RECORD`` unset), so runs/signoff.csv did not change; the ``record``
check of each level compared the committed record and passed. All 18 steps
passed in 1 hour 33 minutes (the top's sign-off run took 53 of them)::

    signoff_run: tile-signoff       PASS   22m54s  (SIGNOFF PASS hvx_tile: 28 passed; not applicable:
                                                   frozen, macros, antenna, rebuilt, levels, faults)
    signoff_run: top-signoff        PASS   52m38s  (SIGNOFF PASS bolson_hvx: 30 passed; not applicable:
                                                   frozen, antenna, rebuilt, faults)
    signoff_run: flat-timing        PASS    1m37s
    signoff_run: port-skew          PASS    0m55s
    signoff_run: layouts-unchanged  PASS    0m06s
    signoff_run: PASS, all 18 steps in 1h33m

Every figure that sign-off gives came out as in the recorded run of commit
9ad9ffd (run record Tile windows): tile setup +2.98 ps and hold +5.24 ps,
63.4 mW; top setup +3.17 ps and hold +2.92 ps, 521.6 mW. Flat timing gave the
same worst paths (func, SS setup +1.20 ps ``act_t7[132]``, FF hold +1.69 ps
``flag_t1[10]``; flags SS setup +3.98 ps), and the check that no layout changed
after the sign-off runs began passed. The build therefore repeats on another
machine of the same kind at the pinned thread count.
