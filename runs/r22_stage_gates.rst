.. ===========================================================================
.. r22_stage_gates.rst
.. Closure of heze_sqm12 with the stage clock gates
.. ===========================================================================

===================================================
Runs 73 to 81: heze_sqm12 with the stage gates
===================================================

1 Runs
======

Runs 73 to 80 built ``heze_sqm12`` with ``STAGE_GATES`` set (specification
section 15.9) through the flow's final timing, on 8 threads, each in about
5 minutes. Slack is the flow's, on the open extractor's parasitics with the
scaled rules, setup at ss_100C_1v60 and hold at ff_n40C_1v95. Insertion and
skew come from the insertion and skew script at the slow corner.

.. table:: Runs of the stage gates

   ===  ================================  ======  =====  =========  =====  =========
   Run  Change                            Setup   Hold   Insertion  Skew   Tree slew
   ===  ================================  ======  =====  =========  =====  =========
   63   release 2.0, closed layout        +0.444  0.050  4.422      0.483  0.674
   73   stage gates, first pass           -0.552  0.039  4.639      0.504  0.874
   74   metric gate on its sinks' tap     -0.708  0.063  4.456      0.449  0.691
   75   metric gate as a unit             -0.296  0.053  4.537      --     --
   76   late paths sized in the trim      +0.129  0.053  4.537      0.531  0.698
   77   three leaves a branch buffer      +0.229  0.034  4.568      0.522  0.718
   78   branch buffers toward leaves      +0.249  0.040  4.741      --     --
   79   gates cloned at 128 registers     -0.023  0.032  4.400      0.449  0.695
   80   run 79, sizing aimed at 0.15 ns   +0.129  0.032  4.400      0.449  0.695
   ===  ================================  ======  =====  =========  =====  =========

2 Causes and fixes
==================

Run 73 missed the insertion limit at the metric unit and the tree slew at
four gate clones:

.. code-block:: text

   clock_report: latest   4.639 ns at u_core.u_metric.min_prompt[1]$_DFFE_PN0P_/CLK
   CLOCK tree_slew_ns 0.874 pins_over 4
     0.874  clock_gate_clone_101/CLK

A gate outside the tiles went to the tap nearest its own placed location,
and the metric gate, placed beside its enable logic at the west end of the
north strip, took the west tap with its four clones. From run 74 such a
gate goes to the tap nearest the middle of its registers (4.456 ns, 0.691
ns of tree slew).

Run 74 missed setup by 0.708 ns on paths from the far channels and from
``dump_ready`` into the stream. Its floorplan counted 285 west buses, 12
more than release 2.0's: the OR of the metric-pending flags was glue logic
in the core's own scope, which the floorplan counts as the west column's,
so the column grew from 83.7 to 87.4 um and every SRAM moved 3.7 um east.
In run 75 the gate and its enable form a unit of their own
(``sqm_metric_gate``), which the settings place in the north strip, and
the floorplan is release 2.0's again.

Run 75 still missed setup by 0.296 ns, at the stream's output registers,
on paths from ``dump_ready`` that hold repair on global routes had strung
with five buffers for a hold miss of 0.071 ns:

.. code-block:: text

   dump_ready (in)                                       9.46
   hold205774/X ... hold205778/X (5 buffers)            10.39
   u_core.u_stream.out_data[28]$_DFFE_PN0P_/D           12.85   slack -0.30
   hold on the same endpoints at ff_n40C_1v95                   slack +0.53

The extraction shows no such miss, so from run 76 the clock trim, which
already reroutes the nets that it changes, sizes cells on late paths on the
extracted wires (settings ``trim_setup_margin``, ``heze_sqm12`` only). That
closed setup (+0.129 ns), but the far column's dump branches, whose
clones of 148 registers spread over 400 um, set the insertion delay at
4.537 ns:

.. code-block:: text

   3.252  sdlclkp_4   u_core.g_channel[11].u_channel.u_taps.u_dump_gate.u_cell/CLK
   3.753  sdlclkp_4   .../u_dump_gate.u_cell/GCLK, fanout 4
   4.176  clkbuf_16   clock_branch_418/X, fanout 4 (0.129 pF, 391 x 155 um)
   4.533  clkbuf_16   clock_leaf_1503/X, fanout 11
   4.537  sdfxtp_2    u_core.g_channel[11].u_channel.u_taps.dump_epoch[3]$_DFF_P_/CLK

Three trees were tried side by side on the layout of run 76. Twin branch
buffers for three leaves instead of four (run 77) and twin branch buffers
moved halfway to their leaves (run 78) made the latest sink later. Clones
of at most 128 registers (run 79) narrowed every branch and gave 4.400 ns,
22 ps earlier than release 2.0. Its trim found no path under the sizing's
0.05 ns, and the pads that the trim then adds moved the final slack to
-0.023 ns, so run 80 aims the sizing at 0.15 ns.

