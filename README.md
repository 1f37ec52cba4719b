# Assisi-CIU

Assisi-CIU is the hair-curve intersection unit of the GPU's ray-tracing core. It holds up to 48 rays,
streams hair segments past them and returns the closest hit of each ray to the traversal unit. A
strand is a uniform quadratic B-spline whose control points carry a radius, and every ray-segment
test narrows the segment's parameter interval by subdivision and interval Newton steps in fixed
point. The block is an ASAP7 hard macro for 900 MHz, with a top holding four SRAMs and the control
logic, and 16 copies of one hardened logic tile with three ray contexts each.

**The design is not signed off.** The tile is signed off: routed to GDS from the frozen RTL (commit
a3dfb69), its whole `signoff` run ends SIGNOFF PASS with 26 checks, in run tile-13 and again in runs
tile-14 and tile-15, which rebuilt it from an empty build folder with the same figures (tile-15 on a
new machine that routes about 2.4 times slower). The top is routed to GDS
on the tile's final views in runs top-14 and top-15, with no detailed-route violation. Its whole
`signoff` run on run top-15 ends SIGNOFF OPEN: 27 checks pass (drc, lvs, equiv, gatesim, clocks
and ir among them), and slack and electrical are open on setup misses at the scan ports of the far
tiles (-0.209 ns at SS) and 9 pins over the slew limit on the same channel wires. Every miss is
listed in `signoff/pending`. The RTL is frozen: a later RTL change needs a reason from a run
report, a review finding or a failing test. One change has been made since, for the scan port
misses of run top-15: a retiming flop at each end of every tile chain, beside the west edge (run
top-16, carried through global route so far).

![Routed top level with its 16 tiles, run top-15](runs/ciu_top.png)

## Targets and results

