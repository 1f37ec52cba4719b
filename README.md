# Assisi-CIU

Assisi-CIU is the hair-curve intersection unit of the GPU's ray-tracing core. It holds up to 48 rays,
streams hair segments past them and returns the closest hit of each ray to the traversal unit. A
strand is a uniform quadratic B-spline whose control points carry a radius, and every ray-segment
test narrows the segment's parameter interval by subdivision and interval Newton steps in fixed
point. The block is an ASAP7 hard macro for 900 MHz, with a top holding four SRAMs and the control
logic, and 16 copies of one hardened logic tile with three ray contexts each.

![Routed top level with its 16 tiles, run top-15](runs/ciu_top.png)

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
| Top, whole `signoff` run | SIGNOFF PASS | open for the current RTL. Earlier RTL: SIGNOFF OPEN, 27 checks passed, slack and electrical open on their pending rows | top-15, `signoff` | 5500e74 |
| Top setup | slack at least 0 | open: -0.175 ns at SS on the earlier RTL (scan ports into the far tiles, the stall pins of four tiles, `hit_ready`); the current top reads -0.036 ns at global route, from a tile's scan output into its retiming flop | top-15, `signoff`; top-20 stage log | 5500e74; 151f371 |
| Top hold | slack at least 0 | met on the earlier RTL (+0.008 ns at FF, both modes); the current top reads -0.000 ns at global route, from `hit_ready` into the hit FIFO's output register | top-15, `signoff`; top-20 stage log | 5500e74; 151f371 |
| Top before detailed routing | slack at least 0, no overflow | no overflow on the current RTL and run tile-22's views (829,071 um), setup -0.036 ns, hold -0.000 ns | top-20 | 151f371 |
| Routing | no overflow, no violation | met: tile of the current RTL (run tile-22); the current top's detailed route with no violation (758,922 um), before its ECO | tile-22, top-20 | ee910d3, 151f371 |
| Clock skew across the hierarchy | at most 100 ps, 40 ps between neighbouring tiles | open: at FF 102.0 ps across and 40.9 and 50.2 ps between neighbours on the earlier RTL; SS passing | top-15, `checks/clock_skew.tcl` | 5500e74 |
| Closest hit | the nearest hit of each ray, never farther, no hit lost | met by the model and the RTL bit for bit: no miss for a hit and no farther t on the bench workload, 400 more workload draws, 100,000 bent and 100,000 curled grazing strands; reported t lies nearer than the exact surface by 0.030, 0.193 and 0.251 radii (median, 90%, 99%) on the workload; 14.5% of curls that pass outside the sphere report a hit | `python3 -m ciu_model.accuracy`; bench closest run | 1d1de26 |
| Sustained rate | at most 18 cycles per 16 tests at 4 contexts, in proportion below | met: 24.000 cycles per 16 tests at 3 contexts, 18.0 scaled (49.7 over the whole run, pass boundaries included) | bench workload run | ade7e38 |
| Hits lost or duplicated under back-pressure | none | none on the RTL (84 records); on the synthesized and final netlists of run top-15 (earlier RTL) in every one of their eight runs | bench backpressure run; `signoff` gatesim of run top-15 | ade7e38, 5500e74 |
| Mutants caught, all and control | 26 of 30 and 14 of 20 | met: tile 29 and 17, top 28 and 18; every survivor answered in `doc/verification.rst` | `signoff --only mutants`; CI trial | 4de6888; cdd5d94 |
| Coverage, lines and branches | 90% each | met: tile 99.1% and 98.4%, top 99.3% and 98.9% | tile: whole `signoff` of run tile-22; top: `signoff --only coverage` | ee910d3; 1d1de26 |
| Broadcast latency | at most 6 cycles | met: 5 cycles from the SRAM read to row 3 | `checks/rtl_targets.py` | ade7e38 |
| Narrowing step | at most 8 cycles per context | met: 8 cycles | `checks/rtl_targets.py` | ade7e38 |
| Tile cells | about 28,000 (sign-off bar 84,000 synthesized) | 73,071 after synthesis, 84,263 routed | tile-22 | ee910d3 |
| Top cells of its own | about 15,000 (sign-off bar 45,000) | 19,687 after synthesis (6,532 flops), 29,172 at global route | top-19 (synthesis), top-20 | 428019a, 151f371 |
| Utilization | tile 58%, top 52% | tile met: 57.4% after routing; top 50.6% of the strip at global route (`checks/targets.py`) | tile-22, top-20 | ee910d3, 151f371 |
| Flops per scan chain | at most 2,500 | met: tile 9,963 flops in 4 chains (at most 2,491); top 2,096 at most and 99 on the hclk chain | tile-21; top-17 | 428019a; 7c836a6 |
| SLVT share | at most 25% of cells | met: tile 3.7% routed, top 0.4% at global route | tile-22, top-20 | ee910d3, 151f371 |
| Static IR drop per rail | 1% in the tile, 2% in the top | met: tile at most 0.39%; top 1.16% on VDD and 1.11% on VSS on the earlier RTL | tile-22, top-15, `signoff` | ee910d3, 5500e74 |
| Stall and broadcast paths, flat at SS and FF | slack at least 0 | open: on the earlier RTL at SS stall setup -134.2 ps and broadcast row 0 -58.1 ps; the stall's column registers are in the current top, not yet routed | top-15, `checks/flat_timing.tcl` | 5500e74 |

