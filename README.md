# Assisi-CIU

Assisi-CIU is the hair-curve intersection unit of the GPU's ray-tracing core. It holds up to 48 rays,
streams hair segments past them and returns the closest hit of each ray to the traversal unit. A
strand is a uniform quadratic B-spline whose control points carry a radius, and every ray-segment
test narrows the segment's parameter interval by subdivision and interval Newton steps in fixed
point. The block is an ASAP7 hard macro for 900 MHz, with a top holding four SRAMs and the control
logic, and 16 copies of one hardened logic tile with three ray contexts each.

![Routed top level with its 16 tiles, run top-20](runs/ciu_top.png)

## Targets and results

Each figure names the run that measured it and the commit whose files rebuild it. Flow runs are
listed in `runs/runs.csv`, with a record of each run that decided something beside it, and the
sign-off runs in `runs/signoff.rst`. Timing is at SS for setup and at SS and FF for hold, with
extracted wires, 5% derates and the specified uncertainty.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Tile setup | slack at least 0 | met on the current RTL: +0.011 ns after routing and the ECO (flow), +0.0110 ns in `signoff` | tile-22, `signoff` | ee910d3 |
| Tile hold | slack at least 0 | met on the current RTL: +0.004 ns in the flow's final report, +0.0052 ns in `signoff` (FF) | tile-22, `signoff` | ee910d3 |
| Tile, whole `signoff` run | SIGNOFF PASS | met on the current RTL: SIGNOFF PASS, 27 checks passed | tile-22, `signoff` | ee910d3 |
| Top, whole `signoff` run | SIGNOFF PASS | open: SIGNOFF FAIL on the current RTL, 26 checks passed; failed: slack (hold at FF, two rows of run top-15 that matched nothing), clocks (port skew, clock slew at TT); open: electrical | top-20, `signoff` | 0c4fe25 |
| Top setup | slack at least 0 | open: -0.138 ns at SS on 4 endpoints, the stall paths into the tiles of row 3 (long-wire buffers that the legalizer put beside the next repeater); +0.105 ns at TT, +0.213 ns at FF | top-20, `signoff` | 0c4fe25 |
| Top hold | slack at least 0 | open: -0.0015 ns at FF on one endpoint (`hit_ready` to `u_counter_cdc/record_event`); +0.026 ns at SS | top-20, `signoff` | 0c4fe25 |
| Top before detailed routing | slack at least 0, no overflow | open: no overflow (829,071 um), setup -0.036 ns, hold -0.000 ns; the ECO's new global route of every net, no overflow (832,505 um) | top-20 | 151f371; 2cd28f8 |
| Routing | no overflow, no violation | met on the current RTL: tile (run tile-22); top after its ECO, every net routed again with no violation (760,365 um), and `signoff` routing and DRC passing | tile-22, top-20 | ee910d3, 0c4fe25 |
| Clock skew across the hierarchy | at most 100 ps, 40 ps between neighbouring tiles | open: at FF 115.5 ps across (the scan retiming flops earliest), 42.1 ps between the neighbours u_tile_r0_c2 and u_tile_r1_c2 and 66.1 ps on chain hops; SS not run; `signoff` port skew 88.0 ps at SS against 55.6 ps (the scan retiming flops) | top-20, `checks/clock_skew.tcl`, `signoff` | 0c4fe25 |
| Closest hit | the nearest hit of each ray, never farther, no hit lost | met by the model and the RTL bit for bit: no miss for a hit and no farther t on the bench workload, 400 more workload draws, 100,000 bent and 100,000 curled grazing strands; reported t lies nearer than the exact surface by 0.030, 0.193 and 0.251 radii (median, 90%, 99%) on the workload; 14.5% of curls that pass outside the sphere report a hit | `python3 -m ciu_model.accuracy`; bench closest run | 1d1de26 |
| Sustained rate | at most 18 cycles per 16 tests at 4 contexts, in proportion below | met: 24.000 cycles per 16 tests at 3 contexts, 18.0 scaled (49.7 over the whole run, pass boundaries included) | bench workload run | ade7e38 |
| Hits lost or duplicated under back-pressure | none | met: none on the RTL (84 records); on the synthesized and final netlists of run top-20 in every gate-level run of `signoff` | bench backpressure run; `signoff` gatesim of run top-20 | ade7e38, 0c4fe25 |
| Mutants caught, all and control | 26 of 30 and 14 of 20 | met: tile 29 and 17, top 28 and 18; every survivor answered in `doc/verification.rst` | `signoff --only mutants`; CI trial; whole `signoff` of run top-20 | 4de6888; cdd5d94; 0c4fe25 |
| Coverage, lines and branches | 90% each | met: tile 99.1% and 98.4%, top 99.3% and 98.9% | whole `signoff` of runs tile-22 and top-20 | ee910d3; 0c4fe25 |
| Broadcast latency | at most 6 cycles | met: 5 cycles from the SRAM read to row 3 | `checks/rtl_targets.py` | ade7e38 |
| Narrowing step | at most 8 cycles per context | met: 8 cycles | `checks/rtl_targets.py` | ade7e38 |
| Tile cells | about 28,000 (sign-off bar 84,000 synthesized) | within the bar, over the estimate: 73,071 after synthesis, 84,263 routed | tile-22 | ee910d3 |
| Top cells of its own | about 15,000 (sign-off bar 45,000) | within the bar, over the estimate: 19,687 after synthesis (6,532 flops), 30,065 routed | top-19 (synthesis), top-20 | 428019a, 0c4fe25 |
| Utilization | tile 58%, top 52% | met: tile 57.4% after routing; top 50.8% of the strip routed (`checks/targets.py`) | tile-22, top-20 | ee910d3, 0c4fe25 |
| Flops per scan chain | at most 2,500 | met: tile 9,963 flops in 4 chains (at most 2,491); top 2,096 at most and 102 on the hclk chain (`checks/scan_shift.py`, which shifts every chain) | tile-22, top-20 | ee910d3, 0c4fe25 |
| SLVT share | at most 25% of cells | met: tile 3.7% routed, top 1.5% routed | tile-22, top-20 | ee910d3, 0c4fe25 |
| Static IR drop per rail | 1% in the tile, 2% in the top | met: tile at most 0.39%; top 1.18% | tile-22, top-20, `signoff` | ee910d3, 0c4fe25 |
| Stall and broadcast paths, flat at SS and FF | slack at least 0 | open: `signoff` reads the stall paths at -138.2 ps at SS (the row Top setup); at FF `checks/flat_timing.tcl` passes the stall (+297.4 ps) and every broadcast row (row 0 +548.7 ps) and fails the whole design's hold (-29.0 ps, `hit_ready` to `u_counter_cdc/record_event`); SS not run | top-20, `signoff`, `checks/flat_timing.tcl` | 0c4fe25 |

