.. ===========================================================================
.. runs.rst
.. Table of the flow runs of heze_sqm
.. ===========================================================================

====
Runs
====

1 Runs
======

Every run that decided something is listed below, with its record. Slack is
in ns with 5% OCV and the uncertainties of the specification, and a
positive WNS is the worst slack. Up to run 11 it is taken at ss_100C_1v60
on wires estimated from placement with ideal clocks, and overflow is in
tracks from a global route of the placement outside the flow. From run 12
on the layouts are routed, setup is extracted at ss_100C_1v60 and hold at
ff_n40C_1v95, both with the clock tree, and overflow is that of the flow's
own global route over the real tracks. Up to run 22 the flow's final slack
comes from the router's own extraction, and from run 23 on from the open
extractor, as sign-off extracts. Area is that of all cells and the
SRAMs, in um2, without filler cells.

Runs 38 on, marked 12, are of the twelve-channel level ``heze_sqm12`` on the
updated kit. Its trial trees (runs 39 to 43) stop at the clock-tree stage,
where setup and hold are taken at ss_100C_1v60 on wires estimated with the
scaled layer RC, after the tree's repair. Its routed runs are extracted with
the scaled rules, setup at ss_100C_1v60 and hold at ff_n40C_1v95.

Runs 72 on are of release 2.1, which adds the stage clock gates of the
specification, section 15.9, to ``heze_sqm12``. Run 72 rebuilt release
2.0's layout for its power by unit, and runs 77 to 79 were built in folders
of their own beside the working layout.

