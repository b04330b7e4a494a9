# Ahvaz-PBUF

Ahvaz-PBUF is the two-dimensional parity-protected packet buffer slice of one 400G port of a 25.6 Tb/s switch, in
ASAP7 at 1.0625 GHz (941 ps). It stores 256 cells of 256 bytes, takes one 512-bit beat per cycle in and sends one
out, and protects every stored bit with row and column parity. A cell is striped as four beats across four copies of
one hardened data-bank partition (`pbuf_bank`). The top (`pbuf_slice`) holds the row-parity store, which rebuilds a
failed partition, ingress assembly, the window scheduler, the egress check, a background scrubber that repairs
single flipped bits, the AXI4-Lite registers, and the PLL that makes the core clock. The slice has 30 SRAMs.

The design is **not signed off**. The partition signs off (SIGNOFF PASS, run partition F). The slice's last laid-out
build with a sign-off is build 15 (its ECO stage on the scripts of commit 2b441e8, its sign-off in `make signoff` at
commit ba79f95), which reads SIGNOFF FAIL (22 checks passed; failed: IR, DRC, clocks; open: routing, LVS, slack,
electrical). The slice figures and open items below are build 15's unless a row names another build; what failed and
the builds since are given under Status (Latest build). Release 1.0 is cut from build
5, an earlier routed slice, and is not signed off (see Release 1.0). Each open item stands in `signoff/pending` with
its figure and cause.

<img src="runs/bank-routing.png" width="240" alt="Routed partition: four beat SRAMs along the north, two column-parity SRAMs below, pins on the east edge">
<img src="runs/slice-build5-routing.png" width="240" alt="Routed slice of build 5: four partitions at the corners, the spine with the row-parity SRAMs and the PLL between them">

