# Kosice-HBU: hydrogen-bond force unit

The hydrogen-bond force unit (HBU) computes the three-body hydrogen-bond forces
of one home box of up to 256 beads for a coarse-grained protein-folding
molecular-dynamics accelerator. It takes positions, a list of up to 512
donor, hydrogen and acceptor triplets and a radial table over a 128-bit
credit-based flit link from the west, passes all other flits east, and returns
one force flit per bead east at the end of each time step. The unit is
hardened as one flat ASAP7 macro, level and top module `hbu`, at 1.0625 GHz
(941 ps) at SS, 0.63 V, 100 C, and the chip abuts 48 copies in four rows of 12.
Speed grade 1200, level `hbu_1200`, is the same unit at 1.2 GHz (833 ps) in
the same outline and pins. The compact derivative, level `hbu_compact`, is the
same unit at 941 ps in a die of 190.944 x 127.296 um, 19% smaller, placed at
65% utilization.

![Routed layout of hbu](doc/figures/hbu_routed.png)

The picture shows the routed layout of release 1.1: the nine SRAM macros in
one row along the north edge, with a channel at every pin edge, the link pins
in the southern part of the west and east edges, and clock, reset and scan
pins on the south edge. `doc/figures/hbu_eco1_changes.png` marks the spare
cells and the rerouted nets of ECO 1, and `doc/figures/hbu_placed_modules.png`
shows the placement coloured by module. `doc/figures/hbu_1200_routed.png` shows
the routed layout of speed grade 1200, with the same macro row and pins, and
`doc/figures/hbu_compact_routed.png` and
`doc/figures/hbu_compact_placed_modules.png` those of the compact derivative,
with the topology banks stacked at the west edge.

## Status

This is release 1.3. It holds three levels:

- `hbu`, release 1.1 as released: release 1.0 with ECO 1, which reports a
  position, topology or table write during COMPUTE in bit 106 of the status
  flit (the late-write flag, `doc/interface.rst`, Section 6.1). The ECO is made
  on the routed 1.0 layout with 13 spare cells and 33 rerouted nets. The 1.0
  RTL, testbench, model, constraints and flow are unchanged, and the RTL,
  model and testbench of 1.1 are patches in `eco/` (`doc/specification.rst`,
  Section 17).
- `hbu_1200`, speed grade 1200: the function of release 1.1 at 833 ps
  (1.2 GHz) at SS, placed and routed anew in the outline, pins and pin order
  of release 1.0, with SLVT on 8.1% of the cells (`doc/specification.rst`,
  Section 18). It drops into the same slot of a row.
- `hbu_compact`, the compact derivative: the function of release 1.1 at
  941 ps, placed and routed anew at 65.62% utilization in a die of
  190.944 x 127.296 um (24,306 um2, release 1.0: 29,872 um2), with the ports
  and pin order of release 1.0 on its own pin positions
  (`doc/specification.rst`, Section 19). A row is made of copies of one
  outline or the other.

`make release` on a clean checkout of commit `b2d114e`, into an empty
build folder, in 78 minutes, rebuilt the 1.0 layout unchanged (final DEF
SHA-256 `8e7ee8ca...`), ran ECO 1 on it (`f9e3a0c3...`, as in release 1.1),
built the grade (`9bde32d9...`, as in release 1.2) and the derivative
(`87628d28...`), and printed, with `--release`:

    SIGNOFF PASS hbu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hbu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS hbu_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS hbu_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

The project's own checks passed on all four final netlists and rejected
their faulty inputs, the hand-off views of ECO 1, the grade and the
derivative passed their checks, and two abutted copies of the derivative
routed pin to pin (`runs/15-release-1.3.rst`). No item is pending:
`tb/pending` is empty. Every figure of the derivative below comes from that
run, but for the drop at the bump offsets, which comes from run 14 on the
same final DEF (`runs/14-compact.rst`). The commits after `b2d114e` change
the documents and the drop runs at the bump offsets (`scripts/ir_offsets.mk`),
which `make release` does not run.

The targets of the derivative are given in the table below, beside the
figures of release 1.1 where they differ.

