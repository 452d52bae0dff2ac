# Quokka-EOC

Quokka-EOC is the end-of-column strip of a pixel tracking chip. It takes region
records from the 48 region-columns of the pixel matrix, compresses each record
into a binary-tree hit code with its ToT values, holds the records in on-chip
hit buffers for the trigger latency, and sends every triggered bunch as one event
over four 16-bit lanes to the serializer macro. It is built in sky130hd at
80.16 MHz (12.475 ns) as two levels: the top `quokka_eoc`, with six 512x32 SRAMs
and the serializer macro, and four copies of the hardened partition `colgroup`.

![Routed top run 47, on the head engines of `1668b9e`: four partitions along the top edge, the SRAMs at both ends of the row below them, the merge unit, its head engines and the framer in the middle round the serializer](runs/quokka_eoc/routed_run47.png)

**Status: not signed off.** The merge's head engines keep pace with bursts
of up to 13 records of one bunch in a partition, keep pace with records that
leave a partition out of bunch order, and find every record within the window
bound of 27 live positions however many released records lie among them
(Specification, Merge unit). A landing header takes over the lowest empty or
released slot of its window, so released records take no room. The testbench
run `older_flood`, 28 records of older bunches granted behind one live record
of bunch 30, lost the last bunch-30 record on the engine of `5e1d8de` and
passes on the current RTL at both depths, and `released_middle` sends
landings into released slots below live records. `disorder_random` still
fails in its triggered passes, on one to three events a pass that reach the
link one to three cycles after the isolated delay because they wait for the
copy of an earlier event (`tb/README.rst`, Known misses). Every other run of
`tb/run_bench.sh` passes at both depths with unchanged figures
(`runs/merge_window.rst`, Records of older bunches behind one live record).
The top now has 34,697 logic cells (34,772 at depth 4) against the sign-off's
ceiling of 39,000, and a starting utilization of 0.474 (0.473) against 0.45,
so that row is still a miss. The partitions are unchanged.

No top of the current RTL has finished its layout. Top runs 58 (depth 2) and
27 (depth 4) on commit `ad9cf87` passed global routing with no overflow, and
their setup repair on global-route parasitics reached its 0.2 ns margin
(+0.152 and +0.160 ns after the hold repair), where runs 57 and 26 of the
engine before had stopped at -0.74 and -0.76 ns. Both routed with no
violation in their first detailed route, but left 490 and 400 nets over the
antenna ratio, and the reroutes of their antenna rounds, after 2,946 and 2,563
diodes, converged slowly. Both runs were stopped by hand in their first
antenna round, run 27 with 363 violations left after 13 iterations (`runs/quokka_eoc/released_records.rst`, Runs on the engine whose landings
take over released slots). The partitions' `signoff run --record` on the
current RTL passed at both depths with their recorded figures (SIGNOFF PASS,
28 checks each). The last tops that were signed off are those of release 1.3
(commit `e402ca7`, top run 35) and the depth-4 run 8 (commit `ee626a0`), on
the frozen head engines, which lack the window bound of 27 live positions, the
burst pace, the closings across records out of bunch order and the landings
into released slots. The last tops that reached GDS are runs 47 and 19
(engine of `1668b9e`), which failed sign-off on setup by 0.050 and 0.052 ns.
The capture mode is therefore met on no signed-off top. Top rows that name run
47 or depth-4 run 19 come from the engine of `1668b9e`, rows that name runs 58
and 27 from the current RTL, and the other top rows from the frozen head
engines (run 35 at depth 2, depth-4 run 8). The open items are in
`signoff/pending`.

The figures of release 1.3 below describe commit
`e402ca7`, whose clean `make signoff` in a fresh clone ended with `make
signoff: every step passed`, with netlists identical to partition run 10 and
top run 35, and whose `make handoff` and `signoff run --release` passed on
both levels (`runs/release.rst`, Release 1.3).

