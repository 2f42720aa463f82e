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

The picture shows the routed design of run 7: the nine SRAM macros in one row
along the north edge, with a channel at every pin edge, the link pins in the
southern part of the west and east edges, and clock, reset and scan pins on
the south edge.

## Status

The block is signed off at its targets. `make signoff` on commit `545b49b`
rebuilt it from an empty build folder to GDS, and the sign-off command printed
`SIGNOFF PASS hbu: 28 passed` (run 7, `runs/07-strap-register.rst`), with
`--record`. A second run of the command on the same layout, which also holds
the figures to `runs/signoff.csv`, printed `SIGNOFF PASS hbu: 29 passed`. The
project's own checks of the final netlist passed, and each rejected its faulty
input. The RTL was frozen at `76dda91`. It changed once since, at `545b49b`,
where a sign-off setup miss of 3.6 ps on the `unit_id` strap led to a register
on that input. SRAM timing, power and drop rest on typical-only macro views,
so those figures are estimates.

The table below gives the targets of the specification against the measured
results of run 7. Bench figures come from the workload run of the testbench.

| Target | Limit | Measured |
|---|---|---|
| Setup at SS, 0.63 V, 100 C, func | 941 ps, slack >= 0 | +14.2 ps (TT +265.7, FF +332.9) |
| Setup in shift, 10 ns | slack >= 0 | +4,723 ps at SS |
| Hold at SS, TT, FF | slack >= 0 | +37.2, +21.9, +11.8 ps |
| Port budgets, link ports | 376 ps in and out | met |
| Port skew at port registers | 5% or 30 ps of the mean | 7.7 ps |
| Workload list, 512 triplets | under 1,100 cycles (549.5 intervals) | 1,075 cycles (537.5 intervals) |
| Sustained rate, repeated donor | 1 triplet per interval | (1,075 - 563) / (256 x 2) = 1.0 |
| Pass-through, west to east port register | at most 4 cycles | 3 cycles |
| Initiation interval | 2 to 4 | 2 |
| Bit-exact forces against the model | every flit | every flit of 7 cases |
| Accumulate loop in one cycle | forward mux and 40-bit add | 360 of 360 sum bits, worst slack +93.4 ps |
| Placed cells | about 50,000 | 52,482 final, no fill |
| Utilization at RTL freeze | 53% | 53.02% placed |
| Outline | 1.5:1, long west to east | die 211.68 x 141.12 um (29,872 um2) |
| SLVT share of cells | at most 25% | 0% |
| Static IR drop per rail | 2% | 1.17% (estimate) |
| Power at TT, workload | none | 56.2 mW, 44.2 mW in macros (estimate) |
| DRC, LVS | clean | 0 violations, LVS pass (SRAMs as black boxes) |
| Routing layers | M1 to M7 signals | M2 to M7, 0 router violations |
| Scan | 16 chains, full scan | 16 chains of 597 to 598 flops, shift simulated |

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
`make signoff` then runs the project's own checks of the final netlist (scan
shift through every chain, four-state reset, the one-cycle accumulate loop,
SLVT share), each also on a faulty input that it must reject.

`make handoff` writes the views for chip integration into `build/views`: GDS,
LEF abstract, Liberty models at SS, TT and FF, netlists, SPEF and the SDC of
the port budgets. `doc/integration.rst` gives the integration notes.

## Contents

| Path | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, layout picture |
| `model/` | bit-exact reference model and the test case generator |
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | simulation models of the SRAM macros and the clock gate cell |
| `tb/` | self-checking top-level testbench |
| `tests/` | generated cases, unit benches, model self-test, bad floorplan |
| `constraints/` | SDC of modes `func` and `shift` |
| `flow/` | floorplan, pins, power grid, scan, placement and report scripts |
| `scripts/` | floorplan check, own checks of the final netlist, hand-off targets |
| `tools/` | tool commands, synthesis script, equivalence job |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | table and records of the runs |