| Target | Limit, derivative | Measured, derivative | Release 1.1 |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, func | 941 ps, slack >= 0 | +19.9 ps (TT +253.6, FF +332.6) | +20.1 ps |
| Setup in shift, 10 ns | slack >= 0 | +4,704 ps at SS | +4,665 ps |
| Hold at SS, TT, FF | slack >= 0 | +18.6, +12.7, +7.4 ps | +23.6, +13.9, +6.3 ps |
| Hold at every SRAM input, FF | at least +10 ps | +18.3 ps, 0 of 770 timed inputs under the bar (24 more tied) | +6.3 ps |
| Link port budgets | 376 ps in and out | met | met |
| Link between two abutted copies, flat | slack >= 0 | setup +492.9 ps at SS, hold +66.2 ps at FF | +426.4, +81.4 ps |
| Port skew at port registers | 5% or 30 ps of the mean | 10.5 ps | 10.7 ps |
| Accumulate loop in one cycle | forward mux and 40-bit add | 360 of 360 sum bits, worst +78.0 ps | +89.2 ps |
| Die area, outline | at most 24,400 um2, 1.5:1 on the abutment pitch | 190.944 x 127.296 um, 24,306.4 um2 (442 pitches) | 211.68 x 141.12 um, 29,872.3 um2 |
| Placed utilization | at least 65% | 65.62% placed, 67.2% final | 53.30% placed |
| Ports, pin order, pin edges | those of release 1.0 | equal (frozen check of ports and pin order against the 1.0 DEF) | 1.0's |
| Link pins | south of every macro keep-out | up to y = 34.956 um, keep-outs from 39.81 um | 36 east pins beside `u_acc2` at this height |
| Two abutted copies routed pin to pin | no violation | 130 of 130 link nets pin on pin, 0 router violations | run 6 |
| Static IR drop per rail | 2% at the worst bump offset, macros at 3.0, 1.6, 0.9 mW | 1.90% VSS, 1.07% VDD at the worst of the 48 offsets (copy 8 of row 3, run 14); 1.10% centred (estimate) | 1.27% VSS, 0.77% VDD centred; 1.72% VDD, 1.66% VSS at the worst of the 48 offsets |
| SLVT share of cells | at most 25% | 0% | 0% |
| Placed cells | about 50,000 | 50,729 final, 585 of them spare | 51,667, 558 spare |
| Wire length | none | 291,819 um | 296,455 um |
| Power at TT, workload | none | 55.9 mW, 44.2 mW in macros (estimate) | 56.2 mW, 44.2 mW |
| Leakage of the cells, TT and SS | none | 24.2 uW at TT in sign-off's power run; 20.0 uW at TT and 212.5 uW at SS by `make leakage` | 24.7 uW; 20.2 and 214.6 uW |
| Workload list, sustained rate, pass-through, interval | as for `hbu` | 1,075 cycles, 1.0, 3 cycles, 2 | the same |
| DRC, LVS | clean | 0 violations, LVS pass (SRAMs as black boxes) | the same |
| Scan | 16 chains, full scan | 16 chains of 597 to 598 flops, the flag flop on a chain | flag flop on no chain |
| Testbench coverage, mutants | as for `hbu` | 99.4% and 98.7%, 30 of 30 and 20 of 20 | the same |
| Hand-off views | checked against the layout | LEF, SS, TT and FF models (57 of 57 comparisons), netlist ports: pass; two abutted copies routed pin to pin | pass |

The targets of the grade are given in the table below, beside the figures of
release 1.1 where they differ, from the release run of 1.2
(`runs/13-release-1.2.rst`). The release run of 1.3 signed the grade off
again with the same final DEF and figures.

