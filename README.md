# Ahvaz-PBUF

Ahvaz-PBUF is the two-dimensional parity-protected packet buffer slice of one 400G port of a 25.6 Tb/s switch, in
ASAP7 at 1.0625 GHz (941 ps). It stores 256 cells of 256 bytes, takes one 512-bit beat per cycle in and sends one
out, and protects every stored bit with row and column parity. A cell is striped as four beats across four copies of
one hardened data-bank partition (`pbuf_bank`). The top (`pbuf_slice`) holds the row-parity store, which rebuilds a
failed partition, ingress assembly, the window scheduler, the egress check, a background scrubber that repairs
single flipped bits, the AXI4-Lite registers, and the PLL that makes the core clock. The slice has 30 SRAMs.

The design is **not signed off**. The partition signs off (SIGNOFF PASS, run partition F). The slice's latest
laid-out build is build 14, whose sign-off reads {{B14:verdict}}. Its figures and what failed are given under Status
(Latest build). Release 1.0 is cut from build 5, an earlier routed slice, and is not signed off (see Release 1.0).
Each open item stands in `signoff/pending` with its figure and cause.

<img src="runs/bank-routing.png" width="240" alt="Routed partition: four beat SRAMs along the north, two column-parity SRAMs below, pins on the east edge">
<img src="runs/slice-build5-routing.png" width="240" alt="Routed slice of build 5: four partitions at the corners, the spine with the row-parity SRAMs and the PLL between them">

