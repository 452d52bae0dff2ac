# Quokka-EOC

Quokka-EOC is the end-of-column strip of a pixel tracking chip. It takes region
records from the 48 region-columns of the pixel matrix, compresses each record
into a binary-tree hit code with its ToT values, holds the records in on-chip
hit buffers for the trigger latency, and sends every triggered bunch as one event
over four 16-bit lanes to the serializer macro. It is built in sky130hd at
80.16 MHz (12.475 ns) as two levels: the top `quokka_eoc`, with six 512x32 SRAMs
and the serializer macro, and four copies of the hardened partition `colgroup`.

![Routed top: four partitions along the top edge, SRAMs and the serializer below, the central logic beside the serializer](runs/quokka_eoc/routed.png)

**Status: both levels are signed off.** The RTL was frozen at commit
`fa859cd`, and two partition changes for routing followed (`doc/specification.rst`,
RTL freeze). The partition `colgroup` passes its `signoff run` (SIGNOFF PASS,
recorded in `runs/signoff.csv`) with the flow of commit `08305f9`: no router
marker, DRC and LVS clean, no antenna violation, setup +0.063 ns and hold
+0.029 ns (`runs/colgroup/detailed_route.rst`, run 9). The top `quokka_eoc`
passes its `signoff run --record` (SIGNOFF PASS) on run 24, built with the
flow of commit `19c49cd` on that partition's views: setup +0.592 ns, hold
+0.120 ns, antennas, slew, port skew and clock slew within their limits, no
router marker, DRC and LVS clean (`runs/quokka_eoc/route.rst`). Run 24 is run
23's routed database after the clock ECO stage, which `make quokka_eoc-final`
runs between detailed routing and the final stage.

Release 1.0 is tagged `v1.0` (commit `8036c5b`, with the build inputs of
commit `c99b721`). In a fresh clone of the tag with an empty build folder,
one uninterrupted `make signoff` ended with `make signoff: every step passed`
in 2 h 21 min, and `make handoff` and `signoff run --release` on both levels
passed after it (`runs/release.rst`). Its netlists are identical to those of
partition run 9 and top run 24. To rebuild it:

    git clone REPOSITORY quokka-eoc && cd quokka-eoc && git checkout v1.0
    make signoff && make handoff

With 8 threads for detailed routing and 4 for the rest, the partition takes
about 50 min to its views and the top about 45 min to GDS, followed by both
sign-off runs and the own checks.

### Weak points