| Target | Limit, grade 1200 | Measured, grade 1200 | Release 1.1 |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, func | 833 ps, slack >= 0 | +27.1 ps (TT +211.0, FF +262.6) | 941 ps, +20.1 ps |
| Setup in shift, 10 ns | slack >= 0 | +4,703 ps at SS | +4,665 ps |
| Hold at SS, TT, FF | slack >= 0 | +35.7, +20.7, +9.5 ps | +23.6, +13.9, +6.3 ps |
| Hold at every SRAM input, FF | at least +10 ps | +17.5 ps, 0 of 770 timed inputs under the bar (24 more tied) | +6.3 ps |
| Link port budgets | 403 ps in and out | met | 376 ps, met |
| Link between two abutted copies, flat | slack >= 0 | setup +349.3 ps at SS, hold +86.0 ps at FF | +426.4, +81.4 ps |
| Port skew at port registers | 5% or 30 ps of the mean | 9.1 ps | 10.7 ps |
| Accumulate loop in one cycle | forward mux and 40-bit add | 360 of 360 sum bits, worst +70.6 ps | +89.2 ps |
| SLVT share of cells | at most 25% | 8.1% (5,022 of 62,117) | 0% |
| Outline, pins, pin order | those of release 1.0 | equal (frozen check against the 1.0 DEF) | 1.0's |
| Placed cells | about 50,000 | 62,117, 711 of them spare | 51,667 |
| Utilization | outline of release 1.0 | 56.7% placed, 58.7% final (at most 65%) | 53.3% placed |
| Static IR drop per rail | 2%, macros at 3.39, 1.81, 1.02 mW | 1.43% VSS, 1.06% VDD (estimate) | 1.27%, 0.77% |
| Power at TT, workload | none | 64.7 mW, 49.8 mW in macros (estimate) | 56.2 mW, 44.2 mW |
| Leakage of the cells at TT | none | 88.7 uW, 67.3 uW of it in SLVT, summed over sign-off's power run (estimate) | 24.7 uW |
| Leakage of the cells at TT and SS, `make leakage` | none | 64.2 and 481.5 uW, 275.1 uW at SS in SLVT (release run of 1.3) | 20.2 and 214.6 uW |
| Workload list, sustained rate, pass-through, interval | as for `hbu` | 1,075 cycles, 1.0, 3 cycles, 2 | the same |
| DRC, LVS | clean | 0 violations, LVS pass (SRAMs as black boxes) | the same |
| Scan | 16 chains, full scan | 16 chains of 597 to 598 flops, the flag flop on a chain | flag flop on no chain |
| Testbench coverage, mutants | as for `hbu` | 99.4% and 98.7%, 30 of 30 and 20 of 20 | the same |
| Hand-off views | checked against the layout | LEF, SS, TT and FF models, netlist ports, pins against 1.0's abstract: pass | pass |

The figures of release 1.1 are given in the table below, from its own release
run (`runs/11-release-1.1.rst`). The release runs of 1.2 and 1.3 signed it off
again with the same final DEFs and figures.

| Target | Limit | Measured, release 1.1 |
|---|---|---|
| Late-write flag, bit 106 of the status flit | set by a memory write in COMPUTE, edge by edge | `+test=late_write` and the flag predicted in all 11 runs: pass |
| Metal-only ECO | no cell added, removed, moved or resized | none of each, with 13 spare cells used and 33 nets rerouted |
| 1.0 database rebuilt | unchanged | final DEF SHA-256 `8e7ee8ca...`, as in release 1.0 |
| Setup at SS, 0.63 V, 100 C, func | 941 ps, slack >= 0 | +20.1 ps (TT +264.2, FF +320.1) |
| Setup in shift, 10 ns | slack >= 0 | +4,665 ps at SS |
| Hold at SS, TT, FF | slack >= 0 | +23.6, +13.9, +6.3 ps |
| New paths of the ECO, SS setup and FF hold | slack >= 0 | flag flop +300.7 and +46.6 ps, flit bit 106 +24.6 and +67.9 ps (1.0: +61.1 and +94.5) |
| Port budgets, link ports | 376 ps in and out | met |
| Port skew at port registers | 5% or 30 ps of the mean | 10.7 ps |
| Workload list, 512 triplets | under 1,100 cycles (549.5 intervals) | 1,075 cycles (537.5 intervals) |
| Sustained rate, repeated donor | 1 triplet per interval | (1,075 - 563) / (256 x 2) = 1.0 |
| Pass-through, west to east port register | at most 4 cycles | 3 cycles |
| Initiation interval | 2 to 4 | 2 |
| Bit-exact forces against the model | every flit | every flit of 7 cases |
| Accumulate loop in one cycle | forward mux and 40-bit add | 360 of 360 sum bits, worst slack +89.2 ps |
| Placed cells | about 50,000 | 51,667 final, no fill or decap, 558 of them spare, 545 still free |
| Utilization at RTL freeze | 53% | 53.30% placed, with spares |
| Outline | 211.68 x 141.12 um, 29,872.0 to 29,872.5 um2 | 211.68 x 141.12 um, 29,872.3 um2 |
| SLVT share of cells | at most 25% | 0% |
| Static IR drop per rail | 2% | 1.27% VSS, 0.77% VDD (estimate) |
| Power at TT, workload | none | 56.2 mW, 44.2 mW in macros (estimate) |
| DRC, LVS | clean | 0 violations, LVS pass (SRAMs as black boxes) |
| Routing layers | M1 to M7 signals | M2 to M7, 0 router violations |
| Scan | 16 chains, full scan | 16 chains of 597 to 598 flops, shift simulated, the flag's spare flop on no chain |
| Testbench coverage, mutants | 90% lines and branches, 85% and 70% of mutants | 99.4% and 98.7%, 30 of 30 and 20 of 20 |
| Hand-off views | checked against the layout | LEF, SS, TT and FF models, netlist ports: pass |

