Builds 12 and 13: the mended RTL, first placements
===================================================

Builds 12 and 13 are the first slices laid out with the mends of the scrubber under egress load, the handshake
outputs in reset, the INJECT hand-over and the reset copies (README, Status). They also carry build 11's changes,
which were merged (commit a5307ae) and never built on their own: the ECO clock stage of study U1, no M2 or M3 along
the east bands (study S1), and ``done_addr`` loaded in every cycle. Both ran ``make NUM_CORES=12 signoff`` in a
clone of the main checkout with the partition copied in as built on this machine.

The partition
-------------

The partition was built again from synthesis on a new machine (``make NUM_CORES=8 bank bank-views``, under an hour) and
came out figure for figure as run partition F: 23,078 cells, 52.1%, setup +14.9 ps at SS, hold +5.9 ps at FF. Its
sign-off in build 12 passed 27 checks and failed only the record check, on the bench's phase counts::

    fail bench_phases_start_phase_0: 109, recorded as 22 (within 0.44)
    fail bench_phases_start_phase_2: 22, recorded as 109 (within 2.18)

The reset copy releases the core two edges later, so the window phase at which the bench's cells start turns by two,
and the four counts swap places. The figures are to be recorded again on the final RTL.

Build 12: the handshake gates left the pin
------------------------------------------

Build 12 (commit 15bebc5) had ``out_valid`` driven through the two new valid selects. The port field script fixes
the cells in an output's cone up to registers that feed only the pin, so it now fixed the OAI22 and the two valid
selects, while the flags' mux, which had driven the pin before, stayed free. The gates that form the handshake from
``out_ready`` and the flags then followed the flags and the select into the spine:

::

    out_ready (in)                 129.1   599.1   39.8 fF of pin wire to the first buffer
    _68915_/Y (XNOR2x2)            166.7  1043.3
    u_egress.sel_q[0]/D                   1069.7   slack -197.0 ps (detailed placement)

.. list-table::
   :header-rows: 1

   * - stage
     - build 10
     - build 12
   * - detailed placement, SS
     - -1.9 ps
     - -197.0 ps
   * - tree stage after repair, SS
     - -39.3 ps
     - -265.7 ps (``out_ready`` to ``u_egress.sel_q[7]``)

This is the failure mode of trial F1. Build 12 was stopped in its slow global route. The port field script now also
fixes the gates that an east input without a register drives, which is ``out_ready``'s handshake (commit d54d48c).

Build 13
--------

Build 13 (commit d54d48c, which also has the handshake change of commit 23524d1, but not the guarded rescan of
commit 0196007) was started from synthesis at 15:34.

.. list-table::
   :header-rows: 1

   * - stage
     - build 10
     - build 13
   * - synthesis (cells)
     - 43,536
     - 43,054 (build 12: 43,085)
   * - detailed placement, SS
     - -1.9 ps
     - -5.6 ps
   * - tree stage after repair, SS
     - -39.3 ps
     - -75.8 ps
   * - tree stage, FF hold before the hold stages
     -
     - -70.7 ps

The tree stage's worst class is still ``out_ready`` to the word select copies, now through the handshake gate at
the pin, whose output runs unbuffered into the spine (an AO21x2 driving 21 fF, 137 ps slew):

::

    port_buffer_out_ready/Y (BUFx12f)      27.5  1159.6
    _68713_/Y (AO21x2)                     70.0  1229.6
    place16117/Y (BUFx6f)                  82.8  1312.4
    _68714_/Y (OA21x2)                     69.2  1381.7
    u_egress.b_load_copy_q[2]/D                  1520.8   slack -75.8 ps

The port copy of ``rd_ready`` (DFFASRHQNx1, 55.4 ps setup against 14 to 37 ps for the scan flops) is the worst west
endpoint at -8.6 ps. The placement is in ``runs/slice-build13-placement.png``.

ECO route access points
-----------------------

The ECO route now clears the preferred access points of the changed and moved cells' pins only (commit 15bebc5).
With no routed slice on the new machine, the change was tried on a copy of the partition's routed database by a
throw-away script: 40 BUFx2 cells inserted on 40 nets, the nets' wires destroyed inside an incremental global route,
the new cells legalised with the others locked, and only the new cells' 160 pins cleared. The detailed route
recomputed pin access for all 278 unique instance patterns, ended at 0 violations after four passes (114, 42, 0) in
1,459 s on 4 threads, and left no touched net without wires. That shows that the new cells get access points, not
that the DRT-1231 stop of build 10 is gone, which only a slice ECO route can show.

Build 13's global routes
------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - build 10
     - build 13
   * - slow global route before repair
     - -92.8 ps, TNS -3,368 ps, overflow 7
     - -70.0 ps, TNS -6,766 ps, overflow 1
   * - slow global route after repair
     - -83.5 ps, TNS -4,020 ps
     - -78.7 ps, TNS -5,066 ps
   * - fast global route after repair, hold
     - -0.7 ps
     - -19.0 ps

The slow route's worst classes before repair were the next-beat word to the strip fields (``u_check.mask_q[0]`` to
``u_egress.a_data_q[151]``, -70.0 ps), the scrubber's group to the ingress write data (``u_scrub.group_q[1]`` to
``u_ingress.wr_data[158]``, -69.1 ps, through a buffer with 46 loads and 234 ps of wire into the last gate) and
``out_ready`` to the word select copies (-65.9 ps). Repair left the last class worst: the AO21x2 beside the pin
drives 23.6 fF into the spine with a slew of 157 ps, and the copies are clocked 91 ps before the reference. The fast
route's worst hold is the new INJECT token path from ``u_csr.cfg_inject_request[1]`` to ``u_scrub.inject_taken[0]``
(-19.0 ps), a CSR-to-core path whose launch clock arrives 182 ps before the capture clock at FF.