.. table:: Runs

   ===  ===============================  ==========================  ======  =========  =====  ========  =====  =========
   Run  Record                           Stage reached               WNS     TNS        Hold   Overflow  DRC    Area
   ===  ===============================  ==========================  ======  =========  =====  ========  =====  =========
   1    ``r01_channel_count.rst``        synthesis, 12 channels      --      --         --     --        --     4,514,092
   2    ``r02_unit_regions.rst``         placement, free             -1.90   -173.7     0.33   --        --     4,849,997
   3    ``r02_unit_regions.rst``         placement, regions          -31.17  -111,961   0.58   --        --     5,062,046
   4    ``r02_unit_regions.rst``         regions, repair             -6.54   -1,250.1   0.06   --        --     4,842,192
   5    ``r02_unit_regions.rst``         regions steer, repair       -0.34   -1.22      0.18   --        --     4,784,726
   6    ``r02_unit_regions.rst``         free, repair                0.00    0.00       0.41   --        --     4,750,792
   7    ``r03_bus_routing.rst``          regions steer, repair       -0.44   -10.19     0.23   151,026   --     4,775,695
   8    ``r03_bus_routing.rst``          9 channels                  0.00    0.00       0.18   66,852    --     3,596,804
   9    ``r03_bus_routing.rst``          north strip by buses        -1.05   -1.27      0.19   27,139    --     3,583,822
   10   ``r03_bus_routing.rst``          west column by buses        0.41    0.00       0.24   13,487    --     3,609,881
   11   ``r04_repair_order.rst``         repair order                0.58    0.00       0.23   7,765     --     3,585,690
   12   ``r05_scan_first_route.rst``     routed, builder's tree      -0.94   -7.35      0.08   0         0      3,826,312
   13   ``r06_clock_trunk.rst``          clock tree trials           --      --         --     --        --     --
   14   ``r06_clock_trunk.rst``          routed, trunk, new RTL      0.14    0.00       0.10   0         0      --
   15   ``r06_clock_trunk.rst``          routed, rib repeater        0.13    0.00       0.09   0         0      3,782,484
   16   ``r06_clock_trunk.rst``          routed, second rib driver   0.15    0.00       0.11   0         0      3,787,926
   17   ``r07_signoff_readiness.rst``    build folder, sign-off      0.15    0.00       0.11   0         0      3,787,926
   18   ``r07_signoff_readiness.rst``    test inputs freed           0.02    0.00       0.10   0         0      --
   19   ``r07_signoff_readiness.rst``    SRAM clock twin buffers     -0.13   -0.28      0.10   0         0      --
   20   ``r07_signoff_readiness.rst``    segment buffers, kit rules  -0.01   -0.01      0.09   0         0      3,784,303
   21   ``r08_signoff.rst``              whole sign-off of run 20    0.12    0.00       0.09   0         0      3,784,303
   22   ``r09_closure.rst``              clock tree trials           --      --         --     --        --     --
   23   ``r09_closure.rst``              clones, open extraction     -0.19   -0.85      0.09   0         0      3,775,770
   24   ``r09_closure.rst``              stream stage region         -1.55   -26.65     0.07   0         0      3,795,042
   25   ``r09_closure.rst``              region dropped, window      0.29    0.00       0.07   0         0      3,788,342
   26   ``r09_closure.rst``              trims of run 25             --      --         --     --        --     --
   27   ``r09_closure.rst``              target before latest        -0.22   -3.59      0.08   0         0      3,780,893
   28   ``r09_closure.rst``              clones at 320 sinks         -0.13   -1.30      0.09   0         0      3,789,847
   29   ``r09_closure.rst``              run 25 and clock trim       0.21    0.00       0.07   0         0      3,788,150
   30   ``r09_closure.rst``              slew by buffers             -0.01   -0.01      0.07   0         0      --
   31   ``r09_closure.rst``              slew by sizing, frozen      0.21    0.00       0.07   0         0      3,788,141
   32   ``r11_eco.rst``                  kit-update ECO of run 31    0.13    0.00       0.06   0         0      3,798,084
   33   ``r10_signoff.rst``              whole sign-off of run 31    0.22    0.00       0.07   0         0      3,788,141
   34   ``r11_eco.rst``                  preview of run 31, update   0.01    0.00       0.07   --        --     --
   35   ``r11_eco.rst``                  whole sign-off of run 32    0.13    0.00       0.05   0         0      3,798,084
   36   ``r12_release.rst``              release run of run 31       0.22    0.00       0.07   0         0      3,788,141
   37   ``r12_release.rst``              release run of run 32       0.13    0.00       0.05   0         0      3,798,084
   38   ``r13_derivative_trial.rst``     heze_sqm12 synthesis        --      --         --     --        --     4,515,892
   39   ``r13_derivative_trial.rst``     12: trial tree, builder     +0.52   --         0.10   --        --     --
   40   ``r13_derivative_trial.rst``     12: wider clusters          +0.41   --         0.10   --        --     --
   41   ``r13_derivative_trial.rst``     12: own leaf level          -0.37   --         0.10   --        --     --
   42   ``r13_derivative_trial.rst``     12: gates at registers      +0.45   --         0.10   --        --     --
   43   ``r13_derivative_trial.rst``     12: branch buffers          +0.53   --         0.10   --        --     --
   44   ``r14_derivative_pass.rst``      12: first routed pass       -2.775  --         -0.02  0         0      --
   45   ``r14_derivative_pass.rst``      12: spine repeater          --      --         --     0         0      --
   46   ``r14_derivative_pass.rst``      12: trim fix                -2.775  --         0.06   0         0      --
   47   ``r14_derivative_pass.rst``      12: segment twins           -4.188  -166.59    0.10   0         0      5,016,698
   48   ``r15_derivative_signoff.rst``   12: sign-off of run 47      -4.185  -166.3     0.10   0         0      4,943,472
   49   ``r15_derivative_signoff.rst``   12: clusters of 16          -3.069  --         0.07   0         0      --
   50   ``r17_read_stages.rst``          12: read stages, release    -0.797  --         0.09   0         0      5,021,119
   51   ``r17_read_stages.rst``          12: registers, repeaters    -0.062  -0.064     0.05   0         0      5,026,620
   52   ``r17_read_stages.rst``          12: repeaters don't-touch   --      --         --     --        --     --
   53   ``r17_read_stages.rst``          12: no buffer removal       --      --         --     --        --     --
   54   ``r17_read_stages.rst``          12: record bus registered   +0.187  0.00       0.09   0         0      5,058,013
   55   ``r16_prediction.rst``           12: run 51, heavier wires   +0.489  0.00       0.10   0         0      5,069,095
   56   ``r18_closure.rst``              12: run 54, heavier wires   -0.141  --         0.09   0         0      5,067,432
   57   ``r18_closure.rst``              12: tree A, run 47's place  -1.294  --         0.09   0         0      --
   58   ``r18_closure.rst``              12: tree B                  -1.035  --         0.09   0         0      --
   59   ``r18_closure.rst``              12: tree C                  -1.196  --         0.09   0         0      --
   60   ``r18_closure.rst``              12: tree D                  -1.473  --         0.06   0         0      --
   61   ``r18_closure.rst``              12: tree E                  -1.473  --         0.06   0         0      --
   62   ``r18_closure.rst``              12: reset legs, stopped     --      --         --     --        --     --
   63   ``r18_closure.rst``              12: closed layout           +0.444  0.00       0.05   0         0      5,128,984
   64   ``r18_closure.rst``              12: sign-off of run 63      +0.444  0.00       0.05   0         0      5,128,984
   65   ``r19_release2.rst``             12: release run of run 63   +0.444  0.00       0.05   0         0      5,128,984
   66   ``r19_release2.rst``             release run, rebuilt 31     0.22    0.00       0.07   0         0      3,788,141
   67   ``r19_release2.rst``             release run, rebuilt 32     0.13    0.00       0.05   0         0      3,798,084
   68   ``r19_release2.rst``             12: run 65 alone, stopped   --      --         --     --        --     --
   69   ``r20_one_call.rst``             one call, frozen layout     0.22    0.00       0.07   0         0      3,788,141
   70   ``r20_one_call.rst``             one call, ECO revision      0.13    0.00       0.05   0         0      3,798,084
   71   ``r20_one_call.rst``             12: one call                +0.444  0.00       0.05   0         0      5,128,984
   72   ``r21_power_census.rst``         12: release 2.0, power      --      --         --     --        --     5,128,984
   73   ``r22_stage_gates.rst``          12: gates, first pass       -0.552  --         0.04   0         0      --
   74   ``r22_stage_gates.rst``          12: metric gate by sinks    -0.708  --         0.06   0         0      --
   75   ``r22_stage_gates.rst``          12: metric gate unit        -0.296  --         0.05   0         0      --
   76   ``r22_stage_gates.rst``          12: trim sizing             +0.129  0.00       0.05   0         0      5,098,984
   77   ``r22_stage_gates.rst``          12: three leaves a branch   +0.229  0.00       0.03   0         0      5,103,402
   78   ``r22_stage_gates.rst``          12: branch buffers moved    +0.249  0.00       0.04   0         0      5,124,564
   79   ``r22_stage_gates.rst``          12: clones at 128           -0.023  --         0.03   0         0      5,110,493
   80   ``r22_stage_gates.rst``          12: release 2.1 layout      +0.129  0.00       0.03   0         0      5,110,789
   81   ``r22_stage_gates.rst``          12: sign-off of run 80      +0.129  0.00       0.03   0         0      5,110,789
   82   ``r22_stage_gates.rst``          12: release run, stopped    --      --         --     --        --     --
   83   ``r22_stage_gates.rst``          12: 2.0 pins, place_pin     +0.045  0.00       0.03   0         322    --
   84   ``r22_stage_gates.rst``          12: 2.0 pins drawn          +0.003  0.00       0.03   0         0      5,102,541
   85   ``r22_stage_gates.rst``          12: sign-off 84, stopped    --      --         --     --        --     --
   86   ``r22_stage_gates.rst``          12: release run of run 80   +0.129  0.00       0.03   0         0      5,110,789
   87   ``r23_fault_repairs.rst``        repaired RTL, slots reset   -0.296  --         0.08   --        0      --
   88   ``r23_fault_repairs.rst``        12: repaired, slots reset   +0.141  0.00       0.02   --        0      --
   89   ``r23_fault_repairs.rst``        slots without reset         -0.037  --         0.09   --        0      --
   90   ``r23_fault_repairs.rst``        12: slots without reset     +0.027  0.00       0.04   --        0      5,186,409
   91   ``r23_fault_repairs.rst``        trim sizing, layout         +0.172  0.00       0.09   --        0      3,824,632
   92   ``r23_fault_repairs.rst``        ECO of run 91               +0.117  0.00       0.03   --        0      --
   93   ``r23_fault_repairs.rst``        12: sign-off 90, stopped    --      --         --     --        --     --
   94   ``r23_fault_repairs.rst``        12: slots on metric gate    -0.216  --         0.03   --        0      5,210,214
   95   ``r23_fault_repairs.rst``        sign-off of run 91          +0.171  0.00       0.09   0         0      3,824,632
   96   ``r23_fault_repairs.rst``        12: north legs              +0.052  0.00       0.03   --        0      --
   97   ``r23_fault_repairs.rst``        12: north nearest tap       -0.054  --         0.03   --        0      5,182,301
   98   ``r23_fault_repairs.rst``        12: layout, segments        +0.066  0.00       0.03   --        0      5,196,861
   99   ``r23_fault_repairs.rst``        sign-off of run 92          +0.121  0.00       0.03   0         0      --
   100  ``r23_fault_repairs.rst``        12: sign-off of run 98      +0.068  0.00       0.03    0         0      5,196,861
   ===  ===============================  ==========================  ======  =========  =====  ========  =====  =========