The first picture is the routed partition (run partition D; partition F's layout is in `runs/bank-f-routing.png`),
with the beat SRAMs along the north edge, the column-parity SRAMs below them and the pin field in the southern band of
the east edge. The second is build 5's routed slice, the release: the four partitions at the corners, the spine
between them with the row-parity SRAMs and the PLL, and the port fields at the ends of the strips and the channel.

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 941 ps | partition: setup +14.9 ps (SS), hold +5.9 ps (FF), signoff slack passes both modes and corners; slice: setup -60.9 ps at SS (func), output setup -52.7 ps, hold -15.9 ps at FF (both modes) and -1.4 ps at SS (shift) in signoff; flat timing -61.4 ps setup (func, SS), -15.9 ps hold (FF) | partition F, build 9 |
| ingress throughput | 512 bits per cycle | 512 | bench `+test=workload`, RTL and partition netlists |
| egress throughput | 512 bits per cycle | 512 | bench `+test=workload`, RTL and partition netlists |
| read latency | at most 13 cycles | 10 (12 behind back-to-back writes); missed in one case: up to 16 for a read accepted in the cycle of its own cell's fourth beat while a row-parity correction holds that write back one window (Specification, Latency bound) | bench `+test=workload`, `+test=ordering`; the 16-cycle case from the Specification's derivation, not measured |
| partition utilization | 53% | 52.1% (cells and macros over the core, final database) | partition F |
| partition outline | 1.4:1 tall | 131.112 x 182.79 um (1.394:1), fixed at RTL freeze | partition D |
| slice outline | about 1.1:1 tall | 362.232 x 393.66 um (1.087:1), routed, 80.4% with the partitions | build 5, `check-utilization` |
| channels between partitions | at most 12 um | 11.928 um | build 5, `check-utilization` |
| column-parity read-modify-write | closes in slot 1 | +254.6 ps, routed and extracted | partition F |
| cells as placed | about 113,000 | partition 23,078 as routed; slice 57,381 after its global route; 149,693 in all | partition F, build 5 |
| SLVT share | at most 28% | 0% at both levels (RVT and LVT only) | partition F, build 5, `check-slvt` |
| static IR drop | 2% per rail (0.5% partition, 1.5% top) | partition within its 0.5% (signoff ir passes); slice VDD 1.25%, VSS 1.46%, AVDD 0.29% at the top in signoff, with the bump rows of study B1 | partition F, build 9 |
| idle power | at most 15% of full load | 8.9% (4.222 of 47.261 mW of standard-cell power, routed netlists of both levels) | build 5, `check-power` |
| scan | 8 chains per partition and at the top | 40 chains through the routed slice and partitions (10,333 scan flops at the slice, 3,729 a partition) shift, and the capture with the PLL in reset passes | partition F, build 5, `check-scan-slice` |
| sign-off | SIGNOFF PASS at both levels | partition: SIGNOFF PASS (29 checks); slice: SIGNOFF OPEN, 25 checks pass (DRC, IR and clocks among them), slack, electrical, routing (1 marker) and LVS (1 short) open | partition F, build 9 (`--record`) |

Run names are those of the run table (Runs). Study E2 is build 5's routed slice with the ECO stage of commit 2311f38, the ECO that the flow now runs; the global route's fast hold repair has since been protected too (commit b52d559), and no slice has been routed with that yet (record: ECO stage with protected hold repair and a plain detailed route, on build 5's routed database); its slice signoff ran in full with `--record`. Partition F was built from commit cb52b78; build 5 ran `make signoff`
in a clean clone, its stages to the routed slice at commit da2f86f and its ECO stage, sign-off and checks at commit
b599b54 (record: Sign-off from a clean checkout, build 5). Figures through the SRAMs rest on typical-only SRAM views derated by 10%
and are estimates.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file, with the wrappers of SRAMs, clock gates and synchronisers |
| `models/` | behavioural models of the two SRAMs and the PLL, for simulation only |
| `views/` | the PLL's LEF and Liberty (SS, TT, FF), written from its data sheet |
| `tb/` | the self-checking slice testbench |
| `model/` | the Python reference model and the Murphi protocol models |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/` | ORFS synthesis settings and the project's OpenROAD stages of each level |
| `checks/` | the project's own checks of targets that `signoff` does not measure |
| `signoff/` | sign-off configurations, the specification's locked limits and the open items |
| `doc/` | specification, interface, microarchitecture, protocol, floorplan, budgets, integration notes, design review |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/` | pytest cases of the reference model, and test inputs the project writes (`tests/cases/`) |

## Tools

The project needs OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, rumur (for `make model`), SymbiYosys with its ABC engine and Yices (for `make proof`) and the sign-off command `signoff`, which judges every
level and is the only sign-off.

## Building and testing

    make bank            # partition: synthesis to GDS (build/bank/9_eco.gds), with its layout pictures
    make bank-views      # partition abstract and Liberty for each corner, from the final database
    make slice           # slice: synthesis to detailed placement, databases under build/slice/
    make slice-final     # slice: clock tree, global and detailed route, fill, GDS (build/slice/6_final.gds)
    make slice-eco       # slice: ECO stage on the routed database, GDS (build/slice/9_eco.gds), which signoff reads,
                         # and the ECO check of each mode and corner against the routed database (slice-eco-layout
                         # and slice-eco-check make the two halves; make signoff runs the check as one of its parts)
    make signoff         # both levels to GDS, signoff at each level, then the project's own checks
    make handoff         # views for chip integration under build/handoff, each read back; make handoff-bad fails on damaged ones
    make model           # Murphi models (outside CI)
    make proof           # the egress load, egress equivalence, check-register, INJECT hand-over and CSR write-idle proofs, with a
                         # cover run of the hand-over; make proof-bad shows each proof failing on a fault
    make check-layout    # the project's own layout and timing checks (flat timing, SLVT, utilization, PLL halo, clock tree)
    make check-scan-bank check-four-state check-power   # the project's own simulation checks
    make check-reset-domains   # reset-domain check of the slice RTL; make check-reset-domains-bad shows it failing on a bad case
    bash .ci/run         # the test command: what CI runs

`bash .ci/run` runs the reference model's tests, `signoff run --only lock,design,bench,coverage` (and mutants) on
both levels, the partition flow through placement with `signoff run --early` on it, the floorplan check on the placed
partition and on a damaged copy that it must fail, the reset-domain check of the RTL with the bad case that it must
fail, and the slice's synthesis with `signoff run --early` on its netlist.

## Status

RTL freeze: the RTL of both levels was frozen with the partition outline 131.112 x 182.79 um at 52.8%
utilization and the slice outline that follows from it (two partitions, a 100 um spine, 12 um channels and 8 um
strips). Later RTL changes need a reason from a report, a review or a failing test.

Closed: the specification and interface, the Murphi models, the full RTL, the testbench (twelve runs, all pass on RTL
and on the partition's final netlist; coverage 99.8% of lines and 99.3% of branches at the slice), mutants (29 of 30
caught and 19 of 20 in control logic; of the two survivors, bit 2 of the scrubber's `written_q` reset value cannot be
seen at the ports, as the specification's testbench section explains, and `make proof` catches the INJECT token one,
which zero-delay simulation cannot see), and the partition from synthesis to GDS with its views, signed off (run
partition F).

RTL changes after the freeze, each with a report, a review or a proof as its reason, and each reviewed once
(`doc/design_review.rst`, rows R20 to R26):
- No clock gate's enable comes from a port (`out_ready`, `in_valid`), because a gate's enable is checked at its own
  clock pin, ahead of its registers, and those inputs arrive late in the cycle (see `runs/slice-routing.rst`).
- The egress serialiser has two output registers behind a registered select with seventeen copies, so that
  `out_ready` reaches seventeen select flops instead of the load enables of 512 port registers. Both registers take
  one shared next-beat word, since they never load in the same cycle (`make proof`), so that only 512 data wires
  cross the east bands.
- The row-parity store registers its write word one cycle ahead of the write.
- The check register holds the row syndrome in place of the row-parity word, formed ahead of the register, so
  that the serialiser's beat-0 path starts at a register (`make proof` shows every output unchanged; design review
  R38 to R40; record: Probe C1).
- The serialiser's next-beat word is selected by sixteen copies of `b_load`, one beside each group's muxes, in
  place of one `a_load` with 512 loads, the worst class of build 9's routed slice (229 endpoints, -119.3 ps before
  the ECO). `make proof` shows every copy equal to `b_load`, and a review compared the former and new module over
  42,000,000 random cycles with no difference (design review R41 to R44).

