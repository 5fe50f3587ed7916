Fast model in the views read-back
=================================

The read-back of the views compared only the slow timing model with the
sign-off timing, so a fast model written with the slow corner's delays would
have passed it. Such a model hides hold misses from the chip's timing,
because its clock-to-output delays are far too long. The models were already
written one corner a session, and the fast model's delay to
``m_axis_eq_tvalid`` is 1.37 ns against 3.36 ns in the slow one, but no check
held them to it.

Commit bd90a47 adds the fast model's hold slack to the read-back. A parent
session with only the fast model and the cells' fast library times hold at
every read port, with the sign-off's hold uncertainty, derates, drivers, loads
and minimum delays. The budgets count from the reference register's clock
arrival, and the sign-off takes the early arrival for hold: with the late
one, the outputs read 85 ps too pessimistic and the inputs up to 85 ps too
optimistic. A model may read better than the sign-off by at most a tenth of
the hold uncertainty (5 ps), and an output must agree within 5 ps either way.
The bad case now also gives the slow model in place of the fast one.

Run
---

A clean checkout of bd90a47, with a new and empty build folder, ran ``make
signoff THREADS=4`` once end to end in 98 min 56 s. It ended as the release
run did.

::

   SIGNOFF PASS gusty_ceq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS views
   PASS make signoff: sign-off run and every own check

The layout is the release run's. The final DEF, both netlists, the LEF, the
three timing models and the spare-cell map are byte for byte the same, the
filled GDS differs only in its time stamps (``strmcmp`` finds no difference),
and ``--record`` wrote the same ``runs/signoff.csv``.

Read-back
---------

Lines from the check's output:

::

   timing: fast hold: sample inputs: 66 of 66 read ports compared, model slack minus sign-off slack from -51 ps (s_axis_sample_tvalid) to -1 ps (s_axis_sample_tdata[63])
   timing: fast hold: noise inputs: 3 of 4 read ports compared, model slack minus sign-off slack from -124 ps (s_axis_noise_tdata[15]) to -1 ps (s_axis_noise_tvalid)
   timing: fast hold: ring inputs: 1 of 9 read ports compared, model slack minus sign-off slack from -2 ps (ring_in_valid) to -2 ps (ring_in_valid)
   timing: fast hold: equalized outputs: 98 of 98 read ports compared, model slack minus sign-off slack from +0 ps (m_axis_eq_tdata[82]) to +1 ps (m_axis_eq_tdata[37])
   timing: fast hold: ring outputs: 9 of 9 read ports compared, model slack minus sign-off slack from +1 ps (ring_out_data[2]) to +2 ps (ring_out_data[0])
   PASS views

With the slow model given as the fast one, the bad case fails as it must:

::

   FAIL views: ring_in_valid: the fast model's hold slack is 0.401 ns, the sign-off's 0.292 ns, 109 ps optimistic, 5 ps allowed
   FAIL views: m_axis_eq_tdata[0]: the fast model's hold slack is 2.161 ns, the sign-off's 0.393 ns, 1767 ps optimistic, 5 ps allowed
   timing: fast hold: equalized outputs: 98 of 98 read ports compared, model slack minus sign-off slack from +1367 ps (m_axis_eq_tdata[54]) to +2035 ps (m_axis_eq_tdata[38])

The slow model's setup comparison is unchanged (outputs within 5 ps, inputs
from 535 ps worse to 2 ps better).

Not checked
-----------

The typical model is not compared. The sign-off records a hold path for 3 of
the 4 read noise inputs and 1 of the 9 ring inputs, so the others are not
compared on hold.