Outlines, frozen again after run tile-15 filled 59.8% of the first tile outline: the tile is
167.616 x 119.070 um (19,958 um2) and the die 696.816 x 556.470 um (387,757 um2, 1.252 times as wide
as high), within the goals of at most 20,000 um2, 389,300 um2 and 1.245 to 1.255. The south pin
order is unchanged.

## Status

**The design is not signed off.** Every row of the table is of the current RTL. The tile (run
tile-22, commit ee910d3) is routed with no violation and meets setup (+0.011 ns), hold (+0.004 ns in
the flow) and the 58% utilization (57.4%), and its whole `signoff` run gives SIGNOFF PASS. The top
on run tile-22's views (run top-20, flow of commit 0c4fe25) is routed with no violation after its
ECO stage, which routes every net again, and its whole `signoff` run gives SIGNOFF FAIL with 26
checks passing, DRC, LVS and IR drop among them. It misses setup by 0.138 ns at SS on the four stall
paths into the row-3 tiles, hold by 0.0015 ns at FF on one input path, port skew (88.0 ps against
55.6 ps, the scan retiming flops) and clock slew at TT (66.45 ps against 60 ps on 3 pins), and it
has 71 slew pins over 0.32 ns at SS. `flow/eco_mend.tcl` (commit eb7033a) mends the stall paths
and hold on the routed database; it is not yet part of the build, and its one trial stopped with
its detailed route at 89 to 121 violations.

Closed:

- the specification and its review, the reference model, the full RTL at N = 3 and both
  testbenches (all 16 runs pass at N = 3 and N = 6, bit-exact with the model); every mutant that
  survived the last draw of either level has a better test or is shown equivalent
- the closest hit: no hit lost and no farther t on any set of `ciu_model.accuracy`
- `scan_en` timed in the shift mode with its budget at both levels (40% of the period each way, to
  every scan flop and clock gate), and given its minimum input delay in the func constraints, so
  that the flow repairs its hold
