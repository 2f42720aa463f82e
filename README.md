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
65% utilization. The low-power derivative, level `hbu_compact_lp`, is the
compact unit with its power recovered: 38.5 mW at TT on the workload against
55.9 mW, in the same outline and pins. The deep-list derivative, level
`hbu_deep`, is the low-power unit with a list of up to 2,048 triplets in eight
memory banks with parity, in the outline and pins of release 1.0, laid out
again in release 1.7 with every pin's slew held to 227 ps. ECO 2, level
`hbu_eco2`, is release 1.1 with delay on spare cells in front of the SRAM
write data inputs whose hold at FF was under +10 ps, in metal alone. ECO 3,
level `hbu_eco3`, is ECO 2 with the write enable of the three position
copies rebuffered on spare cells, in metal alone, so that every SRAM input
stays inside the 9 to 227 ps over which the macros are characterized; it is
what a slot of release 1.0 or 1.1 now takes.

![Routed layout of hbu](doc/figures/hbu_routed.png)

The picture shows the routed layout of release 1.1: the nine SRAM macros in
one row along the north edge, with a channel at every pin edge, the link pins
in the southern part of the west and east edges, and clock, reset and scan
pins on the south edge. `doc/figures/hbu_eco1_changes.png` marks the spare
cells and the rerouted nets of ECO 1, `doc/figures/hbu_eco2_changes.png`
those of ECO 2, `doc/figures/hbu_eco3_changes.png` those of ECO 3, and
`doc/figures/hbu_placed_modules.png`
shows the placement coloured by module. `doc/figures/hbu_1200_routed.png` shows
the routed layout of speed grade 1200, with the same macro row and pins, and
`doc/figures/hbu_compact_routed.png` and
`doc/figures/hbu_compact_placed_modules.png` those of the compact derivative,
with the topology banks stacked at the west edge, and
`doc/figures/hbu_compact_lp_routed.png`,
`doc/figures/hbu_compact_lp_placed_modules.png` and
`doc/figures/hbu_compact_lp_congestion.png` those of the low-power derivative.
`doc/figures/hbu_deep_routed.png`, `doc/figures/hbu_deep_placed_modules.png`
and `doc/figures/hbu_deep_congestion.png` show the deep-list derivative as
laid out in release 1.7, with its fifteen macros in stacks of two along the
north edge, and
`doc/figures/hbu_deep_trial_shared.png` and
`doc/figures/hbu_deep_trial_shared_congestion.png` the arrangement of the
plan that was tried and not taken.

## Status

This is release 1.7. It holds eight levels:

- `hbu`, release 1.0 as released: the unit at 941 ps, kept with its final
  DEF of release 1.0 (`doc/specification.rst`, Sections 1 to 16).
- `hbu_eco1`, release 1.1 as released: release 1.0 with ECO 1, which reports
  a position, topology or table write during COMPUTE in bit 106 of the
  status flit (the late-write flag, `doc/interface.rst`, Section 6.1). The ECO
  is made on the routed 1.0 layout with 13 spare cells and 33 rerouted nets.
  The 1.0 RTL, testbench, model, constraints and flow are unchanged, and the
  RTL, model and testbench of 1.1 are patches in `eco/`
  (`doc/specification.rst`, Section 17).
- `hbu_eco2`, ECO 2, as released in 1.6: release 1.1 with delay from 7 spare
  cells, in metal and vias alone, in front of the SRAM write data inputs that
  kept less than +10 ps of hold at FF, so that every SRAM input keeps +10.9 ps
  or more on sign-off's extraction (`doc/specification.rst`, Section 22).
- `hbu_eco3`, ECO 3: ECO 2 with the write enable of the three position
  copies moved behind stages of 4 spare cells, in metal and vias alone, so
  that every SRAM input is at 227 ps or less at SS on sign-off's extraction
  (`we_in`: 255.5 to 255.8 ps before, 55.6 to 62.1 ps after). Its function,
  pins, abstract and limits are those of release 1.1, and no cell is added,
  removed, moved or resized (`doc/specification.rst`, Section 23). **A slot of
  release 1.0 or 1.1 now takes `hbu_eco3`.**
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
- `hbu_compact_lp`, the low-power derivative: the function of release 1.1 at
  941 ps in the outline, floorplan, macro placement, pins and grid of
  `hbu_compact`, at 38.5 mW at TT on the workload (`hbu_compact`: 55.9 mW),
  10.8 mW of it in the standard cells (11.7 mW). Each memory macro is clocked
  through a gate of its own in the cycles of its accesses, the west flit
  register loads with a valid flit alone, and the banks of the force pipeline
  that load with one stage share that stage's gate; these are patches in
  `eco/` after those of 1.1, applied for this level alone
  (`doc/specification.rst`, Section 20). A copy drops into the slot of a
  compact copy: its abstract is that of `hbu_compact` byte for byte.
- `hbu_deep`, the deep-list derivative: the low-power unit with a topology
  list of up to 2,048 triplets in eight 256x34 banks whose words carry two
  parity bits, at 941 ps in the outline, pins and pin positions of release
  1.0, laid out again in release 1.7 with the slew of every pin held to
  227 ps (its SRAM inputs at 95.2 ps or less, 240.7 ps in release 1.5), at
  45.7 mW at TT on the workload, 11.3 mW of it in the standard cells.
  `LIST_DEEP` (0x0406) turns on the range 0x1000 to 0x17FF, the count of up
  to 2,048 and `PARITY_INJECT` (0x0405); while it is clear the unit decodes
  every flit as release 1.1. A word that fails its parity counts as skipped
  and sets bit 117 of the status flit. The RTL, model and testbench changes
  are the patches `eco/0009` to `eco/0013`, applied for this level alone
  after those of release 1.4 (`doc/specification.rst`, Sections 21 and 23).
  A copy drops into a slot of release 1.0.