Open, or resting on estimates:

- SRAM timing, power and drop rest on the macros' typical-only views, so
  those figures are estimates. The SRAMs are black boxes in the GDS, DRC and
  LVS, because the kit has no layout for them.
- DRC ran on the windows that sign-off draws (66 of 330), not the whole die.
  For the ECO they held every wire of the rerouted signal nets and every used
  spare cell. The kit has no antenna rules and no LVS deck, so antennas were
  not judged and LVS traced the metal to the cells' pins.
- In release 1.1 the flag flop of ECO 1 is a spare flop on no scan chain, so
  the scan test does not reach it (`doc/integration.rst`, Section 6). In the
  grade it is on a chain. Four faults of the flag logic are invisible at the
  pins (`doc/design_review.rst`, E-4).
- The decaps have no Liberty view, and no dynamic drop was analysed.
- In release 1.1, hold at FF is +6.3 ps, on writes into the position copies.
  A top can lose 4 to 6 ps of that in flat timing. The grade keeps +17.5 ps
  at every SRAM input and +9.5 ps at its worst register.
- With SLVT cells in the rows, every round of the routed timing repair is
  undone, because its trial fill finds no fillers, so the grade's route stage
  repairs hold once more with plain incremental routing
  (`doc/design_review.rst`, G-6). The same repair does nothing for setup at
  that stage.
- The grade is placed anew, so its scan chains hold other flops than those of
  release 1.0, and test patterns must be generated for it. The same holds for
  the derivative.
- The derivative's drop at its worst bump offset, 1.90% on VSS, leaves
  0.10% of the 2% to the chip's grid above such a copy
  (`doc/integration.rst`, Section 11.3). The offsets assume the chip's bump
  array centred on copy 0 of row 0 and rows that abut north to south.
- The trial route of two abutted copies of the derivative reached the south
  pins from a strip below the row. With rows abutting north to south and no
  channel between them, the top must reach those pins in another way.
- The derivative's macro placement with a shared accumulator channel was
  weighed and not run, so the congestion of two accumulate loops in one
  channel is not measured (`doc/design_review.rst`, C-1).
- `scripts/ir_offsets.py` was shown to fail on a report without a figure and
  on a missing report by hand. That faulty input is not a committed case.
- The port skew of every level is sign-off's figure from its clock check. The
  project has no script of its own for it.
- The hold check at the SRAM pins accepts sign-off's FF parasitics when the
  final DEF's checksum is among sign-off's inputs, and falls back to the
  flow's parasitics, with a note in its report, where sign-off has none.
- A dry run of make (`make -n`) writes the input stamps of the stages it
  looks at, though it builds nothing.
- The saturation bounds of y, t, p, q, the unit vectors, the cosine and its
  powers, v, W1, W2 and the gradients cannot be reached with 16-bit
  displacements. They are kept as specified and listed with their largest
  values in `doc/specification.rst`, Section 7.2.
- A clock gate enable held at 1 costs only power and cannot be seen at the
  ports or the macro pins (`doc/design_review.rst`, V-2).
- The timing models carry no derate on their clock-to-output arcs. The top
  must derate the model cells, as `doc/integration.rst` says.
- `tests/model/test_model.py` of release 1.0 stops on the folders of faulty
  inputs in `tests/cases/`. The patched copy of 1.1 runs it, and it passes
  there.
- Stages are keyed on the content of their inputs. The recipes of the
  Makefile itself and the tool binaries are not hashed: after changing one,
  delete the stamp of its stage in `build/<level>/inputs`.

## Use

