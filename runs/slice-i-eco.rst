ECO stage on run slice I's routed database
==========================================

The slice's ECO stage (``make slice-eco``, ``flow/slice/eco*.tcl``) repairs the routed database one signoff mode and
corner a session, then routes what the sessions changed and checks every mode and corner against the routed
database's own figures. It was run to its end on a copy of run slice I (RTL and flow at commit 51d535f, partition E's
views), with 4 threads for the timing sessions (1 to 3.5 minutes each) and 6 for the route session (34 minutes), and
then judged by ``signoff run --only slack,clocks,electrical,routing`` on the result (12 minutes).

A first draft timed both modes in one session. That needed the sign-off command's SDC helper to forget the input
delays it had set, which is not allowed, and its detailed route ran over 45 minutes without finishing its first
pass. The stage now keeps one mode and corner to a session, and the route session holds every untouched signal net
as a special net with its wires, so that the router works only on the 1,850 changed nets and the 228 nets that the
sessions created.

.. list-table::
   :header-rows: 1

   * - figure (signoff, on extraction)
     - run slice I
     - after the ECO stage
   * - setup, func, SS
     - -204.4 ps (TNS -156.1 ns)
     - -199.4 ps (TNS -135.2 ns, 1,853 endpoints)
   * - hold, func, SS / FF
     - -2.4 / -0.16 ps
     - 0.0 / 0.0 ps
   * - hold, shift, SS / FF
     - -37.2 / -10.2 ps
     - -9.1 ps (2 endpoints) / 0.0 ps
   * - slew pins at SS / TT / FF
     - 130 / 23 / 14
     - 23 / 8 / 5
   * - setup, func, TT
     - -36.0 ps
     - -39.5 ps (the stage does not time TT)
   * - routing: rule violations, shorts
     - 0, 0
     - 388, 13 (FAIL)

The timing sessions estimated setup near -150 ps. The route session's legalisation then moved new repeaters on the
port nets by 70 to 110 um, which lengthened the ``out_ready`` wire (97 ps against 50 ps estimated) and left 23 slew
pins. Of the 388 routing violations, 360 pair a changed net with a held one (corner spacing and end of line), which
the router does not enforce against special wires. The other 28 are between untouched nets and are not explained.
The two shift-mode misses left have -19 ps of func setup on the same path, so hold repair did not take them.

The stage is therefore not in ``make signoff`` yet, and signoff's files still name the final database. Before it is,
each timing session must legalise its own changes, and the route session must release the held nets near changed
cells, or fail on the router's count of such violations.
