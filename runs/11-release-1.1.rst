.. =============================================================================
.. 11-release-1.1.rst : release run of hbu 1.1
.. =============================================================================

==========================
Run 11: release run of 1.1
==========================

Release 1.1 was built by ``make release`` on a clean checkout of commit
``9980836``, into an empty build folder, in 32 minutes on 14 cores. The target
rebuilt the 1.0 layout to GDS and signed it off, applied the patches of
``eco/`` to a copy, synthesized the patched RTL, ran the ECO script on the new
1.0 database and signed the ECO off, each sign-off with ``--release`` and
followed by the project's own checks of its final netlist. It then built the
hand-off views of the ECO layout and checked them. Sign-off printed::

    SIGNOFF PASS hbu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hbu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both reports mark the run as a release run, the record check of each passed
against ``runs/signoff.csv``, and ``signoff/pending`` does not exist. The ECO's
own goals held: 0 cells added, removed, moved and resized. The own checks and
the view checks printed::

    own checks: 4 passed, 0 failed          (1.0)
    faulty inputs: 4 caught, 0 missed       (1.0)
    own checks: 4 passed, 0 failed          (ECO 1)
    view checks: 3 passed, 0 failed
    faulty views: 3 caught, 0 missed

The last lines of the log give the final DEFs::

    8e7ee8cad36966b04fdc5f9d9530b9e6dd8a4a022de0212d1f19735e9eee4372  build/hbu/6_final.def
    f9e3a0c324d9da6a770edfd595a4929d5366dfdfe8203ae19824b5567f2d076a  build/eco1/6_final.def

The 1.0 DEF is the one of release 1.0 (``runs/09-release.rst``), so the frozen
sources rebuilt the 1.0 database unchanged. The ECO DEF is the one of run 10.
The scan check of the ECO netlist passed and printed::

    NOTE  spare flop     spare_59_8 is clocked and on no chain: a metal-only ECO uses it, and stitching it into a chain would cut a routed chain and change the shift order of the released layout

The Liberty check now compares the TT model as well, and all three models
agreed with flat timing of the ECO netlist within 1.9 ps on every bit of every
port class (57 of 57 comparisons, tolerance 3 ps or 0.5%). Some TT lines read::

    corner  class         check        model     flat    diff  worst bit          result
    tt      link inputs   setup         6.77     6.79   -0.02  west_flit[93]      PASS
    tt      link outputs  max heavy   468.94   468.57   +0.37  west_credit        PASS
    tt      unit_id       setup       -65.47   -65.45   -0.02  unit_id[3]         PASS
    tt      scan_out      min heavy   351.12   351.12   -0.00  scan_out[7]        PASS

The faulty TT model, with the hold arcs of ``scan_in`` moved by 8 ps, failed
on that class alone. The manifest of the views reads::

    source  9980836
    layout  build/eco1/6_final.def f9e3a0c324d9da6a770edfd595a4929d5366dfdfe8203ae19824b5567f2d076a

    hbu.gds          81620242  6f611a7ed38fb5413c0cd0c15b6accab5d3aedb2e46f091df9e8d945e5e9ffd7
    hbu.spef         47890944  5279cf8bb711e4423788e737c370110bfa60542d47d3a047e31e51cbad06cec1
    hbu.lef             49979  59212fb35145cf0f8ef1722a35a89465157fa239a39da10a572d4734ae527ef1
    hbu.v             6513000  f8727171cf47eb65f64e999f7fa5c409d9b7fd613c3b8a4381e515b3728f8992
    hbu_pg.v         31567770  4e1bb52de646f0825ba142fa29e036528fa6643880d1a4ebd1f5effc3ff7246b
    hbu.sdc            151615  536aab4e9e0d801ceb416efe94605587a87c95e40f2ebb5d5629186f83e39692
    hbu_ss.lib         797856  07d8448b180c0339d6807ee757cc19e613e72f5255036a1ca58d5ecda3f8ad74
    hbu_tt.lib         782256  085db85c59583915912f32dfd91588fab0671dc29d34e1fcb117ec087c17ed13
    hbu_ff.lib         773006  7520e45d4b033a0e50dd10be931ef3a2ca5532a7028a8d8a546156785e382553

The abstract is the one of 1.0, byte for byte, since pins and obstructions
did not change. ``hbu.sdc`` differs from that of 1.0 only in the register that
stands for the mean clock arrival in the port budgets, which the flag flop's
new clock load moved. That was seen by writing the 1.0 constraints again from
the rebuilt 1.0 layout into a scratch folder and comparing the two files.

The main figures of the ECO layout are those of run 10: setup +20.1 ps at SS,
hold +6.3 ps at FF, port skew 10.7 ps, 51,667 cells, 1.27% static drop on VSS,
0.77% on VDD and 56.2 mW at TT. The link between two copies gave +423.0 ps of
setup at SS and +80.3 ps of hold at FF from the models, and +426.4 and
+81.4 ps flat, as in 1.0.

Estimates and what was not checked: SRAM timing, power and drop rest on
typical-only views, and the SRAMs are black boxes in the GDS, DRC and LVS. DRC
ran on 66 of the 330 windows that sign-off draws, which held every wire of the
ECO's rerouted signal nets (run 10). The abstract was not routed at the top in
this run.