The bench, coverage and mutants pass on this RTL (signoff `--only bench,coverage,mutants`). The bench's runs took
41 s together with the machine loaded by a layout run on 12 threads, over the 40 s that sign-off's bench rules ask,
and 37 s in a run on 3 jobs beside it; `cancel` alone takes 14 s.

Four faults found at the ports after build 10 are mended in the RTL (design review R53 to R57 for what the review of
the mends found):
- Scrubbing under egress load: with a read offered in every cycle, one short `out_ready` stall left the egress stream
  late against the window for good, and every scrub result was then dropped. A scrub read now waits while the egress
  path is behind, and the next egress read is withheld meanwhile, so one stall loses at most one scan. A group that
  loses results twice is scanned again with guarded reads, which wait until no egress cell can take the check
  register, so back-pressure locked to the scrub decisions (design review R53) delays a group by at most two scans.
- Handshake outputs in reset: `in_ready`, `rd_ready` and `out_valid` stayed high while the PLL was in reset or
  unlocked, because their registers reset only at a core edge. They now come from port copies that the reset
  synchroniser's clear takes low at once, and the AXI4-Lite handshake outputs are gated with the CSR clear.
- INJECT re-arm: an ARM written a few cycles after the commit that used the previous ARM was lost. An ARM write now
  gives a request token that the core acknowledges at the commit it injects, and the injection travels with its cell
  through the write list (`make proof`, `inject_handover`).
- Reset assertion: every register with a synchronous reset took the synchroniser's asynchronously cleared output, so
  a CSR reset near an edge could leave the core a mixture of old and reset FAIL_MASK bits. Each synchroniser now
  gives those registers a copy through two flops without a clear. The reset-domain check (`make
  check-reset-domains`) passes with three listed exceptions, and fails on the RTL before the mend with 122 registers
  (439 bits).

Partition F replaced partition E: a trunk of three buffers beside its root gate cut the register insertion at SS from
472.6-535.0 to 307.3-350.5 ps (`runs/bank-tree.rst`), and its timing views leave out the SDC's output load and carry
an early arc for hold, which had hidden 56.7 ps of the flat hold miss (`runs/partition-view-hold.rst`).

