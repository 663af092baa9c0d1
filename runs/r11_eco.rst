.. ===========================================================================
.. r11_eco.rst
.. Kit-update preview and ECO of the frozen layout
.. ===========================================================================

=====================================
Runs 32, 34 and 35: kit-update ECO
=====================================

1 Preview
=========

Before the ECO, the frozen layout (run 31) was timed under the kit update:
the open extractor with the scaled rules of ``make kit-update``, the
sign-off command's timing group with the ECO configuration (run 34), the
insertion and skew script on the scaled extraction, and the ECO headroom
count. The figures are listed below.

.. table:: Frozen layout under the kit update (run 34)

   ==============================  ========================================
   Figure                          Result
   ==============================  ========================================
   Setup, func, ss / tt / ff       +0.009 / +1.979 / +2.777 ns
   Setup, shift, ss / tt / ff      +6.652 / +8.236 / +8.807 ns
   Hold, func, ss / tt / ff        +0.422 / +0.165 / +0.075 ns
   Hold, shift, ss / tt / ff       +0.466 / +0.165 / +0.075 ns
   TNS, failing endpoints          0, none, in either mode at any corner
   Slew misses                     4 pins at 0.7585 ns (limit 0.75), such as
                                   ``u_metric._7368_/B2``, in both modes at ss
   Capacitance and fanout misses   none
   Insertion delay, skew           4.604 ns, 0.265 ns
   Banned-family cells             63 (0.059%): 61 o2111ai, 1 a2111oi,
                                   1 dlygate4sd1
   ==============================  ========================================

The timing group ended with ``SIGNOFF FAIL heze_sqm_eco: 7 passed; failed:
electrical``, which the ECO's repair with a 10% slew margin is there to
mend.

The frozen layout holds timing under the update, with little to spare, and
its banned-family cells are 0.059% of the instances, against the 0.5% of
section 13.2. The insertion delay goes over the limit, as the clock budget
of section 11.4 foresaw, so the ECO has to take it back.

2 ECO
=====

``make eco`` ran the stage of section 13.7 on a copy of run 31 (run 32).
Its steps and counts are listed below.

.. code-block:: text

   eco: frozen layout under the kit update, setup_wns_slow 0.008 hold_wns_fast 0.075
   eco: frozen sky130_fd_sc_hd__o2111ai_1          60
   eco: frozen sky130_fd_sc_hd__a2111oi_2           1
   eco: frozen sky130_fd_sc_hd__o2111ai_2           1
   eco: frozen sky130_fd_sc_hd__dlygate4sd1_1       1
   eco: clock round 0, insertion 4.604 ns, skew 0.265 ns, 1261 late leaf nets
   eco: clock round 1, insertion 4.575 ns, skew 0.404 ns, 43 late leaf nets
   eco: clock, 57 repeaters removed
   eco: clock, 14 tree roots moved

The change by kind is given below, over the frozen layout's 107,050
standard cells (filler, decap and tap cells left out).

.. table:: Changed cells

   ==========================  ======
   Kind                        Cells
   ==========================  ======
   Removed                     120
   Added                       2,399
   Resized                     465
   Moved                       130
   Changed in all              3,000
   Share                       2.802%
   ==========================  ======

A cell both resized and moved counts once in all. Most added cells are hold
buffers. Moving a tree's root buffer beside its
gate makes that branch earlier, and paths launched from it then need hold
repair. Three settings were run. With the pads alone the ECO ended at
4.526 ns, 26 ps over the limit, with 0.71% changed. Moving the roots of
every branch over 4.25 ns brought 3,665 hold buffers and 4.22% changed,
over the 4% limit. Moving those over 4.35 ns (14 roots) gave the figures
below.

3 Results
=========

The ECO layout's own checks and timing are listed below.

.. table:: ECO layout

   ============================  =======================  ==========
   Figure                        Result                   Limit
   ============================  =======================  ==========
   Banned-cell instances         0                        0
   Changed share                 2.802%                   4%
   Macros moved or turned        0 of 9                   0
   Clock root                    in place, same cell      unmoved
   Insertion delay, update       4.405 ns                 4.5 ns
   Skew, update                  0.352 ns                 0.7 ns
   Setup, flow, ss               +0.127 ns                0
   Hold, flow, ff                +0.055 ns                0
   Router violations             0                        0
   Equivalence with the RTL      proved in 13 s           proved
   Scan shift simulation         24 chains, 871 shifts    pass
   ============================  =======================  ==========

4 Sign-off
==========

The sign-off command ran every check of ``heze_sqm_eco`` on the ECO layout
(``build/heze_sqm_eco``, which ``make eco`` rebuilt from the frozen layout
with the same DEF as run 32), with ``--record``, on eight cores (run 35).
It extracted each corner with the kit update's rules and compared the
layout with the frozen one under the ``[frozen]`` table. The run ended with
``SIGNOFF PASS heze_sqm_eco: 30 passed; not applicable: rebuilt, levels,
faults, record``, in 104 minutes. Every check passed, DRC and LVS among
them, and ``frozen`` passed 4 of 4 (ports, pins, pin order and outline).

The slack by mode and corner under the kit update is listed below, in ns.

.. table:: Slack of run 35

   ======  =================  ==========  ==========
   Mode    Corner             Setup       Hold
   ======  =================  ==========  ==========
   func    ss_100C_1v60       +0.129      +0.419
   func    tt_025C_1v80       +2.109      +0.151
   func    ff_n40C_1v95       +2.832      +0.055
   shift   ss_100C_1v60       +6.652      +0.419
   shift   tt_025C_1v80       +8.236      +0.151
   shift   ff_n40C_1v95       +8.807      +0.055
   ======  =================  ==========  ==========

Power on the workload was 179.3 mW (177.1 mW frozen), the nine SRAMs drew
2.90 to 2.98 mW each, and the static drop was 0.63% (11.4 mV) on VGND and
0.57% on VPWR. The figures are recorded in ``runs/signoff.csv`` beside the
frozen layout's.

