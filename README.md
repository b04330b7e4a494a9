# Ahvaz-PBUF

Ahvaz-PBUF is the two-dimensional parity-protected packet buffer slice of one 400G port of a 25.6 Tb/s switch, in
ASAP7 at 1.0625 GHz (941 ps). It stores 256 cells of 256 bytes, takes one 512-bit beat per cycle in and sends one
out, and protects every stored bit with row and column parity. A cell is striped as four beats across four copies of
one hardened data-bank partition (`pbuf_bank`). The top (`pbuf_slice`) holds the row-parity store, which rebuilds a
failed partition, ingress assembly, the window scheduler, the egress check, a background scrubber that repairs
single flipped bits, the AXI4-Lite registers, and the PLL that makes the core clock. The slice has 30 SRAMs.

The design is **not signed off**. The partition is routed to GDS and signs off (SIGNOFF PASS, run partition F, built
again from a clean checkout on a new machine with the same figures). The slice's last routed run (slice I, RTL and
flow at commit 51d535f) passes DRC, LVS, IR drop and gatesim in signoff but misses setup at the slow corner by
204.4 ps, with hold, clock-slew and slew misses. No slice with its port registers beside the pins has been routed
yet: the clean-checkout builds stopped at global route, where the router's model of the partitions closed M7 over
them, which the flow now works round (see Status). Release 1.0 has not been made.

<img src="runs/bank-routing.png" width="240" alt="Routed partition: four beat SRAMs along the north, two column-parity SRAMs below, pins on the east edge">

