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
| Tile setup | slack at least 0 | met: +0.011 ns at SS on the first outline (signed off); +0.012 ns on the new outline, whose run is not signed off | tile-15; tile-16, `signoff` | 85e8975; b1fc250 |
| Tile hold | slack at least 0 | met: +0.008 ns (worst of SS, TT and FF, both modes) on the first outline (signed off); +0.005 ns at FF on the new outline | tile-15; tile-16, `signoff` | 85e8975; b1fc250 |
| Tile, whole `signoff` run | SIGNOFF PASS | first outline: SIGNOFF PASS, 26 checks. Outline of 167.616 x 119.070 um: SIGNOFF FAIL, 25 passed, clocks (one clock pin at 69.3 ps of slew at TT, limit 60) and rtl (35 registers unproved behind two numbered flops) failed, both pending | tile-13 to tile-15; tile-16, `signoff` | f9ce2ea, f539d93, 85e8975; b1fc250 |
| Top, whole `signoff` run | SIGNOFF PASS | SIGNOFF OPEN, 27 checks passed (drc, lvs, equiv, gatesim, crossings, rtl, clocks, ir and power among them), slack and electrical open on their pending rows | top-15, `signoff` | 5500e74 |
| Top setup | slack at least 0 | open: -0.175 ns at SS on 93 endpoints from the `scan_in` ports into the tiles of columns 2 and 3, and -0.025 ns at TT on one; outputs -0.209 ns at SS on 18 `scan_out` ports; the same endpoints include the stall pins of four tiles (down to -114.7 ps) and `hit_ready` (-114.4 ps) | top-15, `signoff` | 5500e74 |
| Top hold | slack at least 0 | met (+0.008 ns at FF, both modes) | top-15, `signoff` | 5500e74 |
| Top before detailed routing | slack at least 0, no overflow | open for run top-17: runs top-14 and top-15: global route with no overflow, setup -0.078 ns, hold +0.012 ns. Run top-17, with the column registers and the new outline: placement +0.070 ns, clock tree -0.045 ns and hold -0.050 ns; its first global route had no overflow (30 extra iterations) and stopped at the trees' re-match; a second start had not cleared its overflow after 84 extra iterations when the session ended | top-14, top-15; top-17, stage log | 0670570, d096f1e; 8edb350, ddf582c |
| Routing | no overflow, no violation | met at both levels on runs tile-16 and top-15 (no overflow, no detailed-route violation); run top-17 not yet routed | tile-16, top-15 | 1620e83, d096f1e |
| Clock skew across the hierarchy | at most 100 ps, 40 ps between neighbouring tiles | open: SS 99.0 ps across, neighbours 14.7 ps at mean arrival and 27.2 ps on chain hops, all passing; FF: 102.0 ps across, neighbours 40.9 ps at mean arrival and 50.2 ps on chain hops, all failing | top-15, `checks/clock_skew.tcl` | 5500e74 |
| Sustained rate | at most 18 cycles per 16 tests at 4 contexts, in proportion below | met: 24.000 cycles per 16 tests at 3 contexts, 18.0 scaled (50.1 over the whole run, pass boundaries included) | CI function lane, bench workload run | 325bfe7 |
| Hits lost or duplicated under back-pressure | none | none: 84 records on the RTL, and on the synthesized and final netlists of run top-15 in every one of their eight runs | bench backpressure run; `signoff` gatesim of run top-15 | 7ef093f, 5500e74 |
| Mutants caught, all and control | 26 of 30 and 14 of 20 | met: tile 28 and 17, top 27 and 18; every earlier survivor answered in `doc/verification.rst` | CI function lane, `signoff --only mutants` | 325bfe7 |
| Coverage, lines and branches | 90% each | met: tile 99.1% and 98.5%, top 99.2% and 98.8% | CI function lane, `signoff --only coverage` | 325bfe7 |
| Broadcast latency | at most 6 cycles | met: 5 cycles from the SRAM read to row 3 | CI function lane, `checks/rtl_targets.py` | 325bfe7 |
| Narrowing step | at most 8 cycles per context | met: 8 cycles | CI function lane, `checks/rtl_targets.py` | 325bfe7 |
| Tile cells | about 28,000 (sign-off bar 84,000) | 71,468 after synthesis, 85,018 routed | tile-16 | 1620e83 |
| Top cells of its own | about 15,000 (sign-off bar 45,000) | 19,699 after synthesis (6,529 flops), 28,067 after the clock tree; 26,754 routed on run top-15 | top-17, top-15 | 7c836a6, 8edb350, 5500e74 |
| Utilization | tile 58%, top 52% | met: tile 57.5% on the new outline (59.8% on the first); top 50.8% routed, 47.4% at placement of run top-17 | tile-16, top-15, top-17, `checks/targets.py` | b1fc250, 5500e74, 7c836a6 |
| Flops per scan chain | at most 2,500 | met: tile 4 chains of 2,442 and 2,443 (2,444 and 2,445 at the top's ports with the retiming flops); top 2,096 at most and 99 on the hclk chain | tile-16, top-17 | 1620e83, 7c836a6 |
| SLVT share | at most 25% of cells | met: tile 3.9%, top 2.8% | tile-16, top-15, `checks/targets.py` | b1fc250, 5500e74 |
| Static IR drop per rail | 1% in the tile, 2% in the top | met: tile 0.40% on the worst rail; top 1.16% on VDD and 1.11% on VSS | tile-16, top-15, `signoff` | b1fc250, 5500e74 |
| Stall and broadcast paths, flat at SS and FF | slack at least 0 | open: SS stall setup -134.2 ps, broadcast row 0 -58.1 ps, rows 1 to 3 met, hold met; FF every group met but the whole design's setup (-39.7 ps, a scan port), hold +6.7 ps. Run top-17 (column registers) not yet routed; at its placement the stall meets by 113 ps and row 0 by 335 ps (view estimate, not flat) | top-15, `checks/flat_timing.tcl`; top-17 stage log | 5500e74; 7c836a6 |

Outlines, frozen again after run tile-15 filled 59.8% of the first tile outline: the tile is
167.616 x 119.070 um (19,958 um2) and the die 696.816 x 556.470 um (387,757 um2, 1.252 times as wide
as high), within the goals of at most 20,000 um2, 389,300 um2 and 1.245 to 1.255. The south pin
order is unchanged.

## Status

**The design is not signed off.** The tile was signed off on its first outline (SIGNOFF PASS in
runs tile-13 to tile-15, commits f9ce2ea, f539d93 and 85e8975), which it filled to 59.8%. On the new
outline it fills 57.5%, and its whole run ends SIGNOFF FAIL on one clock pin's slew and on the rtl
check (run tile-16, commit b1fc250). The top's last whole `signoff` run, on run top-15 (commit
5500e74), ends SIGNOFF OPEN; run top-17, with the stall's column registers, is placed and clocked
and its global route is to be repaired again.

