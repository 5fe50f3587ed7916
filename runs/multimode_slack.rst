Slack of the multi-mode layout sessions
=======================================

The layout stages after placement time all four modes at both corners in one
session of the router, set up by ``flow/scenes.tcl``. On the release layout the
final stage reports a worst setup slack of +0.66 ns and a worst hold slack of
+0.10 ns. The sign-off timing of the same layout gives +0.536 ns setup at the
slow corner in func, bist and capture (``g_lane[2].u_lane.job_valid`` to
``u_engine.queue_head[2]``) and +0.029 ns hold at the fast corner in every mode
(``g_lane[1].u_lane.job_addr[2]`` to ``B_ADDR[2]`` of
``g_lane[1].u_lane.u_accumulator_im.u_macro``). The layout is the one of the
make signoff run at bd90a47 (runs, Fast model in the views read-back).

Cause
-----

Both differences come from the parasitics. The session reads one nominal
extraction, made by the router, into all eight scenes. The sign-off times each
corner on the open extractor's values, with the capacitance scaled up 12% at
slow and down 12% at fast. The router's extraction holds 4.7% more capacitance
than the open extractor's, so the slow scenes see 6.5% less than the sign-off
and the fast scenes 19% more. Both errors make the report optimistic, on setup
at slow and on hold at fast. With the hand-off parasitics, which carry the
sign-off's values, read into their scenes, the same session gives +0.5345 ns
and +0.0292 ns. Once the SDCs are also read after the scenes (Port delays,
below), the worst setup and hold slack of every mode and corner agree with the
sign-off within 2 ps.

.. list-table::
   :header-rows: 1

   * - Parasitics in the session
     - Setup, slow (ns)
     - Hold, fast (ns)
   * - Router's extraction in every scene (release)
     - +0.6612
     - +0.1010
   * - Open extractor's nominal values in every scene
     - +0.6629
     - +0.0530
   * - Open extractor, +12% in the slow scenes and -12% in the fast ones
     - +0.5345
     - +0.0292
   * - Sign-off timing
     - +0.5362
     - +0.0293

The error depends on the path, and the worst slack hides most of it. The
sign-off's worst setup path drives nets of up to 250 fF, and the release
session reads it at +0.973 ns, so the stage report named another path (the read
of ``g_lane[2].u_lane.u_applied``, +0.661 ns there and +0.668 ns at sign-off).
Among the func endpoints within 1.5 ns of a setup miss, 12 read more than 0.3
ns too well, up to 0.471 ns at ``u_engine.queue_head[1]``. On hold at fast the
error reaches 0.077 ns. 47 endpoints that the session puts at or above the 0.1
ns hold margin of the repairs are below it with the corner parasitics, and one
is below 0.05 ns.

