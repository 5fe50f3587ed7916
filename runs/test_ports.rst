Timing of scan_en and of the memory test status
================================================

Release 4.0 timed no path from ``scan_en``, which every mode fixed by case
analysis, and bounded ``bist_done`` and ``bist_fail`` each on its own by
20 ns, so a layout could deliver ``bist_done`` well before ``bist_fail``.
The constraints of commit d0d19ca time both relations. The trials ran on
release 4.0's routed layout with its final parasitics, and on a layout of the
same RTL built from synthesis with the new constraints (trial layout below).

scan_en
-------

A check against the 40 ns shift clock, with the 20 ns input delay of the
port and no case analysis in shift, was tried first. ``scan_en`` also reaches
chain 7's ``ring_clk`` registers, so its ``clk`` delay made a crossing there,
and the crossing's 20 ns bound counts the input delay:

::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_config_cdc.u_sync_status.q[2]$_DFF_PP0_ (... clocked by ring_clk)
      20.000   22.380 v input external delay
               29.423   data arrival time
      20.000   20.000   max_delay
               -9.850   slack (VIOLATED)

A second delay on ``ring_clk`` with false paths across the clocks failed the
early sign-off's crossing check ("clk to ring_clk: no bound on the paths to
u_config_cdc.acknowledge$_DFF_PP0_/SCE ... and 460 more"). The committed form
bounds the change from the port by 20 ns with ``set_max_delay
-ignore_clock_latency`` and keeps the hold check against the last shift edge
of each clock. The bound covers 5,938 scan enables, 56 memory enables, the
384 ``B_BIST_DIN`` pins and 44 register data inputs. The scan description
takes the spacing of the capture edge from a timing session of its own with
the port at its 20 ns budget against each clock (Integration notes, Scan
description).

On release 4.0's layout the tree from the port is a string of single-drive
buffers and inverters left by the repairs, 8.96 ns to the farthest scan
enable at slow. The hold check found one scan enable next to the pin 35 ps
short at fast, which the hold repair of the trial layout cleared.

bist_done and bist_fail
-----------------------

A setup data check at ``bist_fail`` against the rise of ``bist_done`` was
tried first. The 20 ns ``set_max_delay`` at ``bist_fail``, which its port
budget needs, replaced it, and the worst slack stayed as before. The
committed form is a hold data check at ``bist_done`` against ``bist_fail``
with a margin of one ``clk`` period, since the check compares ``bist_done``
launched one edge later. Sign-off reports it as the output hold of
``bist_done``:

::

    fail output_hold/bist/slow_1p08V_125C: -0.090991 ns (at least 0),
        u_mbist.bist_done$_DFFE_PP0P_/Q to bist_done
    fail output_hold/bist/fast_1p32V_m40C: -0.030956 ns (at least 0), ...

Both outputs are launched by the same gated clock, and ``bist_fail``'s path
was 0.25 ns faster at slow, which the 5% derates and 50 ps of hold
uncertainty outweigh.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 4.0's layout
     - Trial layout
   * - ``bist_done`` against ``bist_fail``, slow / fast (ns)
     - -0.091 / -0.031
     - +1.310 / +0.593 (the router's timer)
   * - Hold from ``scan_en``, slow / fast (ns)
     - +0.028 / -0.035
     - +0.880 / +0.277 (the router's timer)
   * - ``scan_en`` bound, slow / fast (ns)
     - +8.265 / +15.404
     - +7.851 / +15.128
   * - Enable spacing of ``clk``, slow / fast (ns)
     - 29.844 / 23.936
     - 30.423 / 24.222
   * - Enable spacing of ``ring_clk``, slow / fast (ns)
     - 27.939 / 23.162
     - 26.139 / 22.648
   * - Worst setup at 7.5 ns, slow (ns)
     - +0.1445
     - +0.1392
   * - Worst hold, every mode (ns)
     - -0.091 (+0.1131 without the new checks)
     - +0.1136
   * - Shift power (mW)
     - 21.599 with the new constraints, 21.60 before
     - not measured

The figures are the sign-off's at 133.33 MHz (``--only slack,sdc,constrained,
exceptions`` on release 4.0's layout, ``--only slack`` on the trial layout),
unless the router's timer is named, which agreed with the sign-off within
4 ps on release 4.0's layout. The synthesized netlist is the same as before.
On the trial layout the scan description and its bad case, the scan order
check, the views check and its bad case, and the stage timing check of the
port timing against the sign-off pass. The port timing first stopped on
sign-off's delays of ``scan_en`` ("unread port delay in
.../shift/slow_1p08V_125C/effective.sdc"), and the views check on the data
check's margin, which follows the period ("func_133.sdc differs from
func.sdc in more than the clk period, first at line 590"). Both were mended
(commits e1cd50d and e180050). The final timing's shift setup at slow,
+7.8443 ns, lies 7 ps from the sign-off's, inside the 10 ps that the final
timing check allows. The trial layout was not filled, and its decks, power,
bench and the rest of the own checks were not run. Shift power was read on
release 4.0's layout only.
