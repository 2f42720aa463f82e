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

The picture shows the routed design of run 5: the nine SRAM macros in one row
along the north edge, with a channel at every pin edge, the link pins in the
southern part of the west and east edges, and clock, reset and scan pins on
the south edge.

## Status

The RTL is frozen at commit `76dda91`, and the outline with it. The whole
sign-off (`signoff run signoff/hbu.toml`) on the layout built from a clean
folder at that commit passed every check, and its figures are recorded in
`runs/signoff.csv`. That run still listed the record of figures as open, so
the verdict SIGNOFF PASS itself has not been printed yet, and the project's
own scripts for scan shift and four-state reset are not yet in `make
signoff`. The block is therefore not yet declared signed off.

The table below gives the targets of the specification against the measured
results. Figures marked run 5 come from sign-off's report of that run, on
commit `76dda91`. Bench figures come from the workload run of the testbench.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, func | 941 ps, slack >= 0 | +19.8 ps (TT +152.1, FF +217.3) | 5 |
| Setup in shift, 10 ns | slack >= 0 | +4,559 ps at SS | 5 |
| Hold at SS, TT, FF | slack >= 0 | +35.9, +22.8, +11.1 ps | 5 |
| Port budgets, link ports | 376 ps in and out | met (sign-off sdc and slack) | 5 |
| Port skew at port registers | 5% or 30 ps of the mean | 11.4 ps | 5 |
| Workload list, 512 triplets | under 1,100 cycles (549.5 intervals) | 1,075 cycles (537.5 intervals) | bench |
| Sustained rate, repeated donor | 1 triplet per interval | (1,075 - 563) / (256 x 2) = 1.0 | bench |
| Pass-through, west to east port register | at most 4 cycles | 3 cycles | bench |
| Initiation interval | 2 to 4 | 2 | bench |
| Bit-exact forces against the model | every flit | every flit of 7 cases | bench |
| Placed cells | about 50,000 | 51,904 final, no fill | 5 |
| Utilization at RTL freeze | 53% | 52.96% placed | 5 |
| Outline | 1.5:1, long west to east | die 211.815 x 141.21 um | 5 |
| SLVT share of cells | at most 25% | 0% | 5 |
| Static IR drop per rail | 2% | 1.18% (estimate: typical-only SRAM views) | 5 |
| Power at TT, workload | none | 56.0 mW, 44.2 mW in macros (estimate) | 5 |
| DRC, LVS | clean | 0 violations, LVS pass (SRAMs as black boxes) | 5 |
| Routing layers | M1 to M7 signals | M2 to M7, 0 router violations | 5 |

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
placed netlist with the RTL, `signoff run --early` on the placed DEF, and the
floorplan and scan check (also on a bad floorplan, which it must reject).

`make signoff` rebuilds the design from an empty build folder to GDS (about
2 minutes of layout) and runs the whole sign-off (about 15 minutes, up to
36 GB of memory). Other targets are `synth`, `floorplan`, `place`, `cts`,
`route`, `final`, `gds`, `picture`, `equivalence`, `early` and `clean`.
Results go to `build/hbu`, and sign-off's reports to `build/signoff/hbu`.

## Contents

| Path | Contents |
|---|---|
| `doc/` | specification, interface, design review, layout picture |
| `model/` | bit-exact reference model and the test case generator |
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | simulation models of the SRAM macros and the clock gate cell |
| `tb/` | self-checking top-level testbench |
| `tests/` | generated cases, unit benches, model self-test, bad floorplan |
| `constraints/` | SDC of modes `func` and `shift` |
| `flow/` | floorplan, pins, power grid, scan, placement and report scripts |
| `scripts/` | floorplan and scan check |
| `tools/` | tool commands, synthesis script, equivalence job |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | table and records of the runs |
