.. ---------------------------------------------------------------------------
.. units2.rst  Cells by unit and kind with the area flow
.. ---------------------------------------------------------------------------

=======================================================
Run units2: cells by unit and kind with the area flow
=======================================================

Run units2 is the unit report of run units1 (runs/units1.rst, section 2)
on the synthesis of the area flow: ``SYNTH_UNIT_REPORT=1`` with the
synthesis script and settings of commit b8215e9, whose synthesis inputs
equal bc77651's, into a scratch build folder, and
``scripts/unit_cells.py`` on its ``reports/synth_units.json``. As in
units1, ABC maps each unit and kind alone, so the report counts more cells
than the flat netlist (141,196 against the flat 127,974 of runs signoff11
and signoff12) and shows shares, not the flat count. The areas are at the
synthesized flip-flop size, before the scan swap.

The table of the area flow, printed by ``scripts/unit_cells.py``:

::

    Unit           Flops    Mult   Adder   Other  Buffer    Cells   Area um2
    ------------------------------------------------------------------------
    ACT_A          2,073  10,085   1,753   5,461   1,451   20,823    2,460.4
    ACT_B          2,073  10,085   1,740   5,242   1,396   20,536    2,441.1
    PAIR             205       0       1     483      51      740      103.3
    BASIS_LIVE     2,062   5,838   3,872   2,362     590   14,724    1,837.0
    BASIS_REGEN    2,032   5,838   3,851   2,307     586   14,614    1,818.8
    TERMS          1,638   7,141   1,553   4,274     805   15,411    1,841.6
    LANES          1,412   7,733   3,733   3,341     911   17,130    1,974.4
    COV_CTRL       1,996       0   1,744   7,632     931   12,303    1,337.9
    SOLVER         1,932   3,290   4,287   6,979   1,128   17,616    1,915.8
    CAPTURE          562       0      66   1,832     162    2,622      313.9
    CONTROL          772       0     187   2,940     297    4,196      486.6
    TOP               14       0       0     456      11      481       28.1
    ------------------------------------------------------------------------
    Total         16,771  50,010  22,787  43,309   8,319  141,196   16,558.9

Before and after, by unit (release 1.3 from run units1, the area flow from
this run):

============  ========  ========  =======  ==========  ==========  =======
Unit          Cells     Cells     Change   Area um2    Area um2    Change
              1.3       area                1.3        area
============  ========  ========  =======  ==========  ==========  =======
ACT_A         21,552    20,823    -3.4%    2,905.9     2,460.4     -15.3%
ACT_B         21,450    20,536    -4.3%    2,896.1     2,441.1     -15.7%
PAIR          744       740       -0.5%    109.8       103.3       -5.9%
BASIS_LIVE    14,429    14,724    +2.0%    2,030.2     1,837.0     -9.5%
BASIS_REGEN   14,295    14,614    +2.2%    2,014.8     1,818.8     -9.7%
TERMS         16,276    15,411    -5.3%    2,140.5     1,841.6     -14.0%
LANES         16,813    17,130    +1.9%    2,186.5     1,974.4     -9.7%
COV_CTRL      12,026    12,303    +2.3%    1,479.0     1,337.9     -9.5%
SOLVER        18,970    17,616    -7.1%    2,320.6     1,915.8     -17.4%
CAPTURE       2,631     2,622     -0.3%    332.6       313.9       -5.6%
CONTROL       4,370     4,196     -4.0%    551.4       486.6       -11.8%
TOP           481       481       0.0%     28.2        28.1        -0.4%
Total         144,037   141,196   -2.0%    18,995.6    16,558.9    -12.8%
============  ========  ========  =======  ==========  ==========  =======

By kind, the products went from 51,477 to 50,010 cells (-2.8%), the
adders from 24,816 to 22,787 (-8.2%, Brent-Kung networks outside the lanes
and the basis polynomials), other logic from 42,325 to 43,309 (+2.3%) and
ABC's buffers from 8,648 to 8,319; the flip-flops stay at 16,771. The area
falls by 10 to 17% in every unit with products, since cells from xp5 up
take the place of x1 and x2 ones, while the count of cells hardly moves: a
16-bit product stays about 1,000 cells (run units1, section 3), and the
products and flip-flops alone hold 66,781 of the report's cells. The
basis copies, the lanes and the covariance sequencer gain about 2% in
cells; why was not traced.
