Runs
====

Each row is a run that decided something. WNS and TNS are setup slack at
the slow corner; hold, overflow and DRC are blank where the run did not
reach the stage that measures them.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
     - record
   * - r01
     - a6bc065
     - synthesis at R = 1 and 2
     - 
     - 
     - 
     - 
     - 
     - 106,130 and 111,864 cells
     - r01_trial_synthesis.rst
   * - r02
     - before a6bc065
     - detailed placement, R = 2
     - -759.9
     - -994,425
     - 
     - 
     - 
     - 
     - r02_first_placement.rst
   * - r03
     - 8687922
     - detailed placement, R = 1
     - -68.2
     - -920.1
     - 
     - 
     - 
     - 105,902 cells, die 343.98 x 171.99 um, 49.93%
     - r03_placement.rst
   * - r04
     - 2c9aaab
     - detailed placement, R = 1
     - -8.7
     - -329.1
     - 
     - 
     - 
     - 105,902 cells, die 343.98 x 171.99 um, 49.93%
     - r04_placement_repair.rst
   * - r05
     - after b86af62
     - detailed routing, first iteration, stopped
     - -292.5 (global routes)
     - -10,765 (global routes)
     - -95.6 after the tree
     - 0
     - 26,609 at 70% of the first iteration
     - 104,426 cells after the tree
     - r05_first_route.rst
   * - r06
     - d42c3ac, ad626a7
     - detailed routing, first iteration, twice
     - -258.3 (global routes)
     - -7,489 (global routes)
     - -64.7 func, -310.0 shift (global routes)
     - 0
     - 40,856 after the first iteration
     - 99,712 cells after the tree, die 332.64 x 166.32 um, 49.99%
     - r06_first_pass.rst
   * - r07
     - dc14a5a
     - first detailed iteration, final database, GDS, views, full sign-off
     - -79.0 (extracted)
     - -313.5 (sign-off, func SS)
     - -30.3 func, -161.4 shift output (sign-off)
     - 0
     - 33,369 after the first iteration; 1,824 LVS shorts
     - 99,652 cells, die 332.64 x 166.32 um
     - r07_first_pass_routed.rst
   * - r08
     - 1490bc8
     - detailed routing, second iteration, stopped
     - -184.9 (global routes)
     - 
     - -76.6 (global routes)
     - 0
     - 31,611 after the first iteration
     - die 332.64 x 166.32 um
     - r08_power_grid.rst
   * - r09
     - 216f367, ECO stage 56eacf8 and later
     - detailed routing to zero violations; ECO routing stopped
     - -48.6 (extracted, routed)
     - -589.5 (extracted, routed)
     - -56.2 (extracted, routed, before the ECO)
     - 0
     - 0 after seven iterations (54 min)
     - 94,706 cells after global routing, die 332.64 x 166.32 um
     - r09_routed.rst
   * - r10
     - 428183d
     - ECO routed, final database, views and full sign-off
     - -39.9 (sign-off)
     - -401.7 (sign-off)
     - -2.9 (sign-off, FF)
     - 0
     - 0 after the ECO's routing; DRC M4.S.2 192 and M4.W.5 26 in sampled windows
     - die 332.64 x 166.32 um, cell area 13,537 um2
     - r10_eco_signoff.rst
   * - r11
     - bdf6e6f (ECO on the routed database of r10)
     - ECO with sizing, final database, views and full sign-off (SIGNOFF OPEN)
     - +9.4 (sign-off)
     - 0 (sign-off)
     - -2.5 (sign-off, FF)
     - 0
     - 0 after the ECO's routing; DRC M4.S.2 192 and M4.W.5 26 in sampled windows
     - die 332.64 x 166.32 um, cell area 13,576 um2
     - r11_eco_sizing.rst
   * - r12
     - 8e4d14e (trials on the databases of r10 and r11)
     - clock tree stage and ECO up to the repaired database, no routing; RTL comparison by stage
     - +9.3 (ECO session, after the gate skew)
     - 0 (ECO session)
     - +12.0 (ECO session, after repair)
     - 
     - 
     - 860 hold buffers in the ECO
     - r12_trials.rst
   * - r13
     - 96d4a0b (clean checkout, empty build folder)
     - whole ``make signoff``: flow to GDS with the ECO, views, full sign-off (SIGNOFF FAIL on clock slew; rtl, slack, electrical open)
     - -2.1 (sign-off)
     - -2.1 (sign-off)
     - -4.4 (sign-off, FF)
     - 0
     - 0 after the ECO's routing; drc passes (0 judged markers)
     - die 332.64 x 166.32 um, cell area 13,590 um2
     - r13_closure.rst
   * - r14
     - 3eb46b1 (clean checkout, empty build folder)
     - stopped at global route (DPL-0036); its clock tree differed from run r13's on the same placed database
     - -62.0 (clock tree)
     - 
     - -3.6 (clock tree)
     - 
     - 
     - 
     - r14_release_attempt.rst
   * - r15
     - d6aba6c (clean checkout, empty build folder; version 1.0)
     - whole ``make signoff``: flow to GDS with the ECO, views, full sign-off (SIGNOFF OPEN: slack and rtl under their rows, 26 checks pass); scan shift simulation failed on its tracer's depth bound
     - +2.5 (sign-off)
     - 0 (sign-off)
     - -3.0 (sign-off, FF)
     - 0
     - 0 after the ECO's routing; drc passes (0 judged markers)
     - die 332.64 x 166.32 um, cell area 13,601 um2
     - r15_release.rst
   * - r16
     - 9885bb2 (clean checkout, empty build folder; version 1.1)
     - whole ``make signoff``: flow to GDS with the ECO, views, full sign-off (SIGNOFF OPEN: rtl under its 'tool:' row, 27 checks pass), every project check passes
     - +6.4 (sign-off)
     - 0 (sign-off)
     - +3.2 (sign-off, FF)
     - 0
     - 0 after the ECO's routing; drc passes (0 judged markers)
     - die 332.64 x 166.32 um, cell area 13,600.9 um2
     - r16_release.rst
   * - r17
     - ec471b9 (on run r16's global routes)
     - detailed routing on doubled gcells, to zero violations
     - 
     - 
     - 
     - 
     - 0 after 7 iterations; peak 21.1 GB against 38.1 GB
     - 
     - r17_route_memory.rst
   * - r18
     - b101d31 (on run r16's final database)
     - hand-off IR on the workload's activity and at the default activity; grid change tried on a copy
     - 
     - 
     - 
     - 
     - 
     - VDD 1.57% (workload), 2.05% (default); 1.17% and 1.82% with the new grid
     - r18_handoff_ir.rst
   * - r19
     - ebe1e32 (on run r16's routed databases)
     - ECO repair and routed hold repair, without detailed routing
     - +11.0 (ECO repair)
     - 0 (ECO repair)
     - +14.0 (ECO repair, margin 14); +8.1 at FF after the routed repair on r16's routed database
     - 
     - 
     - 1,848 hold buffers (1,141 in r16)
     - r19_hold_margin.rst
   * - r20
     - 14af73c (on run r16's databases)
     - sign-off's RTL comparison alone on placed, clock tree and final databases and trial copies
     - 
     - 
     - 
     - 
     - 
     - 
     - r20_rtl_comparison.rst
   * - r21
     - 4e9e493
     - detailed placement at R = 2
     - -3.9 (placement)
     - -18.3 (placement)
     - 
     - 
     - 
     - 92,645 cells after synthesis, 94,043 placed
     - r21_timing_r2.rst
   * - r22
     - 388ef99 with the scan stage of 0689885 (RTL as of 3fff9ec, version 2.0 freeze)
     - detailed routing at R = 2 (24.3 GB, 60.3 min)
     - -9.9 (placement), -108.0 (clock tree), -143.0 (global routes)
     - -58.9 (placement)
     - -66.3 (global routes)
     - 0
     - 0 after detailed routing
     - 97,547 cells after synthesis, 99,596 placed; die 342.36 x 171.18 um
     - r22_freeze_placement.rst
   * - r23
     - fbeeac0
     - clock tree, stopped: a trial of its ECO on run r22's routed database left -80.2 ps
     - -108.0 (clock tree)
     - 
     - 
     - 
     - 
     - same as r22
     - r24_release.rst
   * - r24
     - 12ef4be (release run of version 2.0)
     - sign-off: SIGNOFF FAIL, slack and electrical failed, rtl open
     - -18.1
     - -84.4
     - +9.2 at FF
     - 0
     - 0 after the ECO's routing
     - 97,547 cells after synthesis; cell area 15,526 um2
     - r24_release.rst
   * - r25
     - e66e63d
     - global route, stopped: the commit still listed the slack and electrical rows, under which a sign-off run of the fix stage's database found nothing failing
     - 
     - 
     - 
     - 
     - 
     - same as r24
     - r26_release.rst
   * - r26
     - 041db18 (release run of version 2.0, tag v2.0)
     - sign-off: SIGNOFF OPEN, with only the RTL comparison open under its 'tool:' row
     - +9.7
     - 0
     - +8.1 at FF
     - 0
     - 0 after the fix stage's routing
     - 97,547 cells after synthesis; cell area 15,527 um2
     - r26_release.rst
   * - r27
     - f3da818, then 0699960 from the fix stage in the same build folder (release attempt of version 2.1, not released)
     - sign-off: SIGNOFF FAIL on clock slew at one pin (73.3 ps at TT against 60); the RTL comparison passes, alone on the placed and clock tree databases too
     - +10.9
     - 0
     - +7.2 at FF
     - 0
     - 0 after the fix stage's routing
     - 96,801 cells after synthesis; die 341.82 x 170.91 um; cell area 15,557 um2
     - r27_release.rst
   * - r28
     - db03dff through placement, then b591de5 from the clock tree stage in the same build folder (release attempt of version 2.1, not released)
     - sign-off: SIGNOFF FAIL on the RTL comparison (20 of 17,016 registers, behind the unpaired ``u_runs.stage_total[0][0]``); clocks passes
     - +11.4
     - 0
     - +8.9 at FF
     - 0
     - 0 after the fix stage's routing
     - 97,469 cells after synthesis; die 342.36 x 171.18 um; cell area 15,494 um2
     - r28_release.rst
