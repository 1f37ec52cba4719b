# Assisi-CIU

Assisi-CIU is the hair-curve intersection unit of the GPU's ray-tracing core. It holds up to 64 rays,
streams hair segments past them and returns the closest hit of each ray to the traversal unit. A
strand is a uniform quadratic B-spline whose control points carry a radius, and every ray-segment
test narrows the segment's parameter interval by subdivision and interval Newton steps in fixed
point. The block is an ASAP7 hard macro for 900 MHz, with a top holding four SRAMs and the control
logic, and 16 copies of one hardened logic tile.

**The design is not signed off.**

![Placed top level](runs/ciu_top_placed.png)

## Targets and results

Each figure names the run that measured it and the commit the run was made from. The runs are listed
in `runs/`.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Compute clock, setup at SS | 1.111 ns, slack at least 0 | not measured yet | | |
| Hold at SS and FF | slack at least 0 | not measured yet | | |
| Sustained rate, cycles per 16 tests | at most 18 (planned 18.0 at 4 contexts) | not measured yet | | |
| Broadcast latency | at most 6 cycles (planned 5) | not measured yet | | |
| Narrowing step | at most 8 cycles per context | not measured yet | | |
| Tile cells | about 28,000 | not measured yet | | |
| Top cells of its own | about 15,000 | not measured yet | | |
| Utilization, tile and top | 58% and 52% | not measured yet | | |
| Flops per scan chain | at most 2,500 | not measured yet | | |
| SLVT share, each level | at most 25% of cells | not measured yet | | |
| Clock skew across the hierarchy | at most 100 ps | not measured yet | | |
| Static IR drop per rail | 1% in the tile, 2% in the top | not measured yet | | |
| Stall and broadcast paths, flat at SS and FF | slack at least 0 | not measured yet | | |
| Hits lost or duplicated under back-pressure | none | not measured yet | | |

## Status

The specification and its design review are written. The design review's 19 cases are fixed in the
specification, and each counts as closed once the test or run named for it passes. Every target in the
table above is open until it is measured. Open sign-off items are listed in `signoff/pending` and
missed testbench runs in `tb/pending`.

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
check. It prints one line per step and ends with the count of steps passed and failed.

A plain `make` runs the flow of both levels through placement, writes the tile's views for the top
and draws the picture above. Each stage also has its own target, such as `make synth-tile`,
`make gpl-tile`, `make place-tile`, `make synth-top` and `make place-top`. Build outputs go to
`build/`.

To run one level's sign-off by hand, use for example:

```
signoff run signoff/ciu_top.toml
```
