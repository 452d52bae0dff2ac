# Quokka-EOC

Quokka-EOC is the end-of-column strip of a pixel tracking chip. It takes region
records from the 48 region-columns of the pixel matrix, compresses each record
into a binary-tree hit code with its ToT values, holds the records in on-chip
hit buffers for the trigger latency, and sends every triggered bunch as one event
over four 16-bit lanes to the serializer macro. It is built in sky130hd at
80.16 MHz (12.475 ns) as two levels: the top `quokka_eoc`, with six 512x32 SRAMs
and the serializer macro, and four copies of the hardened partition `colgroup`.

![Routed top: four partitions along the top edge, SRAMs and the serializer below, the central logic beside the serializer](runs/quokka_eoc/routed.png)

**Status: not signed off.** The RTL was frozen at commit `fa859cd`; two
partition changes for routing followed (`doc/specification.rst`, RTL freeze). `make
signoff` has run once from an empty build folder (commit `e3a7926`), and the
top was then built again at commit `427e812` after that run showed a fault in
the top's flow constraints (`runs/make_signoff.rst`). Both `signoff run`s end
in FAIL with every miss listed in `signoff/pending`. Setup and hold now pass in
the functional and ring modes at every corner at both levels, and the partition
passes shift mode too. The partition's detailed routing is capped at ten
iterations and leaves 1,446 router markers, which carry its routing, DRC, LVS
and antenna misses. Flat across both levels, setup and hold pass at
ss_100C_1v60 and ff_n40C_1v95, but the main clock reaches the top's gated
hit-buffer writers 6.67 ns after its source, against 5.5 ns.

### Since that run (not yet built to GDS or signed off)

The changes below are committed and judged only at global routing or earlier.
The figures in the table still come from the runs named under it.

- Partition routing (`runs/colgroup/routing_demand.rst`): the arbiter ranks in
  two levels (proven equal to the pair matrix by `make arbiter-equivalence`),
  the granted record is chained inside the column queues towards the middle,
  and the column pins are spread over their columns. The partition shrinks to
  15,076 synthesized cells and 82 rows, and global routing ends with no
  overflow with met1's adjustment back at 0.30. After one round of antenna
  diodes the granted-record chain misses setup by 1.515 ns, and no repair
  after the diodes has worked yet.
- Partition clock tree along the strip (`runs/colgroup/clock_tree.rst`): port
  skew -0.208 to +0.041 ns and clock slew 142 ps at global routing, but four
  column-input registers miss setup by up to 0.278 ns after hold repair.
- Top clock (`runs/quokka_eoc/clock_tree.rst`): gated branches rebuilt, top
  flops at 3.10 to 4.83 ns at the tree step, 13 clock pins over 150 ps.
- Top routing (`runs/quokka_eoc/route.rst`, run 19): no overflow without
  `-allow_congestion`, antenna repair on, no slew or capacitance miss on the
  global routes. Not yet run together with the new clock tree.
- Scan chains balanced at both levels (`runs/checks.rst`); `make scan-check`
  now fails a level whose chains differ by over 10%, so it fails on the routed
  netlists of the table until both levels are built again.
- Shift-mode hold at the top: a scripted ECO on the routed top (the detailed
  router stopped with DRT-1010 on its own wires as read back) and a repair
  after the clock tree (OpenROAD crashed, signal 11, while the shift SDC
  replaced the flow SDC) were both tried and are not in the flow. The misses
  stay open.
- Not yet run on the partition's new outline: the top's flow, flat timing,
  both sign-off runs and `make signoff` from an empty build folder.

## Targets