3 Run 80
========

Run 80 (DEF SHA-256 ``07cf5074...``, commit f5aca4c) is the layout of
release 2.1. Its gating checks are given in specification section 15.9.
Every own check passed on it, as listed below.

.. table:: Own checks of run 80

   =============================  ==============================================
   Check                          Result
   =============================  ==============================================
   Flow gate on route and final   ``GATE PASS stages final, route, 0 pending``
   Floorplan and scan             0 failed; scan chains 1,116 to 1,117 flops
   Early sign-off                 ``SIGNOFF PARTIAL``, 5 passed
   Latency probe                  6 cycles, limit 8
   Four-state reset check         ``XCHECK gates 73, enables unknown 0``
   Scrub restart                  ``SCRUB PASS``
   Metric switch-off              ``METRICOFF PASS 7 cases``, 291 edges
   Equivalence, synthesized       ``EQUIVALENT (exit 0)``, 8 s
   Equivalence, final             ``EQUIVALENT (exit 0)``, 9 s
   Scan shift                     ``SCAN PASS 24 chains, 1181 shifts``
   Insertion and skew             4.400 ns, 0.449 ns; slews 0.695 ns, 120.4 ps
   Banned cells                   ``CELLS PASS``
   Crossings                      worst 1.357 ns/mm, limit 2.0
   Bench inner checks             ``PROBES PASS`` on all eleven runs
   =============================  ==============================================

The nine-channel netlist synthesized to its release SHA-256
(``1e4e77e8...``) after every change of the RTL, and ``make`` rebuilt the
frozen layout's DEF with its recorded SHA-256 (``95911439...``) from commit
d407ffd, which holds every change that the stage gates made to the shared
flow scripts.

4 Run 81: whole sign-off of run 80
==================================

Run 81 judged run 80 with ``signoff run signoff/heze_sqm12.toml --record``
on 8 cores, from commit 95b9869, in 47 minutes, with a peak of 19.7 GiB
(``scripts/peak_memory.py``). A first start was stopped after ten minutes,
because the flow had been run to ``make final``, which writes no GDS, and
the DRC and LVS checks had failed for want of one; ``make LEVEL=heze_sqm12``
then wrote it from the same DEF. Its last lines were as follows:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 926 s
           note: survivor 92 (control): rtl/sqm_metric.sv:206: u_core.u_metric.bus_write
           stuck at 1 as the condition of 'end else if (bus_write) begin', in the logic of
           u_core.u_metric.prompt_tap
   PASS  lvs          10 of 10 items passed, 1510 s
   PASS  drc          3 of 3 items passed, 2828 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: bench_samples_per_kcycle=250 synth_cells=1.094e+05 die_area_um2=8.1236e+06
   core_area_um2=8.0604e+06 cell_area_um2=1.6232e+06 wire_length_um=8.0777e+06
   power_mw=179.52 period_ns=9.615 setup_slack_ns=0.12879 hold_slack_ns=0.031617
   timed_endpoints=1.2565e+05 exceptions=16 excepted_endpoints=570 max_delays_ns=34.415
   SIGNOFF PASS heze_sqm12: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The power goal of the configuration, at most 210 mW on the workload, is met
with 179.52 mW. The figures of run 81 are set against release 2.0's run 64
below.

.. table:: heze_sqm12 before and after the stage gates

   =================================  ===================  =============================
   Figure                             Run 64 (2.0)         Run 81 (2.1)
   =================================  ===================  =============================
   Power on the workload              255.35 mW            179.52 mW
   Clock network                      72.27 mW             44.56 mW
   Registers                          88.21 mW             43.62 mW
   Other logic                        23.70 mW             20.90 mW
   SRAMs, with 36 mW of IR budget     71.17 mW             70.43 mW
   Highest SRAM, own power            3.002 mW (ch. 10)    2.901 mW (ch. 2)
   Static IR drop                     0.80% (14.3 mV)      0.50% (9.0 mV)
   Setup, func, ss / tt / ff          +0.444 ns (worst)    +0.129 / +2.072 / +2.846 ns
   Setup, shift, ss / tt / ff         --                   +7.129 / +8.473 / +8.964 ns
   Hold, both modes, ss / tt / ff     +0.050 ns (worst)    +0.257 / +0.108 / +0.032 ns
   Insertion delay (own script)       4.422 ns             4.400 ns
   Skew (own script)                  0.483 ns             0.449 ns
   Clock-pin slew, typical            121.65 ps            120.4 ps
   Synthesized cells                  108,623              109,399
   Registers                          25,792               25,794
   Cell area                          1.6414 mm2           1.6232 mm2
   Lines and branches covered         99.60%, 97.16%       99.51%, 97.22%
   Mutants caught, all and control    100%, 100%           100%, 95%
   =================================  ===================  =============================