**`hbu`, `hbu_eco1` and `hbu_eco2` are open on the project's SRAM input slew
check:** the write enable of their three position copies reaches `we_in`
with 255.1 to 255.8 ps at SS on sign-off's extraction, over the 227 ps to
which the macros' tables are characterized. The three levels are kept as
released, each stands in `tb/pending` with a row of the project's own
(`hbu/check-macro-input-slew` and so on, naming the three pins and their
figure), and sign-off
itself, which does not apply the macros' limit to their inputs, passes
them. A slot of release 1.0 or 1.1 takes `hbu_eco3`.

`make release` on a clean checkout of commit `8a38f7f`, into an empty
build folder, in 206 minutes, rebuilt the 1.0 layout unchanged (final
DEF SHA-256 `8e7ee8ca...`), ran ECO 1 on it (`f9e3a0c3...`, as in release
1.1), ECO 2 on that (`a0c0aa09...`, as in release 1.6) and ECO 3 on that
(`a81c8dde...`, the DEF of run 22), built the grade (`9bde32d9...`, as in
release 1.2), the compact derivative (`87628d28...`, as in release 1.3), the
low-power derivative (`9c48d354...`, as in release 1.4) and the deep-list
derivative under the slew rule (`1ff37f8b...`, the DEF of run 22), and
printed, with `--release`:

    SIGNOFF PASS hbu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hbu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS hbu_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS hbu_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS hbu_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS hbu_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS hbu_compact_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS hbu_deep: 30 passed; not applicable: antenna, rebuilt, levels, faults

The project's own checks passed on the final netlists of `hbu_eco3`,
`hbu_1200`, `hbu_compact`, `hbu_compact_lp` and `hbu_deep` and rejected
their faulty inputs, the SRAM input slew check with the rule read back on
`hbu_eco3` and `hbu_deep`. On `hbu`, `hbu_eco1` and `hbu_eco2` every own check
passed but the SRAM input slew check, which failed on the three `we_in` pins
as its rows in `tb/pending` list (`own checks of hbu: 4 passed, 1 listed
misses, 0 failed`, and so on); sign-off, which does not apply the macros'
limit to their inputs, prints SIGNOFF PASS for them with `--release` and the
rows in place, so **these three levels are signed off by sign-off and open on
the project's own check**. The stages of ECO 2 and ECO 3 stopped on each of
their faulty settings, the hand-off views of the three ECOs, the grade and
the three derivatives passed their checks (the abstracts of ECO 2 and ECO 3
equal release 1.1's and the deep-list derivative's release 1.0's, all one
file, byte for byte), two abutted copies of the compact derivative routed
pin to pin, and the four mixed rows passed flat timing
(`runs/23-release-1.7.rst`). Every figure of ECO 3 and of the deep-list
derivative below comes from the release run, but for the touched pins and the
attempt (run 22 on the same final DEF, `runs/22-eco3.rst`) and the drop at the
48 bump offsets (`make ir-offsets` on the same final DEF, run 23, Section 4).
The release run signs off the deep-list derivative's feed points of copy 9 of
row 2, the worst offset of its layout of release 1.5 (0.800% on VSS on the new
layout); the worst of the new layout is copy 4 of row 3 at 1.047% on VDD, and
from commit `d51df3d` on the configuration signs that one off. The figures of
the earlier levels equal those of their own release runs. The commits after
`8a38f7f` change the documents, that feed point file and its comment, the
rows of `tb/pending` and the own checks' listing of misses (Section Use). `make signoff` on a
clean checkout of commit `5b41521` (run 24, `runs/24-own-listing.rst`, 153
minutes, without `--release`) rebuilt all eight final DEFs as above, printed
SIGNOFF PASS for all eight levels, gave the own checks as above and
the deep-list derivative's drop of 1.047% with the feed points of copy 4 of
row 3, and caught every faulty input of the own checks, the listing's among
them, and every faulty setting of ECO 2 and ECO 3.

The targets of ECO 3 are given in the table below, beside the figures of
ECO 2 (`hbu_eco2`) where they differ, both from the release run of 1.7
(the touched pins and the attempt from run 22 on the same final DEF,
`runs/22-eco3.rst`).