The project needs the installed `signoff` command (the sign-off, configured in
`signoff/hbu.toml` for release 1.0, `signoff/hbu_eco1.toml` for ECO 1,
`signoff/hbu_1200.toml` for speed grade 1200 and `signoff/hbu_compact.toml`
for the compact derivative),
OpenROAD, KLayout, Verilator, GNU patch, Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. The synthesis, layout, simulation and
equivalence tools, with their versions and the step that each runs, are listed
in `tools/README.rst`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the testbench in sign-off for release 1.0 (`lock`, `design`, `bench`,
`coverage`, `mutants`) and for the patched copy of ECO 1 (`lock`, `design`,
`bench`), the flow through global placement and repair, equivalence of the
placed netlist with the RTL, `signoff run --early` on the placed DEF, the
floorplan and scan check (also on a bad floorplan, which it must reject), a
check that the committed IR feed points are those that the floorplan gives,
and for the grade and for the compact derivative `lock` and `design`, their
flow through placement with `signoff run --early`, equivalence of their placed
netlists, their floorplan checks and feed points (for the derivative also on
its bad floorplan).

`make signoff` rebuilds release 1.0 from an empty build folder to GDS and
signs it off, then applies the patches of `eco/` to a copy in `build/eco1/src`,
synthesizes the patched RTL, runs the ECO script `eco/eco1.tcl` on the routed
1.0 database, merges its GDS, proves it equal to the patched RTL and signs it
off, and then builds speed grade 1200 and the compact derivative from the same
patched copy in `build/g1200` and `build/compact` and signs them off (about 80
minutes in all, up to 36 GB of memory). After each sign-off it runs the
project's own checks of that final netlist (scan shift through every chain,
four-state reset, the one-cycle accumulate loop, SLVT share, and for the grade
and the derivative the hold margin at the SRAM pins), and shows that each
rejects its faulty input. Sign-off's reports go to `build/signoff/hbu`,
`build/signoff/hbu_eco1`, `build/signoff/hbu_1200` and
`build/signoff/hbu_compact`.
Other targets are `synth`, `floorplan`, `place`, `cts`, `route`, `final`,
`gds`, `picture`, `final-picture`, `module-picture`, `eco-source`,
`eco-synth`, `eco`, `eco-gds`, `eco-picture`, `eco-equivalence`,
`power-sources`, `worst-paths`, `equivalence`, `early`, `leakage` (leakage by
Vt at TT and SS) and `clean`. Any of them runs on the grade as
`make g1200-TARGET` and on the derivative as `make compact-TARGET`,
`make compact-pair-route` routes two abutted copies of the derivative's
abstract pin to pin, `make ir-offsets IR_LEVEL=hbu_compact` runs sign-off's
drop at every offset of the chip's bump array, and `make
g1200-slack-histograms` writes the setup slack histograms of the grade's
stages.

`make handoff` writes the views for chip integration into `build/views`: GDS,
LEF abstract, Liberty models at SS, TT and FF, netlists with and without
supplies, SPEF and the SDC of the port budgets, with a manifest of sizes and
checksums. `make check-views` holds the abstract, the three models and the
netlists' ports to the final layout and the RTL, and `make check-views-bad`
shows that each check rejects a faulty view. `make eco-handoff` builds the
views of release 1.1 from the ECO layout, `make g1200-handoff` those of
the grade into `build/views-g1200`, where the abstract's pins are also held to
the abstract of release 1.0, and `make compact-handoff` those of the
derivative into `build/views-compact`, with the trial route of two abutted
copies. `make release` runs `make signoff` with the release bars of the
sign-off command, then builds and checks the views of ECO 1, of the grade and
of the derivative, and logs all of it to `build/release.log`.
`doc/integration.rst` gives the integration notes, Section 10 for the grade and
Section 11 for the derivative.

## Contents

| Path | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, layout pictures |
| `eco/` | patches of release 1.1, the ECO script and its picture |
| `model/` | bit-exact reference model, test case generator, saturation bounds |
| `rtl/` | SystemVerilog RTL of release 1.0, one module per file |
| `sim/` | simulation models of the SRAM macros and the clock gate cell |
| `tb/` | self-checking top-level testbench of release 1.0, and the list of pending items (empty) |
| `tests/` | generated cases, unit benches, model self-test, faulty inputs of the own checks |
| `constraints/` | SDC of modes `func` and `shift`, and the functional SDC of speed grade 1200 |
| `flow/` | floorplan, pins, power grid, scan, spares, placement, decaps, routing, pictures and views |
| `scripts/` | floorplan check, own checks of the final netlist, view checks, feed points, hand-off and ECO targets |
| `tools/` | tool commands, synthesis script, equivalence job |
| `signoff/` | sign-off configurations of 1.0, ECO 1, speed grade 1200 and the compact derivative, locked limits, IR feed points |
| `runs/` | table and records of the runs |
