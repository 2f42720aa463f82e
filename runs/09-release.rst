.. =============================================================================
.. 09-release.rst : release run of hbu 1.0
.. =============================================================================

=========================
Run 9: release run of 1.0
=========================

Release 1.0 was built by ``make release`` on a clean checkout of commit
``6dd2485``, into an empty build folder, in 13 minutes on 14 cores. The target
rebuilt the layout to GDS, ran ``signoff run signoff/hbu.toml --release``
once, ran the project's own checks of the final netlist and their faulty
inputs, and then built the hand-off views and checked them. The layout is
the same as that of run 8, and its final DEF has the same SHA-256
(``8e7ee8ca...``). Sign-off printed::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS hbu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report marks the run as a release run, and ``signoff/pending`` holds
nothing. The checks that did not apply are ``frozen`` (no ECO), ``antenna``
(the kit has no antenna rules), ``rebuilt`` (no view is committed), ``levels``
(the SRAMs are the only macros) and ``faults`` (no fault of the project's own
is listed). The own checks and the view checks printed::

    own checks: 4 passed, 0 failed
    faulty inputs: 4 caught, 0 missed
    view checks: 3 passed, 0 failed
    faulty views: 3 caught, 0 missed

The view checks hold the abstract to the final DEF on size, pins, layers,
shapes, tracks, link pairs and pin order, the SS and FF models to flat timing
of the final netlist with its SPEF, and the ports of both netlists to the RTL.
The models agreed with flat timing within 2 ps on every bit of every port class
(38 of 38 comparisons, tolerance 3 ps or 0.5%). Some lines of the comparison
are given below. The clock-to-output arcs were compared after the 5% cell
derate of the models' constraints, because the models carry none on those
arcs, and the top must apply it.

::

    corner  class         check        model     flat    diff  worst bit          result
    ss      link inputs   setup        36.11    36.13   -0.02  west_flit[93]      PASS
    ss      link inputs   hold        216.22   216.22   +0.00  west_flit[81]      PASS
    ss      link outputs  max heavy   681.16   680.45   +0.71  west_credit        PASS
    ss      rst_n         setup       -27.65   -27.63   -0.02  rst_n              PASS
    ss      unit_id       setup       -68.69   -68.67   -0.02  unit_id[3]         PASS
    ss      scan_in       setup       -43.02   -43.00   -0.02  scan_in[0]         PASS
    ff      scan_out      min heavy   273.79   273.79   +0.00  scan_out[7]        PASS

The manifest of the views reads::

    source  6dd2485
    layout  build/hbu/6_final.def 8e7ee8cad36966b04fdc5f9d9530b9e6dd8a4a022de0212d1f19735e9eee4372

    hbu.gds          81602842  0364fac9d78fd6c42294fb7842b46af6f147b8d6033867fd06a28dec0ec9e1c0
    hbu.spef         47846351  7582d796e04af5ebdfeea2b2df022ec111bec68d22ccb59e0310b34f39a50d38
    hbu.lef             49979  59212fb35145cf0f8ef1722a35a89465157fa239a39da10a572d4734ae527ef1
    hbu.v             6512373  6d3b8a739a40bb76f3a59f03e866301ea95deae13a7ce2005f4a5e63eb3f8824
    hbu_pg.v         31567143  6fed387b44a69de6755bde0707061dc49683caf7ed7cd5505bc16f113e27fe2b
    hbu.sdc            152215  25606432f46c83b5dcf59d370604c75f67d4f37dddfdb0fc3105ab3db83b8d20
    hbu_ss.lib         798078  4ab392b26e246cf4cac929a02ebaca94697ed91178963e7910e6519fd85caf7b
    hbu_tt.lib         782217  778adbabfd572389827b785604856012c1d5e4312ff5d0113031ea23bee9df47
    hbu_ff.lib         773078  05cb27f83c097105de59bd0a22af4b98bedf3a37c0473b9358385603d1378e79

The main figures are those of run 8: setup +20.1 ps at SS, hold +6.3 ps at
FF, port skew 10.7 ps, 51,667 cells, 1.27% static drop and 56.2 mW at TT.
The link between two copies gave +423.0 ps of setup at SS and +80.3 ps of
hold at FF from the models, and +426.4 and +81.4 ps flat.

Estimates and what was not checked: SRAM timing, power and drop rest on
typical-only views, and the SRAMs are black boxes in the GDS, DRC and LVS. DRC
ran on 66 of the 330 windows that sign-off draws. The TT model was built but
not compared with flat timing, and the abstract was not routed at the top in
this run.
