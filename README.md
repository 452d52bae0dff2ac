# Quokka-EOC

Quokka-EOC is the end-of-column strip of a pixel tracking chip. It takes region
records from the 48 region-columns of the pixel matrix, compresses each record
into a binary-tree hit code with its ToT values, holds the records in on-chip
hit buffers for the trigger latency, and sends every triggered bunch as one event
over four 16-bit lanes to the serializer macro. It is built in sky130hd at
80.16 MHz (12.475 ns) as two levels: the top `quokka_eoc`, with six 512x32 SRAMs
and the serializer macro, and four copies of the hardened partition `colgroup`.

![Routed top: four partitions along the top edge, SRAMs and the serializer below, the central logic beside the serializer](runs/quokka_eoc/routed.png)

**Status: both levels are signed off for release 1.2 (commit `bf880e0`).**
In a fresh clone with an empty build folder, `make signoff` rebuilt both
levels with netlists identical to the development runs and ended with `make
signoff: every step passed`, `make handoff` passed, and `signoff run
--release` gave SIGNOFF PASS for `colgroup` and `quokka_eoc`
(`runs/release.rst`). Release 1.2 keeps the RTL, model and testbench of
release 1.1 (the RTL was frozen at commit `fa859cd`,
`doc/specification.rst`, RTL freeze) and adds spare cells to the base layers of
both levels: 33 clusters of 12 cells in the partition and 49 at the top, each
within 100 um (partition) or 150 um (top) of every register
(`doc/floorplan.rst`, Spare cells). A metal-only ECO stage maps a changed
RTL's cones onto those spares, and its rehearsal on the partition passed the
sign-off's frozen (base layers), equivalence, routing, antenna, DRC, LVS and
slack checks (`runs/colgroup/metal_eco.rst`). The partition's flow now repairs
hold between its two clock pins with 0.30 ns more margin, which took the least
flat hold in shift from +0.009 ns to +0.048 ns, and a new stage splits the one
long net that its antenna rounds left (`runs/spare_cells.rst`). Partition run
10 and top run 31 both gave SIGNOFF PASS with their `--record` in the
development folder, and flat timing passed all six sessions: top setup
+0.425 ns, hold +0.063 ns, `clk` port skew 0.284 ns, `test_clk` port skew
0.977 ns, clock-pin slew 132.28 ps, and 5.058 ns of flat main-clock
insertion.

Each release is named by its commit. To rebuild one, check it out in a fresh
clone with an empty build folder and run `make signoff && make handoff`.
Release 1.1 has the build inputs of commit `4884a9c`, and its record of
figures is in commit `6ceb596`: `git checkout 6ceb596` rebuilds release 1.1
with its record check passing. No clean `make signoff` of `6ceb596` itself was
made. Release 1.0 is commit `8036c5b` (build inputs of commit `c99b721`, top
run 24 on partition run 9), and its clean `make signoff` ended with `make
signoff: every step passed` (`runs/release.rst`).

With 8 threads for detailed routing and 4 for the rest, the partition takes
about 45 min to its views and the top about 50 min to GDS, followed by both
sign-off runs and the own checks.

### Weak points

- The metal-only ECO stage maps combinational cones only. A change that adds a
  register stage, touches a clock gate, a reset or an output port directly
  fails in its cone step, so the spare flip-flops are not used by any script
  yet. The cells that drove a changed register's old input stay in place and
  drive nothing. Reach is measured between cell centres.
- The spare flip-flops are held in reset with their clock pins tied. An ECO
  that uses one must join its clock to a leaf net of the tree by hand.
- The least flat hold is +0.048 ns in shift and in func at ff_n40C_1v95,
  inside partition paths that the partition's own flow repaired to its common
  0.05 ns margin. The top's latest flop takes 5.058 ns of flat insertion
  (4.895 ns in release 1.1), under the aim of 5.2 ns.
- `config_request_reg` in the top's ring segment sits 0.80 ns before the mean
  of the ring tree (limit 3 ns) and sets the `test_clk` port skew of 0.977 ns
  in shift. It is within the aim of 1.2 ns, and the ECO leaves it.
- The top's clock ECO takes its cells' delays from Liberty tables at one load
  and slew, and its own extraction differs from sign-off's by a few
  picoseconds. Its second pass (`make quokka_eoc-eco-again`) is what checks
  the result.
- The top's timing rests on the SRAMs' typical-only view with 10% derates.
- The tree hook takes port registers off their leaf buffers, most of them the
  command decoder's `bunch_number`, which then hang on a branch net.