Each figure names the run that measured it and the commit the run was made from. Flow runs are
listed in `runs/runs.csv`, with a record of each run that decided something beside it, and the
sign-off runs in `runs/signoff.rst`. The commit is the one whose files rebuild the figure. Timing is at SS for setup and at SS and FF for hold, with
extracted wires, 5% derates and the specified uncertainty.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Tile setup, signed off | slack at least 0 | +0.011 ns at SS | tile-13, tile-14 and tile-15, `signoff` | f9ce2ea, f539d93, 85e8975 |
| Tile hold, signed off | slack at least 0 | +0.008 ns (worst of SS, TT and FF, both modes) | tile-13, tile-14 and tile-15, `signoff` | f9ce2ea, f539d93, 85e8975 |
| Tile, whole `signoff` run | SIGNOFF PASS | SIGNOFF PASS, 26 checks | tile-13, tile-14 and tile-15, `signoff` | f9ce2ea, f539d93, 85e8975 |
| Top, whole `signoff` run | SIGNOFF PASS | SIGNOFF OPEN, 27 checks passed (drc, lvs, equiv, gatesim, crossings, rtl, clocks, ir and power among them); slack and electrical open on their pending rows (run top-14: SIGNOFF FAIL) | top-15, `signoff` | 5500e74 |
| Top setup, signed off | slack at least 0 | -0.175 ns at SS on 93 endpoints from the `scan_in` ports into the tiles of columns 2 and 3, and -0.025 ns at TT on one; outputs -0.209 ns at SS on 18 `scan_out` ports (run top-14: -0.205 and -0.212 ns) | top-15, `signoff` | 5500e74 |
| Top hold, signed off | slack at least 0 | met (+0.008 ns at FF, both modes) | top-15, `signoff` | 5500e74 |
| Top before detailed routing | slack at least 0, no overflow | open: global route with no overflow, setup -0.078 ns, hold +0.012 ns, 793,703 um (run top-15 gave the same). With the scan retiming flops (run top-16): no overflow, setup -0.250 ns after the last global route on long broadcast, reset and stall nets routed round the band under row 0; with row 0's flops moved, clock tree -0.159 ns, hold -0.021 ns, global route not yet run | top-14, top-15 and top-16, stage log | 0670570, d096f1e, 74792b3, 7da5760 |
| Routing | no overflow, no violation | tile-14, tile-15, top-14 and top-15: no overflow, no detailed-route violation (the top's in 67 minutes on 12 threads, and again after its ECO step in 44; on the slower machine of runs tile-15 and top-15 the tile's in 2 hours 1 minute and the top's in 2 hours 35 minutes) | tile-14, tile-15, top-14, top-15 | f539d93, 85e8975, 0670570, d096f1e |
| Clock skew across the hierarchy | at most 100 ps, 40 ps between neighbouring tiles | SS: 99.0 ps across, neighbours 14.7 ps at mean arrival and 27.2 ps on chain hops, all passing; FF: 102.0 ps across, neighbours 40.9 ps at mean arrival and 50.2 ps on chain hops, all failing (run top-14: 103.9 and 103.0 ps across) | top-15, `checks/clock_skew.tcl` | 5500e74 |
| Sustained rate | at most 18 cycles per 16 tests at 4 contexts, in proportion below | 24.000 cycles per 16 tests at 3 contexts, 18.0 scaled (50.1 over the whole run, pass boundaries included) | CI, bench workload run | 3af189c |
| Hits lost or duplicated under back-pressure | none | none | CI, bench backpressure run | 3af189c |
| Mutants caught, all and control | 26 of 30 and 14 of 20 | tile 26 and 16, top 26 and 15 | CI, `signoff --only mutants` | 3af189c |
| Coverage, lines and branches | 90% each | tile 99.1% and 98.5%, top 99.2% and 98.8% | CI, `signoff --only coverage` | 3af189c |
| Broadcast latency | at most 6 cycles | 5 cycles from the SRAM read to row 3 | CI, `checks/rtl_targets.py` | 3af189c |
| Narrowing step | at most 8 cycles per context | 8 cycles | CI, `checks/rtl_targets.py` | 3af189c |
| Tile cells | about 28,000 (sign-off bar 84,000) | 71,468 after synthesis, 86,373 routed | tile-13 and tile-14 | f9ce2ea, f539d93 |
| Top cells of its own | about 15,000 (sign-off bar 45,000) | 19,445 after synthesis, 26,452 routed; with the scan retiming flops 19,701 after synthesis (6,522 flops) | top-14, top-16 | 0670570, 74792b3 |
| Utilization | tile 58%, top 52% | tile 59.8%, over the target (`checks/targets.py` fails it; the kit's delay cells for its hold repair gave 59.5% at global route in a trial of run tile-15); top 50.8% (50.7% in run top-14) | tile-14, top-15, `checks/targets.py` | f539d93, 5500e74 |
| Flops per scan chain | at most 2,500 | tile 4 chains of 2,442 and 2,443 (2,444 and 2,445 at the top's ports with the retiming flops of run top-16); top 2,093, 2,093, 2,093 and 99 | tile-14, top-14, top-16 | f539d93, 0670570, 74792b3 |
| SLVT share | at most 25% of cells | tile 2.9%, top 2.8% (3.0% in run top-14) | tile-14, top-15, `checks/targets.py` | f539d93, 5500e74 |
| Static IR drop per rail | 1% in the tile, 2% in the top | tile 0.26% on the worst rail; top within 2% on both rails (the drop items of `signoff` ir pass; the check failed only on its stale pending row, now removed) | tile-14, top-14, `signoff` | f539d93, 0670570 |
| Stall and broadcast paths, flat at SS and FF | slack at least 0 | run top-15 at SS: stall setup -134.2 ps, broadcast row 0 -58.1 ps, rows 1 to 3 met, hold met; at FF every group met but the whole design's setup (-39.7 ps, scan port), hold +6.7 ps. Run top-14 at SS: stall setup -91.1 ps, broadcast row 0 setup -87.9 ps, rows 1 to 3 met, hold met in every group (whole design -256.4 ps setup on a scan port, +34.5 ps hold); FF: every group met but the whole design's setup (-56.5 ps, scan port), hold +5.4 ps | top-15 and top-14, `checks/flat_timing.tcl` | 5500e74, 0670570 |

Outlines, frozen with the RTL: the tile is 164.592 x 116.910 um (19,242 um2) and the die
684.720 x 547.830 um (375,112 um2).

## Status

Closed: the specification and its review, the reference model, the full RTL at N = 3, both
testbenches (every run passes, bit-exact with the model), the constraints of both modes and levels,
scan insertion (4 chains a tile, 4 at the top), the clock trees of both levels and the top's H-tree
to the tile pins, detailed routing of both levels with no violation, GDS, the hand-off views, RTL
freeze, the tile's whole sign-off (runs tile-13 and tile-14, SIGNOFF PASS, after a threshold-swap
ECO on the routed database), and at the top the checks that run top-8 failed on the clock
structure, the SRAM clocks and the register names (clocks, gatesim, equiv and crossings pass in
run top-13; in run top-14 gatesim, equiv and crossings pass and clocks fails only on clock slew at
TT), and at the top hold and the IR drop of both rails (run top-14).

Run top-15 rebuilt the top on the tile of run tile-15: global placement, placement, clock tree,
global route and detailed routing (flow of commit d096f1e) gave run top-14's figures, and its ECO
step (commit 5500e74) chose the nets for long-wire repair on the extracted wires, estimated the
changed nets with 22% more capacitance per um (the ratio of extracted to estimated capacitance on
its 2,248 long nets) and gave three register-tree clock buffers stronger masters, among them the
leaf that drives SRAMs 2 and 3 (101.1 to 71.8 ps of slew at SS). Its final stage gives setup
-0.209 ns and hold +0.006 ns. `signoff --only slack,clocks,electrical` on it: slack OPEN (the scan
port misses only), electrical with 9 slew pins against run top-14's 41 and none over the capacitance
limit, and clocks passing every item, the clock slew at TT that run top-14 failed among them. Its
whole `signoff` run then ended SIGNOFF OPEN with those two checks open and every other passing,
the DRC in 3 hours 43 minutes; the scan shift through all 68 chains and the four-state simulation
of its netlists pass. The scan port misses did not yield to repeaters: the tile's view takes 561 ps from its
clock pin to `scan_out`, and the channel of about 550 um to the west edge another 560 ps, against
some 370 ps that the port's budget leaves it (`runs/top-15.rst`).

Run top-16 (commits e07cc96 and 74792b3) adds `ciu_scan_retime` at the top: 128 flops at the west
ends of the channels, on branches of the tile clock tree matched to the tiles' registers. Through
global route its scan paths meet setup with room (+54.3 ps and more at SS on the placement's
estimate, against run top-15's -0.209 ns at sign-off), and the first route's repair left
-0.005 ns. Its last global route, though, detoured long broadcast, reset and stall nets round
congestion in the band under row 0, where row 0's retiming flops now stand beside row 0's broadcast
bus, and reads -0.250 ns. Row 0's flops have since moved to the channel above row 0, and the run
is rebuilt on that through its clock tree; its global route comes next, then detailed routing
(`runs/top-16.rst`).

Open, each with its figure in `signoff/pending`: the tile's utilization (59.8% against 58%); the
top's setup on the scan ports of the far tiles, whose channel segments take over 100 ps between
repeaters on the extracted wires, with the slew misses on the same kind of wire (run top-15: the
tile's own part of the scan output paths and the channel's length; run top-16's retiming flops are
to cure them once routed); the skew across the hierarchy at FF (102.0 ps against
100 ps in run top-15, which passes at SS with 99.0 ps) and between neighbours at FF; and the flat-timing misses on the stall
path and row 0's broadcast.

## Documents

- [Design specification](doc/plan.rst), with the design, batches, pipeline, stall, clocking,
  floorplan and budgets
- [Interface](doc/interface.rst), with every port, command, register and reset
- [Intersection test and number formats](doc/numerics.rst)
- [Verification](doc/verification.rst)
- [Design review](doc/design_review.rst)
- [Integration notes](doc/integration.rst) for the chip team

## Tools

You need these tools on the path, and the ASAP7 kit at `$PDK_ROOT` and `$FLOW_HOME/platforms/asap7`.

| Tool | Used for |
|---|---|
| `signoff` | Sign-off of both levels, configured in `signoff/` |
| Yosys 0.69 with `read_slang` built in | Synthesis |
| OpenROAD 26Q2 with OpenSTA | Floorplan, placement, clock tree, routing, timing and views |
| Verilator 5.046 | Testbenches |
| Icarus Verilog 13 | Four-state reset simulation |
| KLayout 0.30 and its Python module | Layout pictures |
| Python 3.11 with numpy | Reference model and scripts |
| GNU make | Builds |

## Running

Run the continuous-integration checks from the repository root:

```
make ci
```

This runs the reference model's tests, the `signoff` checks of the RTL and both testbenches with
coverage and mutants, the broadcast and narrowing-step check, the tile flow through global
placement, the early `signoff` checks of both levels, the floorplan check and the top grid's rail check with a grid it must refuse (15 steps since commit 0670570). It prints one line per
step and ends with the count of steps passed and failed. The function and flow checks run side by
side, and the top's function checks beside the rest of the function lane. CI's run of commit
85e8975 on a clean checkout passed in 1,139 s, within the aim of 20 minutes; a trial of commit
4f20563 from a clean clone with an empty HOME, on the slower machine of run tile-15 and beside the
top's global route for its first half, passed all 15 steps in 2,249 s, and one of commit 74792b3
(the scan retiming flops), beside the top's global route, in 2,131 s. Earlier runs of 14
steps from a clean checkout took longer: commit 64b7bb6 with an empty HOME 1,331 s, with one of
the top's global-route sessions beside it, commit 87c498b 1,531 s beside another, commit 758288a
1,682 s and commit 61365ed 1,528 s with no run beside them; the top's function checks alone take
most of that (1,331 s on six jobs), chiefly their mutant draw (1,705 s for commit 9983452, whose
lane ran them after the tile's).

Detailed routing runs on 6 threads for the tile and 12 for the top (`TILE_ROUTE_THREADS`,
`TOP_ROUTE_THREADS`), pinned so that a run repeats. A plain `make` takes both levels from synthesis to GDS and writes the hand-off views: for each level
its LEF and its Liberty at SS and FF (and the tile's at TT), each corner written in a session of its
own, with `final.def`, `final.v` and `final.spef` beside them in `build/ciu_tile/` and
`build/ciu_top/`. The top is placed and routed on the routed tile's views (`build/ciu_tile/`). With
`TILE_PLACE_VIEWS=build/ciu_tile/global_route_views` it is linked and placed on the views of the
tile's global route while the tile is detail-routed, and its clock tree and every later stage wait
for the routed views, because the global route's clock latency is about 19 ps off the routed
tile's (run tile-14). The top's sign-off reads the routed tile's views. The content of the views is
part of the inputs of the top's timing stages. Runs tile-14 and top-13 took 3 hours 35 minutes
from an empty build folder to the top's views, side by side on 15 cores; detailed routing took 50
minutes for the tile (6 threads, peak 23.5 GB) and 64 for the top (12 threads, peak 12.4 GB). Between
detailed routing and fill, a timing ECO stage (`flow/eco.tcl`, `flow/eco_apply.py`) times the routed
level on extracted wires and repairs setup by threshold-flavor swaps alone, which leave every wire in
place. At the top the stage goes on with `flow/eco_route.tcl`: it sets the tile clock pins on the
extracted wires, repairs slew, setup and hold with buffers and sizing, and routes the changed nets
again. After the top's power grid, `flow/rail_vias.py` checks that every rail has a via stack at
least every 12 um. The top builds an H-tree to the tile clock pins in a stage of its own (`flow/clock_tiles.tcl`) ahead
of the register tree, which shares its trunk. Each stage has its own target, such as `make synth-tile`, `make place-tile`,
`make route-tile`, `make eco-tile`, `make tile`, `make place-top`, `make cts-top` and `make top`, and
a stage is redone only when the content of its inputs changes.

`make signoff` builds both levels and then runs `checks/signoff.sh`: the whole `signoff` run of
the tile and of the top (each counts only on SIGNOFF PASS), flat timing and clock skew across the
hierarchy at SS and FF, utilization and SLVT share of both levels, the scan shift through all 68
chains with a broken chain that must fail, the four-state reset simulation of the routed netlists
with a missing reset that must fail, and the broadcast and narrowing-step check. To run one level's
sign-off by hand, use for example:

```
signoff run signoff/ciu_top.toml
```