The slice flow puts the west input registers and the egress output registers in port fields, rows at the ends of
the strips and the channel beside the pins (`doc/floorplan.rst`). Studies K1 to K6 and L1 to L7 took it to a global
route (records: Slice port fields; Slice global route with port fields). The global router then counted no M7 over
the partitions, because it closes a block's area one layer above the highest layer that its abstract obstructs, so
every net between the spine and a strip field detoured (clean-checkout build 4, -347.7 ps after the global route's
repairs). The flow now leaves M6 out of the partition abstract and draws it in the slice over each partition except
its signal pins (commit 17a7d44), and leaves the port-field registers' hold to the routed stages (commit d8fe8f1):
study N2 reached -134.4 ps (TNS -19.3 ns) after the global route's repairs, and build 5 repeated that global route
figure for figure.

Build 5 is the first slice routed from a clean checkout with port fields (record: Sign-off from a clean checkout,
build 5). Its detailed route left 284 router violations after eight passes, and the routed database stood at
-255.9 ps (TNS -78.5 ns) at the slow corner on extraction. The ECO stage (`flow/slice/eco*.tcl`) trimmed the port
fields' clock groups (worst field register -71.7 ps from the mean before, +33.8 ps after), then repaired each mode at
each corner, legalising each repair before the next (commit 2860002, after a trial on study N1's routed database
in which a repeater legalised 109 um away had left -438.1 ps; record: ECO stage on study N1's routed database), and
routed what changed. On extraction it took TNS to -20.3 ns and hold to zero in both modes at both corners, with
setup at -267.8 ps: the shift-mode hold repair put a delay cell on the `out_ready` port net, ahead of the
select copies' func paths, which also cross 185 um of partition from the channel's east field to each strip and are
clocked about 100 ps before the port budget's reference register.

Since release 1.0 (record: ECO stage with protected hold repair and a plain detailed route, on build 5's routed
database): the ECO's hold repairs at the fast corner and in shift mode now leave the slow session's setup-critical
nets alone and take only the two smaller delay cells, and its route stage lets the router see every net as it is
instead of holding the untouched ones as special wiring (commit 2311f38). Run on build 5's routed database (study
E2), signoff read setup -132.8 ps at SS (TNS -12.5 ns; build 5 -267.8 ps, -20.3 ns), 99 routing markers (1,864),
6 DRC markers on the deck's windows (1,285) and 15 LVS shorts (35), most of what is left at the partitions' pin
edges; hold now misses by 13.9 ps at FF on 8 write-data pins of the parity SRAM, whose setup at SS has 15 to 30 ps.
Build 6 took the same protection into the global route's fast session: its routed database read -171.6 ps (TNS
-30.6 ns) before the ECO against build 5's -255.9 ps (-78.5 ns), but that session's last global route congested 528
gcells at the west edge (build 5: 17) and its detailed route left 1,105 violations, 557 there; the global route went
back to build 5's, and the ECO's route and signoff were not run on build 6 (record: Build 6: protected hold repair
in the global route's fast session). Probe G7 then ran that session with the protection and all four delay cells:
19 congested gcells, none at the west edge, and no hold cell on `out_ready`'s net, so the global route now protects
its fast hold repair that way.

Build 7 routed the slice with that global route (record: Build 7: the global route's protected hold repair,
routed). Its ECO now takes out stacked repeaters, the chains that the slew repair leaves at the nearest rows when it
buffers a net over a partition (commit 95671f1; study E3 found 136 ps of them on `out_ready`'s path to the
south-east select copies), and splits nets with many loads that still miss the slew limit (commit ebc0eff, for the
`scan_en` branch to the egress hold gate's clones). Its ECO sessions read setup -68.5 ps at SS (TNS -0.43 ns) and
no hold miss on their estimates, against study E2's -154.0 ps (-4.5 ns) and -13.4 ps, but its ECO route was killed
out of memory beside a second slice route, so build 7 has no extracted result and no sign-off. Probe C1 took two
more changes to the global route: the check register's syndrome register (commit 3b18ef1) and the tree stage's
fast hold repairs kept off setup-critical nets (commit ffacd3a), which had put HB4xp67 cells ahead of the
write-data select and on the configuration path to the scrubber. Its global route read -83.9 ps at SS after repair
(TNS -7.7 ns) against build 5's -134.4 ps (-19.3 ns). The slice SDC now also declares false the paths into the
egress A and B registers from the registers that form only the other register's word (commit c378251, with the
egress proof's new assertions, extended to the syndrome selects in commit 3e70749). Study P1 traced 78 of study
E2's 81 routing markers at the partitions' pin edges to nets that the global router had put on M7 over the
partitions; the global route now has no M7 capacity over an 8 um strip there (commit c5a9882), which cleared routed
copies of the west edge (111 markers to 0). Build 8 (commit a2729ed) met setup at detailed placement and was
stopped at its global route for those two changes; build 9 (commit c5a9882) was started from synthesis with all of
them, and ran to its routed ECO database and sign-off (record: Build 9).

Build 9 is the best routed slice so far. Its routed database read -119.3 ps at SS before the ECO (TNS -14.2 ns), the
worst class the egress word select; after the ECO and extraction the flow's own check read -60.9 ps (TNS -1.2 ns)
and stopped `make signoff` on a 1.4 ps hold miss at one shift-mode endpoint that the routed database did not have.
Signoff, run by hand on that database, found one routing marker and one LVS short (study E2: 99 and 15), the
markers at the pin edges and the west channel gone, DRC clean on the deck's windows, IR drop within the top's 1.5% (VSS 1.46%,
with the bump rows of study B1) and the clock checks passing. Its record check fails on the wider exceptions of the
egress false paths against study E2's recorded figures; build 9's figures were then recorded.

Build 10 carries the word select's copies, the bench's new checks, two ECO changes, a buffer at every output pin that
logic drives (512 `out_data` pins had none) and a closed PLL band in the ECO route: hold misses that the ECO leaves for
their endpoint's setup now get a delay cell on the hold path's own branch (study H1: on build 9's database the func
fast session ended with no hold miss, against -15.8 ps), and the ECO route keeps other nets out of the PLL's south
band, where build 9's ECO route put three. Its first run reached detailed placement, where `out_ready` to the new
copies was the worst path (-14.2 ps with ideal clocks, as design review R41 feared); the copies' next value now lets
the transfer select last (commit 065a4b6), and build 10 ran again from synthesis with `make NUM_CORES=12 signoff` in
the main checkout (commit 01a763d, which also makes the slice's ECO check one part of `make signoff` rather than a
gate). Its detailed placement read -1.9 ps with ideal clocks, its global route -92.8 ps at SS before repair and
-83.5 ps after (build 9: -94.6 ps), its detailed route left 122 router violations (build 9: 124), and its ECO
sessions took the func slow estimate from -98.6 ps (TNS -6.26 ns) to -44.6 ps (TNS -0.74 ns; build 9: -114.5 ps),
worst `out_ready` to `u_egress.b_load_copy_q[14]`, with no hold or setup miss in the other three sessions. Its ECO
route stopped 50 minutes in on a routed pin left without an access point (DRT-1231 at the scan input of
`u_egress.a_data_q[479]`); the ECO route now destroys such a net's wires and routes again (commit 9f73f12), and build
10 was resumed from its ECO route. The resumed route met the same pin at the same point, destroyed the wires of the
four nets at its cell and started its detailed route again, which ended with 843 router violations (build 9: 57).
Build 10 has no sign-off (record: Build 10). A sign-off run that started on its ECO database was stopped after four
minutes, because build 11's RTL was by then in the checkout; its timing of that database read setup -98.7 ps at SS
(the next-beat word to the strip fields), output setup -13.5 ps on 4 `out_data` ports (the control ports' -52.7 ps
of build 9 gone) and hold -4.8 ps at SS in shift mode with no miss at FF, and its structure check found that the new
output buffers had been written with their input joined to their output; they now keep the port on its own net
(commit 411c5a8).

Build 11's changes are merged (commit a5307ae) and have not been built: studies on build 9's and build 10's databases
judged each change before it went in.
- The ECO clock stage aims each port field's clock group at half the gap between the setup slack of the paths it
  launches and those it captures, within 35 ps of the mean (study U1): on build 9's routed database its func slow
  session read -36.6 ps (TNS -0.26 ns) against -114.5 ps (TNS -0.69 ns), with the other sessions clean.
- The global router gets no M2 or M3 along the bands between the spine and the east port fields, where it had put
  some of the next-beat word's 120 um strip runs (study S1): build 10's netlist read -43.0 ps at the slow global
  route before repair against -92.8 ps, and -68.2 ps after against -83.5 ps. Relays at the strip corners, tried
  first, did not help (-95.4 ps).
- `done_addr` loads B's address in every cycle, which takes `out_ready` off its eight enables (the worst class left
  in study S1's run); `make proof` has a new proof of the whole serialiser against commit 01a763d, `make proof-bad`
  new cases, and the bench a test (`lasterr`) that a wrong `done_addr` fails (design review R50 to R52).
- Registers of their own for `out_valid`, `out_last` and `out_error` were tried and taken out again: their
  next-value terms pulled `transfer`'s gate into the spine, and the slow global route read -203.7 ps on `out_ready`
  to the select copies (trial F1, design review R45 to R49). A second form, in which each port register takes one of
  two candidates formed in the spine a cycle ahead, was written on a branch that is not in this repository, and was
  neither reviewed nor placed. Build 10 met output setup on those three ports, so it was not taken further.

Builds 12 and 13 lay out the mended RTL (record: Builds 12 and 13). In build 12 (commit 15bebc5), with `out_valid`
driven from the valid selects, the gates that form the egress handshake from `out_ready` followed the flags into the
spine: -197.0 ps at detailed placement and -265.7 ps after the tree stage on `out_ready` to the select copies. It was
stopped, and the port field script now fixes `out_ready`'s first gates beside its pin (commit d54d48c). Build 13, at
that commit and without the guarded rescan of commit 0196007, read -5.6 ps at detailed placement, -75.8 ps after the
tree stage, and at its slow global route -70.0 ps before repair (TNS -6.77 ns, overflow 1) and -78.7 ps after (TNS
-5.07 ns), worst `out_ready` to the word select copies (build 10: -92.8 and -83.5 ps). Its route ended with 117
router violations, and its ECO sessions read -98.0 ps (TNS -1.55 ns) at SS on their estimates, worst `out_ready` to
the handshake select copy `sel_q[0]`, with hold -3.1 ps at FF and -15.0 ps in shift mode at FF on `out_ready` to a
valid select (build 10: -44.6 ps, hold clean). Its ECO route stopped in its second pass on DRT-1231 at another
untouched scan input, so clearing only the changed cells' access points did not prevent it; the retry routed again
and left 893 router violations (build 10: 843). The ECO check on extraction read -80.9 ps (TNS -1.46 ns) at SS on
`out_ready` to the word select copies, hold clean except -14.7 ps in shift mode at FF, and flat timing -88.0 ps. No
slice with the mended RTL has been signed off.

Open, each with its figure, cause and attempts in `signoff/pending` (build 9 unless named):
- setup at the slow corner: -60.9 ps, 72 endpoints, TNS -1.14 ns, the next-beat word's 330 um from the spine to
  the strip fields, and `out_ready` to the south-east select copies (-55.8 ps, the copies about 35 ps before the
  mean); output setup -52.7 ps on 3 ports;
- hold at FF in both modes: -15.9 ps on 8 write-data pins of the parity SRAM, -1.6 ps at TT, and -1.4 ps at SS in
  shift mode on one `in_data` bit;
- routing: 1 marker and 1 LVS short, an M6 short at the east partitions' pin edge;
- slew at 14 pins at SS on next-beat word nets, and 512 output ports with no buffer between the logic and the pin;
- flat timing: setup -61.4 ps (func, slow), hold -15.9 ps (fast) and -5.0 ps (shift, slow);
- the PLL halo check: 15 shapes of three other nets in the PLL's south band, from build 9's ECO route;
- the read latency: up to 16 cycles in one case (Specification, Latency bound);
- the handshake outputs' fall at a reset's assertion, which no constraint bounds and the timer does not time (design
  review R56), and a half-loaded CSR write if the master's own reset moves its address or data inside the capture
  window of the first CSR edge after the assertion (design review R58, not simulated).

The slice's own checks pass on build 9 otherwise: SLVT share 0%, utilization (80.3%, channels 11.928 um), and the
clock-tree report; scan, four-state and idle power were last run on build 5 and pass there; signoff's gatesim,
equivalence, sdc, crossings, coverage and mutants pass at the slice.

`make handoff` builds the hand-off views from build 5's databases and reads each back (record: ECO stage on study
N1's routed database, where it first ran to its end on a slice with port fields); its slice Liberty has no arcs on
the data ports, because the core clock starts inside the slice at the PLL.

A weakness of the sign-off command, seen in the grid study on run G's layout: `signoff run --only ir` in a folder
without the partition's own signoff run counted each partition at 0 W, and still passed with no note. Seen again in
study B1 on `signoff` 1.6d (0.072 W on VDD against 0.235 W with the partition's run); the slice's IR figures here come
from runs that had the partition's run (40.6 mW a copy in build 9).

## Release 1.0

Release 1.0 is cut from build 5 and is **not signed off**. It is the best routed slice so far: against run slice I
(commit 51d535f, the last routed slice before it, on partition E's views and with its port registers at the spine)
it has hold closed in both modes at every corner (run I: -37.2 ps in shift mode), setup TNS -20.3 ns (run I:
-150.7 ns) and 55 slew pins at SS (run I: 130), with its worst setup path 63.4 ps worse (-267.8 ps against
-204.4 ps) and routing-rule, LVS and IR misses that run I's final database did not have.

How it was made: `make NUM_CORES=10 signoff` in a fresh clone built the partition's views and the slice to its
routed database at commit da2f86f (the partition's stages were taken as built, except its abstract and timing views, whose script had changed); once the ECO
stage was reached it was stopped and started again in the same clone at commit b599b54, whose changes against da2f86f
touch only the ECO and hand-off scripts and the run records, so that every earlier stage was taken as built by its
inputs' content. `make handoff` then ran in that clone on the final databases. The release commit carries the tag
`release-1.0`; against b599b54 it changes only the documents, the run records (the run figures table among them) and
`signoff/pending`, so that its design, constraints and flow are those that built build 5.

| level | verdict (build 5) | open or failed |
|---|---|---|
| `pbuf_bank` | SIGNOFF PASS, 28 checks; `signoff run --release` in the same clone also SIGNOFF PASS, 28 checks | none |
| `pbuf_slice` | SIGNOFF FAIL inside `make signoff`, whose pending list still named run slice I; then SIGNOFF OPEN, 21 checks, with `--record` and build 5's pending rows (its figures went into `runs/signoff.csv`, where study E2's run has since replaced them) | open: routing (1,864 markers), drc (1,285 markers on the 296 windows drawn, 1,172 of them corner spacing on M2 and M3), lvs (35 shorts), ir (VSS 1.65%), slack (-267.8 ps at SS), clocks (port skew 49.0 ps, one clock pin at 78.9 ps at TT), electrical (55 slew pins, 509 unbuffered ports) |

`signoff run --release` passes at the partition and was not run at the slice, where items are open. Each miss stands in
`signoff/pending` with its figure, cause and the attempts made; the project's own checks fail flat timing and the
PLL halo (see Status). The hand-off views of build 5 are listed in `build/handoff/README.rst`, which `make handoff`
writes. Every view was read back by a tool that consumes it: OpenSTA on the netlist, SPEF and SDC in both modes at
three corners (func: setup -267.8 ps at SS, -35.8 ps at TT, +71.9 ps at FF), OpenROAD on the LEF and the three Liberty
views, KLayout on the GDS against the LEF, and the copies against their sources (10 min 45 s on 3 threads).