The power by unit of run 81 is set against release 2.0's (run 72) below,
as ``scripts/power_by_unit.py`` sums the instance rows, which leave out the
36 mW of SRAM budget.

.. table:: Power by unit, in mW

   ===============================  ==========  ==========
   Group                            Run 72      Run 81
   ===============================  ==========  ==========
   Clock tree (top-level buffers)   72.074      44.195
   SRAMs, own power                 35.174      34.431
   Tap sums                         28.470      7.384
   Chip-shape accumulator           17.983      17.549
   Channel settings                 15.247      0.007
   Top-level logic                  10.114      9.062
   Carrier NCO and mixer            9.734       6.092
   Tap bank, other                  9.127       7.995
   Channel, own registers           6.063       5.937
   Code NCO and generator           5.786       3.715
   Metric unit                      4.690       2.117
   Column stages                    1.470       1.470
   Stream                           1.419       1.435
   ===============================  ==========  ==========

The recovery, 75.8 mW, lies above the estimate of specification section
15.10 (about 65 mW). The registers lost 44.6 mW against the estimated 40,
and the clock network 27.7 mW against 25, since the census took 54% of the
register clock edges, not 48%, the metric gate's included. The settings,
which take 0.4 clock edges per 1,000 clocks, draw nothing, and the tap sums
a quarter of their former power.

The release run 86 (``--release``, nothing open) judged run 80 again, from
commit 303919e, in 50 minutes on 8 cores beside the other work, with a
peak of 30.13 GiB. It ended ``SIGNOFF PASS heze_sqm12: 30 passed``, its
``record`` check found its 16 figures equal to run 81's in
``runs/signoff.csv``, and its report's digest now stands in
``runs/reports/heze_sqm12.json`` (``scripts/report_digest.py --run 86``),
in place of release 2.0's run 71.

5 Not checked, and the survivor
===============================

Survivor 92 changes the metric settings' write condition so that they also
load on reads. The interface follows APB4, whose masters hold ``PSTRB``
low on reads, and the held testbench never reads with strobes set, so the
settings never change; release 2.0's bench had the same gap for this
condition, which its mutant draw did not hit. It needs a bench run that
reads a metric setting with strobes set, which the testbench, held
unchanged for this release, does not have. The mutants check still passes
its bars (100% of all, 95% of control mutants).

The flow's runs 77 to 79 were judged by the flow's own final timing and
the insertion and skew script alone. The power of runs 73 to 75, 77 to 79
was not measured. Paths into and out of the SRAMs rest on their
typical-only timing view, derated by 10%, so slack that touches them is an
estimate, as is the SRAM power.

6 Pins
======

The pin placer orders each edge from the netlist, and on run 80 the stage
gates' netlist moved the 36 north pins from 1,065.59 to 1,887.15 um to
1,937.75 to 2,022.39 um, the 9 west pins from 352.58 to 374.34 um to
672.18 to 961.86 um, 21 of the 50 east pins and ``core_rst_n``, all on
their edges and layers (integration notes, section 8.9). Keeping release
2.0's pins was tried in runs 82 to 85.

.. table:: Runs with release 2.0's pins

   ===  =========================================  ======  =====  =========  =====  ==============
   Run  Change                                     Setup   Hold   Insertion  Skew   Result
   ===  =========================================  ======  =====  =========  =====  ==============
   82   release run of run 80                      --      --     --         --     stopped
   83   pins by ``place_pin`` at release 2.0's     +0.045  0.027  4.476      0.519  322 router
        centres                                                                     violations
   84   pin shapes drawn from release 2.0's DEF    +0.003  0.027  4.475      0.520  crossing check
                                                                                    fails
   85   whole sign-off of run 84                   --      --     --         --     stopped
   ===  =========================================  ======  =====  =========  =====  ==============

``place_pin`` rounded half-unit centres and lengthened the 0.485 um met2
pins to 0.49 um, off the manufacturing grid (``Off Grid`` on 322 pin
shapes, with 1,565 antenna faults on the nets that stayed unfinished). Run
84 drew each shape in database units as release 2.0's DEF gives it and
routed clean, but its own checks failed the crossing check:

.. code-block:: text

   3.551  3.600    1014    9  remap198415 -> u_core.u_stream._1251_
   CROSSING FAIL 6 wires over 2.000 ns/mm, worst 3.551 ns/mm

a control net of the stream, driven through a chain of ``inv_2`` and
``buf_2`` cells across 1 mm of the north strip, with setup at +0.003 ns and
the insertion delay 25 ps under its limit. Run 80 passes every own check
and its whole sign-off, so it stays release 2.1's layout, and the moved
pins are listed as open. Keeping release 2.0's pins needs the stream's
placement and the repair of that net to be closed again.