- the constraints of both modes and levels, scan insertion (4 chains a tile, 4 at the top) and the
  clock trees of both levels
- `make handoff`, and detailed routing, GDS and the hand-off views of both levels (runs tile-22 and
  top-20)

Open, each with its figure in `signoff/pending` where a check measures it:

- the top's timing and clocks on run top-20: the stall setup, the hold at `hit_ready`, the port
  skew of the scan retiming flops, clock slew at TT and the slew pins (the tie-low nets of
  `u_tile_r3_c3`'s unused hit inputs and row 0's broadcast inputs among them), each with its cause
  in `signoff/pending`; the mend stage of the stall paths and hold, whose route has not yet
  converged
- the project's own checks on run top-20: clock skew at FF (115.5 ps across, 42.1 and 66.1 ps between
  neighbours) and flat hold at FF (-29.0 ps at `hit_ready`); flat timing and clock skew at SS have not
  run on it, and whether a tile's own hold (+5.2 ps alone) reads 4 to 6 ps worse when timed flat has
  not been read apart, since the flat report gives only each group's worst path
- the top's bench alone catches 25 of 30 mutants drawn in the top's own logic (a draw made before
  the `reset_threshold` run, which kills top mutant 17)
- the accuracy that the set-aside bound costs: the reported t lies up to about a quarter radius
  nearer than the surface on the workload, and a ray that passes just outside a curl round it is
  reported as a hit in 14.5% of such tests (`PYTHONPATH=model python3 -m ciu_model.accuracy
  --workload-draws 400 --rays 100000`, see `doc/numerics.rst`, Accuracy)
- CI takes 22 to 26 minutes (1,357 s on commit ee910d3, 1,544 s on f2fcfcb beside a layout run, 1,480 s on b39cbdd),
  over the aim of 20, set by the single-core model that the top's mutant draw builds (`runs/ci.rst`)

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
| `signoff` | Sign-off of both levels, configured in `signoff/`. Only SIGNOFF PASS signs a level off |
| Yosys 0.69 with `read_slang` built in | Synthesis |
| OpenROAD 26Q2 with OpenSTA | Floorplan, placement, clock tree, routing, timing and views |
| Verilator 5.046 | Testbenches |
| Icarus Verilog 13 | Four-state reset simulation |
| KLayout 0.30 and its Python module | Layout pictures |
| Python 3.11 with numpy | Reference model and scripts |
| GNU make | Builds |

## Testing

Run the continuous-integration checks from the repository root, as `.ci/run` does:

```
make ci
```

This runs the reference model's tests, the `signoff` checks of the RTL and both testbenches with
coverage and mutants, the broadcast and narrowing-step check, the tile flow through global
placement, the early `signoff` checks of both levels, the floorplan check and the top grid's rail
check with a grid that it must refuse. It prints one line per step and ends with the count of steps
passed and failed. Its 17 steps run in two lanes side by side. From a clean clone of commit ee910d3
with an empty HOME, all 17 passed in 1,357 s beside a tile's `signoff` run, set by the top's mutant
draw and over the aim of 20 minutes (`runs/ci.rst`).

## Building

```
make
make handoff
make signoff
```

A plain `make` takes both levels from synthesis to GDS and writes each level's LEF and Liberty at
SS and FF (and the tile's at TT), with `final.def`, `final.v` and `final.spef`, in `build/ciu_tile/`
and `build/ciu_top/`. The top is placed and routed on the routed tile's views. Each stage has its
own target, such as `make synth-tile`, `make route-tile`, `make tile`, `make place-top`,
`make cts-top` and `make top`, and a stage is redone only when the content of its inputs changes.
Detailed routing runs on 6 threads for the tile and 12 for the top (`TILE_ROUTE_THREADS`,
`TOP_ROUTE_THREADS`), pinned so that a run repeats.

`make handoff` builds the hand-off views of both levels into `build/handoff`.

`make signoff` builds both levels and then runs `checks/signoff.sh`: the whole `signoff` run of each
level, which counts only on SIGNOFF PASS, flat timing and clock skew across the hierarchy at SS and
FF, utilization and SLVT share of both levels, the scan shift through all 68 chains with a broken
chain that must fail, the four-state reset simulation of the routed netlists with a missing reset
that must fail, and the broadcast and narrowing-step check. It takes hours. To run one level's
sign-off by hand, use for example:

```
signoff run signoff/ciu_top.toml
```