The routed partition (run partition D; partition F's layout is in `runs/bank-f-routing.png`): beat SRAMs along the
north edge, column-parity SRAMs below them, the pin field in the southern band of the east edge. The routed slice of
run slice I is in `runs/slice-i-routing.png`, the first routed slice with port fields (study N1) in `runs/slice-n1-routing.png`, and the placed slice with its port fields (study K2) in
`runs/slice-k2-placement.png`.

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 941 ps | partition: setup +14.9 ps (SS), hold +5.9 ps (FF), signoff slack passes both modes and corners; slice: setup -204.4 ps at SS, hold -37.2 ps at SS in shift mode in signoff; flat timing -214.2 ps setup, -36.7 ps hold | partition F, slice I |
| ingress throughput | 512 bits per cycle | 512 | bench `+test=workload`, RTL and partition netlists |
| egress throughput | 512 bits per cycle | 512 | bench `+test=workload`, RTL and partition netlists |
| read latency | at most 13 cycles | 10 (12 behind back-to-back writes) | bench `+test=workload`, `+test=ordering` |
| partition utilization | 53% | 52.1% (cells and macros over the core, final database) | partition F |
| partition outline | 1.4:1 tall | 131.112 x 182.79 um (1.394:1), fixed at RTL freeze | partition D |
| slice outline | about 1.1:1 tall | 362.232 x 393.66 um (1.087:1), routed, 79.9% with the partitions | slice I, `check-utilization` |
| channels between partitions | at most 12 um | 11.928 um | slice I, `check-utilization` |
| column-parity read-modify-write | closes in slot 1 | +254.6 ps, routed and extracted | partition F |
| cells as placed | about 113,000 | partition 23,078 as routed; slice 54,549 after global route; 146,861 in all | partition F, slice I |
| SLVT share | at most 28% | 0% at both levels (RVT and LVT only) | partition E, slice I, `check-slvt` |
| static IR drop | 2% per rail (0.5% partition, 1.5% top) | partition within its 0.5% (signoff ir passes); slice VDD 1.24%, VSS 1.28%, AVDD 0.29% at the top in signoff | partition F, slice I |
| idle power | at most 15% of full load | 8.1% (3.920 of 48.195 mW of standard-cell power, routed netlists of both levels) | slice I, `check-power` |
| scan | 8 chains per partition and at the top | 40 chains through the routed slice and partitions (9,760 flops) shift, and the capture with the PLL in reset passes | partition E, slice I, `check-scan-slice` |
| sign-off | SIGNOFF PASS at both levels | partition: SIGNOFF PASS (28 checks); slice: SIGNOFF OPEN (26 checks pass, including DRC, LVS, IR drop, routing and gatesim; slack, clocks and electrical open) | partition F, slice I |

Run names are those of `runs/README.rst`. Partition F was built from commit cb52b78 and slice I from commit
51d535f (on partition E's views). Figures through the SRAMs rest on typical-only SRAM views derated by 10%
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
Verilator, Icarus Verilog, KLayout, rumur (for `make model`), SymbiYosys with its ABC engine (for `make proof`) and the sign-off command `signoff`, which judges every
level and is the only sign-off.

## Building and testing

    make bank            # partition: synthesis to GDS (build/bank/9_eco.gds), with its layout pictures
    make bank-views      # partition abstract and Liberty for each corner, from the final database
    make slice           # slice: synthesis to detailed placement, databases under build/slice/
    make slice-final     # slice: clock tree, global and detailed route, fill, GDS (build/slice/6_final.gds)
    make slice-eco       # slice: ECO stage on the routed database, GDS (build/slice/9_eco.gds), which signoff reads
    make signoff         # both levels to GDS, signoff at each level, then the project's own checks
    make handoff         # views for chip integration under build/handoff, each read back; make handoff-bad fails on damaged ones
    make model           # Murphi models (outside CI)
    make proof           # the egress load proof; make proof-bad shows it failing on a broken serialiser
    make check-layout    # the project's own layout and timing checks (flat timing, SLVT, utilization, PLL halo, clock tree)
    make check-scan-bank check-four-state check-power   # the project's own simulation checks
    bash .ci/run         # the test command: what CI runs

`bash .ci/run` runs the reference model's tests, `signoff run --only lock,design,bench,coverage` (and mutants) on
both levels, the partition flow through placement with `signoff run --early` on it, the floorplan check on the placed
partition and on a damaged copy that it must fail, and the slice's synthesis with `signoff run --early` on its
netlist.

## Status

RTL freeze: the RTL of both levels was frozen with the partition outline 131.112 x 182.79 um at 52.8%
utilization and the slice outline that follows from it (two partitions, a 100 um spine, 12 um channels and 8 um
strips). Later RTL changes need a reason from a report, a review or a failing test.

Closed: the specification and interface, the Murphi models, the full RTL, the testbench (twelve runs, all pass on RTL
and on the partition's final netlist, coverage 99.8% of lines and 99.5% of branches at the slice), mutants (28 of 30,
19 of 20 in control logic), and the partition from synthesis to GDS with its views, signed off (run partition F).

RTL changes after the freeze, each with a report, a review or a proof as its reason, and each reviewed once
(`doc/design_review.rst`, rows R20 to R26):
- No clock gate's enable comes from a port (`out_ready`, `in_valid`), because a gate's enable is checked at its own
  clock pin, ahead of its registers, and those inputs arrive late in the cycle (see `runs/slice-routing.rst`).
- The egress serialiser has two output registers behind a registered select with seventeen copies, so that
  `out_ready` reaches seventeen select flops instead of the load enables of 512 port registers. Both registers take
  one shared next-beat word, since they never load in the same cycle (`make proof`), so that only 512 data wires
  cross the east bands.
- The row-parity store registers its write word one cycle ahead of the write.

The bench, coverage and mutants pass on this RTL (signoff `--only bench,coverage,mutants`).

Partition F replaced partition E: a trunk of three buffers beside its root gate cut the register insertion at SS from
472.6-535.0 to 307.3-350.5 ps (`runs/bank-tree.rst`), and its timing views leave out the SDC's output load and carry
an early arc for hold, which had hidden 56.7 ps of the flat hold miss (`runs/partition-view-hold.rst`).

The slice flow puts the west input registers and the egress output registers in port fields, rows at the ends of
the strips and the channel beside the pins (`doc/floorplan.rst`). Studies K1 to K6 (`runs/slice-port-fields.rst`) and
L1 to L7 (`runs/slice-global-route.rst`) took it to a global route that ends, with hold repair on the kit's delay
cells, a measured group balance and trim, setup-aware fast and shift hold repair, a clock branch of the port fields'
own, and every clock net on the default rule. The clean-checkout builds (`runs/clean-checkout.rst`) then settled the
west pin split at 144, 244 and 144 (47 units of overflow in build 3, 7 in build 4).

Build 4 (commit 3c897b6) stood at -347.7 ps (TNS -35.3 ns) at the slow corner after its global-route repairs, and
its global route put the south strips' field clocks up to +134.7 ps from the registers' mean (+24.1 ps on the
tree stage's estimate). Both come from one cause, found with probe nets on the floorplan: the global router closes a
block's area one layer above the highest layer its abstract obstructs, so with M6 in the partition abstract it
counted no M7 over the partitions, and every net between the spine and a strip field, `out_ready` to the strip
select copies among them, went round where every estimate before global route went straight. Taking the
partitions as core cells opened M7 but closed their pins (15,433 units of overflow). The flow at commit 17a7d44
leaves M6 out of the abstract and draws it in the slice over each partition except its signal pins, which opened M7
on the floorplan with the pins reached cleanly. In study N1 (`runs/slice-global-route.rst`) its first global route put setup at -187.4 ps before the stage's repairs, against -896.6 ps in build 4, and -177.4 ps after them (build 4: -347.7 ps), with `out_ready` off the worst paths and the south strips' field clocks within 65 ps of the mean. The worst paths are now west inputs behind tree-stage hold cells that the routed clocks do not need, so the flow at commit d8fe8f1 leaves the port-field registers' hold to the global-route stage and the ECO. In study N2 that took the global-route stage to -134.4 ps (TNS -19.3 ns) after its repairs, with the next-beat word into the east field's B registers now the worst path. Study N1 was routed in detail: -153.8 ps (TNS -38.4 ns) at the slow corner on extraction, the first routed slice with port fields, with 286 router violations, 121 of them where wires land on the partitions' M6 pins next to the drawn obstructions. No build of these commits had been routed from a clean checkout when this was written.

The ECO stage of the routed slice is now part of `make signoff`, and signoff, the project's checks and the hand-off
read its database (`build/slice/9_eco.*`). It trims the port fields' clock groups on the routed parasitics at both
corners first (`flow/slice/eco_clock.tcl`; on build 4's tree-stage database it took the worst field register from
48.5 ps at FF to 34.3 ps), then repairs each mode at each corner and routes what changed. Neither the trim nor the
stage's route with the nets near changed cells released has run on a routed slice yet.

`make signoff` has run from a clean checkout for the partition twice, on two machines, each time reproducing run F
exactly with SIGNOFF PASS. The slice's part has reached global route from a clean checkout (build 4, stage times in
`runs/clean-checkout.rst`) but not routing. Slice I's signoff figures, built on partition E's views at commit
51d535f, stand for the slice until the next routed run; slice I is not timed against partition F.

Open, each with its figure in `signoff/pending`: the slice's setup at the slow corner (-204.4 ps in run I), hold on
the `in_data` port registers in shift mode (-37.2 ps at SS) and a few picoseconds in func, clock slew at 16 register
clock pins, slew at 130 pins at SS, and flat timing across both levels (-214.2 ps setup, -36.7 ps hold at the slow
corner). The slice's own checks (scan, four-state, SLVT, utilization, PLL halo, clock tree, idle power at 8.1%) pass
on run I. `make handoff` builds the hand-off views from the final databases and reads each back, but its slice
Liberty has no arcs on the data ports, because the core clock starts inside the slice at the PLL.

A weakness of the sign-off command, seen in the grid study on run G's layout: `signoff run --only ir` in a folder
without the partition's own signoff run counted each partition at 0 W, and still passed with no note. Tried again at
this landing, still on `signoff` 1.6d, with `--only ir` in an empty folder on run slice I's database: the four
partitions again had 0 W in its power table (`power/instances.tsv`) and the check passed in 532 s with only its note
on the supplies. The slice's IR figures here come
from runs that had the partition's run (41.18 mW a copy).

## Release 1.0

Release 1.0 has not been made. It is cut from a clean checkout once `make signoff` and `make handoff` have run there
to their end, from the signed-off databases or, where misses remain, from the best routed ones. No slice of the
present flow has been routed from a clean checkout yet, and run slice I's routed database (commit 51d535f) predates
the port fields, the ECO stage and partition F, so it is not released.