Release 1.3 lowers the strip's power at the sign-off workload from 130.3 mW to
113.5 mW (aim 117 mW) and keeps the testbench, cycle counts, ports, outlines,
pins and partition positions of release 1.2 (`runs/power.rst`). A breakdown of
release 1.2 by group, unit and activity (`make power-breakdown`) found that
the SRAM view charges every clock edge, selected or not (26.7 mW), that the
column bus drives its hold delay cells in every cycle while a beat comes in 3%
of them (14.8 mW), and that 512 trigger-store registers took every edge. The
SRAM wrapper now gates each port's clock with its access, except the hit
buffers' write ports, which write in 95% of the cycles, and the trigger store
loads in gated 32-bit words (`doc/specification.rst`, RTL freeze). Two forms
of gating the column bus in the partition were tried and not kept: hold repair
placed its delay cells ahead of the gate, or left hold unmet when kept behind
it. The flow now places the SRAM read capture registers under their data pins,
which doubled the SRAM read margin (`doc/integration.rst`, SRAM macros), holds
both outlines at release 1.2's rows, and runs the partition's antenna stage on
the top too. Idle, with clocks running and no hits or triggers, the strip
draws 70.7 mW in release 1.3 against 92.1 mW in release 1.2 (`make
quokka_eoc-power-idle`, both on the current testbench, whose SRAM model copy
now starts every word at a random power-up value; `runs/power.rst`, Idle
power).

Each release is named by its commit. To rebuild one, check it out in a fresh
clone with an empty build folder and run `make signoff && make handoff`.
Release 1.3 is commit `e402ca7` (partition run 10, top run 35), whose clean
`make signoff` took 2:18:43 and ended with `make signoff: every step passed`.
Release 1.2 is commit `bf880e0` (partition run 10, top run 31), whose clean
`make signoff` ended with `make signoff: every step passed`. Release 1.1 has
the build inputs of commit `4884a9c`, and its record of figures is in commit
`6ceb596`, of which no clean `make signoff` was made. Release 1.0 is commit
`8036c5b` (`runs/release.rst`).

With 8 threads for detailed routing and 4 for the rest, the partition takes
about 45 min to its views and the top about 50 min to GDS, followed by both
sign-off runs and the own checks.

### Depth-4 derivative

The same strip at `QUEUE_DEPTH` 4 is built from the same commit as the levels
`colgroup_d4` and `quokka_eoc_d4` (for example `make colgroup-views DEPTH=4`),
for a matrix whose columns must hold more records while they wait. Its function,
words and cycle counts are those of depth 2. The least closing delay rises to
112 BX, and each partition has a third scan chain, so the top has 14 scan ports
(Specification, Depth-4 derivative). It is not released. Its first full pass
is recorded in `runs/colgroup_d4/first_pass.rst` and
`runs/quokka_eoc_d4/first_pass.rst`, and its rebuild from an empty build
folder in `runs/quokka_eoc_d4/rebuild.rst`.

In a fresh clone of `e2f54a1` with an empty build folder, `make colgroup-views
DEPTH=4` gave partition run 3, byte-identical to partition run 2 in its final
netlist and views, and its `signoff run --record` passed with the same 18
recorded figures. `make quokka_eoc-final DEPTH=4` then took the top through
every stage on those views (top run 4): the antenna stage that stopped run 2
passes, and sign-off's `macros` check passes on the abstract that the top was
routed on, but the clock ECO's repair of two long merge nets left a met5 short
over the serializer's keep-out, which three versions of the ECO's reroute
(runs 5 to 7) did not clear. Run 8, with slew and load repair margins above
depth 2 (commit `ee626a0`, whose flow files are those of `9e4caa6` on main),
left no net for the ECO to repair, and its `signoff run --record` passed (SIGNOFF
PASS, 30 checks). The partition's figures below come from partition run 3 and
the top's from top run 8, on that build, with the frozen head engines. With the
head engines of 40 slots and the SRAMs at the ends of their row, the depth-4
top (run 19) reaches GDS, and its `signoff run --record` fails on setup and on
`levels`, as at depth 2 (Status above), and `levels` passes once partition
run 3's sign-off is run again on the current RTL (SIGNOFF PASS, unchanged
figures); partition run 3, rebuilt on this machine, was
recorded again with the capture mode.