| Target | Limit, ECO 3 | Measured, ECO 3 | `hbu_eco2` |
|---|---|---|---|
| Function | release 1.1's, unchanged | equivalence with release 1.1's synthesis, the patched RTL and the eleven runs on RTL, synthesized and final netlists: pass | the same |
| Metal-only change | no cell added, removed, moved or resized | none of each, 4 spare cells used, 7 nets rerouted | 7 spare cells, 15 nets, on release 1.1 |
| Frozen against ECO 2's final DEF | ports, pins, pin order, outline, placement, base layers, clock tree | all unchanged, nothing under `except` | against release 1.1 |
| Slew at every SRAM input, SS, sign-off's extraction | at most 227 ps | 190.0 ps (`u_topo0` `wd_in[28]`, untouched), 0 of 803 inputs over; `we_in` of the position copies 55.6 to 62.1 ps | `we_in` 255.5 to 255.8 ps, 3 over |
| Slew rule, every pin | 227 ps in both modes (`constraints/hbu_slew.sdc`) | read back as 227 ps, 0 pins over; sign-off's electrical check: 0 pins over, limit 0.227 ns | none read |
| Touched pins, slew at SS | at most 227 ps on sign-off's extraction; bar on the flow's 227 ps less the largest excess | at most 82.4 ps; the flow reads 0.6 to 5.4 ps more than sign-off, so the bar is 227 ps | none |
| Hold at every SRAM input, FF, sign-off's extraction | at least +10 ps | +10.9 ps (`u_pos2` `wd_in[57]`, untouched), 0 of 770 timed inputs under the bar; `we_in` +46.9 to +51.2 ps | +10.9 ps; `we_in` +64.3 to +70.9 ps |
| Setup at SS, 0.63 V, 100 C, func | 941 ps, slack >= 0 | +20.1 ps (TT +264.1, FF +320.4); `we_in` +368.4 ps or more | the same; `we_in` +326.7 ps or more |
| Setup in shift, 10 ns | slack >= 0 | +4,665 ps at SS | the same |
| Hold at SS, TT, FF | slack >= 0 | +24.0, +13.2, +6.8 ps (worst at FF the west flit input, 0 ps budget outside) | the same |
| Link port budgets | 376 ps in and out | met | met |
| Link between two abutted copies, flat | slack >= 0 | setup +426.4 ps at SS, hold +81.4 ps at FF | +426.4, +81.4 ps |
| Mixed rows, flat | slack >= 0 | beside the new `hbu_deep`, both orders: setup at least +268.5 ps at SS, hold at least +72.8 ps at FF; all eight links of the mixed rows pass | beside `hbu_deep` of release 1.5 |
| Port skew at port registers | 5% or 30 ps of the mean | 10.7 ps | 10.7 ps |
| Accumulate loop in one cycle | forward mux and 40-bit add | 360 of 360 sum bits, worst +89.2 ps | +89.2 ps |
| Static IR drop per rail | 2% | 1.27% VSS, 0.77% VDD (estimate) | the same |
| Power at TT, workload | none | 56.2 mW, 44.2 mW in macros (estimate) | the same |
| Wire length | none | 296,648 um | 296,609 um |
| Leakage of the cells, TT and SS | none | 20.16 and 214.59 uW by `make leakage` | 20.16 and 214.58 uW |
| DRC, LVS | clean | 0 violations, LVS pass (SRAMs as black boxes); no new marker of a rule that ECO 2 keeps in the 9 areas of the change | the same, 44 areas |
| Abstract | equal to release 1.1's byte for byte | equal (SHA-256 `59212fb3...`), pins against release 1.1's abstract: pass | the same |
| Hand-off views | checked against the layout | LEF, SS, TT and FF models, netlist ports, pins against release 1.1's abstract: pass | pass |
| Scan | 16 chains, full scan | 16 chains of 597 to 598 flops, as in release 1.1 | the same |
| Testbench coverage, mutants | as for `hbu` | 99.4% and 98.7%, 30 of 30 and 20 of 20 | the same |

The targets of ECO 2 are given in the table below, beside the figures of
release 1.1 (`hbu_eco1`) where they differ, both from the release run of
1.6, which the release run of 1.7 repeated.