The partition's figures come from its `signoff run` in `make signoff` from an
empty build folder on 2026-12-24 (commit `e3a7926`, run 6 of
`runs/colgroup/detailed_route.rst`). The top's come from its `signoff run` of
the same day on the top built again at commit `427e812` on that run's
partition (`runs/quokka_eoc/route.rst`, run 18), with the SRAM pin entry of
commit `55710a8`, and the own checks ran on those outputs. The top's timing
rests on the SRAMs' typical-only model and the partition's Liberty views, so
its figures are estimates in that sense. The partition's port budgets were
rebudgeted from the flat timing afterwards; the routed partition predates
that (see the last row).

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Throughput per partition | 4.0 cycles per record | 4.000 | testbench `workload` | met |
| Record to hit buffer, no contention | 12 cycles | 11 | testbench `latency` | met |
| Partition cells (planned 16,000) | 32,000 (x1.5 synthesized) | 16,622 synthesized, buffers and ties aside | partition sign-off, `size` | met |
| Top own cells (planned 13,000) | 26,000 (x1.5 synthesized) | 21,887 synthesized, buffers and ties aside | top sign-off, `size` | met |
| Partition starting utilization | 50% | 49.6% (59% routed, taps and repair included) | floorplan check; partition flow | met |
| Top starting utilization | 45% | 44.9% | floorplan check | met |
| Channels between partitions | 20 um | 19.32 to 19.78 um | floorplan check | met |
| Column-port band above the partitions | 30 um | 35.4 um in the partition's plan, 70 um at the top | floorplan check, `runs/quokka_eoc/clock_tree.rst` | met |
| Setup, func and ring, ss, extracted | 0 ns | partition +0.785 ns, top +0.008 ns | both sign-off runs | met |
| Hold, func and ring, every corner, extracted | 0 ns | partition +0.039 ns, top +0.043 ns | both sign-off runs | met |
| Shift mode, extracted | 0 ns | partition met (hold +0.037 ns); top output hold -0.361 ns at `scan_out[1]`, hold -0.221 ns (tt) into a ring synchronizer | both sign-off runs | open |
| Port skew at the port registers | 0.3 ns (0.5 ns with macros) | partition 0.347 ns, top 0.804 ns | both sign-off runs | open |
| Clock-pin slew, tt | 150 ps | partition 153.9 ps (11 pins), top 541.6 ps (416 pins) | both sign-off runs | open |
| Routing markers | 0 | partition 1,446 (router), top 1 | both sign-off runs | open |
| Antennas | clean | partition 92 nets, top 635 nets | both sign-off runs | open |
| LVS | clean | partition 71 shorts; top 1 short and 1 open on one net | both sign-off runs | open |
| DRC | clean | partition 295 markers; the top breaks no rule outside the partition's cell | both sign-off runs | open |
| Main-clock insertion to any flop, flat | 5.5 ns | 6.665 ns at a top flop (partitions 5.313 ns) | `make flat-timing`, `runs/checks.rst` | open |
| Flat timing across both levels, func, extracted | 0 ns | setup +0.008 ns (ss), hold +0.032 ns (ff) | `make flat-timing` | met |
| Static IR drop, both levels added | 3% (2% top, 1% partition) | 0.819% (top 0.807%, partition 0.012%) | `make ir-total` | met |
| Power, workload, top with four partitions | | 137 mW | top sign-off | |
| Scan shift through all ten chains | pass | pass on the routed netlists; their chains (2,556 and 1,798 in the partition) now break the 10% balance rule | `make scan-check` | open |
| No unknown control output after reset | pass | pass | `make four-state-check` | met |
| Mutants, all / control | | partition 100% / 95%, top 96.7% / 100% | both sign-off runs | met |
| Coverage, lines / branches | 90% | partition 100% / 100%, top 100% / 98.3% | both sign-off runs | met |
| Partition port budgets rebudgeted from flat timing | once | done in the SDC; not yet built | `runs/checks.rst` | open |

## What is here

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, floorplan, integration notes, design review, protocol models |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Self-checking top-level testbench and the SRAM simulation model |
| `model/` | Python reference model and vector generator; Murphi models in `model/murphi/` |
| `tests/cases/` | Vectors written by `model/make_cases.py` |
| `views/eoc_serializer/` | Serializer LEF, Liberty (three corners) and model, written by `make_views.py` |
| `constraints/` | SDC by level and mode (`func`, `ring`, `shift`) |
| `flow/` | OpenROAD-flow-scripts configurations and Tcl hooks, floorplan generators |
| `checks/` | The project's own floorplan, scan and supply checks, the scan shift simulation and the four-state reset check |
| `signoff/` | Sign-off configurations, the locked limits and the open items |
| `runs/` | Run records, report excerpts and layout pictures |

## Tools

The project needs the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Python 3, the sky130A kit with `sky130_fd_sc_hd` and
the sky130 SRAM macros (`$PDK_ROOT`), and, for `make model` only, `rumur` from
Debian.

## Commands

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` on both
levels, the partition's flow through global placement with the floorplan, scan
and supply checks, the partition's placement and its abstract from it, the top's
synthesis, and `signoff run --early` on both levels. From a clean clone with an
empty HOME it passed in 16 min 21 s at commit `80a5d6d`.

| Command | Does |
|---|---|
| `make colgroup-place`, `make quokka_eoc-place` | Synthesis, floorplan and placement of a level, a database after each stage |
| `make colgroup-views` | The routed partition's LEF, Liberty and SPEF, one corner per session |
| `make colgroup-place-views` | The partition's LEF and Liberty from placement, for CI |
| `make colgroup-checks` | Floorplan, scan-chain and supply checks of the placed partition |
| `make colgroup-early`, `make quokka_eoc-early` | `signoff run --early` on the placed database |
| `make colgroup-counts` | Cell counts of the partition at each queue depth |
| `make model` | The Murphi models (outside CI, about 8 minutes) |
| `bash tb/run_bench.sh [RUN ...]` | The testbench runs, without sign-off |

| `make colgroup-final`, `make quokka_eoc-final` | A level through clock tree, routing and GDS, into `build/LEVEL/final/` |
| `make signoff` | Both levels to GDS, both `signoff run`s and the own checks; fails at the end if any step failed |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff/` |
| `make arbiter-equivalence`, `make scan-check`, `make four-state-check`, `make flat-timing`, `make ir-total` | The project's own checks on the final data |

`make signoff` ran from an empty build folder in 2 h 43 min on 2026-12-24
(`runs/make_signoff.rst`): 10 min to the partition's global routing, 76 min of
detailed routing at 12 threads, then the top's flow beside the partition's
sign-off, the top's sign-off and the own checks. It ends in FAIL, as listed in
`signoff/pending`.
