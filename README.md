# Assisi-CIU

Assisi-CIU is the hair-curve intersection unit of the GPU's ray-tracing core. It holds up to 48 rays,
streams hair segments past them and returns the closest hit of each ray to the traversal unit. A
strand is a uniform quadratic B-spline whose control points carry a radius, and every ray-segment
test narrows the segment's parameter interval by subdivision and interval Newton steps in fixed
point. The block is an ASAP7 hard macro for 900 MHz, with a top holding four SRAMs and the control
logic, and 16 copies of one hardened logic tile with three ray contexts each.

**The design is not signed off.** Both levels are placed; scan insertion, clock trees, routing,
GDS and the full `signoff` runs are still to come.

![Placed top level, run top-3](runs/ciu_top_placed.png)

## Targets and results

Each figure names the run that measured it and the commit the run was made from. Flow runs are
listed in `runs/runs.csv`, with records of the runs that decided something beside it. Placed timing
is at the SS corner with ideal clocks, 5% derates and the specified uncertainty.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Tile setup at SS, placed | WNS no worse than -0.055 ns at placement, 0 at sign-off | -0.027 ns | tile-6 | 23de36e |
| Top setup at SS, placed | WNS no worse than -0.055 ns at placement, 0 at sign-off | +0.016 ns | top-3 | 23de36e |
| Top global route | no overflow | no overflow; setup -2.04 ns unrepaired (top-4), -0.35 ns after repair, whose legalization failed (top-5) | top-4, top-5 | 2d63421, 6297067 |
| Hold at SS and FF | slack at least 0 | not measured yet (no clock tree, no hold repair) | | |
| Sustained rate | at most 18 cycles per 16 tests at 4 contexts, in proportion below | 24.000 cycles per 16 tests at 3 contexts, 18.0 scaled (50.1 over the whole run, pass boundaries included) | CI, bench workload run | 6297067 |
| Hits lost or duplicated under back-pressure | none | none | CI, bench backpressure run | 6297067 |
| Mutants caught, all and control | 26 of 30 and 14 of 20 | tile 26 and 16, top 26 and 15 | CI, `signoff --only mutants` | 6297067 |
| Broadcast latency | at most 6 cycles | 5 edges from SRAM read to row 3 | top unit test, every segment | 33ab96f |
| Narrowing step | at most 8 cycles per context | 8-stage loop, one step per context every 8 cycles (no measuring script yet) | | |
| Tile cells | about 28,000 (sign-off bar 84,000) | 71,267 after synthesis | tile-6 | 23de36e |
| Top cells of its own | about 15,000 (sign-off bar 45,000) | 19,422 after synthesis | top-3 | 23de36e |
| Utilization | tile 58%, top 52% | tile 52.5% placed (outline sized for 58% with scan flops), top 50.8% | tile-6, top-3 | 23de36e |
| Flops per scan chain | at most 2,500 | tile 9,672 flops, 2,418 per planned chain; top 6,402 (chains not stitched yet) | tile-6, top-3 | 23de36e |
| SLVT share | at most 25% of cells | tile 3.4%, top 0.1% | tile-6, top-3 | 23de36e |
| Clock skew across the hierarchy | at most 100 ps | not measured yet | | |
| Static IR drop per rail | 1% in the tile, 2% in the top | not measured yet | | |
| Stall and broadcast paths, flat at SS and FF | slack at least 0 | not measured yet | | |

## Status

Closed: the specification and its review, the reference model, the full RTL at N = 3, both
testbenches (every run passes, bit-exact with the model), the constraints of both modes and levels,
and the flow of both levels through placement within 0.055 ns of the period.

Open: setup after global routing at the top (the long nets into the far columns), scan insertion,
clock trees, detailed routing, GDS, hand-off views and every `signoff` check after placement. The tile outline
(163.7 x 116.4 um) and the die (681.3 x 545.7 um) follow from the synthesis and are not frozen yet.
Open items are listed in `signoff/pending`.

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

This runs the reference model's tests, the `signoff` checks of the RTL and both testbenches, the
tile flow through global placement, the early `signoff` checks of both levels and the floorplan
check. It prints one line per step and ends with the count of steps passed and failed. The
function and flow checks run side by side; a run from a clean checkout takes about 26 minutes, most
of it the mutant draw of the top, which is over the aim of 20 minutes.

A plain `make` runs the flow of both levels through placement, writes the tile's views for the top
and draws the picture above. Each stage also has its own target, such as `make synth-tile`,
`make gpl-tile`, `make place-tile`, `make synth-top` and `make place-top`. Build outputs go to
`build/`.

To run one level's sign-off by hand, use for example:

```
signoff run signoff/ciu_top.toml
```