| Target at depth 4 | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup and hold, func and ring, extracted, engine of `1668b9e` | 0 ns | setup -0.052 ns at ss (two endpoints, head engine 3's `front` to the merge unit's `marked_start_held`); hold +0.096 ns (ff) | top sign-off run 19 | setup miss, listed in `signoff/pending` |
| Shift and capture modes, top, extracted, engine of `1668b9e` | 0 ns | setup +3.117 ns (ss), hold +0.096 ns (ff) | top sign-off run 19 | met |
| Scan shift through all 14 chains, engine of `1668b9e` | pass, spread 10% | every chain shifts; top chains 3,776 and 3,775 flops against the partitions' 2,250 to 2,252 (67.8%) | `make scan-check DEPTH=4` on run 19 | shift met, spread miss, listed in `signoff/pending` |
| No unknown control output after reset, engine of `1668b9e` | pass | pass on RTL and on both netlists | `make four-state-check DEPTH=4` on run 19 | met |
| Power, workload, tt, engine of `1668b9e` | | strip 125.44 mW | top sign-off run 19 | reported |
| Supply IR, both levels, engine of `1668b9e` | 3% | 0.781% (VPWR: the top's 0.773% and the partition's 0.008%) | `make ir-total DEPTH=4` on run 19 | met |
| Least closing delay, read back | 112 BX; 106 configured reads 112 | 112, and no late record at 112 with 8 BX of delivery | testbench `least_c` at depth 4 | met |
| Throughput and latency | 4.0 cycles per record, 12 cycles | 4.000, 11 | testbench `workload`, `latency` | met |
| Backlog of a second workload seed | 90 bunches | 66, with the window of 27 positions (84 and a late flag on the frozen RTL) | testbench `workload_seed2` | met |
| Partition cells, the specification's estimate | about 24,500 (ceiling 49,000) | 22,985, buffers and ties aside (24,511 synthesized) | partition sign-off, `size` | met |
| Top own cells, the sign-off's ceiling | 39,000 | 22,497, buffers and ties aside (23,605 synthesized) | top sign-off, `size` | met |
| Outline | partition 1565.38 x 353.6 um, die 6340 x 1066.24 um, one row of allowance each | partition 128 rows, 553,518 um2 (aspect 4.43:1); die 390 rows, 6,759,962 um2 (aspect 5.95:1, against 6.70:1 at depth 2) | both sign-off runs, `goals`; floorplan checks | met |
| Arbiter, both ranking stages in one cycle | no exception | +1.501 ns (column keys) and +1.154 ns (grants), placed, ss | partition run 1 placement | met |
| Setup, func and ring, ss, extracted | 0 ns | partition +0.234 ns, top +0.295 ns (the partition's loss against depth 2 in `runs/colgroup_d4/timing.rst`) | both sign-off runs | met |
| Hold, every mode and corner, extracted | 0 ns | partition +0.028 ns, top +0.189 ns (ff) | both sign-off runs | met |
| Flat timing, six sessions | 0 ns | PASS: func and ring setup +0.295 ns (ss), hold +0.083 ns (ff); shift setup +3.088 ns, hold +0.083 ns | `make flat-timing DEPTH=4` on run 8 | met |
| Main-clock insertion, flat | 5.5 ns (aim 5.2 ns) | 4.836 ns at a hit-buffer read register (partitions 4.727 ns, SRAM clock pins 4.393 ns), 5.466 ns in run 3 | `make flat-timing DEPTH=4` on run 8 | met, aim met |
| Port skew, aim | 0.4 ns (`clk`, func and ring), 1.2 ns (`test_clk`, shift) | 0.293 / 0.199 ns; 0.921 ns | top sign-off run | met |
| Clock-pin slew, tt | 150 ps (aim 140 ps) | partition 116.3 ps; top 134.7 ps | both sign-off runs | met, aim met |
| Partition port budgets, flat | column earliest -0.5 ns, bunch earliest -0.6 ns, word latest 6.6 ns | -0.266, -0.340, 5.174 ns | `make flat-timing DEPTH=4` on run 8 | met |
| Supply IR, both levels | 3% | 0.751% (VPWR, the top's 0.743% and the partition's 0.008% added) | `make ir-total DEPTH=4` | met |
| Slot registers behind their own clock gates | every slot | 1,152 registers a slot, 12 gates a slot, no gate shared | `make colgroup-queue-gating DEPTH=4` | met |
| Scan shift through all 14 chains, spread | 10% | pass, 2,178 to 2,252 flops a chain (3.4%) | `make scan-check DEPTH=4` on run 8 | met |
| No unknown control output after reset | pass | pass on RTL and on both netlists | `make four-state-check DEPTH=4` on run 8 | met |
| Power, workload, tt | | partition 10.546 mW (9.495 at depth 2); strip 117.06 mW (113.47 at depth 2), the partitions carrying 4.20 mW of the rise | both sign-off runs, `make power-breakdown DEPTH=4`; `runs/power.rst`, Depth 4 | reported |
| Power, idle, tt | | partition 4.364 mW (3.230 at depth 2); strip 74.28 mW (70.72 at depth 2) | `make colgroup-power-idle DEPTH=4`, `make quokka_eoc-power-idle DEPTH=4` on run 8 | reported |
| SRAM read margin, ss | | worst capture slack +1.074 ns at the 1.10 derate (+4.987 ns at depth 2); zero slack at an SRAM delay multiplier of 3.69 (13.82 at depth 2), at `u_hit_buffer_3` `dout1[31]` | `make quokka_eoc-sram-margin DEPTH=4` on run 8 | reported |
| Metal-only ECO rehearsal | the seven checks pass; the unmappable change fails | pass, 2 registers on 4 spares; fails, nearest free mux2 131.6 um away | `make colgroup-eco-rehearsal DEPTH=4`, `make colgroup-eco-unmappable DEPTH=4` on partition run 3 | met |
| Mutants, all / control | 85% / 70% | partition 100% / 95%, top 96.7% / 100% | both sign-off runs | met |
| Coverage, lines / branches | 90% | partition 100% / 100%, top 100% / 98.3% | both sign-off runs | met |
| Hand-off views | pass | `make handoff DEPTH=4` PASS (31 files and the flat reports) | on run 8 and partition run 3 | met |
| Sign-off verdicts | SIGNOFF PASS | partition and top SIGNOFF PASS, both recorded | `signoff run --record` on both levels | met |

Open at depth 4:

- The last depth-4 top that reached GDS (run 19, engine of `1668b9e`) misses
  setup by 0.052 ns at two endpoints inside the merge unit, and run 27 of the
  current RTL has not finished its layout (`signoff/pending`).
- Release 1.4 has not been made: no clean `make signoff DEPTH=4` or `make
  signoff` of a release commit, no `signoff run --release`, and no release
  table in `runs/release.rst`.
- `make handoff DEPTH=4` passed on run 8, but the integration notes do not
  yet give the depth-4 figures beside depth 2's.
- The SRAM read margin at depth 4 is a quarter of depth 2's, on one
  hit-buffer read path; its cause was not traced.

### Weak points

- The column bus still switches its hold delay cells in every cycle: 3.9 mW at
  the top's ports and 2.7 mW in each partition, 14.8 mW of the strip, the
  largest cause left. Gating the bus in the receivers saved 0.72 mW a partition
  only with the delays ahead of the gate, and left hold unmet with them behind
  it (`runs/power.rst`).
- The head engines' slot flags and window pointers, the merge unit's pipeline
  stages and the arbiter's column keys are reloaded in every cycle and change
  in under 5% of them (1.6 mW, 0.6 mW and 0.8 mW a partition).
- The top's setup slack at ss is -0.050 ns on run 47 (-0.052 ns on depth-4
  run 19), against +0.174 ns on release 1.3's run 35, on the head engines'
  paths into the merge unit's registers, and the global route's repair left
  +0.006 ns of its 0.2 ns margin on estimated wires. The closing register's
  clock leaf arrives 1.08 ns before that of the launching engine register.
