# Kosice-HBU: hydrogen-bond force unit

The hydrogen-bond force unit (HBU) computes the three-body hydrogen-bond forces
of one home box of up to 256 beads for a coarse-grained protein-folding
molecular-dynamics accelerator. It takes positions, a list of up to 512
donor, hydrogen and acceptor triplets and a radial table over a 128-bit
credit-based flit link from the west, passes all other flits east, and returns
one force flit per bead east at the end of each time step. The unit is
hardened as one flat ASAP7 macro, level and top module `hbu`, at 1.0625 GHz
(941 ps) at SS, 0.63 V, 100 C, and the chip abuts 48 copies in four rows of 12.

![Routed layout of hbu](doc/figures/hbu_routed.png)

The picture shows the routed layout of the release run: the nine SRAM macros
in one row along the north edge, with a channel at every pin edge, the link
pins in the southern part of the west and east edges, and clock, reset and
scan pins on the south edge. `doc/figures/hbu_placed_modules.png` shows the
placement coloured by module.

## Status

This is release 1.0 of `hbu`, from commit `6dd2485`. `make release` on a clean
checkout of that commit, into an empty build folder, rebuilt the layout to
GDS, and `signoff run signoff/hbu.toml --release` printed
`SIGNOFF PASS hbu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`. The project's own checks of the final netlist passed, each
rejected its faulty input, and the hand-off views passed their checks against
the layout (`runs/09-release.rst`). The layout is the one of run 8
(`runs/08-spares-decap.rst`), with 558 spare cells for metal-only ECOs and
decaps beside the clock tree and the force pipeline. `signoff/pending` holds
nothing.

The table below gives the targets of the specification against the figures
of the release run. Bench figures come from the workload run of the testbench.

| Target | Limit | Measured |
|---|---|---|
| Setup at SS, 0.63 V, 100 C, func | 941 ps, slack >= 0 | +20.1 ps (TT +264.3, FF +320.1) |
| Setup in shift, 10 ns | slack >= 0 | +4,664 ps at SS |
| Hold at SS, TT, FF | slack >= 0 | +22.4, +13.5, +6.3 ps |
| Port budgets, link ports | 376 ps in and out | met |
| Port skew at port registers | 5% or 30 ps of the mean | 10.7 ps |
| Workload list, 512 triplets | under 1,100 cycles (549.5 intervals) | 1,075 cycles (537.5 intervals) |
| Sustained rate, repeated donor | 1 triplet per interval | (1,075 - 563) / (256 x 2) = 1.0 |
| Pass-through, west to east port register | at most 4 cycles | 3 cycles |
| Initiation interval | 2 to 4 | 2 |
| Bit-exact forces against the model | every flit | every flit of 7 cases |
| Accumulate loop in one cycle | forward mux and 40-bit add | 360 of 360 sum bits, worst slack +89.4 ps |
| Placed cells | about 50,000 | 51,667 final, no fill or decap, 558 of them spare |
| Utilization at RTL freeze | 53% | 53.30% placed, with spares |
| Outline | 211.68 x 141.12 um, 29,872.0 to 29,872.5 um2 | 211.68 x 141.12 um, 29,872.3 um2 |
| SLVT share of cells | at most 25% | 0% |
| Static IR drop per rail | 2% | 1.27% VSS, 0.77% VDD (estimate) |
| Power at TT, workload | none | 56.2 mW, 44.2 mW in macros (estimate) |
| DRC, LVS | clean | 0 violations, LVS pass (SRAMs as black boxes) |
| Routing layers | M1 to M7 signals | M2 to M7, 0 router violations |
| Scan | 16 chains, full scan | 16 chains of 597 to 598 flops, shift simulated |
| Testbench coverage, mutants | 90% lines and branches, 85% and 70% of mutants | 99.4% and 98.7%, 30 of 30 and 20 of 20 |
| Hand-off views | checked against the layout | LEF, SS and FF models, netlist ports: pass |

Open, or resting on estimates:

- SRAM timing, power and drop rest on the macros' typical-only views, so
  those figures are estimates. The SRAMs are black boxes in the GDS, DRC and
  LVS, because the kit has no layout for them.
- DRC ran on the windows that sign-off draws (66 of 330), not the whole die.
  The kit has no antenna rules and no LVS deck, so antennas were not judged
  and LVS traced the metal to the cells' pins.
- The decaps have no Liberty view, and no dynamic drop was analysed.
- Hold at FF is +6.3 ps, on writes into the position copies. A top can lose
  4 to 6 ps of that in flat timing.
- The saturation bounds of y, t, p, q, the unit vectors, the cosine and its
  powers, v, W1, W2 and the gradients cannot be reached with 16-bit
  displacements. They are kept as specified and listed with their largest
  values in `doc/specification.rst`, Section 7.2.
- A clock gate enable held at 1 costs only power and cannot be seen at the
  ports or the macro pins (`doc/design_review.rst`, V-2).
- The timing models carry no derate on their clock-to-output arcs. The top
  must derate the model cells, as `doc/integration.rst` says.
- `make` rebuilds by file dates, so a fresh checkout runs every stage again.

## Use

The project needs the installed `signoff` command (the sign-off, configured in
`signoff/hbu.toml`), OpenROAD, Verilator, Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. The synthesis, layout, simulation and
equivalence tools, with their versions and the step that each runs, are listed
in `tools/README.rst`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the testbench in sign-off (`lock`, `design`, `bench`, `coverage`,
`mutants`), the flow through global placement and repair, equivalence of the
placed netlist with the RTL, `signoff run --early` on the placed DEF, the
floorplan and scan check (also on a bad floorplan, which it must reject), and
a check that the committed IR feed points are those that the floorplan gives.

`make signoff` rebuilds the design from an empty build folder to GDS (about
2 minutes of layout) and runs the whole sign-off (about 10 minutes, up to
36 GB of memory). It then runs the project's own checks of the final netlist
(scan shift through every chain, four-state reset, the one-cycle accumulate
loop, SLVT share), each also on a faulty input that it must reject. Results go
to `build/hbu`, and sign-off's reports to `build/signoff/hbu`. Other targets
are `synth`, `floorplan`, `place`, `cts`, `route`, `final`, `gds`, `picture`,
`final-picture`, `module-picture`, `power-sources`, `worst-paths`,
`equivalence`, `early` and `clean`.

`make handoff` writes the views for chip integration into `build/views`: GDS,
LEF abstract, Liberty models at SS, TT and FF, netlists with and without
supplies, SPEF and the SDC of the port budgets, with a manifest of sizes and
checksums. `make check-views` holds the abstract, the SS and FF models and the
netlists' ports to the final layout and the RTL, and `make check-views-bad`
shows that each check rejects a faulty view. `make release` runs
`make signoff` with the release bars of the sign-off command, then the
hand-off and both view checks, and logs all of it to `build/release.log`.
`doc/integration.rst` gives the integration notes.

## Contents

| Path | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, layout picture |
| `model/` | bit-exact reference model, test case generator, saturation bounds |
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | simulation models of the SRAM macros and the clock gate cell |
| `tb/` | self-checking top-level testbench |
| `tests/` | generated cases, unit benches, model self-test, faulty inputs of the own checks |
| `constraints/` | SDC of modes `func` and `shift` |
| `flow/` | floorplan, pins, power grid, scan, spares, placement, decaps, routing, pictures and views |
| `scripts/` | floorplan check, own checks of the final netlist, view checks, feed points, hand-off targets |
| `tools/` | tool commands, synthesis script, equivalence job |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | table and records of the runs |
