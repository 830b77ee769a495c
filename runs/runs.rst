.. ---------------------------------------------------------------------------
.. runs.rst  Table of the implementation runs
.. ---------------------------------------------------------------------------

===================
Implementation runs
===================

Every run that decided something is listed in the following table. Timing is
at SS with 5% derates, 25 ps of clk_core uncertainty, scan flip-flops and
ideal clocks, as the place stage reports it. Stages beyond global placement
have not been run, so no hold after the tree, routing overflow or DRC count
exists yet.

=======  =======  ==========  ========  ===========  ========  =========  =====  ============
Run      Commit   Stage       WNS (ps)  TNS (ps)     Hold      Overflow   DRC    Cell area
=======  =======  ==========  ========  ===========  ========  =========  =====  ============
place1   a254d86  placement   -299.3    -158,551     not read  not read   -      21,040 um2
place2   9678af1  placement   -25.0     -33.1        +19.3 ps  0.0985     -      20,899 um2
ci1      2227120  placement   -25.0     -33.1        not read  not read   -      not read
=======  =======  ==========  ========  ===========  ========  =========  =====  ============

The records are place1.rst and place2.rst. Run ci1 is make ci on a clean
clone at 4 threads: 6 steps passed, 0 failed, with the early sign-off run
passing lock, placement, constrained, exceptions and sdc. The picture of run place2 is
layout_place.png.
