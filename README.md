# Ahvaz-PBUF

Ahvaz-PBUF is the two-dimensional parity-protected packet buffer slice of one 400G port of a 25.6 Tb/s switch, in
ASAP7 at 1.0625 GHz (941 ps). It stores 256 cells of 256 bytes, takes one 512-bit beat per cycle in and sends one
out, and protects every stored bit with row and column parity. A cell is striped as four beats across four copies of
one hardened data-bank partition (`pbuf_bank`). The top (`pbuf_slice`) holds the row-parity store, which rebuilds a
failed partition, ingress assembly, the window scheduler, the egress check, a background scrubber that repairs
single flipped bits, the AXI4-Lite registers, and the PLL that makes the core clock. The slice has 30 SRAMs.

The design is **not signed off**. Both levels are placed at full size; clock trees, routing and the sign-off runs
after placement have not been made yet (see Status).

<img src="runs/slice-placement.png" width="320" alt="Slice after detailed placement: four partitions around the spine">

Slice after detailed placement (run slice E): partitions 0 and 1 on the west, 2 and 3 on the east, pin fields facing
the spine, which holds the top logic, the row-parity SRAMs at its ends and the PLL at the north end.

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 941 ps | placed, ideal clocks, slow corner: partition WNS +1.8 ps, slice WNS -5.0 ps | column-check register, slice E |
| ingress throughput | 512 bits per cycle | 512 | bench `+test=workload`, RTL |
| egress throughput | 512 bits per cycle | 512 | bench `+test=workload`, RTL |
| read latency | at most 13 cycles | 10 | bench `+test=workload`, RTL |
| partition utilization | 53% | 50.5% at detailed placement | column-check register |
| partition outline | 1.4:1 tall | 131.3 x 185.8 um (1.41:1) | column-check register |
| slice outline | about 1.1:1 tall | 362.7 x 399.6 um (1.10:1) | slice E |
| channels between partitions | at most 12 um | 11.98 um | slice E |
| column-parity read-modify-write | closes in slot 1 | +299.2 ps at placement | column-check register |
| cells as placed | about 113,000 | 129,605 (4 x 20,931 + 45,881), with `WQ_DEPTH` 2 | column-check register, slice E |
| SLVT share | at most 28% | not measured yet | |
| static IR drop | 2% per rail (0.5% partition, 1.5% top) | not measured yet | |
| idle power | at most 15% of full load | not measured yet | |
| scan | 8 chains per partition and at the top | 8 chains stitched at each level | column-check register, slice E |
| sign-off | SIGNOFF PASS at both levels | not run past `--early` | |

Run names are those of `runs/README.rst`. Figures through the SRAMs rest on typical-only SRAM views derated by 10%
and are estimates. Slice figures on paths into and out of the partitions rest on the partition's views written from
its placed database with ideal clocks, and are estimates too. The partition outline is larger than planned and its
utilization below 53% (see the run record "Partition outline at the first synthesis"), and the cell count is above the plan because the
top holds about 46,000 cells against an estimate of 17,000.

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
Verilator, Icarus Verilog, KLayout, rumur (for `make model`) and the sign-off command `signoff`, which judges every
level and is the only sign-off.

## Building and testing

    make bank            # partition: synthesis to detailed placement, databases under build/bank/
    make slice           # slice: synthesis to detailed placement, databases under build/slice/
    make model           # Murphi models (outside CI)
    bash .ci/run         # the test command: what CI runs

`bash .ci/run` runs the reference model's tests, `signoff run --only lock,design,bench` (and mutants) on both levels,
the partition flow through placement with `signoff run --early` on it, the floorplan check on the placed partition
and on a damaged copy that it must fail, and the slice's synthesis with `signoff run --early` on its netlist.

## Status

Closed: the specification and interface, the Murphi models (`make model`), the full RTL at full size, the
testbench with twelve runs, and placement of both levels at 941 ps. Eleven bench runs pass on the RTL. The run
`+test=ingress` fails: `in_ready` falls for one cycle under full-rate ingress when a read of a row is accepted just
before that row commits, against the Ingress section of the interface. It stays in and is listed in `signoff/pending`.
With it left out, the bench catches 26 of 30 mutants and 19 of 20 in control logic, which meets both bars.

Open, each listed with its figure in `signoff/pending`: the ingress stall above, the partition's
utilization (50.5% against 53%), the slice's last 5 ps at placement, and everything after placement: clock trees,
routing, GDS, views from the routed partition, every sign-off check after `--early`, flat timing across both levels,
and the project's scripts for scan shift, four-state simulation, SLVT share and idle power.