- The mutant survivor at the top (`late_pending` never reset) is proved
  equivalent by the project's own check (`make late-pending-equivalence`,
  SBY k-induction on the counters' cone of the merge unit). The proof keeps
  only that cone, and the step to every output of the merge unit rests on
  fan-out assertions in the script and a written argument
  (`checks/README.rst`, `runs/mutants.rst`). The sign-off's own mutant proof
  did not finish, so its figure still counts the mutant as a survivor.
- Some hook scripts keep procs that a loop calls once for each object
  (`outside_macros` in the top's tree hook), which the style of the project
  allows as repeated work.

## Targets

The partition's figures come from its `signoff run --record` of 2026-12-26
(SIGNOFF PASS) on run 10, and the top's from its `signoff run --record` of the
same day (SIGNOFF PASS) on run 31 built on that partition's views, both in the
development folder with the flow of commit `540297a` and the clock ECO fix that
followed it (`runs/spare_cells.rst`). The flat figures come from flat timing
and the IR total on those runs' outputs. The top's timing rests on the SRAMs'
typical-only model and the partition's Liberty views, so its figures are
estimates in that sense. The aims are the project's own margins, not limits.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Throughput per partition | 4.0 cycles per record | 4.000 | testbench `workload` | met |
| Record to hit buffer, no contention | 12 cycles | 11 | testbench `latency` | met |
| Partition cells (planned 32,000) | 48,000 | 15,714, buffers and ties aside (16,664 synthesized) | partition sign-off, `size` | met |
| Top own cells (planned 26,000) | 39,000 | 21,887, buffers and ties aside (22,911 synthesized) | top sign-off, `size` | met |
| Partition starting utilization | 50% | 50% without the spares, 51% with them (84 rows, 1565.38 x 233.92 um) | floorplan generator, `make colgroup-checks` | met |
| Top starting utilization | 45% | 45% without the spares, about 46% with them (6340 x 946.56 um) | floorplan generator, `make quokka_eoc-checks` | met |
| Channels between partitions | 20 um | 19.32 to 19.78 um | floorplan check | met |
| Spare cells, about 2% of the cells | within 100 um (partition) and 150 um (top) of every register | partition 33 clusters, 396 cells, farthest register 95.1 um; top 49 clusters, 588 cells, 133.6 um | `make colgroup-checks`, `make quokka_eoc-checks` | met |
| Metal-only ECO rehearsal | frozen, equiv, routing, antenna, DRC, LVS, slack pass | all seven pass, 2 registers on 4 spares, 28 nets rerouted | `make colgroup-eco-rehearsal` | met |
| Setup, func and ring, ss, extracted | 0 ns | partition +0.400 ns, top +0.425 ns | both sign-off runs | met |
| Hold, func and ring, every corner, extracted | 0 ns | partition +0.033 ns, top +0.137 ns (ff) | both sign-off runs | met |
| Shift mode, extracted | 0 ns | partition hold +0.045 ns (ff); top hold +0.063 ns (ff), setup +3.004 ns | both sign-off runs | met |
| Port skew at the port registers | 0.3 ns (0.5 ns with macros; 1.5 ns for test_clk) | partition 0.193 ns (clk), 0.255 ns (test_clk); top 0.284 ns (clk, func), 0.139 ns (clk, ring), 0.977 ns (test_clk in shift) | both sign-off runs | met |
| Port skew, aim | 0.4 ns (clk), 1.2 ns (test_clk) | top 0.284 ns, 0.977 ns | top sign-off run | met |
| Clock-pin slew, tt | 150 ps (aim 140 ps) | partition 128.8 ps; top 132.28 ps | both sign-off runs | met, aim met |
| Routing markers | 0 | partition 0; top 0 | both sign-off runs | met |
| Antennas | clean | partition clean; top clean | both sign-off runs | met |
| LVS | clean | partition clean; top clean | both sign-off runs | met |
| DRC | clean | partition clean; top clean | both sign-off runs | met |
| Slew and load, ss | 1.5 ns | partition met (worst 1.441 ns against 1.486 ns at that pin); top met | both sign-off runs | met |
| Supply grid and IR | 1% partition, 2% top | partition 0.007%; top 0.782% (VPWR), 0.789% with the partition's added by `make ir-total` | both sign-off runs, `make ir-total` | met |
| Main-clock insertion to any flop, flat | 5.5 ns (aim 5.2 ns) | 5.058 ns at ss_100C_1v60 at a head engine's register (partitions 4.773 ns), no flop over 5.2 ns | flat timing on run 31 | met, aim met |
| Flat timing across both levels, extracted | 0 ns | every mode passes: func and ring setup +0.425 ns (ss), hold +0.048 ns (ff); shift setup +1.719 ns (ss), hold +0.048 ns (ff) | flat timing on run 31 | met |
| Power, workload | | partition 9.50 mW; top with four partitions 130.3 mW, of which the top's clock 10.43 mW and the spares leakage only | both sign-off runs | |
| Scan shift through all ten chains | pass | pass on the final netlists of both levels (2,177 flops a chain) | `make scan-check` | met |
| No unknown control output after reset | pass | pass | `make four-state-check` | met |
| Mutants, all / control | | partition 100% / 95%, top 96.7% / 100% (the survivor: `late_pending` in the merge unit never reset, proved equivalent by `make late-pending-equivalence`) | both sign-off runs; the project's proof | met |
| Coverage, lines / branches | 90% | partition 100% / 100%, top 100% / 98.3% | both sign-off runs | met |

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
Icarus Verilog, SBY with Yices (for `make late-pending-equivalence`), KLayout,
Python 3, the sky130A kit with `sky130_fd_sc_hd` and
the sky130 SRAM macros (`$PDK_ROOT`), and, for `make model` only, `rumur` from
Debian.

## Commands

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` on both
levels, the partition's flow through global placement with the floorplan, scan
and supply checks, the partition's placement and its abstract from it, the top's
synthesis, and `signoff run --early` on both levels. From a clean clone with an
empty HOME it passed in 15 min 7 s at commit `bf880e0` (release 1.2),
while the release's clean `make signoff` shared the machine.

| Command | Does |
|---|---|
| `make colgroup-place`, `make quokka_eoc-place` | Synthesis, floorplan and placement of a level, a database after each stage |
| `make colgroup-views` | The routed partition's LEF, Liberty and SPEF, one corner per session |
| `make colgroup-place-views` | The partition's LEF and Liberty from placement, for CI |
| `make colgroup-checks`, `make quokka_eoc-checks` | Floorplan, scan-chain, spare-cell (and at the partition supply) checks of a placed level |
| `make colgroup-early`, `make quokka_eoc-early` | `signoff run --early` on the placed database |
| `make colgroup-counts` | Cell counts of the partition at each queue depth |
| `make model` | The Murphi models (outside CI, about 8 minutes) |
| `bash tb/run_bench.sh [RUN ...]` | The testbench runs, without sign-off |
| `make colgroup-final`, `make quokka_eoc-final` | A level through clock tree, routing and GDS, into `build/LEVEL/final/` |
| `make colgroup-antenna` | Splits each net that the partition's antenna rounds leave with a buffer halfway (run by `make colgroup-final`) |
| `make colgroup-eco COLGROUP_VARIANT=NAME` | In a copy that holds a changed RTL: the metal-only ECO of the released partition on its spare cells, with its GDS |
| `make colgroup-eco-rehearsal`, `make colgroup-eco-unmappable` | The ECO rehearsal from `tests/cases/eco_rehearsal.patch` in a scratch copy with its `signoff run --only` of seven checks, and the change that must fail on the spares |
| `make quokka_eoc-eco` | The clock ECO on the routed top, computed from its own extraction and timing of every mode (run by `make quokka_eoc-final`) |
| `make quokka_eoc-eco-again` | The clock ECO once more on its own result, which must find nothing to change (run by `make own-checks` and `make signoff`) |
| `make quokka_eoc-shift-hold`, `make quokka_eoc-shift-hold-report` | The top's shift-mode hold pins after the clock tree (the global-routing stage delays them), and the same sessions on the global routes |
| `make signoff` | Both levels to GDS, both `signoff run`s and the own checks; fails at the end if any step failed |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff/` |
| `make arbiter-equivalence`, `make late-pending-equivalence` | The project's own proofs on the RTL (arbiter ranking, the top's surviving mutant) |
| `make scan-check`, `make four-state-check`, `make flat-timing`, `make ir-total` | The project's own checks on the final data |

`make signoff` ran from an empty build folder in a fresh clone of release
1.2 (commit `bf880e0`) on 2026-12-26 and ended with `make signoff: every step
passed` in 2 h 12 min (`runs/release.rst`). The runs of releases 1.0 and 1.1
are recorded there and in `runs/make_signoff.rst`.