Outlines, frozen again after run tile-15 filled 59.8% of the first tile outline: the tile is
167.616 x 119.070 um (19,958 um2) and the die 696.816 x 556.470 um (387,757 um2, 1.252 times as wide
as high), within the goals of at most 20,000 um2, 389,300 um2 and 1.245 to 1.255. The south pin
order is unchanged.

## Status

**The design is not signed off.** Rows of the table that name runs tile-21, tile-22, top-19 or
top-20 are of the current RTL. Rows that name runs tile-15 and top-15 are of an earlier RTL (commit
5500e74), which the specification no longer describes, and stand as the last top that was routed
and run through `signoff` whole. The tile of the current RTL (run tile-22, commit ee910d3) is routed
with no violation and meets setup (+0.011 ns), hold (+0.004 ns in the flow) and the 58% utilization
(57.4%), and its whole `signoff` run gives SIGNOFF PASS. The top on run tile-22's views has completed
its global route with no overflow and its detailed route with no violation (run top-20, commit
151f371); its ECO stage has not yet completed, and its final stage has not run.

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
- `make handoff`, and detailed routing, GDS and the hand-off views of both levels on the earlier
  RTL (runs tile-15 and top-15)

Open, each with its figure in `signoff/pending` where a check measures it:

- the layout of the current RTL: the top on run tile-22's views from its ECO on, through the
  final stage, the whole top `signoff` run and the project's own
  checks (flat timing of the stall and row 0's broadcast, the scan ports, 9 slew pins on the scan channel wires and the
  clock skew, which on run top-15 missed by the figures above)
- the input ports `hit_ready` and `fill_valid` (setup -114.4 ps at `hit_ready` on run top-15)
- the top's bench alone catches 25 of 30 mutants drawn in the top's own logic (a draw made before
  the `reset_threshold` run, which kills top mutant 17)
- the accuracy that the set-aside bound costs: the reported t lies up to about a quarter radius
  nearer than the surface on the workload, and a ray that passes just outside a curl round it is
  reported as a hit in 14.5% of such tests (`PYTHONPATH=model python3 -m ciu_model.accuracy
  --workload-draws 400 --rays 100000`, see `doc/numerics.rst`, Accuracy)
- CI takes 22 to 25 minutes (1,357 s on commit ee910d3, 1,502 s on b702822 beside a layout run),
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
