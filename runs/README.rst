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
====  ==========================  ===========  ========  ========  ========  ========  =====  ==========  ========

Area is the standard-cell area in um2. Hold of run 2 is taken with an ideal
clock before any hold repair.

Records:

* ``01-interval.rst``: trial synthesis at INTERVAL 2, 3 and 4, and the choice of 2
* ``02-first-placement.rst``: first placement of the full design at 941 ps
