Study U1: the ECO clock stage aims each field group by its slack
====================================================================

The clock-tree stage aims each port field's clock group on placement estimates at the slow corner: the west fields
25 ps ahead of the registers' mean, the east fields of the strips 20 ps after it. Routed, those aims had moved by up
to 55 ps, and the ECO clock stage only pulled a group back once one corner stood more than 35 ps from the mean. On
build 9's routed database the south-east strip's select copies (``clock_free_8``) stood 26 ps before the mean at
SS and 9 ps after it at FF, so nothing moved them. ``out_ready`` reached them with -55.8 ps in sign-off, while the
``out_data`` paths that they launch left with 47.7 ps. The A and B registers' groups, which the next-beat word
reaches from the spine, captured with -41 to -119 ps and launched with 85 to 255 ps.

The slow session of ``flow/slice/eco_clock.tcl`` now reads, for each group, the worst setup slack at its registers'
data inputs (in) and outputs (out), and aims the group half the gap between them away from where it stands, at most
35 ps. It then takes the change of the group's delay line that brings both corners nearest that aim while both stay
within 35 ps of the mean, and moves only for a gain of half a buffer. A group outside 35 ps is brought inside as
before.

Both versions ran on build 9's ``6_final.odb`` with its SPEF, followed by the ECO's func slow session (setup
repair, on the routed parasitics with the changed nets estimated), and the new version also by the func fast and
both shift sessions. Each line below is the session's own figure.

.. list-table::
   :header-rows: 1

   * - build 9's routed database
     - ECO clock stage
     - func slow, before repair
     - func slow, after repair
     - func fast hold
     - shift slow, shift fast
   * - build 9's own ECO (old aims)
     - 13 groups moved, +25 delay buffers
     - -119.3 ps (TNS -14.21 ns)
     - -114.5 ps (TNS -694 ps), worst ``out_ready`` to ``u_egress.sel_q[3]``
     - -15.8 ps (before study H1)
     -
   * - aims by slack
     - 28 groups moved, +40 delay buffers
     - -97.9 ps (TNS -8.91 ns)
     - -36.6 ps (TNS -259 ps), worst ``out_ready`` to ``u_egress.done_addr[6]``
     - 0.0 ps (two hold-branch cells)
     - setup and hold 0.0 ps in both

Some groups from the session's log (slow offset, fast offset, slack in, slack out, aim, move):

::

    u_egress.u_a_gate.u_icg_clone_2/CLK slow -17.9 to -17.2, fast +12.6 to +13.4 ps, setup slack in -119.3 out 245.1 ps, aim +17.4
    u_egress.u_a_gate.u_icg_clone_2/CLK +1 buffers, worse corner from the aim 35.4 to 9.6 ps
    clock_free_8/A slow -26.7 to -26.3, fast +9.0 to +9.4 ps, setup slack in -41.0 out 47.7 ps, aim +8.5
    clock_free_8/A +1 buffers, worse corner from the aim 35.2 to 13.8 ps
    clock_free_9/A slow +1.2 to +1.6, fast +10.0 to +10.2 ps, setup slack in 21.6 out -1.0 ps, aim -9.9
    u_ingress.u_in_gate.u_icg/CLK +3 buffers, worse corner from the aim 35.5 to 72.5 ps

The fast corner limits most moves: the field branches' long wires keep their delay at FF while their buffers halve
theirs, so a group stands up to 45 ps apart between the corners, and one buffer (25.8 ps at SS, 12.8 ps at FF) is
often all that keeps both within 35 ps. The ingress groups still move only to come inside 35 ps, as before, because
their slack out exceeds their slack in.

Not run: the ECO route, extraction and sign-off of a database with this stage. The figures above are the ECO
sessions' own, with the changed nets estimated from placement; on build 9 those sessions read -114.5 ps where
sign-off of the routed result read -60.9 ps, so the two columns compare like with like and neither is a sign-off
figure.
