# Kosice-HBU: hydrogen-bond force unit

The hydrogen-bond force unit (HBU) computes the three-body hydrogen-bond forces
of one home box of up to 256 beads for a coarse-grained protein-folding
molecular-dynamics accelerator. It takes positions, a list of up to 512
donor, hydrogen and acceptor triplets and a radial table over a 128-bit
credit-based flit link from the west, passes all other flits east, and returns
one force flit per bead east at the end of each time step. The unit is
hardened as one flat ASAP7 macro, level and top module `hbu`, at 1.0625 GHz
(941 ps) at SS, 0.63 V, 100 C, and the chip abuts 48 copies in four rows of 12.

![Placed layout of hbu](doc/figures/hbu_place.png)

The picture shows the placed design (run 2 below): the nine SRAM macros in
one row along the north edge, the link pins in the southern part of the west
and east edges, and clock, reset and scan pins on the south edge.

## Status

The design is **not signed off**. The RTL, the testbench and the flow through
global placement, scan stitching and timing repair are complete, and CI holds
them. Clock tree, routing, GDS and the whole sign-off run are open (listed in
`signoff/pending`).

The table below gives the targets of the specification against the measured
results, with the run that measured each (runs are listed in `runs/`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock at SS, 0.63 V, 100 C | 941 ps | setup WNS +23.1 ps, TNS 0 (placement parasitics, ideal clock) | 2 |
| Hold at SS, TT, FF | 0 ps | -9.7 ps before the clock tree (ideal clock, no hold repair yet) | 2 |
| Workload list, 512 triplets | under 1,100 cycles (549.5 intervals) | 1,075 cycles (537.5 intervals) | bench |
| Sustained rate, repeated donor | 1 triplet per interval | (1,075 - 563) / (256 x 2) = 1.0 | bench |
| Pass-through, west to east port register | at most 4 cycles | 3 cycles | bench |
| Initiation interval | 2 to 4 | 2 | bench |
| Bit-exact forces against the model | every flit | every flit of 7 cases | bench |
| Placed cells | about 50,000 | 45,946 | 2 |
| Utilization at RTL freeze | 53% | 52.8% at the floorplan, 54.0% after repair | 2 |
| Outline | 1.5:1, long west to east | die 209.385 x 139.590 um | 2 |
| SLVT share of cells | at most 25% | 0% | 2 |
| Static IR drop per rail | 2% | not run | |
| Setup and hold in both modes, all corners, extracted | met | not run | |
| DRC and LVS | clean | not run | |

The figures of runs 1 and 2 come from commit `c7db004`; the bench figures
come from `signoff run signoff/hbu.toml --only lock,design,bench` on the same
commit.

## Use

The project needs the installed `signoff` command (the sign-off, configured in
`signoff/hbu.toml`), OpenROAD, Verilator, Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. The synthesis, layout, simulation and
equivalence tools, with their versions and the step that each runs, are listed
in `tools/README.rst`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the testbench in sign-off (`lock`, `design`, `bench`), the flow through
global placement and repair, equivalence of the placed netlist with the RTL,
`signoff run --early` on the placed DEF, and the floorplan and scan check
(also on a bad floorplan, which it must reject). Other targets are `synth`,
`floorplan`, `place`, `picture`, `equivalence`, `early` and `clean`. Results
go to `build/hbu`.

## Contents

| Path | Contents |
|---|---|
| `doc/` | specification, interface, design review |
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