Closed:

- the specification and its review, the reference model, the full RTL at N = 3 and both
  testbenches (every run passes, bit-exact with the model); every mutant that survived the last
  draws has a better test or is shown equivalent, but two that change only timing the
  specification leaves free
- the constraints of both modes and levels, scan insertion (4 chains a tile, 4 at the top) and the
  clock trees of both levels
- detailed routing of both levels with no violation, GDS and the hand-off views (runs tile-15 and
  top-15), and `make handoff`
- RTL freeze at commit a3dfb69, after which an RTL change needs a reason from a run record, a
  review finding or a failing test
- the tile's utilization on the new outline (run tile-16)
- the distance of the tile views from flat timing, measured and the views written to close it
  (run record top-17)

Open, each with its figure in `signoff/pending` where a check measures it:

- run top-17 through global route, detailed routing, the ECO and final stages, then the whole top
  `signoff` run and the project's own checks on it: the stall and row 0's broadcast flat at SS
  (-134.2 and -58.1 ps on run top-15), the scan ports (-0.175 and -0.209 ns on run top-15) and
  9 slew pins on the scan channel wires, and the clock skew (102.0 ps across the hierarchy at FF on
  run top-15; run top-17's clock tree matches the top's registers to the tiles' within 5.1 ps at SS
  and 4.5 ps at FF, and its register tree spreads about 100 ps at SS on the estimate)
- the input ports `hit_ready` and `fill_valid` (setup -114.4 ps at `hit_ready` on run
  top-15; -70.1 and -32.3 ps on run top-17's first global route before repair)
- the tile's clock slew at TT and the rtl check on run tile-16
- CI takes 29 minutes (1,760 s, commit bdd991d), over the aim of 20, set by the single-core model that the top's mutant
  draw builds (`runs/ci.rst`)
- when both halves of a narrowing step survive, the specified rule keeps the left one; that loses
  no hit on the bench workload (0 of 589,920 tests) and 1 in 199,932 on bent grazing strands, but
  5.0% of tests on segments that curl round the ray (`PYTHONPATH=model python3 -m
  ciu_model.halves`, see `doc/numerics.rst`)
- the top's bench alone catches 25 of 30 mutants drawn in the top's own logic; its mutant score
  rests largely on mutants inside the tiles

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
passed and failed. Its 17 steps run in two lanes side by side. From a clean clone of commit bdd991d
with an empty HOME, all 17 passed in 1,760 s, set by the top's mutant draw and over the aim of 20
minutes (`runs/ci.rst`).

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
