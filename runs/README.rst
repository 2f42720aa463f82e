.. =============================================================================
.. README.rst : table of the layout runs of hbu
.. =============================================================================

=============
HBU run table
=============

Every run that decided something is listed below with its record. Slacks are
in mode ``func`` at SS unless a record says otherwise. A dash marks a figure
that the stage does not produce.

====  ==========================  ===========  ========  ========  ========  ========  =====  ==========  ========
Run   Stage reached               Commit       WNS (ps)  TNS (ps)  Hold      Overflow  DRC    Cells       Area
====  ==========================  ===========  ========  ========  ========  ========  =====  ==========  ========
1     synthesis, INTERVAL 2 to 4  ``7d8a41e``  --        --        --        --        --     43,579      see 1
2     placement and repair        ``c7db004``  +23.1     0         -9.7      --        --     45,946      7,517.6
3     routed, whole sign-off      ``c8014ed``  +32.5     0         +6.0      0         0      50,800      7,984.8
4     supply feed, grid           ``c8014ed``  +34.5     0         +5.2      0         0      50,867      8,006.5
5     frozen outline, sign-off    ``76dda91``  +19.8     0         +11.1     0         0      51,904      8,069.0
6     abutment pitch, sign-off    ``eb7a0c2``  -3.6      -3.6      +10.0     0         0      --          8,054.3
7     strap register, sign-off    ``545b49b``  +14.2     0         +11.8     0         0      52,482      8,141.8
8     spares, decaps, sign-off    ``12d913d``  +20.1     0         +6.3      0         0      51,667      8,080.3
9     release 1.0                 ``6dd2485``  +20.1     0         +6.3      0         0      51,667      8,080.3
10    ECO 1 on the 1.0 layout     ``3235f47``  +20.1     0         +6.3      0         0      51,667      8,080.3
11    release 1.1                 ``9980836``  +20.1     0         +6.3      0         0      51,667      8,080.3
12    grade 1200, sign-off        ``631b4d7``  +27.1     0         +9.5      0         0      62,117      9,208.9
13    release 1.2                 ``ffcbe33``  +27.1     0         +9.5      0         0      62,117      9,208.9
14    derivative, sign-off        ``f5144c2``  +19.9     0         +7.4      0         0      50,729      8,028.5
15    release 1.3                 ``b2d114e``  +19.9     0         +7.4      0         0      50,729      8,028.5
16    low power, sign-off         ``5e2aae2``  +28.3     0         +2.9      0         0      53,119      8,177.9
17    release 1.4                 ``edfeb66``  +28.3     0         +2.9      0         0      53,119      8,177.9
18    deep list, sign-off         ``efb1844``  +33.6     0         +8.5      0         0      53,243      8,211.1
19    release 1.5                 ``81385ae``  +33.6     0         +8.5      0         0      53,243      8,211.1
20    ECO 2 on ECO 1, sign-off    ``9dc2b74``  +20.1     0         +6.8      0         0      51,667      8,080.3
21    release 1.6                 ``d04aef8``  +20.1     0         +6.8      0         0      51,667      8,080.3
22    ECO 3 on ECO 2, sign-off    ``c64e46f``  +20.1     0         +6.8      0         0      51,667      8,080.3
22    deep list under the rule    ``2782ff1``  +34.4     0         +9.1      0         0      54,967      8,349.6
23    release 1.7                 ``8a38f7f``  +20.1     0         +6.8      0         0      51,667      8,080.3
24    own listing, make signoff   ``5b41521``  +20.1     0         +6.3      0         0      51,667      8,080.3
====  ==========================  ===========  ========  ========  ========  ========  =====  ==========  ========

Runs 10 and 11 are ECO 1, whose figures are those of its configuration
``hbu_eco1``. Runs 12 and 13 give the figures of speed grade 1200
(configuration ``hbu_1200``) at 833 ps, and run 13 signs off ``hbu`` and
``hbu_eco1`` again with the figures of run 11. Run 14 gives the figures of the
compact derivative (configuration ``hbu_compact``) at 941 ps, and run 15
signs off ``hbu``, ``hbu_eco1`` and ``hbu_1200`` again with the figures of
runs 11 and 13. Runs 16 and 17 give the figures of the low-power derivative
(``hbu_compact_lp``), and runs 18 and 19 those of the deep-list derivative
(``hbu_deep``), and runs 20 and 21 those of ECO 2 (``hbu_eco2``). Run 22
gives those of ECO 3 (``hbu_eco3``) and of the deep-list derivative laid out
again under the slew rule, in two rows, and run 23 signs off all eight
levels, its row giving the figures of ECO 3. Run 24 signs off all eight
levels again without ``--release`` after the change of the own checks'
listing of misses, its row giving the figures of ``hbu``; each
release run signs off the earlier levels again with their earlier figures. Area is the standard-cell area
in um2. Hold of run 2 is taken with an ideal clock before any hold repair.
From run 3 on, WNS and hold are sign-off's figures on the extracted layout,
hold at the fast corner, and DRC counts the deck's violations beyond the stock
block's.

