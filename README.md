# Quokka-EOC

Quokka-EOC is the end-of-column strip of a pixel tracking chip. It takes region
records from the 48 region-columns of the pixel matrix, compresses each record
into a binary-tree hit code with its ToT values, holds the records in on-chip
hit buffers for the trigger latency, and sends every triggered bunch as one event
over four 16-bit lanes to the serializer macro. It is built in sky130hd at
80.16 MHz (12.475 ns) as two levels: the top `quokka_eoc`, with six 512x32 SRAMs
and the serializer macro, and four copies of the hardened partition `colgroup`.

![Routed top: four partitions along the top edge, SRAMs and the serializer below, the central logic beside the serializer](runs/quokka_eoc/routed.png)

**Status: both levels are signed off for release 1.1 (commit `4884a9c`).**
In a fresh clone with an empty build folder, `make signoff` rebuilt both
levels with netlists identical to the development runs below and passed every
own check, `make handoff` passed, and after `signoff run --record` on both
levels `signoff run --release` gave SIGNOFF PASS for `colgroup` and
`quokka_eoc` (`runs/release.rst`). The `make signoff` itself reported the top
as failed, only because its record check compared the new figures with
release 1.0's in `runs/signoff.csv`. The RTL was frozen at commit `fa859cd`,
and two partition changes for routing followed (`doc/specification.rst`, RTL
freeze). Release 1.1 keeps the RTL, testbench and partition of release 1.0 and
changes the top's clock tree and clock ECO stage. The top's tree splits its
heavy nets and is delayed to arrive with the partitions' registers, and the
ECO stage now finds its own work on the routed top from its own extraction and
timing of every mode (`doc/floorplan.rst`, Clock structure). In the
development folder, top run 29 on partition run 9 passed every check of its
`signoff run` but the record, which still held release 1.0's figures, and
flat timing passed all six sessions: setup +0.383 ns, hold +0.098 ns, `clk`
port skew 0.225 ns, `test_clk` port skew 1.019 ns, clock-pin slew 133.46 ps,
and 4.895 ns of flat main-clock insertion (`runs/quokka_eoc/clock_tree.rst`,
top runs 28 and 29). The partition `colgroup` is run 9, signed off with the
flow of commit `08305f9` (`runs/colgroup/detailed_route.rst`).

Each release is named by its commit. To rebuild one, check it out in a fresh
clone with an empty build folder:

    git clone REPOSITORY quokka-eoc && cd quokka-eoc && git checkout 4884a9c
    make signoff && make handoff

Release 1.0 is commit `8036c5b` (build inputs of commit `c99b721`, top run 24
on partition run 9). Its clean `make signoff` ended with `make signoff: every
step passed` in 2 h 21 min, and `make handoff` and `signoff run --release` on
both levels passed after it (`runs/release.rst`). `git checkout 8036c5b`
rebuilds it the same way.

With 8 threads for detailed routing and 4 for the rest, the partition takes
about 50 min to its views and the top about 50 min to GDS, followed by both
sign-off runs and the own checks.

### Weak points

- The least flat hold is +0.009 ns in shift at ff_n40C_1v95, inside
  partition 3's ring segment (`status_holding[2]` to `status_register[2]`),
  between the partition's `clk` and `ring_clk` pins. Release 1.0 had
  +0.031 ns there. The top's ECO cannot reach a path inside a partition, and
  the top's trunks were not changed for it.
- The top's worst setup is +0.383 ns (+0.592 ns in release 1.0) on the same
  path in the merge unit, whose two registers now sit on different branches of
  the split tree. The cause was not traced further.
- `config_request_reg` in the top's ring segment sits 0.81 ns before the mean
  of the ring tree (limit 3 ns) and sets the `test_clk` port skew of 1.019 ns
  in shift. It is within the aim of 1.2 ns, and the ECO leaves it.
- The ECO stage takes its cells' delays from Liberty tables at one load and
  slew, and its own extraction read one hold 8 ps more optimistic than
  sign-off's. Its second pass (`make quokka_eoc-eco-again`) is what checks
  the result, and its hold margin of 0.05 ns covers the difference seen.
- The top's timing rests on the SRAMs' typical-only view with 10% derates.
- The tree hook takes 18 port registers off their leaf buffers, 17 of them the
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