- The idle figure reads the macros through the sign-off's own power views of
  the SRAM and serializer, in which their clocked arcs pass activity, and
  counts the SRAMs' unknown outputs as still. Its copy of the SRAM model
  starts every word at a random power-up value and replaces what is still X
  when the testbench leaves test mode; without that, the scan fill left X in
  an event queue's capture registers on release 1.3 and the target failed.
- The testbench's `hit_buffer_peak_words` reads 214 in place of 213, because
  the write port's clock now comes through its gate, and the testbench counts
  a write and a release in the same time step in the other order. No word,
  cycle count or output changed, as every run passes.
- The metal-only ECO stage maps combinational cones only. A change that adds a
  register stage, touches a clock gate, a reset or an output port directly
  fails in its cone step, so the spare flip-flops are not used by any script
  yet. The cells that drove a changed register's old input stay in place and
  drive nothing. Reach is measured between cell centres.
- The spare flip-flops are held in reset with their clock pins tied. An ECO
  that uses one must join its clock to a leaf net of the tree by hand.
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
- The top's mutant draw at commit `ad9cf87` left three survivors in head
  engine 0's slot moves (`shift[28]` stuck at 1, `shift[39]` stuck at 0, and
  one node of the free-slot search stuck), and the draw at `5e1d8de` the load
  of its `landing_bunch` stuck enabled. `released_middle`, `older_flood` and
  `copy_refill` fail on scratch copies with these changes in all four engines
  and pass on the current RTL at both depths (`tb/README.rst`, Mutant
  survivors). The sign-off's bench is full at twelve runs, so the top's
  configurations list these runs and `window_bound` as an extra bench, which
  the coverage and mutant checks use but a release does not.