The first picture is the routed partition (run partition D; partition F's layout is `runs/bank-f-routing.png`),
with the beat SRAMs along the north edge, the column-parity SRAMs below them and the pin field in the southern band
of the east edge. The second is build 5's routed slice, the release: the four partitions at the corners, the spine
between them with the row-parity SRAMs and the PLL, and the port fields at the ends of the strips and the channel.

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 941 ps | partition: setup +14.9 ps (SS), hold +5.9 ps (FF), signoff slack passes both modes and corners; slice (final RTL): setup -81.5 ps at SS (func), output setup -39.3 ps, hold -22.7 ps at FF (func) and -17.3 ps at FF (shift) in signoff; flat timing -81.5 ps setup (func, SS), -22.7 ps hold (func, FF); best earlier slice (RTL before the port mends): setup -60.9 ps, hold -15.9 ps | partition F, build 15, build 9 |
| ingress throughput | 512 bits per cycle | 512 | bench `+test=workload`, RTL and partition netlists |
| egress throughput | 512 bits per cycle | 512 | bench `+test=workload`, RTL and partition netlists |
| read latency | at most 13 cycles | 10 (11 when its window's egress read is withheld for a deferred scrub read, 12 behind back-to-back writes); missed in one case: while a row-parity correction holds a cell's write back one window, a read of that cell accepted in the cycle of its fourth beat or in one of the two cycles after it has its first beat up to 16 cycles after that fourth beat (Specification, Latency bound) | bench `+test=workload`, `+test=ordering`; the 16-cycle case from the Specification's derivation, not measured |
| partition utilization | 53% | 52.1% (cells and macros over the core, final database) | partition F |
| partition outline | 1.4:1 tall | 131.112 x 182.79 um (1.394:1), fixed at RTL freeze | partition D |
| slice outline | about 1.1:1 tall | 362.232 x 393.66 um (1.087:1), routed, 80.4% with the partitions | build 5, `check-utilization` |
| channels between partitions | at most 12 um | 11.928 um | build 5, `check-utilization` |
| column-parity read-modify-write | closes in slot 1 | +254.6 ps, routed and extracted | partition F |
| cells as placed | about 113,000 | partition 23,078 as routed; slice 57,603 after its global route; 149,915 in all | partition F, build 15 |
| SLVT share | at most 28% | 0% at both levels (RVT and LVT only) | partition F, build 5, `check-slvt` |
| static IR drop | 2% per rail (0.5% partition, 1.5% top) | partition within its 0.5% (signoff ir passes); slice VDD 1.25%, VSS 1.46%, AVDD 0.29% at the top in signoff, with the bump rows of study B1 | partition F, build 9 |
| idle power | at most 15% of full load | 9.1% (4.250 of 46.662 mW of standard-cell power, routed netlists of both levels) | build 15, `check-power` |
| scan | 8 chains per partition and at the top | 40 chains through the routed slice and partitions (10,399 scan flops at the slice, 3,729 a partition) shift, and the capture with the PLL in reset passes | partition F, build 15, `check-scan-slice` |
| sign-off | SIGNOFF PASS at both levels | partition: SIGNOFF PASS (28 checks); slice: SIGNOFF FAIL, 22 checks pass, IR, DRC and clocks fail (clocks only on a pending row that it no longer needed), slack, electrical, routing and LVS open | partition F, build 15 |

Run names are those of the run table (Runs). Partition F was built from commit cb52b78. Build 5 ran `make signoff` in
a clean clone, its stages to the routed slice at commit da2f86f and its ECO stage, sign-off and checks at commit
b599b54 (record: Sign-off from a clean checkout, build 5). Build 9's slice figures come from its sign-off on its ECO
database, run by hand (record: Build 9), and build 15's from `make signoff` (record: Build 15). Figures through the
SRAMs rest on typical-only SRAM views derated by 10% and are estimates.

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
    make check-bank-queue      # partition testbench at WQ_DEPTH 2, 3 and 4; make check-bank-queue-bad shows it failing on a queue fault
    bash .ci/run         # the test command: what CI runs

`bash .ci/run` runs the reference model's tests, `signoff run --only lock,design,bench,coverage` (and mutants) on
both levels, the partition flow through placement with `signoff run --early` on it, the floorplan check on the placed
partition and on a damaged copy that it must fail, the reset-domain check of the RTL with the bad case that it must
fail, the partition testbench at each write-queue depth with the queue fault that it must fail, and the slice's
synthesis with `signoff run --early` on its netlist.

## Status

### RTL

The RTL of both levels was frozen with the partition outline 131.112 x 182.79 um at 52.8% utilization and the slice
outline that follows from it (two partitions, a 100 um spine, 12 um channels and 8 um strips). A later change needs
a reason from a report, a review or a failing test. The changes that stand in the design now were each reviewed once
(Design review, Changes since RTL freeze, rows R20 to R26 for the first three):
- No clock gate's enable comes from a port (`out_ready`, `in_valid`), because a gate's enable is checked at its own
  clock pin, ahead of its registers, and those inputs arrive late (record: Slice G: clock tree, routing and GDS).
- The egress serialiser has two output registers behind a registered select with seventeen copies, so `out_ready`
  reaches seventeen select flops and not 512 load enables. Both registers take one shared next-beat word, since they
  never load in the same cycle (`make proof`), so only 512 data wires cross the east bands.
- The row-parity store registers its write word one cycle ahead of the write.
- The check register holds the row syndrome in place of the row-parity word, so that the serialiser's beat-0 path
  starts at a register (design review R38 to R40; record: Probe C1).
- The next-beat word is selected by sixteen copies of `b_load`, in place of one `a_load` with 512 loads, and `make
  proof` shows every copy equal to `b_load` (design review R41 to R44).
- `done_addr` loads B's address in every cycle, which takes `out_ready` off its eight enables (design review R50 to
  R52).

Five faults found at the ports are mended (design review R53 to R57 and R61):
- Scrubbing under egress load: a short `out_ready` stall could leave every later scrub result dropped. A scrub read
  now waits while egress is behind, and a group that loses results twice is scanned with guarded reads, so
  back-pressure delays a group by at most two scans (Specification, Scrubbing and correction).
- Handshake outputs in reset: `in_ready`, `rd_ready` and `out_valid` stayed high while the PLL was in reset or
  unlocked. They now come from registers that the reset synchroniser's clear takes low at once, and the AXI4-Lite
  handshake outputs are gated with the CSR clear.
- INJECT re-arm: an ARM written a few cycles after the commit that used the previous one was lost. An ARM write now
  gives a request token that the core acknowledges at the commit it injects (`make proof`, `inject_handover`).
- Reset assertion: a CSR reset near an edge could leave the core a mixture of old and reset FAIL_MASK bits. Every
  register with a synchronous reset now takes a copy of the synchroniser's output through two flops without a clear.
- Relock: at the first edges after a loss of lock the ingress took a beat that `in_ready` never offered, as the cut
  cell's fourth beat, and that commit used up an armed INJECT. A beat, a read request and an egress transfer are now
  taken on the registers that drive `in_ready`, `rd_ready` and `out_valid`, so none is taken while a pin shows no
  handshake (bench `+test=relock`, which fails on the RTL before the change).

### Function verification

The specification and interface, the Murphi models and the full RTL are complete. The testbench's twelve runs pass
on the RTL, and the bench, coverage (99.8% of lines and 99.3% of branches at the slice) and mutants pass on the final
RTL, the relock mend included (signoff `--only bench,coverage,mutants`). Mutants: 29 of 30 are
caught, 19 of 20 in control logic. Of the two survivors, bit 2 of the scrubber's `written_q` reset value cannot be
seen at the ports (Specification, Coverage and mutants), and `make proof` catches the INJECT token one, which
zero-delay simulation cannot see. The bench's runs took 41 to 43 s beside a layout run, over the 40 s that
sign-off's bench rules ask (`cancel` alone 15 s). `make check-reset-domains` passes with its listed exceptions (the
synchroniser copies, STATUS.PLL_LOCKED, and the handshake state behind the three port registers that the relock mend
reads) and fails on the RTL before the reset mend (122 registers, 439 bits).

