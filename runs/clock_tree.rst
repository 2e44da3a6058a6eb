Clock tree and first global routes
==================================

Runs trial-a1a2f06 (RTL a1a2f06, placement density 0.62) and r1 (RTL 4144bc5, density 0.45,
routability-driven placement), ``make place cts`` and the global-route stage, 8 threads.

Clock tree of r1
----------------

::

    cts: setup ss WNS -220.3 ps TNS -1546.1 ps, hold ss 14.7 ps, hold ff 1.3 ps
    cts: cells 11110 um2, macros 12470 um2, core 39205 um2, utilization 60.1%
    core_clk ss: 13996 registers, insertion mean 406.0 ps, min 380.4, max 458.6, skew 78.2 ps
    core_clk ss: 1385 port registers, worst offset from the mean +19.8 ps
    core_clk ss: 17044 clock tree pins, worst slew 143.3 ps at clkbuf_0_clk/A
    cts: 70499 cells, LVT 41.1%, RVT 47.0%, SLVT 11.9% (limit 35%)

The worst ``core_clk`` path after repair has +3.5 ps (response ID to the stream state's error
bits). The stage's -220.3 ps came from another path group: ``rst_n`` to the credit outputs,
which the internal reset forces low. The reset input carried the mean clock arrival, 434 ps, as
its input delay, though no register of the block launches it::

    Startpoint: rst_n (input port clocked by core_clk)
    Endpoint: rx_pd_credit[0] (output port clocked by core_clk)
          434.4 v input external delay
          660.3   data arrival time
          440.0   data required time
         -220.3   slack (VIOLATED)

Commit 2dbd5f7 counts the resets' delay from the pin, keeping their one-period bound; the
early sign-off passes with it. The clock tree was not rebuilt on that constraint in this
session.

Hold repair inserted 7,656 buffers. They were not broken down by path; the scan paths, on which
a chain's next flip-flop often sits beside the last, are the likely share. The worst clock-tree
pin slew is 143 ps at the root buffer's input at SS. Sign-off's limit is 60 ps at the typical
corner, where it was not measured.

Global routing
--------------

Neither run converged. With density 0.62 (trial-a1a2f06) global routing was still removing
overflow after 21 of 50 iterations, about two minutes each, and was stopped. With the cells
spread to 0.45 (r1), it was still in overflow iterations after 6 and was stopped to free the
machine for CI. The overflow sits in the tracker's matrices on the horizontal layers, where
the platform's 0.25 track reduction leaves too little; the later settings keep M4 and M6 nearly
whole (``route_adjustments`` in ``flow/backend.tcl``: 0.2 on M2 and M3, 0.05 on M4 and M6,
0.1 on M5 and M7).

With those settings, global routing of the clock-tree database of run place-2 (the earliest
placement, which still had the -238 ps row paths) converged with no overflow at 26.5% of the
tracks::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              744539        263162           35.35%             0 /  0 /  0
    M4              908193        310270           34.16%             0 /  0 /  0
    M6              852055        275952           32.39%             0 /  0 /  0
    Total          5274780       1397812           26.50%             0 /  0 /  0
    global_route: setup ss WNS -250.0 ps TNS -793812.7 ps, hold ss 28.6 ps, hold ff 5.9 ps

Detailed routing of that database was started; its first iteration stood at 80% with 60,396
violations after 27 minutes and about 25 GB, and it had not finished when this record was
written. The settings have not yet been run on r1's or a later placement, and the congestion
map was not saved.

.. list-table::
   :header-rows: 1

   * - figure
     - trial-a1a2f06
     - r1
   * - placement density
     - 0.62
     - 0.45, routability-driven
   * - placed SS WNS, ps
     - -87.6
     - -23.8
   * - placed SS TNS, ns
     - -85.4
     - -0.07
   * - after the tree, worst core_clk path, ps
     - -100.1
     - +3.5
   * - global route
     - overflow after 21 iterations, stopped
     - overflow after 6 iterations, stopped
