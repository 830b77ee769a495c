.. ---------------------------------------------------------------------------
.. runs.rst  Table of the implementation runs
.. ---------------------------------------------------------------------------

===================
Implementation runs
===================

Every run that decided something is listed in the following table. Timing is
at SS with 5% derates and 25 ps of clk_core uncertainty. Placement runs have
ideal clocks, as the place stage reports it. Run route1 gives global-route
figures in its grt row and the sign-off command's figures on the extracted
final database in its signoff row. Cell area is that of the standard cells
without fill.

=======  =======  ==========  ========  ===========  ========  =========  =====  ============
Run      Commit   Stage       WNS (ps)  TNS (ps)     Hold      Overflow   DRC    Cell area
=======  =======  ==========  ========  ===========  ========  =========  =====  ============
place1   a254d86  placement   -299.3    -158,551     not read  not read   -      21,040 um2
place2   9678af1  placement   -25.0     -33.1        +19.3 ps  0.0985     -      20,899 um2
ci1      2227120  placement   -25.0     -33.1        not read  not read   -      not read
route1   27466f7  grt         -34.3     -946.6       +8.1 ps   0          -      20,644 um2
route1   27466f7  signoff     -29.9     -614.6       -6.2 ps   0          466    20,644 um2
=======  =======  ==========  ========  ===========  ========  =========  =====  ============

The records are place1.rst, place2.rst and route1.rst, with the scan shift
simulation in scan_shift.rst (run scan1) and the project's own checks in
own_checks.rst. Run ci1 is make ci on a clean
clone at 4 threads: 6 steps passed, 0 failed, with the early sign-off run
passing lock, placement, constrained, exceptions and sdc. The picture of run place2 is
layout_place.png and that of run route1 is layout_route.png.