The slice testbench sees the partition only at `WQ_DEPTH` 2, the depth built, where the write queue's index has one
bit and a fault that subtracts the queue count in place of adding it gives the same index. `make check-bank-queue`
runs a testbench of the partition alone at depths 2, 3 and 4, three seeds each, and all nine runs pass. `make
check-bank-queue-bad` shows every seed failing at depth 4 on a copy with that fault (Specification, Partition
testbench). Both run in CI.

### Partition

The partition is built from synthesis to GDS with its views and signs off (SIGNOFF PASS, run partition F). Built
again on each new machine, it gave the same figures (records: Sign-off from a clean checkout, Builds 12 and 13).
Partition F has a trunk of three buffers beside its root gate (record: Partition clock tree with its own trunk), and
timing views without the SDC's output load and with an early arc for hold (record: Partition views against flat
timing: hold on the read data).

### Slice flow

The west input and east output registers stand in port fields beside the pins, with `out_ready`'s handshake gates
fixed at its pin (Slice floorplan, Port fields). The slice draws M6 over each partition except its signal pins, so M7
over the partitions stays open to the global router, except over an 8 um strip beside their pin edges (Slice
floorplan, Routing over the partitions). The global router gets no M2 or M3 along the east bands. The clock-tree stage
puts the registers in groups behind gate clones or buffers, a port field's apart from the spine's, and aims the check
registers and west fields ahead of the mean arrival and the east strip fields after it, with a buffer at each end
for the divider's wire. Its hold repairs leave the port-field registers to the global route and the ECO, and every
fast-corner and shift-mode hold repair leaves the slow view's setup-critical nets alone. The global-route stage reads
the constraints after its first route's parasitics. The ECO stage on the routed database aims each port field's group
by its setup slack, moves a free port register that stands over 35 ps from the mean to a leaf nearer it, splits
clock leaves of two or more registers over 50 ps of slew by a copy of their buffer, and gives a register clock pin
over 50 ps on a net of one register a buffer of its own beside it. It then repairs each mode at each
corner in a session of its own (tie cells beside their pins, slew and setup in func mode at SS, with a strong buffer
beside each weak logic driver on a failing path, and hold in the other three, with the smallest hold cell at an
endpoint's own pin where its setup pays for the cell's delay at SS), guides again what changed together with the nets
that the routed database left shorted, routes every signal net afresh from its guide with every pin's access computed
again, and checks every mode and corner against the routed database.

### Latest build

Build 15 (record: Build 15) is the latest laid-out slice, the final RTL with the relock mend. It was built from
synthesis in a clone of the main checkout, its ECO stage on the scripts of commit 2b441e8 and its sign-off in `make
signoff` at commit ba79f95, with the partition of run partition F. Picture: `runs/slice-build15-routing.png` (routed,
after the ECO) and `runs/slice-build15-placement.png`.

| stage | build 15 | build 14 |
|---|---|---|
| detailed placement, ideal clocks, SS | setup -2.1 ps | -1.0 ps |
| tree stage after its repair, SS | setup -76.4 ps (TNS -1.46 ns) | -46.4 ps (TNS -0.88 ns) |
| slow global route, before and after repair | setup -96.8 and -105.8 ps, overflow 10 | -107.6 and -143.6 ps (reference chosen before any parasitics), overflow 5 |
| detailed route, ECO route | 133 and 85 router violations | 142 and 583 |
| routed, extracted, func at SS, before the ECO | setup -115.5 ps (TNS -15.49 ns) | -136.1 ps (TNS -10.83 ns) |
| ECO check on extraction, func at SS | setup -81.5 ps (TNS -1.58 ns) | -95.4 ps (TNS -1.21 ns) |
| sign-off | SIGNOFF FAIL, 22 checks passed; failed: ir, drc, clocks; open: routing, lvs, slack, electrical | SIGNOFF FAIL, 23 checks passed; failed: clocks, record |