- Four figures sit close to their limits: flat main-clock insertion 5.491 ns
  (limit 5.5 ns, at a hit buffer's read register), port skew for `test_clk`
  in shift 1.413 ns (limit 1.5 ns), clock-pin slew 147.99 ps (limit 150 ps),
  and the top's hold +0.120 ns at ff_n40C_1v95 in shift.
- The ECO stage's list (`flow/quokka_eoc/clock_eco.txt`) names two registers
  from run 23's figures. The tree step's own port-register alignment did not
  find the chain-0 tail register and does not align the ring tree's port
  registers, so a changed placement needs the list renewed.
- The top's timing rests on the SRAMs' typical-only view with 10% derates.
- The flow aims at 5.2 ns of main-clock insertion so that the limit holds
  from run to run. Run 24 misses that aim at 469 flops (head engine 2, the
  read registers of hit buffers 2 and 3, event queue 1), since the branch
  buffers that run 23 moved to meet the clock-pin slew limit lengthened those
  paths (`doc/floorplan.rst`, Insertion budget). Four loaded tree levels
  above the clock gates take 3.3 ns of it (`runs/quokka_eoc/clock_tree.rst`,
  Insertion of top run 24). Top runs 25 to 27 split those nets and met the
  aim (flat latest flop 4.778 ns, inside a partition), but the top's
  registers then ran about 1 ns ahead of the partitions' at ss_100C_1v60.
  The bunch inputs' earliest arrival fell outside the partition's -0.6 ns
  budget (-0.963 ns), so the change was reverted. Delaying the top's main
  tree towards the partitions' mean would be the next step
  (`runs/quokka_eoc/clock_tree.rst`, Split tree nets, top runs 25 to 27).
- Run 24 was made in the development folder by calling the ECO script and the
  final stage by hand on a copy of run 23's folder. The clean `make signoff`
  of the release rebuilt it with an identical netlist.
- Some scripts keep procs that serve one call, variables set far from their
  first use, and the 1000 database units per micron of sky130hd written as a
  constant (`flow/quokka_eoc/route_pre.tcl`, `checks/floorplan_check.py`).
  `MAX_REPAIR_ANTENNAS_ITER_DRT` in both levels' `config.mk` has no effect,
  because the route stages pass `SKIP_ANTENNA_REPAIR_POST_DRT=1` and run the
  project's own antenna rounds. They were not changed after the release,
  because a change of code would need both levels built and signed off again.
- The mutant survivor at the top (`late_pending` never reset) is proved
  equivalent by the project's own check (`make late-pending-equivalence`,
  SBY k-induction on the counters' cone of the merge unit). The proof keeps
  only that cone, and the step to every output of the merge unit rests on
  fan-out assertions in the script and a written argument
  (`checks/README.rst`, `runs/mutants.rst`). The sign-off's own mutant proof
  did not finish, so its figure still counts the mutant as a survivor.

## Targets

The partition's figures come from its `signoff run --record` of 2026-12-24
(SIGNOFF PASS), on run 9 of `runs/colgroup/detailed_route.rst`, built with the
flow of commit `08305f9`. The top's come from its `signoff run --record` of
2026-12-25 (SIGNOFF PASS) on run 24 (`runs/quokka_eoc/route.rst`), built with
the flow of commit `19c49cd` on that partition's views, and `make own-checks`
ran on those outputs (`runs/checks.rst`). The top's timing rests on the SRAMs'
typical-only model and the partition's Liberty views, so its figures are
estimates in that sense.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Throughput per partition | 4.0 cycles per record | 4.000 | testbench `workload` | met |
| Record to hit buffer, no contention | 12 cycles | 11 | testbench `latency` | met |
| Partition cells (planned 32,000) | 48,000 | 15,714, buffers and ties aside (16,664 synthesized) | partition sign-off, `size` | met |
| Top own cells (planned 26,000) | 39,000 | 21,887, buffers and ties aside (22,911 synthesized) | top sign-off, `size` | met |
| Partition starting utilization | 50% | 50% (84 rows, 1565.38 x 233.92 um) | floorplan generator | met |
| Top starting utilization | 45% | 45% (6340 x 946.56 um) | floorplan generator | met |
| Channels between partitions | 20 um | 19.32 to 19.78 um | floorplan check | met |
| Setup, func and ring, ss, extracted | 0 ns | partition +0.063 ns, top +0.592 ns | both sign-off runs | met |
| Hold, func and ring, every corner, extracted | 0 ns | partition +0.029 ns, top +0.139 ns (ff) | both sign-off runs | met |
| Shift mode, extracted | 0 ns | partition hold +0.050 ns (ff); top hold +0.120 ns (ff), setup +3.44 ns | both sign-off runs | met |
| Port skew at the port registers | 0.3 ns (0.5 ns with macros; 1.5 ns for test_clk) | partition 0.181 ns; top 0.342 ns (clk), 1.413 ns (test_clk in shift) | both sign-off runs | met |
| Clock-pin slew, tt | 150 ps | partition 125.9 ps; top 147.99 ps | both sign-off runs | met |
| Routing markers | 0 | partition 0; top 0 | both sign-off runs | met |
| Antennas | clean | partition clean; top clean | both sign-off runs | met |
| LVS | clean | partition clean; top clean | both sign-off runs | met |
| DRC | clean | partition clean; top clean | both sign-off runs | met |
| Slew and load, ss | 1.5 ns | partition met (worst 1.388 ns); top met | both sign-off runs | met |
| Supply grid and IR | 1% partition, 2% top | partition 0.007%; top 0.778% (VPWR), 0.786% with the partition's added by `make ir-total` | both sign-off runs, `make ir-total` | met |
| Main-clock insertion to any flop, flat | 5.5 ns | 5.491 ns at ss_100C_1v60 at a hit buffer's read register (partitions 4.716 ns) | `make flat-timing`, `runs/checks.rst` | met |
| Flat timing across both levels, extracted | 0 ns | every mode passes: func and ring setup +0.072 ns (ss), hold +0.053 ns (ff); shift setup +1.855 ns (ss), hold +0.031 ns (ff) | `make flat-timing`, `runs/checks.rst` | met |
| Power, workload | | partition 9.45 mW; top with four partitions 129.6 mW | both sign-off runs | |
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
empty HOME it passed in 16 min 13 s at commit `369e183`, and in 23 min 56 s
at commit `f026a4b`, which adds the late_pending proof, while a top sign-off
run shared the machine.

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

`make signoff` last ran from an empty build folder in fresh clones of `v1.0`
and of commit `67695ed` on 2026-12-25, and both ended with `make signoff:
every step passed` with identical netlists (`runs/make_signoff.rst`,
`runs/release.rst`). The commits after `67695ed` leave every stage input of
both flows as it was. They add the late_pending proof to `make signoff`,
`make own-checks` and CI, change `.ci/run`, records and documents, and
contain the split-tree attempt of top runs 25 to 27 together with its revert.