| Target | Limit, ECO 2 | Measured, ECO 2 | `hbu_eco1` |
|---|---|---|---|
| Function | release 1.1's, unchanged | equivalence with release 1.1's synthesis, the patched RTL and the eleven runs on RTL, synthesized and final netlists: pass | the same |
| Metal-only change | no cell added, removed, moved or resized | none of each, 7 spare cells used, 15 nets rerouted | 13 spare cells, 33 nets, on release 1.0 |
| Frozen against release 1.1's final DEF | ports, pins, pin order, outline, placement, base layers, clock tree | all unchanged, nothing under `except` | against release 1.0, the flag flop excepted |
| Hold at every SRAM input, FF, sign-off's extraction | at least +10 ps | +10.9 ps (`u_pos2` `wd_in[57]`, untouched), 0 of 770 timed inputs under the bar (24 more tied) | +6.3 ps, 5 under the bar |
| SRAM pins on the changed nets, hold at FF | at least +10 ps | +24.0 to +65.2 ps (16 pins) | +6.3 to +41.8 ps |
| Slew at the moved SRAM pins, SS | under 227 ps | at most 147.3 ps (flow's extraction) | at most 118.3 ps |
| Setup of the touched paths, SS | slack >= 0 | +473.7 ps or more (flow's extraction) | +549.2 ps or more |
| Setup at SS, 0.63 V, 100 C, func | 941 ps, slack >= 0 | +20.1 ps (TT +264.2, FF +320.4) | +20.1 ps (TT +264.2, FF +320.1) |
| Setup in shift, 10 ns | slack >= 0 | +4,665 ps at SS | +4,665 ps at SS |
| Hold at SS, TT, FF | slack >= 0 | +24.0, +13.2, +6.8 ps (worst at FF now the west flit input, 0 ps budget outside) | +23.6, +13.9, +6.3 ps |
| Link port budgets | 376 ps in and out | met | met |
| Link between two abutted copies, flat | slack >= 0 | setup +426.4 ps at SS, hold +81.4 ps at FF | +426.4, +81.4 ps |
| Mixed rows, flat | slack >= 0 | beside `hbu_deep`, both orders: setup at least +326.1 ps at SS, hold at least +73.1 ps at FF; all eight links of the mixed rows pass | none |
| Port skew at port registers | 5% or 30 ps of the mean | 10.7 ps | 10.7 ps |
| Accumulate loop in one cycle | forward mux and 40-bit add | 360 of 360 sum bits, worst +89.2 ps | +89.2 ps |
| Static IR drop per rail | 2% | 1.27% VSS, 0.77% VDD (estimate) | 1.27% VSS, 0.77% VDD |
| Power at TT, workload | none | 56.2 mW, 44.2 mW in macros (estimate) | 56.2 mW, 44.2 mW in macros |
| Wire length | none | 296,609 um | 296,455 um |
| Leakage of the cells, TT and SS | none | 20.16 and 214.58 uW by `make leakage` | 20.17 and 214.60 uW |
| DRC, LVS | clean | 0 violations, LVS pass (SRAMs as black boxes); no new marker of a rule that release 1.1 keeps in the 44 areas of the change | 0, pass |
| Abstract | equal to release 1.1's byte for byte | equal (SHA-256 `59212fb3...`), pins against release 1.1's abstract: pass | release 1.0's |
| Hand-off views | checked against the layout | LEF, SS, TT and FF models (57 of 57 comparisons), netlist ports, pins against release 1.1's abstract: pass | pass |
| Scan | 16 chains, full scan | 16 chains of 597 to 598 flops, as in release 1.1 | the same |
| Testbench coverage, mutants | as for `hbu` | 99.4% and 98.7%, 30 of 30 and 20 of 20 | 99.4%, 98.7%, 30 of 30, 20 of 20 |

The targets of the deep-list derivative are given in the table below, on
its layout of release 1.7 under the slew rule beside those of its layout of
release 1.5 (sign-off's figures of the release run of 1.7, and of 1.5, which
the release run of 1.6 repeated). The drop at the 48 bump offsets of the new
layout comes from `make ir-offsets` on the same final DEF (`runs/23-release-1.7.rst`,
Section 4), the power of the deep-list run from `make deep-power-deep-run`
on it, and the figures of release 1.5's layout that are not sign-off's from
run 18 (`runs/18-deep.rst`).

| Target | Limit, deep list | Measured, release 1.7 layout | Release 1.5 layout |
|---|---|---|---|
| Topology list | up to 2,048 triplets in eight 256x34 banks with parity | 2,048 triplets, parity written and checked, `LIST_DEEP` and `PARITY_INJECT` as specified: bench pass | the same |
| 2,048-triplet list | at most 2,085.5 intervals | 4,147 cycles, 2,073.5 intervals | the same |
| Sustained rate across bank switches | (N2048 - N256) / 1,792 intervals at most 1.0 | 1.000 | the same |
| Workload list, sustained rate, pass-through, interval | 549.5 intervals, 1.0, 4 cycles, 2 to 4 | 1,075 cycles (537.5), 1.0, 3 cycles, 2 | the same |
| Eleven runs of release 1.1 | pass unchanged, none exempt | 11 of 11 on RTL, synthesized and final netlists | the same |
| Slew at every SRAM input, SS, sign-off's extraction | at most 227 ps | 95.2 ps (`u_table` `wd_in[30]`), 0 of 1,077 inputs over | 240.7 ps (`u_topo0` `wd_in[31]`), 3 over |
| Slew rule, every pin | 227 ps in the flow and in both modes of sign-off (`constraints/hbu_slew.sdc`) | read back as 227 ps, 0 pins over; sign-off's electrical check: worst 146.5 ps, limit 0.227 ns | none; worst 206.4 ps against the library's 320 ps |
| Power at TT, workload | at most 46.0 mW | 45.66 mW: 23.08 macro allowance, 11.31 macro views, 11.28 cells (estimate) | 45.51 mW |
| Standard cells at TT, workload | at most 11.5 mW | 11.28 mW: clock 2.03, sequential 3.94, combinational 5.31 | 11.12 mW |
| Power at TT, deep-list run | none | 56.71 mW, 18.05 mW of it in the cells | 56.52 mW, 17.86 mW |
| Setup at SS, 0.63 V, 100 C, func | 941 ps, slack >= 0 | +34.4 ps (TT +234.9, FF +337.5) | +33.6 ps (TT +236.1, FF +337.2) |
| Setup in shift, 10 ns | slack >= 0 | +4,651 ps at SS | +4,611 ps |
| Hold at SS, TT, FF | slack >= 0 | +27.6, +17.5, +9.1 ps | +25.3, +14.1, +8.5 ps |
| Hold at the west flit port registers, FF | aim +5 ps | at least +9.1 ps (the worst hold at FF lies elsewhere) | at least +8.5 ps |
| Hold at every SRAM input, FF | at least +10 ps | +20.1 ps, 0 of 1,038 timed data inputs under the bar (24 more tied) | +19.2 ps |
| Link port budgets | 376 ps in and out | met | met |
| Link between two abutted copies, flat | slack >= 0 | setup +346.9 ps at SS, hold +84.3 ps at FF | +315.2, +82.6 ps |
| Mixed rows, flat | slack >= 0 | beside `hbu_eco3`, both orders: setup at least +268.5 ps at SS, hold at least +72.8 ps at FF | beside `hbu_eco2` |
| Port skew at port registers | 5% or 30 ps of the mean | 14.6 ps | 14.2 ps |
| Accumulate loop in one cycle | forward mux and 40-bit add | 360 of 360 sum bits, worst +44.4 ps | +46.9 ps |
| Macro clock pins | a gate each, within the clock slew bar (60 ps at TT) | 15 `ICGx8DC`, 2.3 to 6.1 um from the pin; rise 25.5 to 26.9 ps at TT, 39.9 to 41.8 ps at SS | 15 `ICGx8DC`, 2.2 to 6.9 um from the pin; rise 25.6 to 27.1 ps at TT, 40.0 to 41.6 ps at SS |
| Clock gating | every register bank | 152 gates: 15 at the macros | the same |
| Die area, outline | at most 32,000 um2; release 1.0's outline if it fits | release 1.0's, 211.68 x 141.12 um, 29,872.3 um2 | the same |
| Placed utilization | at most 66% in release 1.0's outline (floorplan check) | 62.3% placed, 63.8% final | 61.9%, 63.3% |
| Ports, pins, pin positions | those of release 1.0 | frozen check of ports, pins, pin order and outline against release 1.0's DEF without its 256x32 banks; pin script output equal (`make deep-check-pins`); abstract equal to release 1.0's byte for byte (`59212fb3...`) | the same, abstract's pins equal |
| Link pins beside the macros | keep-outs in their band 10 um or more from the edge | 10.10 um | the same |
| Static IR drop per rail | 2% at the worst of the 48 bump offsets | 1.047% VDD at copy 4 of row 3, the worst of 48; 1.024% VSS at copy 4 of row 2; at the signed-off copy 9 of row 2 0.800% VSS, 0.724% VDD | 0.883% VSS at copy 9 of row 2, the worst of 48 |
| SLVT share of cells | at most 25% | 0% | 0% |
| Placed cells, spare cells | about 50,000, about 1% spare | 54,967 final, 729 spare in 81 groups (1.3%) | 53,243, 729 |
| Wire length | none | 315,271 um | 318,179 um |
| Leakage of the cells, TT and SS | none | 19.0 and 204.0 uW by `make leakage` | 17.9 and 192.3 uW |
| DRC, LVS | clean | 0 violations, LVS pass (SRAMs as black boxes) | the same |
| Scan | 16 chains, full scan | 16 chains of 600 to 601 flops | 600 to 601 flops |
| Testbench coverage, mutants | as for `hbu` | 99.5% and 98.8%, 30 of 30 and 19 of 20 (survivor 111, the flit gate's enable stuck at 1) | 99.5% and 98.8%, 30 of 30 and 19 of 20 (survivor 111) |
| Hand-off views | checked against the layout, abstract against release 1.0's | LEF, SS, TT and FF models, netlist ports, pins against release 1.0's abstract: pass; abstract equal byte for byte | pass |

The targets of the low-power derivative are given in the table below,
beside the figures of `hbu_compact` where they differ (sign-off's figures of
the release run of 1.4, `runs/17-release-1.4.rst`, which the release runs of
1.5 to 1.7 repeated; the power by group is in `doc/specification.rst`, Section
20.1, and the attempts in `runs/16-compact-lp.rst`).

| Target | Limit, low power | Measured, low power | `hbu_compact` |
|---|---|---|---|
| Power at TT, workload | at most 40.0 mW | 38.49 mW: 17.20 macro allowance, 10.49 macro views, 10.80 cells (estimate) | 55.88 mW |
| Standard cells at TT, workload | at most 11.0 mW | 10.80 mW: clock 1.80, sequential 3.93, combinational 5.06 | 11.70 mW |
| Setup at SS, 0.63 V, 100 C, func | 941 ps, slack >= 0 | +28.3 ps (TT +240.7, FF +340.0) | +19.9 ps |
| Setup in shift, 10 ns | slack >= 0 | +4,647 ps at SS | +4,704 ps |
| Hold at SS, TT, FF | slack >= 0 | +5.4, +5.9, +2.9 ps (west flit inputs, 0 ps budget outside) | +18.6, +12.7, +7.4 ps |
| Hold at every SRAM input, FF | at least +10 ps | +17.6 ps, 0 of 794 data inputs under the bar | +18.3 ps |
| Link port budgets | 376 ps in and out | met | met |
| Link between two abutted copies, flat | slack >= 0 | setup +371.7 ps at SS, hold +66.2 ps at FF | +503.4, +66.2 ps |
| Port skew at port registers | 5% or 30 ps of the mean | 19.6 ps | 10.5 ps |
| Accumulate loop in one cycle | forward mux and 40-bit add | 360 of 360 sum bits, worst +56.2 ps | +78.0 ps |
| Macro clock pins | a gate each, within the clock slew bar (60 ps at TT) | `ICGx8DC` 2.2 to 6.0 um from the pin; rise 25.7 to 26.8 ps at TT, 40.2 to 41.3 ps at SS | on the tree |
| Clock gating | every register bank | 146 gates: 9 at the macros, 31 shared by the stages of the force pipeline | 248 gates |
| Die area, outline | 24,306.0 to 24,306.8 um2 | 190.944 x 127.296 um, 24,306.4 um2 | the same |
| Placed utilization | at least 65% | 65.7% placed, 67.8% final | 65.62%, 67.2% |
| Ports, pin order, pin positions | those of `hbu_compact`; ports and pin order of release 1.0 | pin script output equal (`make lp-check-pins`), abstract equal byte for byte; frozen check of ports and pin order against the 1.0 DEF | 1.0's ports and order |
| Static IR drop per rail | 2% at the worst of the 48 bump offsets | 0.906% VDD at copy 1 of row 3, the worst of 48 (run 16); 0.90% VSS at copy 8 of row 3 | 1.90% VSS |
| SLVT share of cells | at most 25% | 0% | 0% |
| Placed cells | about 50,000 | 53,119 final, 585 of them spare | 50,729 |
| Wire length | none | 281,670 um | 291,819 um |
| Leakage of the cells, TT and SS | none | 18.4 and 197.4 uW by `make leakage` | 20.0 and 212.5 uW |
| Workload list, sustained rate, pass-through, interval | as for `hbu` | 1,075 cycles, 1.0, 3 cycles, 2 | the same |
| DRC, LVS | clean | 0 violations, LVS pass (SRAMs as black boxes) | the same |
| Scan | 16 chains, full scan | 16 chains of 597 to 598 flops, the flag flop on a chain | the same |
| Testbench coverage, mutants | as for `hbu` | 99.4% and 98.7%, 30 of 30 and 19 of 20 (survivor 110, the flit gate's enable stuck at 1) | 20 of 20 |
| Hand-off views | checked against the layout, pins against the compact abstract | LEF, SS, TT and FF models, netlist ports, pins against the compact abstract: pass | pass |

The targets of the compact derivative are given in the table below, beside
the figures of release 1.1 where they differ, from the release run of 1.3
(`runs/15-release-1.3.rst`) and, for the drop at the bump offsets, run 14.
The release runs of 1.4 to 1.7 signed it off again with the same final DEF and
figures.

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
(`runs/13-release-1.2.rst`). The release runs of 1.3 to 1.7 signed the
grade off again with the same final DEF and figures.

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
run (`runs/11-release-1.1.rst`). The release runs of 1.2 to 1.7 signed
it off again with the same final DEFs and figures.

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
  For ECO 1 they held every wire of the rerouted signal nets and every used
  spare cell. For ECO 2 they held 2 of the 7 used cells, so `make
  eco2-change-drc` runs the kit's deck of the flow on 44 areas of 9 um
  around the change, cut from both layouts: no rule that release 1.1 keeps
  there gains a marker, and 107 new markers of the 13 rules that release
  1.1's own wires already break there are counted and not judged
  (`runs/20-eco2.rst`, Section 5.1). ECO 3's change is checked the same way
  on 9 areas: no new marker of a rule that ECO 2 keeps there, and 25 markers
  of 3 rules that ECO 2's own wires break there (`runs/22-eco3.rst`,
  Section 5). The kit has no antenna rules and no LVS deck, so antennas were
  not judged and LVS traced the metal to the cells' pins.
- In release 1.1 the flag flop of ECO 1 is a spare flop on no scan chain, so
  the scan test does not reach it (`doc/integration.rst`, Section 6). In the
  grade it is on a chain. Four faults of the flag logic are invisible at the
  pins (`doc/design_review.rst`, E-4).
- The decaps have no Liberty view, and no dynamic drop was analysed.
- In release 1.1, hold at FF is +6.3 ps, on writes into the position copies.
  A top can lose 4 to 6 ps of that in flat timing. ECO 2 keeps +10.9 ps at
  every SRAM input, the grade +17.5 ps and +9.5 ps at its worst register.
- SRAM input slew: `hbu`, `hbu_eco1` and `hbu_eco2` stay open on the
  project's SRAM input slew check, with `we_in` of the three position copies
  at 255.1 to 255.8 ps at SS against the macros' range of 227 ps, each with
  its row in `tb/pending`; sign-off passes them, since neither the timer nor
  its electrical check applies the macros' `default_max_transition` to their
  inputs. ECO 3 closes it for a slot of release 1.0 or 1.1, and the
  deep-list derivative is laid out again under the rule (`doc/design_review.rst`,
  H-4 and Section 9). The rule, `constraints/hbu_slew.sdc`, is read only by
  `hbu_eco3` and `hbu_deep`; the kept levels were built without it, and the
  grade and the compact and low-power derivatives stay under 227 ps at their
  SRAM inputs without it (206.7 ps at most) while other pins of theirs may
  exceed it. Sign-off's electrical check names standard-cell inputs as its
  worst pins; that it would fail on an SRAM input over the rule was not seen,
  and the project's check holds those pins.
- ECO 2: the thinnest SRAM inputs after the change are two it did not touch,
  `u_pos2` `wd_in[57]` at +10.9 ps and `wd_in[45]` at +11.5 ps, over the bar
  and as released. Moving the position pins behind the delay made the
  table's branch of the same nets about 20 ps faster, so the table's hold
  buffers moved too (`doc/design_review.rst`, H-1); the stage's bar of
  +15.7 ps applies to the flow's extraction, and sign-off's extraction is
  the judge. The macros' input slew limit (227 ps) is not applied by the
  timer to their pins, so the stage checks it on the moved pins alone (H-2).
  Setup and slew of the touched pins in the run record are the flow's
  extraction.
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
- The enable of the ingress flit gate of the low-power and deep-list
  derivatives held at 1 (mutants 110 and 111) costs only power and cannot be
  seen at the ports or the macro pins, since its register reaches the decode
  only together with the registered valid. At the other clock gates an enable
  stuck at 1 is a functional fault, which stays in the mutant and test fault
  lists (`doc/design_review.rst`, V-2).
- The timing models carry no derate on their clock-to-output arcs. The top
  must derate the model cells, as `doc/integration.rst` says.
- `tests/model/test_model.py` of release 1.0 stops on the folders of faulty
  inputs in `tests/cases/`. The patched copy of 1.1 runs it, and it passes
  there.
- Stages are keyed on the content of their inputs. The recipes of the
  Makefile itself and the tool binaries are not hashed: after changing one,
  delete the stamp of its stage in `build/<level>/inputs`.
- Low-power derivative: the saving at the macros (16.5 mW) rests on the
  macros' typical-only views, whose clock power does not depend on the
  enable, and is an estimate; a compiled memory spends less on an idle clock
  edge, so in silicon part of it is already saved. Glitches are not in
  sign-off's power.
- Low-power derivative: mutant 110 (the ingress flit gate's enable stuck at 1)
  survives. It changes no output, only the power; the testbench and the
  macro and cell models are locked, and sign-off runs the mutants on a
  flattened netlist, so no bench of the project sees it
  (`runs/16-compact-lp.rst`, Section 3).
- Low-power derivative: hold at FF is +2.9 ps inside the budgets, on the
  west flit inputs into their port registers with 0 ps outside; two abutted
  copies timed flat keep +66.2 ps there. A top that drives `west_flit`
  otherwise has that margin alone. The link between a compact and a
  low-power copy is timed flat in both orders (`make mixed-rows`).
- Low-power derivative: the clock tree builder's result turned on small
  changes of the netlist and of its settings (trees of 512 to 1,050
  buffers), so the settings were compared on one placement each and the
  figures of another placement can differ by some 0.2 mW. Operand isolation
  in the shared multipliers was named as a candidate and not measured apart.
- Low-power derivative: the equivalence check of its placed netlist was
  undecided after 15 minutes with eight threads, twice, and proves in under
  3 minutes with one, which the level pins (`runs/16-compact-lp.rst`,
  Section 8).
- Low-power derivative: the whole sign-off run of run 16 used the feed points
  of copy 8 of row 3; the 48 offsets then showed copy 1 of row 3 worse by
  0.004 points, and the release run signs off that offset. The trial route
  of two abutted copies was not run again, since the abstract equals the
  compact one.
- `make ci` runs its steps in six lanes side by side; on a clean clone of
  commit `e8c5f29` with an empty HOME it passed 39 of 39 steps in 7 minutes
  57 seconds on the 15 cores of an idle machine, and on one of `d51df3d` in
  12 minutes 48 seconds on 7 CPUs (8 to 14) while the other 8 ran the
  release run (release 1.6: 36 steps in 7 minutes 34 seconds). With the
  listing cases added, a clean clone of `5b41521` passed 40 of 40 steps in
  23 minutes 49 seconds on 3 CPUs (12 to 14) beside `make signoff`, and one
  of `ab091e9` in 7 minutes 5 seconds on the 15 cores of an idle machine. The lanes
  share the CPUs by a table of measured step times in `scripts/ci.mk`, which
  must be kept up to date when steps change; a new step must go into the
  lane that owns its build folder. The times of ECO 3's two steps in that
  table are estimates, not measured.
- Deep-list derivative: the testbench of release 1.1 as locked fails all
  eleven runs on its RTL, each on one bookkeeping error of the SRAM enable
  rule, which knows nine memories; `eco/0012` gives the rule fifteen, and the
  eleven runs keep their stimulus, cases and expected values
  (`doc/design_review.rst`, D-2). Their noise flits can reach 0x0406 with
  about one flit in 129,000 and would then turn on the deep decode; the
  fixed seeds do not (D-3).
- Deep-list derivative: sign-off's frozen check reads its start with the
  level's macro views, so the start is release 1.0's final DEF without its
  two 256x32 banks (`scripts/frozen_start.py`, D-4); the pins are also held
  by `make deep-check-pins` and the abstract against release 1.0's.
- Deep-list derivative: the bench writes `LIST_DEEP` between steps only, not
  during COMPUTE, and a design that swapped the two parity bits consistently
  would pass it. The sustained ratio of the 2,048-triplet list is exactly at
  its bar (1.000). Mutant 111 (the ingress flit gate's enable stuck at 1)
  survives, as mutant 110 does in the low-power derivative.
- Deep-list derivative: the macro power of the 256x34 banks (0.96 mW at full
  rate) is the limits' estimate, scaled from the 256x32 macro, so its power
  and drop are estimates. A row mixing ECO 3 and deep-list copies is timed
  flat in both orders; one mixing release 1.0, 1.1 or ECO 2 copies with
  deep-list copies was not. The model self-test of the patched copy was not run; it
  would reject the header of the new run's generated case files.

## Use

The project needs the installed `signoff` command (the sign-off, configured in
`signoff/hbu.toml` for release 1.0, `signoff/hbu_eco1.toml` for ECO 1,
`signoff/hbu_eco2.toml` for ECO 2, `signoff/hbu_eco3.toml` for ECO 3, `signoff/hbu_1200.toml` for speed grade 1200, `signoff/hbu_compact.toml`
for the compact derivative, `signoff/hbu_compact_lp.toml` for the
low-power derivative and `signoff/hbu_deep.toml` for the deep-list
derivative),
OpenROAD, KLayout, Verilator, GNU patch, Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. The synthesis, layout, simulation and
equivalence tools, with their versions and the step that each runs, are listed
in `tools/README.rst`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs its steps in lanes side by side (`scripts/ci.mk`): the steps that
share a build folder run in order in one lane, each lane on CPUs of its own
drawn from those present, the patched source copies are made first and the
two pin checks last, and each step's log is kept in `build/ci`. It runs the testbench in sign-off for release 1.0 (`lock`, `design`, `bench`,
`coverage`, `mutants`) and for the patched copy of ECO 1 (`lock`, `design`,
`bench`), the flow through global placement and repair, equivalence of the
placed netlist with the RTL, `signoff run --early` on the placed DEF, the
floorplan and scan check (also on a bad floorplan, which it must reject), a
check that the committed IR feed points are those that the floorplan gives,
and for the grade, the compact derivative and the low-power derivative
`lock` and `design`, their flow through placement with `signoff run --early`,
equivalence of their placed netlists, their floorplan checks and feed points
(for the compact derivative also on its bad floorplan), and for the
low-power derivative also the check that its pins are those of the compact
derivative. For the deep-list derivative it runs `lock`, `design` and the
twelve runs of its `bench`, its flow through placement with `signoff run
--early`, equivalence of its placed netlist, its floorplan check (also on its
bad floorplan), its feed points and the check that its pins are those of
release 1.0; its flow reads the slew rule. For ECO 2 it runs `lock` and
`design`, the stage on ECO 1's routed layout (which builds release 1.0 to its
final layout and ECO 1 first) and the stage's faulty settings, each of which
must stop it, and for ECO 3 the same on ECO 2's routed layout. It also runs
the listing of the own checks' misses on 23 made-up reports and rows, each
of which must give its outcome (`make listed-miss-cases`). The synthesis
of both derivatives reads a dump of the ports on the workload run, which CI
writes first.

`make signoff` rebuilds release 1.0 from an empty build folder to GDS and
signs it off, then applies the patches of `eco/` to a copy in `build/eco1/src`,
synthesizes the patched RTL, runs the ECO script `eco/eco1.tcl` on the routed
1.0 database, merges its GDS, proves it equal to the patched RTL and signs it
off, then runs the ECO 2 script `eco/eco2.tcl` on the routed database of ECO
1, after comparing its list of pins with the SRAM hold check of ECO 1 on
sign-off's extraction, proves it equal to the patched RTL, runs the stage's
faulty settings and the DRC of the areas of the change, and signs it off,
then runs the ECO 3 script `eco/eco3.tcl` on the routed database of ECO 2,
after comparing its pins with the SRAM input slew check of ECO 2, with the
same checks and the table of its touched pins on both extractions, and signs
it off, and then builds speed grade 1200 and the compact derivative from the same
patched copy in `build/g1200` and `build/compact` and signs them off, and the
low-power derivative from a copy with the patches of 1.4 in
`build/compact_lp`, and the deep-list derivative from a copy of that with the
patches of 1.5 in `build/deep` (about 200 minutes in all, up to 36 GB of
memory). After each sign-off it runs the project's own checks of that final
netlist (scan shift through every chain, four-state reset, the one-cycle
accumulate loop, SLVT share, the slew at every SRAM input against the
macros' range, with the rule read back on `hbu_eco3` and `hbu_deep`, and for
ECO 2, ECO 3, the grade and the derivatives the hold margin at the SRAM
pins), and shows that each rejects its faulty input. A check that fails on a level
counts as a listed miss only where a row `LEVEL/CHECK` of the project's own in
`tb/pending` names exactly the items that its report fails on, within the
row's figure, and the report ran to its end (`scripts/listed_miss.py`); any
other failure fails, and the listing's own faulty inputs (`listed-miss-bad`)
must fail on every level. Sign-off's reports go to `build/signoff/hbu`,
`build/signoff/hbu_eco1`, `build/signoff/hbu_eco2`, `build/signoff/hbu_eco3`, `build/signoff/hbu_1200`,
`build/signoff/hbu_compact`, `build/signoff/hbu_compact_lp` and
`build/signoff/hbu_deep`; for the two derivatives the slew table of the macro
clock pins and the power by group, unit and clock gate follow (`make
lp-macro-clock-slew`, `make lp-power-table`, `make deep-macro-clock-slew`,
`make deep-power-table`), and `make deep-power-deep-run` gives the deep-list
derivative's power on its own run of 2,048 triplets.
Other targets are `synth`, `floorplan`, `place`, `cts`, `route`, `final`,
`gds`, `picture`, `final-picture`, `module-picture`, `eco-source`,
`eco-synth`, `eco`, `eco-gds`, `eco-picture`, `eco-equivalence`, `eco2`,
`eco2-gds`, `eco2-picture`, `eco2-equivalence`, `eco2-bad` (the stage's
faulty settings), `eco2-change-drc` and `eco2-change-drc-bad` (DRC of the
areas of the change), `eco2-pins` and `eco2-pins-check` (the pins to fix, from
the SRAM hold check of ECO 1 on sign-off's extraction), `eco2-sram-hold`
(an attempt judged on sign-off's extraction of its layout), `eco3`,
`eco3-gds`, `eco3-picture`, `eco3-equivalence`, `eco3-bad`, `eco3-change-drc`,
`eco3-pins-check`, `eco3-sram-hold` and `eco3-pin-table` (the same for ECO 3),
`macro-input-slew` (the SRAM input slew check), `power-sources`, `worst-paths`, `equivalence`, `early`, `leakage` (leakage by
Vt at TT and SS) and `clean`. Any of them runs on the grade as
`make g1200-TARGET`, on the derivative as `make compact-TARGET` and on the
low-power derivative as `make lp-TARGET` and on the deep-list derivative as
`make deep-TARGET`, where `power-estimate` (a stage's
power with the pin activity of sign-off's power run), `macro-clock-slew` and
`congestion-map` (from the router's guides) also serve;
`make compact-pair-route` routes two abutted copies of the derivative's
abstract pin to pin, `make ir-offsets IR_LEVEL=hbu_compact` (or
`hbu_compact_lp`, `hbu_deep`) runs sign-off's drop at every offset of the
chip's bump array, and `make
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
copies, and `make lp-handoff` those of the low-power derivative into
`build/views-compact-lp`, with the abstract's pins held to the compact
abstract, and `make deep-handoff` those of the deep-list derivative into
`build/views-deep`, with the abstract held to release 1.0's byte for byte,
and `make eco2-handoff` and `make eco3-handoff` those of ECO 2 and ECO 3
into `build/views-eco2` and `build/views-eco3`, with the abstract held to
release 1.1's byte for byte. `make mixed-rows` times flat the link between
abutted copies of two levels, ECO 3 beside the deep-list derivative and the
compact beside the low-power derivative, in both orders,
and `make mixed-rows-bad` shows that it rejects a planted load.
`make release` runs `make signoff` with the release bars of the sign-off
command, then builds and checks the views of the three ECOs, of the grade
and of the three derivatives, times the mixed rows, gives the leakage of the
seven,
and logs all of it to `build/release.log`. `doc/integration.rst` gives the
integration notes, Section 10 for the grade, Section 11 for the compact
derivative, Section 12 for the low-power derivative, Section 13 for the
deep-list derivative, Section 14 for ECO 2 and Section 15 for ECO 3 and the
SRAM input slew of every level.

## Contents

| Path | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, layout pictures |
| `eco/` | patches of release 1.1 (0001 to 0005), of the low-power derivative (0006 to 0008) and of the deep-list derivative (0009 to 0013), the scripts of ECO 1, ECO 2 and ECO 3, the pins of ECO 2, the picture script |
| `model/` | bit-exact reference model, test case generator, saturation bounds |
| `rtl/` | SystemVerilog RTL of release 1.0, one module per file |
| `sim/` | simulation models of the SRAM macros and the clock gate cell |
| `tb/` | self-checking top-level testbench of release 1.0, and the list of pending items (three rows of the project's own: the SRAM input slew of `hbu`, `hbu_eco1` and `hbu_eco2`) |
| `tests/` | generated cases, unit benches, model self-test, faulty inputs of the own checks, the port dump of the workload run |
| `constraints/` | SDC of modes `func` and `shift`, the functional SDC of speed grade 1200, and the slew rule of `hbu_eco3` and `hbu_deep` |
| `flow/` | floorplan, pins, power grid, scan, spares, placement, decaps, routing, pictures and views |
| `scripts/` | floorplan check, own checks of the final netlist, view checks, feed points, hand-off, ECO, mixed-row and CI targets |
| `tools/` | tool commands, synthesis script, equivalence job |
| `signoff/` | sign-off configurations of 1.0, ECO 1, ECO 2, ECO 3, speed grade 1200, the compact, low-power and deep-list derivatives, locked limits, IR feed points |
| `runs/` | table and records of the runs |