Sign-off of build 15 in detail: setup -81.5 ps at SS (59 endpoints, TNS -1.43 ns, the next-beat word to the strip
fields), output setup -39.3 ps on 18 ports, hold -22.7 ps at FF in func mode and -17.3 ps in shift mode on the INJECT
bit's CSR-to-core path, 15 slew pins at SS (the constant-one net's SETN pins at 0.70 ns), and 3 LVS shorts. The clocks
check passed every item and failed only because `signoff/pending` still listed it (port skew and the divider's slew
are within their limits; the row is removed since). The record check passes with the excepted endpoints recorded
again. Two new failures come from one fault of the ECO clock stage: it split the divider's clock net, moving the
buffer that drives it from the mux to the divider north of the PLL, and the ECO route took the mux's output over the
PLL (DRC: 2 markers of an M7 bend there; routing and LVS: shorts with the PLL; the PLL halo check fails on 17 shapes).
IR fails on VSS at 1.55% (limit 1.5%), at one hold buffer in the die's north-west corner. DRC elsewhere, equivalence,
gatesim, crossings, bench, coverage, mutants, record and the rest pass, and the partition's sign-off in the same run
passed 28 checks. The project's checks read flat timing setup -81.5 ps and hold -22.7 ps (func, fast). `make proof`,
the scan shift simulation through all 40 chains and the four-state simulations pass.

The divider's net and the constant nets are mended in the flow (commits 30b96cd and 6968669), and the divider's clock
wire has a buffer at its divider end (commit 1307fc6). Build 16 (record: Build 16) lays out all three on build 15's
RTL to its ECO sessions: the divider's clock pin reads 21.6 ps of slew at SS and 11.7 ps at FF on the routed
database's extraction (in sign-off of the flow at commit 390022a, 104.99 ps at TT, limit 60 ps), the ECO clock stage
leaves no register clock pin over 50 ps on a net of one register, and the ECO sessions end at setup -76.4 ps at SS on
their estimates, with every hold session clean. Its ECO route stopped on DRT-1231 and its retry did not end in the
session, so build 16 has no slice sign-off, and the figures above and the open items below are build 15's.

The best earlier figures are build 9's, on the RTL before the port mends (record: Build 9): setup -60.9 ps at SS,
hold -15.9 ps at FF, 1 routing marker and 1 LVS short, SIGNOFF OPEN with 25 checks passed.

### Open items and checks

Open, each with its figure, cause and attempts in `signoff/pending` (build 15, with build 9's best figure where
it is better):
- setup at the slow corner: -81.5 ps (build 9: -60.9 ps), the next-beat word's runs from the spine to the strip
  fields and `out_ready` to the select copies across a partition; output setup -39.3 ps on 18 ports;
- hold on the INJECT bit's CSR-to-core path, -22.7 ps at FF in func mode, which the ECO sessions read as clean on
  their estimates;
- routing, LVS and DRC: shorts on M6 at the east partitions' pin edge (build 15: 2 in LVS; build 9: 1), and
  `core_clk` over the PLL (build 15, from the ECO clock stage's split of the divider's net);
- slew at 15 pins at SS, the constant-one net to the handshake registers (build 9: 14 on next-beat word nets);
- static IR drop on VSS, 1.55% at one hold buffer in the die's north-west corner (builds 9 and 14 passed);
- flat timing: setup -81.5 ps (func, slow), hold -22.7 ps (func, fast) (build 9: -61.4 and -15.9 ps);
- the PLL halo check: `core_clk` over the PLL (build 15), from the ECO route;
- clock slew at the core-clock divider's clock pin: 104.99 ps at TT in func and shift mode (limit 60 ps) in sign-off
  of the flow at commit 390022a, the pin taking its edge from the 100 um wire of the buffer beside the clock mux;
  mended in the flow by a buffer beside the pin (commits 1307fc6 and da2a6f5), not yet signed off;
- the read latency: up to 16 cycles in one case (Specification, Latency bound);
- the handshake outputs' fall at a reset's assertion, which no constraint bounds and the timer does not time (design
  review R56), and a half-loaded CSR write if the master's own reset moves its address or data inside the capture
  window of the first CSR edge after the assertion (design review R58, not simulated).

The slice's own checks on build 15: SLVT share 0%, utilization (80.4%, channels 11.928 um) and the clock-tree report
pass, and so do the scan shift simulation through all 40 chains, the four-state simulations and `make proof`; idle
power is 9.1% of full load (4.250 of 46.662 mW of standard-cell power, limit 15%); signoff's gatesim, equivalence,
sdc, crossings, coverage and power pass at the slice.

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