- `window_bound` case E at depth 2: the full queues of columns 0 and 1 take
  their last bunch-20 records 26 and 28 BX after the first bunch-21 record,
  so the case keeps the 26-BX delivery bound only if delivery is counted at
  the matrix's offer.
- `close_pace` keeps every triggered bunch empty. While an event with records
  is copied, its engine's header fetch stops, and the closings after it can
  wait for that engine's refill, so its events leave later than an isolated
  bunch's.
- `workload_seed2`, `far_header`, `close_pace`, `disorder_pairs` and
  `disorder_random` are in `tb/run_bench.sh` but not in the sign-off's bench
  or its extra bench.
- `make quokka_eoc-supply-eco` (`flow/quokka_eoc/supply_eco.tcl`) connected
  the supplies of top run 21's shift-hold delay cells at commit `baa0259`.
  The routing setup now connects them itself, so no current layout needs the
  script. It is in no build stage and not in CI.
- An ECO stage whose incremental route stops on DRT-1231 runs again from its
  input with that pin's net routed anew (`flow/common/eco_session.sh`). The
  router's reason for losing the pin's access in a fresh session was not
  found. The partition's metal-only ECO does not go through it.
- The top's clock ECO routes the nets of a violation left after its route
  again, and fails when three rounds leave it. On depth-4 top run 4 its
  repair of two long nets across the serializer's keep-out left a met5 short
  that no reroute cleared; run 8 avoided the repair with slew and load
  margins at placement and global routing above depth 2. An ECO that must
  reroute nets across the keep-out can meet the same short again.
- The SRAM read margin at depth 4 (run 8) is +1.074 ns at the 1.10 derate
  and reaches zero at a multiplier of 3.69, against +4.987 ns and 13.82 at
  depth 2, on `u_hit_buffer_3`'s `dout1[31]`. On run 3 the worst bits ran
  through repair buffers with 86 to 92 um of wire. Run 8's path was not
  traced.