Build 13's route and ECO sessions
---------------------------------

The detailed route ended with 117 router violations and no antenna violation (build 10: 122). The routed slice
before the ECO is in ``runs/slice-build13-routing.png``. The ECO clock stage
moved 21 field groups with 6 delay buffers (worst field register -67.1 ps from the mean before, +34.9 ps after). The
ECO sessions' estimates:

.. list-table::
   :header-rows: 1

   * - session
     - before
     - after
     - build 10 after
   * - func slow, setup
     - -101.7 ps, TNS -12.46 ns
     - -98.0 ps, TNS -1.55 ns
     - -44.6 ps, TNS -0.74 ns
   * - func fast, hold
     - -53.7 ps
     - -3.1 ps
     - clean
   * - shift slow, hold
     - -7.5 ps
     - clean
     - clean
   * - shift fast, hold
     - -17.2 ps
     - -15.0 ps
     - clean

The func slow session's worst path is ``out_ready`` to the handshake select copy ``u_egress.sel_q[0]``, whose
XNOR2x2 (the copy's toggle) stands at the transfer's end and drives the wire into the strip field (175.9 ps). The
func fast miss is the INJECT token path into ``u_scrub.inject_taken[0]``, and the shift fast miss is ``out_ready``
to the valid select ``u_egress.valid_sel_a_q`` (a DFFASRHQNx1, not scanned), whose net the hold repair leaves alone
because it carries the func session's setup-critical path.

Build 13's ECO route
--------------------

The ECO route cleared the access points of 3,888 pins (the changed and moved cells') and routed 11,606 nets again.
Its second optimisation pass stopped on a pin without an access point, as build 10's had, on another scan input:

::

    [INFO DRT-0195] Start 2nd optimization iteration.
        Completing 10% with 886 violations.
    [ERROR DRT-1231] Pin u_check.beats\[872\]$_DFF_P_/SI does not have access point
    eco route: DRT-1231 in attempt 1, wires of 4 nets at 1 pins destroyed
    eco route: access points of 3895 pins cleared

So clearing every pin's access points was not the cause, or not the only one. Both stops were on the SI pin of an
SDFHx1 whose net the ECO had not touched, in the second pass. The retry destroyed the four nets at that cell, and the
router's passes began again from the first (21,764 violations after it). The second attempt passed the point of the
stop and ended after 3,898 s of detailed routing with 893 router violations and no antenna violation (build 10's
ECO route: 843, build 9's: 57): 250 metal spacing, 229 end-of-line keep-out, 170 left for recheck and 132 shorts,
most on M3 (132 markers of the spacing and short kinds) and M6 (126). So an ECO route that is stopped and run again
leaves hundreds of violations, and the stop itself needs its cause found.

The ECO check on the extracted ECO database (make signoff's ``slice-eco-check``):

.. list-table::
   :header-rows: 1

   * - session
     - before the ECO
     - after the ECO
   * - func slow, setup
     - see the sessions above
     - -80.9 ps, TNS -1.46 ns (``out_ready`` to ``u_egress.b_load_copy_q[9]``)
   * - func fast, hold
     -
     - clean
   * - shift slow, hold
     -
     - clean
   * - shift fast, hold
     -
     - -14.7 ps (``out_ready`` to ``u_egress.valid_sel_a_q``)

The project's flat timing (``make check-layout``) read -88.0 ps setup in func mode at SS.

Build 13's sign-off
-------------------

``make signoff`` ran signoff on the slice's ECO database. Every check but DRC had reported when this record was
written:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup -80.9 ps at SS (57 of 24,325 endpoints, TNS -1.33 ns, ``out_ready`` to ``u_egress.b_load_copy_q[9]``);
       output setup -61.0 ps (10 ports, ``u_egress.sel_q[16]`` to ``out_last``); hold -14.7 ps at FF and -4.5 ps at
       TT in shift mode (``out_ready`` to ``u_egress.valid_sel_a_q``); no other hold miss
   * - clocks
     - fail: port skew 102.5 ps at SS against 47.05 ps on 2 of 1,646 port registers (``u_scrub.uncorr_count[8]``
       worst), and clock slew 64.5 ps at TT against 60 ps on 13 pins (``u_csr.w_data_q[2]``)
   * - electrical
     - 14 slew pins at SS (worst 0.392 ns at ``u_egress.b_data_q[437]/D``), 4 at TT and FF
   * - routing, LVS
     - 3 shorts on M6 at the east partitions' pin edge (x = 231.0 to 231.2 um, ``u_ingress.wr_data[151]`` and
       ``[152]``) and 3 end-of-line markers there
   * - equiv, rtl, structure, crossings, gatesim, bench, coverage, mutants, grid, ir, power, parasitics, corners,
       sdc, constrained, exceptions, placement, size, macros
     - pass

The clocks check fails on items that build 9 passed and that no open item lists; why signoff counts the scrubber's
counter bit among the port registers was not looked into.

DRC passed (3 of 3 items). The verdict::

    SIGNOFF FAIL pbuf_slice (not signed off): 22 passed; failed: clocks, levels, record; open: routing, lvs, slack,
    electrical

Levels fails because the partition's sign-off in the same run failed its record check (build 13's clone predates
the partition's bench figures recorded again on the mended RTL), and record because the slice's bench figures were
not recorded again (six new figures, and the start phases turned by two).