The partition's figures come from its `signoff run --record` of 2026-12-24
(SIGNOFF PASS), on run 9 of `runs/colgroup/detailed_route.rst`, built with the
flow of commit `08305f9`. The top's come from its `signoff run` on run 29
(`runs/quokka_eoc/clock_tree.rst`, top runs 28 and 29), built with the flow of
commit `4884a9c` on that partition's views and rebuilt identically by the
release run, whose `--record` wrote them to `runs/signoff.csv`, and from flat timing and the IR
total on those outputs. The top's timing rests on the SRAMs' typical-only
model and the partition's Liberty views, so its figures are estimates in that
sense. The aims of release 1.1 are the project's own margins, not limits.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Throughput per partition | 4.0 cycles per record | 4.000 | testbench `workload` | met |
| Record to hit buffer, no contention | 12 cycles | 11 | testbench `latency` | met |
| Partition cells (planned 32,000) | 48,000 | 15,714, buffers and ties aside (16,664 synthesized) | partition sign-off, `size` | met |
| Top own cells (planned 26,000) | 39,000 | 21,887, buffers and ties aside (22,911 synthesized) | top sign-off, `size` | met |
| Partition starting utilization | 50% | 50% (84 rows, 1565.38 x 233.92 um) | floorplan generator | met |
| Top starting utilization | 45% | 45% (6340 x 946.56 um) | floorplan generator | met |
| Channels between partitions | 20 um | 19.32 to 19.78 um | floorplan check | met |
| Setup, func and ring, ss, extracted | 0 ns | partition +0.063 ns, top +0.383 ns | both sign-off runs | met |
| Hold, func and ring, every corner, extracted | 0 ns | partition +0.029 ns, top +0.165 ns (ff) | both sign-off runs | met |
| Shift mode, extracted | 0 ns | partition hold +0.050 ns (ff); top hold +0.098 ns (ff), setup +3.632 ns | both sign-off runs | met |
| Port skew at the port registers | 0.3 ns (0.5 ns with macros; 1.5 ns for test_clk) | partition 0.181 ns; top 0.225 ns (clk, func), 0.095 ns (clk, ring), 1.019 ns (test_clk in shift) | both sign-off runs | met |
| Port skew, aim of release 1.1 | 0.4 ns (clk), 1.2 ns (test_clk) | top 0.225 ns, 1.019 ns | top sign-off run | met |
| Clock-pin slew, tt | 150 ps (aim 140 ps) | partition 125.9 ps; top 133.46 ps | both sign-off runs | met, aim met |
| Routing markers | 0 | partition 0; top 0 | both sign-off runs | met |
| Antennas | clean | partition clean; top clean | both sign-off runs | met |
| LVS | clean | partition clean; top clean | both sign-off runs | met |
| DRC | clean | partition clean; top clean | both sign-off runs | met |
| Slew and load, ss | 1.5 ns | partition met (worst 1.388 ns); top met | both sign-off runs | met |
| Supply grid and IR | 1% partition, 2% top | partition 0.007%; top 0.778% (VPWR), 0.786% with the partition's added by `make ir-total` | both sign-off runs, `make ir-total` | met |
| Main-clock insertion to any flop, flat | 5.5 ns (aim 5.2 ns) | 4.895 ns at ss_100C_1v60 at a hit-buffer writer's register (partitions 4.683 ns), no flop over 5.2 ns | `make flat-timing` on run 29 | met, aim met |
| Flat timing across both levels, extracted | 0 ns | every mode passes: func and ring setup +0.072 ns (ss), hold +0.053 ns (ff); shift setup +1.927 ns (ss), hold +0.009 ns (ff) | `make flat-timing` on run 29 | met |
| Power, workload | | partition 9.45 mW; top with four partitions 129.9 mW, of which the top's clock 10.24 mW (9.94 mW in release 1.0) | both sign-off runs | |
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
empty HOME it passed in 14 min 47 s at commit `4884a9c` (release 1.1),
while the release's clean `make signoff` shared the machine.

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
| `make quokka_eoc-eco` | The clock ECO on the routed top, computed from its own extraction and timing of every mode (run by `make quokka_eoc-final`) |
| `make quokka_eoc-eco-again` | The clock ECO once more on its own result, which must find nothing to change (run by `make own-checks` and `make signoff`) |
| `make quokka_eoc-shift-hold`, `make quokka_eoc-shift-hold-report` | The top's shift-mode hold pins after the clock tree (the global-routing stage delays them), and the same sessions on the global routes |
| `make signoff` | Both levels to GDS, both `signoff run`s and the own checks; fails at the end if any step failed |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff/` |
| `make arbiter-equivalence`, `make late-pending-equivalence` | The project's own proofs on the RTL (arbiter ranking, the top's surviving mutant) |
| `make scan-check`, `make four-state-check`, `make flat-timing`, `make ir-total` | The project's own checks on the final data |

`make signoff` ran from an empty build folder in a fresh clone of release
1.0 (commit `8036c5b`) on 2026-12-25 and ended with `make signoff: every step
passed` (`runs/make_signoff.rst`). The run of release 1.1 (commit `4884a9c`)
is recorded in `runs/release.rst`.