- The two idle testbenches repeat their scan-fill and reset steps, and some
  hook scripts keep procs that a loop calls once for each object
  (`outside_macros` in the top's tree hook), which the style of the project
  allows as repeated work.

## Targets

The current RTL's figures come from the testbench, the synthesis and placement
of top runs 58 and 27, and the partitions' `signoff run --record` of
2027-01-01 on commit `ad9cf87` (SIGNOFF PASS at both depths, with partition
views rebuilt from unchanged sources). Rows that name top run 47 come from its
placement, final netlist and `signoff run --record` of 2026-12-27, on the
engine of `1668b9e`, which fails on one setup path. The other top figures come from
release 1.3: the partition's `signoff run --record` of 2026-12-26 on run 10,
and the top's of the same day (SIGNOFF PASS) on run 35 built on that
partition's views, both in the
development folder with the flow of the release 1.3 commit
(`runs/release.rst`). The clean release run of that commit rebuilt both
netlists identically, and its sign-off runs passed the record check against
these figures (20 of 20 items at each level); its flat timing gave the same
six sessions. The flat figures come from flat timing and the IR total
on those runs' outputs, and the power figures from `make power-breakdown` and
the idle targets on them. The top's timing rests on the SRAMs'
typical-only model and the partition's Liberty views, so its figures are
estimates in that sense. The aims are the project's own margins, not limits.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Throughput per partition | 4.0 cycles per record | 4.000 | testbench `workload` | met |
| Record to hit buffer, no contention | 12 cycles | 11 | testbench `latency` | met |
| Closings keep pace with bursts of one bunch | every event at the isolated delay, no trigger lost, no record late | every event 14 cycles after its closing; 4.000 cycles a record with 13 records of a bunch at the full rate (8.5 to 9.2 on the frozen RTL) | testbench `close_pace` at both depths | met |
| Records within the window bound found | 27 live positions | cases A, B and C: 13 of 13, 13 of 13, position 26 found and 27 late (12, 4 and 0 found on the frozen RTL); case E, 13 behind 2 live and 13 released records: 13 of 13 (12 on the engine of `1668b9e`) | testbench `window_bound` at both depths | met |
| Top own cells, current RTL, the sign-off's ceiling | 39,000 | 34,697 logic cells (36,157 synthesized), 34,772 at depth 4 (36,238) | `signoff run --only size` on the synthesis of top runs 58 and 27 | met |
| Top starting utilization, current RTL | 45% | 47.4% (47.3% at depth 4), outline held at its rows; 49.9% placed (49.9%) | `make quokka_eoc-checks` on runs 58 and 27's placements | miss, listed in `signoff/pending` |
| Spare cells, current RTL | within 150 um of every register | 72 clusters, 864 cells (2.03%), farthest register 139.0 um (72 clusters and 125.1 um at depth 4) | `make quokka_eoc-checks` on runs 58 and 27's placements | met |
| Scan chain lengths, current RTL | spread 10% | top chains 3,137 and 3,136 flops against the partitions' 2,177 (44.1%; 39.4% against 2,250 at depth 4); `make scan-check` not yet run on these tops | `make quokka_eoc-checks` on runs 58 and 27's placements | spread miss, listed in `signoff/pending` |
| Top starting utilization, engine of `1668b9e` | 45% | 48.5% (48.4% at depth 4), outline held at its rows; 50.9% placed | floorplan generator, `make quokka_eoc-checks` on run 47 | miss, listed in `signoff/pending` |
| Spare cells, engine of `1668b9e` | within 150 um of every register | 79 clusters, 948 cells (2.11%); `u_hit_buffer_1/read_pending_reg` 158.6 um from the nearest | `make quokka_eoc-checks` on run 47 | miss, listed in `signoff/pending` |
| Scan shift through all ten chains, engine of `1668b9e` | pass, spread 10% | every chain shifts; top chains 3,776 and 3,775 flops against the partitions' 2,177 (73.4%) | `make scan-check` on run 47 | shift met, spread miss, listed in `signoff/pending` |
| No unknown control output after reset, engine of `1668b9e` | pass | pass on RTL and on both netlists | `make four-state-check` on run 47 | met |
| Mutants, all / control, current RTL | 85% / 70% | top 96.7% / 100% with the extra bench (29 of 30 and 20 of 20; survivor `late_pending`, proved equivalent by `make late-pending-equivalence`), 93.3% / 90% by the twelve runs alone, which binds at a release (three slot-move mutants in head engine 0 survive those) | `signoff run --only lock,design,bench,mutants,coverage` on `1705c45` at both depths, the same figures at depth 4 (bench, coverage and mutants pass; lines 99.3%, branches 98.1%) | met |
| Capture mode, partition, extracted | 0 ns | setup +17.792 ns (ss), hold +0.045 ns (ff); depth 4 +8.295 ns and +0.075 ns | partition sign-off runs of 2026-12-27 | met |
| Setup and hold, func and ring, extracted, engine of `1668b9e` | 0 ns | setup -0.050 ns at ss (one endpoint: head engine 2's `landing` to the merge unit's `close`), +3.015 ns at tt; hold +0.173 ns (ff) | top sign-off run 47 | setup miss, listed in `signoff/pending` |
| Shift and capture modes, top, extracted, engine of `1668b9e` | 0 ns | setup +1.346 ns (ss), hold +0.126 ns (ff), in both modes | top sign-off run 47 | met |
| Flat timing, eight sessions, engine of `1668b9e` | 0 ns | func and ring setup -0.050 ns (ss), hold +0.048 ns (ff); shift and capture setup +1.021 ns (ss), hold +0.048 ns (ff); 2 of 8 sessions fail | `make flat-timing` on run 47 | setup miss |
| Main-clock insertion to any flop, flat, engine of `1668b9e` | 5.5 ns (aim 5.2 ns) | 5.061 ns at ss at a head-engine register (partitions 5.055 ns, SRAM clock pins 4.414 ns) | `make flat-timing` on run 47 | met, aim met |
| Power, workload, tt, engine of `1668b9e` | aim 117 mW for the strip | 122.23 mW | top sign-off run 47 | aim missed |
| Supply IR, both levels, engine of `1668b9e` | 3% | 0.788% (VPWR: the top's 0.781% and the partition's 0.007%) | `make ir-total` on run 47 | met |
| Top layout, engine of `1668b9e` | routed and signed off | global routing 0 overflows at both depths; run 47 to GDS, sign-off fails on the setup path above and on `levels`, which passes once the partition's sign-off is run again on the current RTL | top runs 47 and 19 | open, listed in `signoff/pending` |
| Partition cells, the specification's estimate | about 16,000 | 15,714, buffers and ties aside (16,664 synthesized) | partition sign-off, `size` | met |
| Partition cells, the sign-off's planned size and its 1.5x ceiling | planned 32,000, ceiling 48,000 | 15,714 | partition sign-off, `size` | met |
| Top own cells, the specification's estimate | about 13,000 | 22,506, buffers and ties aside (23,611 synthesized) | top sign-off, `size` | over the estimate |
| Top own cells, the sign-off's planned size and its 1.5x ceiling | planned 26,000, ceiling 39,000 | 22,506 | top sign-off, `size` | met |
| Partition starting utilization | 50% | 50% without the spares, 51% with them (84 rows, 1565.38 x 233.92 um) | floorplan generator, `make colgroup-checks` | met |
| Top starting utilization | 45% | 45.1% without the spares, about 46% with them (6340 x 946.56 um, held at 346 core rows since release 1.2) | floorplan generator, `make quokka_eoc-checks` | met |
| Channels between partitions | 20 um | 19.32 to 19.78 um | floorplan check | met |
| Spare cells, about 2% of the cells | within 100 um (partition) and 150 um (top) of every register | partition 33 clusters, 396 cells, farthest register 95.1 um; top 51 clusters, 612 cells (2.3%), 137.4 um | `make colgroup-checks`, `make quokka_eoc-checks` | met |
| Metal-only ECO rehearsal | frozen, equiv, routing, antenna, DRC, LVS, slack pass; the unmappable change fails | all seven pass, 2 registers on 4 spares; the 32-bit adder change fails (nearest free mux2 106.6 um away) | `make colgroup-eco-rehearsal`, `make colgroup-eco-unmappable` | met |
| Setup, func and ring, ss, extracted | 0 ns | partition +0.400 ns, top +0.174 ns | both sign-off runs | met |
| Hold, func and ring, every corner, extracted | 0 ns | partition +0.033 ns, top +0.156 ns (ff) | both sign-off runs | met |
| Shift mode, extracted | 0 ns | partition hold +0.045 ns (ff); top hold +0.112 ns (ff), setup +3.898 ns | both sign-off runs | met |
| Port skew at the port registers | 0.3 ns (0.5 ns with macros; 1.5 ns for test_clk) | partition 0.193 ns (clk), 0.255 ns (test_clk); top 0.334 ns (clk, func), 0.136 ns (clk, ring), 0.383 ns (test_clk in shift) | both sign-off runs | met |
| Port skew, aim | 0.4 ns (clk), 1.2 ns (test_clk) | top 0.334 ns, 0.383 ns | top sign-off run | met |
| Clock-pin slew, tt | 150 ps (aim 140 ps) | partition 128.8 ps; top 135.0 ps | both sign-off runs | met, aim met |
| Routing markers | 0 | partition 0; top 0 | both sign-off runs | met |
| Antennas | clean | partition clean; top clean | both sign-off runs | met |
| LVS | clean | partition clean; top clean | both sign-off runs | met |
| DRC | clean | partition clean; top clean | both sign-off runs | met |
| Slew and load, ss | 1.5 ns | partition met (worst 1.441 ns against 1.486 ns at that pin); top met | both sign-off runs | met |
| Supply grid and IR | 1% partition, 2% top | partition 0.007%; top 0.749% (VPWR), 0.757% with the partition's added by `make ir-total` | both sign-off runs, `make ir-total` | met |
| Main-clock insertion to any flop, flat | 5.5 ns (aim 5.2 ns) | 5.012 ns at ss_100C_1v60 at a merge unit register (partitions 4.751 ns, SRAM clock pins 4.530 ns), no flop over 5.2 ns | flat timing on run 35 | met, aim met |
| Flat timing across both levels, extracted | 0 ns (least hold aim +0.031 ns) | every mode passes: func and ring setup +0.174 ns (ss), hold +0.049 ns (ff); shift setup +1.541 ns (ss), hold +0.049 ns (ff) | flat timing on run 35 | met |
| Partition port budgets, flat | column earliest -0.5 ns, bunch earliest -0.6 ns, word latest 6.6 ns | -0.202, -0.203, 6.003 ns | flat timing on run 35 | met |
| Lanes against the serializer's window | 0 ns | setup +4.722 ns (ss), hold +0.911 ns (ff) | top sign-off run | met |
| Power, workload, tt | aim 117 mW for the strip (10% under release 1.2's 130.3 mW) | partition 9.495 mW; strip 113.47 mW, of which the SRAM view's clock edges 14.23 mW and the top's clock 8.64 mW | both sign-off runs, `make power-breakdown` | aim met |
| Power, idle (clocks running, no hits or triggers) | | partition 3.230 mW; strip 70.72 mW (92.09 mW in release 1.2, same testbench) | `make colgroup-power-idle`, `make quokka_eoc-power-idle` on run 35 | reported |
| SRAM read margin, ss | | worst capture slack +4.987 ns at the 1.10 derate; zero slack at an SRAM delay multiplier of 13.82 | `make quokka_eoc-sram-margin` | |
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
| `constraints/` | SDC by level and mode (`func`, `ring`, `shift`, `capture`) |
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

It runs, at depth 2 and at depth 4 side by side, `signoff run --only
lock,design,bench,mutants,coverage` on both levels, the arbiter proof at the
depth, the partition's flow through global placement with the floorplan, scan
and supply checks, the partition's placement and its abstract from it, the top's
synthesis, and `signoff run --early` on both levels. From a clean clone with an
empty HOME it passed in 30 min 4 s at commit `40cee49`, with no flow run beside
it (over the 20 min aim even so), in 37 min 31 s at commit `c555745`, beside the end of a
depth-4 global route, a congestion map (4 threads) and testbench runs, in
30 min 53 s at commit
`76e3159`, beside a depth-2
top rebuild, in 30 min 25 s at `7122b79`, beside the depth-4 top's clock ECO
(8 threads) and a depth-2 clock ECO run, in 23 min 15 s at
`822e859` and in 26 min 44 s at `3dc63f8`, each beside a depth-4 sign-off run
(16 min 21 s at commit `e402ca7`, depth 2 alone). Each of these runs was
over the 20 min aim because flow runs shared the machine.

The flow targets, `make signoff` and the own checks (`scan-check`,
`four-state-check`, `flat-timing`, `ir-total`, the floorplan checks and the
arbiter proof) take `DEPTH=4` to work on the depth-4 levels (`colgroup_d4`,
`quokka_eoc_d4`) in their own build folders, for example `make
colgroup-views DEPTH=4`. So do the idle power, power breakdown, SRAM
margin, metal-only ECO rehearsal and hand-off targets, whose depth-4 results go
to folders of their own (`build/power/idle/colgroup_d4`, `build/sram_margin_d4`,
`build/handoff_d4` and so on).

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
| `make colgroup-antenna`, `make quokka_eoc-antenna` | Splits each net that a level's antenna rounds leave with a buffer halfway (run by `make colgroup-final` and `make quokka_eoc-final`) |
| `make colgroup-eco COLGROUP_VARIANT=NAME` | In a copy that holds a changed RTL: the metal-only ECO of the released partition on its spare cells, with its GDS |
| `make colgroup-eco-rehearsal`, `make colgroup-eco-unmappable` | The ECO rehearsal from `tests/cases/eco_rehearsal.patch` in a scratch copy with its `signoff run --only` of seven checks, and the change that must fail on the spares |
| `make quokka_eoc-eco` | The clock ECO on the routed top, computed from its own extraction and timing of every mode (run by `make quokka_eoc-final`) |
| `make quokka_eoc-eco-again` | The clock ECO once more on its own result, which must find nothing to change (run by `make own-checks` and `make signoff`) |
| `make quokka_eoc-shift-hold`, `make quokka_eoc-shift-hold-report` | The top's shift-mode hold pins after the clock tree (the global-routing stage delays them), and the same sessions on the global routes |
| `make signoff` | Both levels to GDS, both `signoff run`s and the own checks; fails at the end if any step failed |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff/` |
| `make colgroup-queue-gating` | Every queue slot register of the final partition behind a clock gate of its own slot (run by `make own-checks` and `make signoff`) |
| `make arbiter-equivalence`, `make late-pending-equivalence` | The project's own proofs on the RTL (arbiter ranking, the top's surviving mutant) |
| `make scan-check`, `make four-state-check`, `make flat-timing`, `make ir-total` | The project's own checks on the final data |
| `make power-breakdown` | Each level's sign-off power by group, unit, register activity, gate duty and net, into `build/power/breakdown/` |
| `make colgroup-power-idle`, `make quokka_eoc-power-idle` | Idle power of the final netlists: clocks running, no hits and no triggers (`tests/power/`) |
| `make quokka_eoc-sram-margin` | Setup slack of every SRAM read path at ss and the SRAM delay multiplier at zero slack, into `build/sram_margin/` |

`make signoff` ran from an empty build folder in a fresh clone of release
1.2 (commit `bf880e0`) on 2026-12-26 and ended with `make signoff: every step
passed` in 2 h 12 min (`runs/release.rst`). The runs of releases 1.0 and 1.1
are recorded there and in `runs/make_signoff.rst`.