Records:

* ``01-interval.rst``: trial synthesis at INTERVAL 2, 3 and 4, and the choice of 2
* ``02-first-placement.rst``: first placement of the full design at 941 ps
* ``03-first-route.rst``: first routed layout, macro slot spacing, first sign-off
* ``04-supply-feed.rst``: bump feed points and the stronger upper grid
* ``05-rtl-freeze.rst``: RTL freeze, the 53% outline and the recorded sign-off
* ``06-abutment.rst``: gated scan outputs, the die width on the abutment pitch
* ``07-strap-register.rst``: registered ``unit_id``, SIGNOFF PASS
* ``08-spares-decap.rst``: spare cells, decaps, centred feed points, SIGNOFF PASS
* ``09-release.rst``: release run of 1.0, SIGNOFF PASS with ``--release``, checked views
* ``10-eco1.rst``: ECO 1 on spare cells, the trials on the flag's path, SIGNOFF PASS of ``hbu_eco1``
* ``11-release-1.1.rst``: release run of 1.1, SIGNOFF PASS of both levels with ``--release``, views of the ECO layout
* ``12-grade-1200.rst``: speed grade 1200, six attempts, slack histograms, SIGNOFF PASS of ``hbu_1200``
* ``13-release-1.2.rst``: release run of 1.2, SIGNOFF PASS of all three levels with ``--release``, views of ECO 1 and of the grade, rebuild by content
* ``14-compact.rst``: compact derivative, stacked topology banks, drop at all 48 offsets of the bump array, trial route of two copies, SIGNOFF PASS of ``hbu_compact``
* ``15-release-1.3.rst``: release run of 1.3, SIGNOFF PASS of all four levels with ``--release``, views of ECO 1, the grade and the derivative, leakage at TT and SS
* ``16-compact-lp.rst``: low-power derivative, six attempts with power by group, macro clock pin slews, drop at all 48 offsets, congestion map, SIGNOFF PASS of ``hbu_compact_lp``
* ``17-release-1.4.rst``: release run of 1.4, SIGNOFF PASS of all five levels with ``--release``, views of ECO 1, the grade and both derivatives, leakage at TT and SS
* ``18-deep.rst``: deep-list derivative, two macro arrangements placed and globally routed, one attempt, macro clock pin slews, drop at all 48 offsets, SIGNOFF PASS of ``hbu_deep``
* ``19-release-1.5.rst``: release run of 1.5, SIGNOFF PASS of all six levels with ``--release``, views of ECO 1, the grade and the three derivatives, leakage at TT and SS
* ``20-eco2.rst``: ECO 2 on spare cells, pins from sign-off's extraction, three attempts, every touched pin before and after, DRC of the change, SIGNOFF PASS of ``hbu_eco2``
* ``21-release-1.6.rst``: release run of 1.6, SIGNOFF PASS of all seven levels with ``--release``, views of both ECOs, the grade and the three derivatives, mixed rows, SRAM input slew of every level
* ``22-eco3.rst``: ECO 3 on spare cells, the write enable of the position copies within the macros' slew range, every touched pin on both extractions, DRC of the change, SIGNOFF PASS of ``hbu_eco3``; the deep-list derivative laid out again under the slew rule, before and after, SIGNOFF PASS of ``hbu_deep``
* ``23-release-1.7.rst``: release run of 1.7, SIGNOFF PASS of all eight levels with ``--release``, the SRAM input slew check of every level with the three kept levels as listed misses, views of the three ECOs, the grade and the three derivatives, mixed rows, leakage, drop at the 48 bump offsets of the deep-list derivative
* ``24-own-listing.rst``: listing of the own checks' misses, before and after the change, make signoff of all eight levels with the own checks and their faulty inputs, SIGNOFF PASS of all eight