.. list-table::
   :header-rows: 1

   * - Cause
     - Setup optimism (ns)
     - Hold optimism (ns)
     - Evidence
   * - Corner scaling of the capacitance missing
     - 0.128 (0.511 on the sign-off's worst path)
     - 0.024
     - Slow and fast hand-off files read per scene instead of the nominal open extraction
   * - Router's extraction in place of the open extractor's
     - -0.002 (-0.072 on the sign-off's worst path)
     - 0.048
     - 522.75 pF against 499.28 pF over all nets, and the two nominal sessions above
   * - Timer
     - -0.002
     - 0.000
     - With the sign-off's files the session reads +0.5345 ns where the sign-off reads +0.5362 ns, also with one scene and one library set
   * - Libraries of each scene
     - 0
     - 0
     - Arc delays name the fast library at -40 C in the fast scenes and the slow one at 125 C in the slow scenes
   * - Derates and clock uncertainty
     - 0
     - 0
     - Every mode applies 0.95 and 1.05 with 0.25 ns and 0.05 ns, as the sign-off does
   * - Scenes covered by the worst slack
     - 0
     - 0
     - The hold figure (+0.1010) is the fast scenes', and the first scene reads +0.2059
   * - Reference register of the port delays
     - 0
     - 0
     - Moves only the port paths, below

Lines from the reports:

::

   12_final.log          worst slack max 0.66
                         worst slack min 0.10
   release parasitics    0.9728   slack (MET)     job_valid to queue_head[2], func_slow
   corner parasitics     0.5345   slack (MET)     same path
   sign-off setup.rpt    0.5362   slack (MET)     same path
   corner parasitics     0.0292   slack (MET)     job_addr[2] to B_ADDR[2], func_fast
   report_dcalc, func_fast   Library: sg13g2_stdcell_fast_1p32V_m40C
                             P = 1.0000 V = 1.3200 T = -40.0000
   report_dcalc, func_slow   P = 1.0000 V = 1.0800 T = 125.0000

Port delays
-----------

The SDCs are read before the scenes are defined and before any parasitics are
in, so the reference register of the port delays is chosen from latencies
without wires. It came out as ``g_lane[0].u_lane.acc_im_s7[18]``, whose clock
arrives 80 ps after the mean at slow (2.000 ns against 1.919 ns) and 16 ps
after it at fast. At slow the input ports therefore read 0.084 ns too poor on
setup and 0.076 ns too well on hold (+0.505 ns against +0.429 ns). At fast the
error is 0.015 ns. These paths are far from the worst. With every SDC read
again once the scenes and parasitics are in, the inputs agree with the sign-off
within 2 ps.

The output ports read 0.05 ns to 0.14 ns poorer than the sign-off in every
session, also with one scene and the constraints as the sign-off applied them.
The router's timer counts the reference register's early arrival for output
setup and its late arrival for output hold, which is conservative and not a
fault of the multi-mode session.

Hidden violations and fix
-------------------------

Release 1.0 hides no violation, because the sign-off timed the same layout and
passed. The setup and hold repairs of the route and ECO stages work from the
same optimistic view, though, so the 0.1 ns hold margin left +0.029 ns at
sign-off. An ECO judged by these stage reports could pass in the router and
miss by up to about 0.47 ns on setup on paths with long wires, or by 0.077 ns
on hold at fast.

Release 1.0's scripts stay as they are. The right fix defines the scenes with
the open extractor's corner files (``read_spef -name slow`` and ``-name fast``,
then ``define_scene ... -spef slow`` or ``-spef fast``) and reads every mode's
SDC again once the scenes and parasitics are in, as the clock tree stage does
after the tree. The router cannot scale its extraction by corner, so the corner
files come from ``flow/extract.tcl``. ECO 1 needs no such fix, because its stage
repairs nothing and judges no slack: it reconnects spare cells and routes the
touched nets, and the sign-off run times the result. Its final stage runs
release 1.0's script, so the ECO's stage report carries the same optimism and
is no sign-off figure. The fix waits for the next full release, in
``flow/scenes.tcl``.

Sessions
--------

Every session ran under the router from the repository's root, on a scratch
copy of the release build's ``11_eco.odb`` with the release's nominal and
hand-off parasitics, at four threads.

.. list-table::
   :header-rows: 1

   * - Session
     - Setup, slow (ns)
     - Hold, fast (ns)
   * - ``flow/scenes.tcl`` with ``12_final.spef``, as the final stage
     - +0.6612
     - +0.1010
   * - ``flow/scenes.tcl`` with ``gusty_ceq_typ.spef``
     - +0.6629
     - +0.0530
   * - ``flow/scenes.tcl``, then ``read_spef -corner`` of ``gusty_ceq_slow.spef`` and ``gusty_ceq_fast.spef`` per scene
     - +0.5345
     - +0.0292
   * - One scene, slow libraries, sign-off's slow file or ``gusty_ceq_slow.spef``
     - +0.5345
     - n/a
   * - One scene, fast libraries, sign-off's fast file or ``gusty_ceq_fast.spef``
     - n/a
     - +0.0292
   * - Corner files named in ``define_scene``, SDCs read again after the scenes
     - +0.5345
     - +0.0292

Second mode of a session
------------------------

The Tools notes (Steps) record a hold of -0.643 ns at an SRAM input for the
second of two modes loaded in one session of the router. The figure comes back
to the picosecond when the parasitics are read before the scenes are defined.
``read_spef`` without ``-name`` annotates only the scenes that exist when it
runs, which at that point is the default scene. The first ``define_scene``
takes the default scene over with its parasitics, and every later scene is
timed with pin loads alone and no wire delay. The router prints no warning, and
``report_parasitic_annotation`` counts 1402 unannotated drivers, as it does in
a correct session. The error follows the order of definition, not the mode.
With bist defined first, func reads the -0.643 ns.

Without wires the data path to the macro shrinks far more than its hold time.
The worst path runs from ``u_engine.app_din_q[26]`` to ``B_DIN[26]`` of
``g_lane[3].u_lane.u_applied.u_macro``. In the second scene it arrives at
1.6051 ns against a required 2.2485 ns, of which 1.0159 ns is the macro's hold
time. The fill timing script reads its parasitics ahead of its SDC, so a copy
of it that loads two modes and defines their scenes gives exactly this. The
script that first showed the figure is not in the history.

::

   func, then bist, parasitics before the scenes
   worst func_slow min 0.2054
   worst bist_slow min -0.6434
   report_net -scene func_slow   u_engine.app_din_q[26]   Wire capacitance: 0.0735
   report_net -scene bist_slow   u_engine.app_din_q[26]   Wire capacitance: 0.0000
   bist_slow   1.6051 data arrival time   2.2485 data required time   -0.6434 slack (VIOLATED)

Every session below read the slow or fast hand-off parasitics with that
corner's libraries alone. The second column gives the worst hold of the mode
named last, and the third its hold at ``B_DIN[26]`` of
``g_lane[3].u_lane.u_applied.u_macro``. A session of bist alone reads the same
as one of func alone. Without ``define_scene`` only the first mode is timed
(``STA-3373``), so such a session cannot show the error.

.. list-table::
   :header-rows: 1

   * - Session
     - Worst hold (ns)
     - Hold at ``B_DIN[26]`` (ns)
     - Sign-off, worst (ns)
     - Sign-off at ``B_DIN[26]`` (ns)
   * - func alone, slow
     - +0.2054
     - +0.7607
     - +0.2051
     - +0.7589
   * - func and bist, slow, parasitics before the scenes
     - -0.6434
     - -0.6434
     - +0.2051
     - +0.7589
   * - bist and func, slow, parasitics before the scenes
     - -0.6434
     - -0.6434
     - +0.2051
     - +0.7589
   * - func and shift, slow, parasitics before the scenes
     - -0.6434
     - -0.6434
     - +0.2051
     - +0.7590
   * - func and bist, slow, parasitics after the scenes
     - +0.2054
     - +0.7607
     - +0.2051
     - +0.7589
   * - func and bist, slow, ``read_spef -name`` and ``define_scene -spef``
     - +0.2054
     - +0.7607
     - +0.2051
     - +0.7589
   * - func and bist, fast, parasitics before the scenes
     - -0.2615
     - -0.2615
     - +0.0293
     - +0.2574
   * - func and bist, fast, parasitics after the scenes
     - +0.0292
     - +0.2574
     - +0.0293
     - +0.2574

The setup of ``flow/scenes.tcl`` is not affected. It defines all eight scenes
before any parasitics exist, and every stage estimates, extracts or reads them
after it. After ``estimate_parasitics -placement`` in that setup the net of
``u_engine.app_din_q[26]`` has 0.0644 pF of wire in all eight scenes, and the
release session above gives every slow scene +0.2059 ns of hold and every fast
scene +0.1010 ns. The project's own single-mode checks define no scene, so
their parasitics go to the default scene. A second mode is not timed wrongly
as such. Two modes in one session agree with sign-off once the scenes come
first or the parasitics are bound to them by name.

Not checked
-----------

Endpoints were compared one by one in the func scenes only, within 1.5 ns of a
setup miss and 0.3 ns of a hold miss. The other modes were compared by their
worst slacks. The typical corner, the clock tree stage (which times on
placement estimates) and the route stage were not timed again. The fix was
tried only in a timing session, not in an ECO stage that repairs and routes.
The cause of the output ports' difference was checked only against the
reference register's arrivals in one path report at slow.

Fix in release 2.0
------------------

Release 2.0's ECO and final timing stages read the open extractor's slow and
fast files by name into their scenes and read every mode's constraints once
the scenes and parasitics stand. On the release 2.0 layout the final stage
agrees with sign-off within 3.1 ps in 13 of its 16 worst slacks. The three
others are the fast-corner setup of func, bist and capture, where the worst
path is an output port and the two sessions count the port budget from
different reference registers (runs, Power recovery, release 2.0, Timing).

